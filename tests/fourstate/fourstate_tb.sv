// ============================================================================
// fourstate_tb.sv : no control output unknown after reset
// ============================================================================
`timescale 1ns/1ps

module fourstate_tb;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [111:0] adc_count = '0;
  logic [255:0] tx_in = '0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  scan_in = '0;

  logic [7:0]   adc_dither;
  logic [127:0] dout_data;
  logic         dout_valid;
  logic [255:0] tx_out;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [15:0]  scan_out;

  embarras_lin dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_count     (adc_count),
    .adc_dither    (adc_dither),
    .dout_data     (dout_data),
    .dout_valid    (dout_valid),
    .tx_in         (tx_in),
    .tx_out        (tx_out),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.45211 clk = ~clk;
  always #1.25 cfg_clk = ~cfg_clk;

  // --------------------------------------------------------------------------
  // Resets, then 400 core cycles of checks
  // --------------------------------------------------------------------------
  int unknown = 0;
  int checked = 0;

  task automatic check_outputs(input string when);
    logic [12:0] control;
    control = {dout_valid, adc_dither, s_axis_tready, m_axis_tvalid, m_axis_tlast, ^scan_out};
    checked++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 5) begin
        $display("unknown control output %s at %0t ps: dout_valid %b adc_dither %b s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                 when, $time, dout_valid, adc_dither, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end
  endtask

  initial begin
    // A run with +no_reset leaves both resets released from time zero, so
    // the registers stay unknown and the check must fail.
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      #50;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end

    // Cycle 0 comes 18 core edges after release; check from there on.
    repeat (20) @(posedge clk);
    repeat (400) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    if (unknown == 0 && checked > 0) begin
      $display("FOURSTATE PASS: %0d cycles, no control output unknown", checked);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
    end
    $finish;
  end

endmodule
