// ============================================================================
// lane.sv : linearization datapath of one converter phase
// ============================================================================

module lane
  import embarras_lin_pkg::*;
#(
  parameter logic [30:0] RESET_SEED = 31'h1ACE0001
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [13:0] count,
  output logic        dither,
  output logic [15:0] sample,
  output logic        sample_valid,
  input  logic        reg_write,
  input  logic [2:0]  reg_address,
  input  logic [30:0] reg_data,
  output logic [30:0] reg_read_data,
  input  logic        preload_write,
  input  logic [5:0]  preload_segment,
  input  logic [63:0] preload_word,
  output logic        frozen,
  output logic        adapting
);

  logic        freeze;
  logic [4:0]  delay;
  logic [14:0] amplitude;
  logic [15:0] step_onehot;
  logic        seed_write;
  logic        delayed_dither;

  logic [5:0]  segment;
  logic        port_adapting;
  logic        read_valid;
  logic        read_adapt;
  logic        read_dither;
  logic [5:0]  read_segment;
  logic [7:0]  read_fraction;
  logic [63:0] read_data;

  logic        interpolate_adapt;
  logic        interpolate_dither;
  logic [5:0]  interpolate_segment;
  logic [7:0]  interpolate_fraction;
  table_word_t interpolate_word;

  logic        write_valid;
  logic [5:0]  write_segment;
  table_word_t write_word;
  logic        write_enable;
  logic        copy_valid;
  logic [5:0]  copy_segment;
  table_word_t copy_word;
  logic        adapt_stages_busy;

  logic        gate_enable;
  logic        gated_clk;

  // --------------------------------------------------------------------------
  // Registers and dither
  // --------------------------------------------------------------------------

  lane_registers #(
    .RESET_SEED (RESET_SEED)
  ) u_registers (
    .clk           (clk),
    .rst           (rst),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_data      (reg_data),
    .reg_read_data (reg_read_data),
    .freeze        (freeze),
    .delay         (delay),
    .amplitude     (amplitude),
    .step_onehot   (step_onehot),
    .seed_write    (seed_write)
  );

  dither_source #(
    .RESET_SEED (RESET_SEED)
  ) u_dither (
    .clk            (clk),
    .rst            (rst),
    .seed_write     (seed_write),
    .seed           (reg_data),
    .delay          (delay),
    .dither         (dither),
    .delayed_dither (delayed_dither)
  );

  assign frozen = freeze;

  // --------------------------------------------------------------------------
  // Port, difference and table read
  // --------------------------------------------------------------------------

  lane_capture u_capture (
    .clk            (clk),
    .rst            (rst),
    .count          (count),
    .freeze         (freeze),
    .delayed_dither (delayed_dither),
    .segment        (segment),
    .port_adapting  (port_adapting),
    .read_valid     (read_valid),
    .read_adapt     (read_adapt),
    .read_dither    (read_dither),
    .read_segment   (read_segment),
    .read_fraction  (read_fraction)
  );

  table_ram u_table (
    .clk           (clk),
    .read_address  (segment),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_segment),
    .write_data    (write_word)
  );

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  lane_interpolate u_interpolate (
    .clk                  (clk),
    .rst                  (rst),
    .read_valid           (read_valid),
    .read_adapt           (read_adapt),
    .read_dither          (read_dither),
    .read_segment         (read_segment),
    .read_fraction        (read_fraction),
    .read_data            (read_data),
    .amplitude            (amplitude),
    .write_valid          (write_valid),
    .write_segment        (write_segment),
    .write_word           (write_word),
    .copy_valid           (copy_valid),
    .copy_segment         (copy_segment),
    .copy_word            (copy_word),
    .interpolate_adapt    (interpolate_adapt),
    .interpolate_dither   (interpolate_dither),
    .interpolate_segment  (interpolate_segment),
    .interpolate_fraction (interpolate_fraction),
    .interpolate_word     (interpolate_word),
    .sample               (sample),
    .sample_valid         (sample_valid)
  );

  // --------------------------------------------------------------------------
  // Adaptation
  // --------------------------------------------------------------------------

  // The gate stays open while any adapting sample is in flight, and in reset
  // so that the gated stages clear.
  assign gate_enable = !freeze || adapting || rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  lane_adapt u_adapt (
    .clk                  (clk),
    .gated_clk            (gated_clk),
    .rst                  (rst),
    .scan_mode            (scan_mode),
    .interpolate_adapt    (interpolate_adapt),
    .interpolate_dither   (interpolate_dither),
    .interpolate_segment  (interpolate_segment),
    .interpolate_fraction (interpolate_fraction),
    .interpolate_word     (interpolate_word),
    .sample               (sample),
    .step_onehot          (step_onehot),
    .preload_write        (preload_write),
    .preload_segment      (preload_segment),
    .preload_word         (preload_word),
    .write_valid          (write_valid),
    .write_segment        (write_segment),
    .write_word           (write_word),
    .write_enable         (write_enable),
    .copy_valid           (copy_valid),
    .copy_segment         (copy_segment),
    .copy_word            (copy_word),
    .adapting             (adapt_stages_busy)
  );

  assign adapting = port_adapting || read_adapt || interpolate_adapt || adapt_stages_busy;

endmodule
