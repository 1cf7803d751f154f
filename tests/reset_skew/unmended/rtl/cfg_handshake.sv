// ============================================================================
// cfg_handshake.sv : configuration side of the command crossing
// ============================================================================

module cfg_handshake (
  input  logic        clk,
  input  logic        rst,

  input  logic        load_low,
  input  logic        load_high,
  input  logic [31:0] load_data,
  input  logic        send,
  input  logic [1:0]  send_kind,
  input  logic [2:0]  send_phase,
  input  logic [5:0]  send_field,
  input  logic        cancel,
  output logic        idle,
  output logic        done,

  output logic        request,
  input  logic        acknowledge,
  input  logic        result_id,
  output logic        command_id,
  output logic [1:0]  command_kind,
  output logic [2:0]  command_phase,
  output logic [5:0]  command_field,
  output logic [63:0] command_word
);

  logic acknowledge_seen;
  logic request_q;

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else if (send) begin
      request_q <= 1'b1;
    end else if (acknowledge_seen || cancel) begin
      request_q <= 1'b0;
    end
  end

  assign request = request_q;
  assign done    = request_q && acknowledge_seen;
  assign idle    = !request_q && !acknowledge_seen;

  // Held command word, no reset. The identifier differs from the last
  // result's, so that after a core reset the result shows whether the
  // command was executed.
  always_ff @(posedge clk) begin
    if (send) begin
      command_id    <= !result_id;
      command_kind  <= send_kind;
      command_phase <= send_phase;
      command_field <= send_field;
    end
  end

  always_ff @(posedge clk) begin
    if (load_low) begin
      command_word[31:0] <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_high) begin
      command_word[63:32] <= load_data;
    end
  end

endmodule
