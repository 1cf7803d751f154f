// ============================================================================
// embarras_lin.sv : top of the linearization engine
// ============================================================================

module embarras_lin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [111:0] adc_count,
  output logic [7:0]   adc_dither,
  output logic [127:0] dout_data,
  output logic         dout_valid,
  input  logic [255:0] tx_in,
  output logic [255:0] tx_out,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic core_rst;
  logic cfg_rst_n_sync;
  logic cfg_rst;
  logic cfg_live;
  logic core_rst_n_cfg_sync;
  logic core_reset_cfg_hold;
  logic core_reset_seen;
  logic core_reset_cfg;
  logic stream_enable;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_stretch #(
    .HOLD (14)
  ) u_core_reset_stretch (
    .clk        (clk),
    .rst_n_sync (core_rst_n_sync),
    .rst        (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n_sync)
  );

  // The configuration side leaves reset at the 17th cfg_clk edge with
  // cfg_rst_n high. That is about 44 core cycles, more than a preload start
  // and both synchronizer delays, so the handshake is at rest by then.
  reset_stretch #(
    .HOLD (13)
  ) u_cfg_reset_stretch (
    .clk        (cfg_clk),
    .rst_n_sync (cfg_rst_n_sync),
    .rst        (cfg_rst)
  );

  assign cfg_live = !cfg_rst;

  // Core reset seen from cfg_clk. The hold covers the synchronizer delay
  // until the stretched core reset is seen. The core reset synchronizer has
  // no reset, so that it tracks the core as soon as the configuration side
  // leaves its own reset.
  reset_sync u_core_reset_cfg_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_cfg_sync)
  );

  reset_stretch #(
    .HOLD (1)
  ) u_core_reset_cfg_stretch (
    .clk        (cfg_clk),
    .rst_n_sync (core_rst_n_cfg_sync),
    .rst        (core_reset_cfg_hold)
  );

  sync_bit u_core_reset_seen_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .data_in  (core_rst),
    .data_out (core_reset_seen)
  );

  assign core_reset_cfg = core_reset_cfg_hold || core_reset_seen;

  // The synchronizer outputs fall asynchronously with their pins. They drop
  // s_axis_tready and m_axis_tvalid at once, and besides the stretchers only
  // the input register's valid bit sees them.
  assign stream_enable = core_rst_n_cfg_sync && cfg_rst_n_sync;

  // ==========================================================================
  // Transmit pipe
  // ==========================================================================

  tx_pipe u_tx_pipe (
    .clk    (clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

  // ==========================================================================
  // Configuration domain
  // ==========================================================================

  logic        load_low;
  logic        load_high;
  logic        send;
  logic [1:0]  send_kind;
  logic [2:0]  send_phase;
  logic [5:0]  send_field;
  logic        cancel;
  logic        handshake_idle;
  logic        handshake_done;
  logic        request;
  logic        acknowledge;
  logic        command_id;
  logic [1:0]  command_kind;
  logic [2:0]  command_phase;
  logic [5:0]  command_field;
  logic [63:0] command_word;
  logic        result_id;
  logic        result_not_frozen;
  logic [15:0] result_stamp;
  logic [30:0] result_data;
  logic        response_load;
  logic [31:0] response_status_word;
  logic [31:0] response_data_word;
  logic        response_busy;

  logic [31:0] word_data;
  logic        word_last;
  logic        word_valid;
  logic        word_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        word_taken;
  /* verilator lint_on UNUSEDSIGNAL */

  cfg_input u_cfg_input (
    .clk           (cfg_clk),
    .ready         (word_ready),
    .port_enable   (stream_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_valid    (word_valid)
  );

  cfg_parser u_cfg_parser (
    .clk                  (cfg_clk),
    .rst                  (cfg_rst),
    .live                 (cfg_live),
    .core_reset           (core_reset_cfg),
    .s_axis_tdata         (word_data),
    .s_axis_tvalid        (word_valid),
    .s_axis_tlast         (word_last),
    .s_axis_tready        (word_taken),
    .word_ready           (word_ready),
    .load_low             (load_low),
    .load_high            (load_high),
    .send                 (send),
    .send_kind            (send_kind),
    .send_phase           (send_phase),
    .send_field           (send_field),
    .cancel               (cancel),
    .idle                 (handshake_idle),
    .done                 (handshake_done),
    .command_id           (command_id),
    .result_id            (result_id),
    .result_not_frozen    (result_not_frozen),
    .result_stamp         (result_stamp),
    .result_data          (result_data),
    .response_load        (response_load),
    .response_status_word (response_status_word),
    .response_data_word   (response_data_word),
    .response_busy        (response_busy)
  );

  cfg_response u_cfg_response (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .live          (cfg_live),
    .port_enable   (cfg_rst_n_sync),
    .load          (response_load),
    .status_word   (response_status_word),
    .data_word     (response_data_word),
    .busy          (response_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  cfg_handshake u_cfg_handshake (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .load_low      (load_low),
    .load_high     (load_high),
    .load_data     (word_data),
    .send          (send),
    .send_kind     (send_kind),
    .send_phase    (send_phase),
    .send_field    (send_field),
    .cancel        (cancel),
    .idle          (handshake_idle),
    .done          (handshake_done),
    .request       (request),
    .acknowledge   (acknowledge),
    .result_id     (result_id),
    .command_id    (command_id),
    .command_kind  (command_kind),
    .command_phase (command_phase),
    .command_field (command_field),
    .command_word  (command_word)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic         core_start;
  logic         core_busy;
  logic         core_finish;
  logic [7:0]   lane_frozen;
  logic [7:0]   lane_adapting;
  logic [247:0] lane_read_data;
  logic [7:0]   lane_reg_write;
  logic [2:0]   lane_reg_address;
  logic [30:0]  lane_reg_data;
  logic [7:0]   lane_preload_write;
  logic [5:0]   lane_preload_segment;
  logic [63:0]  lane_preload_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   lane_sample_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  core_handshake u_core_handshake (
    .clk         (clk),
    .rst         (core_rst),
    .request     (request),
    .busy        (core_busy),
    .finish      (core_finish),
    .start       (core_start),
    .acknowledge (acknowledge)
  );

  core_control u_core_control (
    .clk                  (clk),
    .rst                  (core_rst),
    .start                (core_start),
    .busy                 (core_busy),
    .finish               (core_finish),
    .command_id           (command_id),
    .command_kind         (command_kind),
    .command_phase        (command_phase),
    .command_field        (command_field),
    .command_word         (command_word),
    .lane_frozen          (lane_frozen),
    .lane_adapting        (lane_adapting),
    .lane_read_data       (lane_read_data),
    .lane_reg_write       (lane_reg_write),
    .lane_reg_address     (lane_reg_address),
    .lane_reg_data        (lane_reg_data),
    .lane_preload_write   (lane_preload_write),
    .lane_preload_segment (lane_preload_segment),
    .lane_preload_word    (lane_preload_word),
    .result_id            (result_id),
    .result_not_frozen    (result_not_frozen),
    .result_stamp         (result_stamp),
    .result_data          (result_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar p = 0; p < 8; p++) begin : g_lane
    lane #(
      .RESET_SEED (31'h1ACE0001 + 31'(p))
    ) u_lane (
      .clk             (clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .count           (adc_count[14*p +: 14]),
      .dither          (adc_dither[p]),
      .sample          (dout_data[16*p +: 16]),
      .sample_valid    (lane_sample_valid[p]),
      .reg_write       (lane_reg_write[p]),
      .reg_address     (lane_reg_address),
      .reg_data        (lane_reg_data),
      .reg_read_data   (lane_read_data[31*p +: 31]),
      .preload_write   (lane_preload_write[p]),
      .preload_segment (lane_preload_segment),
      .preload_word    (lane_preload_word),
      .frozen          (lane_frozen[p]),
      .adapting        (lane_adapting[p])
    );
  end

  // Every lane sees the same samples valid
  assign dout_valid = lane_sample_valid[0];

  // Scan is stitched during implementation
  assign scan_out = 16'd0;

endmodule
