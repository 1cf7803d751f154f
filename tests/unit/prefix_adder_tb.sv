// ============================================================================
// prefix_adder_tb.sv : loop adders and row tree against plain addition
// ============================================================================

`timescale 1ns / 1ps

module prefix_adder_tb;

  localparam int TRIALS = 200000;

  logic [16:0] a17;
  logic [16:0] b17;
  logic [16:0] sum17;
  logic [17:0] a18;
  logic [17:0] b18;
  logic [17:0] sum18;
  logic [23:0] a24;
  logic [23:0] b24;
  logic [23:0] sum24;
  logic [25:0] a26;
  logic [25:0] b26;
  logic [25:0] sum26;
  logic [9:0][25:0] rows;
  logic [25:0] row_sum;
  logic [25:0] row_carry;
  int          errors;

  prefix_adder #(.WIDTH(17)) u_adder17 (.a(a17), .b(b17), .sum(sum17));
  prefix_adder #(.WIDTH(18)) u_adder18 (.a(a18), .b(b18), .sum(sum18));
  prefix_adder #(.WIDTH(24)) u_adder24 (.a(a24), .b(b24), .sum(sum24));
  prefix_adder #(.WIDTH(26)) u_adder26 (.a(a26), .b(b26), .sum(sum26));
  carry_save_tree #(.ROWS(10), .WIDTH(26)) u_tree (.rows(rows), .sum(row_sum), .carry(row_carry));

  task automatic check_pair;
    logic [25:0] expected;
    #1;
    if (sum17 !== 17'(a17 + b17)) begin
      errors++;
      if (errors < 10) $display("adder17 %h + %h gave %h", a17, b17, sum17);
    end
    if (sum18 !== 18'(a18 + b18)) begin
      errors++;
      if (errors < 10) $display("adder18 %h + %h gave %h", a18, b18, sum18);
    end
    if (sum24 !== 24'(a24 + b24)) begin
      errors++;
      if (errors < 10) $display("adder24 %h + %h gave %h", a24, b24, sum24);
    end
    if (sum26 !== 26'(a26 + b26)) begin
      errors++;
      if (errors < 10) $display("adder26 %h + %h gave %h", a26, b26, sum26);
    end
    expected = '0;
    for (int r = 0; r < 10; r++) expected = expected + rows[r];
    if (26'(row_sum + row_carry) !== expected) begin
      errors++;
      if (errors < 10) $display("row tree gave %h, expected %h", 26'(row_sum + row_carry), expected);
    end
  endtask

  initial begin
    errors = 0;

    // Carry runs through every bit
    for (int i = 0; i < 26; i++) begin
      a17 = 17'((1 << i) - 1);
      b17 = 17'(1);
      a18 = 18'((1 << i) - 1);
      b18 = 18'(1);
      a24 = 24'((1 << i) - 1);
      b24 = 24'(1);
      a26 = 26'((1 << i) - 1);
      b26 = 26'(1);
      rows = '1;
      check_pair();
      a17 = '1;
      b17 = 17'(1 << i);
      a18 = '1;
      b18 = 18'(1 << i);
      a24 = '1;
      b24 = 24'(1 << i);
      a26 = '1;
      b26 = 26'(1 << i);
      rows = '0;
      check_pair();
    end

    // Random operands
    for (int n = 0; n < TRIALS; n++) begin
      a17 = 17'($urandom);
      b17 = 17'($urandom);
      a18 = 18'($urandom);
      b18 = 18'($urandom);
      a24 = 24'($urandom);
      b24 = 24'($urandom);
      a26 = 26'($urandom);
      b26 = 26'($urandom);
      for (int r = 0; r < 10; r++) rows[r] = 26'($urandom);
      check_pair();
    end

    if (errors == 0) begin
      $display("PASS prefix_adder_tb");
    end else begin
      $display("FAIL prefix_adder_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
