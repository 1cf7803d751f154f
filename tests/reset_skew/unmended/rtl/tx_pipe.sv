// ============================================================================
// tx_pipe.sv : two register ranks on the transmit bus
// ============================================================================

module tx_pipe (
  input  logic         clk,
  input  logic [255:0] tx_in,
  output logic [255:0] tx_out
);

  // Rank 1 is placed along the south edge, rank 2 along the north edge
  logic [255:0] rank_in_q;
  logic [255:0] rank_out_q;

  always_ff @(posedge clk) begin
    rank_in_q <= tx_in;
  end

  always_ff @(posedge clk) begin
    rank_out_q <= rank_in_q;
  end

  assign tx_out = rank_out_q;

endmodule
