// ============================================================================
// cfg_input.sv : request stream input register
// ============================================================================

module cfg_input (
  input  logic        clk,
  input  logic        ready,
  input  logic        port_enable,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_valid
);

  logic [31:0] data_q;
  logic        last_q;
  logic        valid_q;

  // port_enable falls asynchronously with cfg_rst_n, the stream's own reset,
  // and ready changes only at cfg_clk edges. port_enable gates the port
  // alone, and valid_q is the only register that sees it, so the parser
  // takes exactly the words that the port took.
  assign s_axis_tready = ready && port_enable;

  always_ff @(posedge clk) begin
    valid_q <= s_axis_tvalid && s_axis_tready;
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      data_q <= s_axis_tdata;
      last_q <= s_axis_tlast;
    end
  end

  assign word_data  = data_q;
  assign word_last  = last_q;
  assign word_valid = valid_q;

endmodule
