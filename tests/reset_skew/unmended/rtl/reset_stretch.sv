// ============================================================================
// reset_stretch.sv : holds a synchronized reset for a fixed count
// ============================================================================

module reset_stretch #(
  parameter int unsigned HOLD = 15
) (
  input  logic clk,
  input  logic rst_n_sync,
  output logic rst
);

  localparam int unsigned WIDTH = $clog2(HOLD + 1);

  logic [WIDTH-1:0] count_q;
  logic             rst_q;

  // Count from the last edge that saw the synchronizer low
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count_q <= WIDTH'(HOLD);
    end else if (count_q != '0) begin
      count_q <= count_q - 1'b1;
    end
  end

  // The synchronizer output rises at the second edge with the pin high, so
  // the reset falls at edge HOLD + 3. HOLD = 15 gives the 18th edge.
  always_ff @(posedge clk) begin
    rst_q <= !rst_n_sync || count_q != '0;
  end

  assign rst = rst_q;

endmodule
