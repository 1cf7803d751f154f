// ============================================================================
// reset_stretch.sv : holds a synchronized reset for a fixed count
// ============================================================================

module reset_stretch #(
  parameter int unsigned HOLD = 14
) (
  input  logic clk,
  input  logic rst_n_sync,
  output logic rst
);

  localparam int unsigned WIDTH = $clog2(HOLD + 1);

  logic             low_q;
  logic [WIDTH-1:0] count_q;
  logic             rst_q;

  // The synchronizer output falls asynchronously. Only the one-bit registers
  // low_q and rst_q sample it, so the count never loads at part of its bits.
  always_ff @(posedge clk) begin
    low_q <= !rst_n_sync;
  end

  // Count from the last edge that saw low_q set
  always_ff @(posedge clk) begin
    if (low_q) begin
      count_q <= WIDTH'(HOLD);
    end else if (count_q != '0) begin
      count_q <= count_q - 1'b1;
    end
  end

  // The synchronizer output rises at the second edge with the pin high and
  // low_q falls at the third, so the reset falls at edge HOLD + 4. HOLD = 14
  // gives the 18th edge.
  always_ff @(posedge clk) begin
    rst_q <= !rst_n_sync || count_q != '0;
  end

  assign rst = rst_q;

endmodule
