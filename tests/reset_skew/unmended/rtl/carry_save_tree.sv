// ============================================================================
// carry_save_tree.sv : reduces partial-product rows to two rows
// ============================================================================

// Every level compresses groups of three rows into two with full adders, and
// the module instantiates itself until two rows are left. The arithmetic is
// modulo 2^WIDTH, so rows must be sign-extended to the full width.

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFT      = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS == 1) begin : g_one
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_reduce
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Full adders
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x        = rows[3*group];
      assign y        = rows[3*group+1];
      assign z        = rows[3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);

      assign next_rows[2*group]   = x ^ y ^ z;
      assign next_rows[2*group+1] = {majority, 1'b0};
    end

    // Rows left over
    for (genvar row = 0; row < LEFT; row++) begin : g_left
      assign next_rows[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    carry_save_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
