// ============================================================================
// core_handshake.sv : core side of the command crossing
// ============================================================================

module core_handshake (
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic busy,
  input  logic finish,
  output logic start,
  output logic acknowledge
);

  logic request_seen;
  logic taken_q;
  logic acknowledge_q;

  // The synchronizer is not reset. Cleared stages would let the edge detector
  // see the request low in cycle 0 and take a request held across the reset.
  sync_bit u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign start = request_seen && !taken_q && !rst;

  // Reset to taken, so that a request held across a core reset is ignored
  // until it falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 1'b1;
    end else if (start) begin
      taken_q <= 1'b1;
    end else if (!request_seen && !busy) begin
      taken_q <= 1'b0;
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
    end else if (finish) begin
      acknowledge_q <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign acknowledge = acknowledge_q;

endmodule
