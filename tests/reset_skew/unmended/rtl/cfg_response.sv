// ============================================================================
// cfg_response.sv : two-word response packet on m_axis
// ============================================================================

module cfg_response (
  input  logic        clk,
  input  logic        rst,
  input  logic        live,

  input  logic        load,
  input  logic [31:0] status_word,
  input  logic [31:0] data_word,
  output logic        busy,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic        valid_q;
  logic        second_q;
  logic [31:0] status_word_q;
  logic [31:0] data_word_q;
  logic        transfer;

  assign m_axis_tvalid = valid_q && live;
  assign m_axis_tdata  = second_q ? data_word_q : status_word_q;
  assign m_axis_tlast  = second_q;
  assign transfer      = m_axis_tvalid && m_axis_tready;
  assign busy          = valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q  <= 1'b0;
      second_q <= 1'b0;
    end else if (load) begin
      valid_q  <= 1'b1;
      second_q <= 1'b0;
    end else if (transfer) begin
      valid_q  <= !second_q;
      second_q <= !second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      status_word_q <= status_word;
      data_word_q   <= data_word;
    end
  end

endmodule
