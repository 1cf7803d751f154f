// ============================================================================
// sync_bit.sv : two-stage bit synchronizer
// ============================================================================

module sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
