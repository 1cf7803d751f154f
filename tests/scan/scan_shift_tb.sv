// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_LENGTH = 4096;
  localparam real PERIOD     = 10.0;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  logic           clk = 1'b0;
  logic           cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [7:0]     adc_dither;
  wire  [127:0]   dout_data;
  wire            dout_valid;
  wire  [255:0]   tx_out;
  wire            s_axis_tready;
  wire  [31:0]    m_axis_tdata;
  wire            m_axis_tvalid;
  wire            m_axis_tlast;

  embarras_lin dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .adc_count     (112'd0),
    .adc_dither    (adc_dither),
    .dout_data     (dout_data),
    .dout_valid    (dout_valid),
    .tx_in         (256'd0),
    .tx_out        (tx_out),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks in phase at the shift rate
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int parity [CHAINS];
  int max_length;
  int min_length;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int invert;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "scan: bad entry chain %0d length %0d", chain, flops);
      end
      length[chain] = flops;
      parity[chain] = invert;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan: %0d chains described, %0d expected", count, CHAINS);
    end
  endtask

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain gets its own pseudo-random sequence, so that a lost, doubled
  // or swapped stage shows as a miss rather than as a shifted copy.
  bit stream [CHAINS][2 * MAX_LENGTH + 64];

  task automatic make_streams(input int cycles);
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'(chain) * 16'h0101);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int checked [CHAINS];
  int missed  [CHAINS];
  int first_miss [CHAINS];

  initial begin
    string path;
    int cycles;
    int total_missed;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: +chains=FILE not given");
    end
    read_chains(path);

    max_length = 0;
    min_length = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      max_length = (length[chain] > max_length) ? length[chain] : max_length;
      min_length = (length[chain] < min_length) ? length[chain] : min_length;
      checked[chain] = 0;
      missed[chain] = 0;
      first_miss[chain] = -1;
    end

    // Long enough to fill every chain and then unload it once
    cycles = 2 * max_length + 32;
    make_streams(cycles);

    // Inputs change and outputs are sampled on the falling edge. The value
    // on scan_out after rising edge n is the bit driven before edge n - L + 1.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle - length[chain] >= 0) begin
            expected = stream[chain][cycle - length[chain]] ^ parity[chain][0];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              missed[chain]++;
              if (first_miss[chain] < 0) begin
                first_miss[chain] = cycle;
              end
            end
          end
        end
      end
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = stream[chain][cycle];
        end
      end
    end

    // Report
    total_missed = 0;
    $display("scan: chain  length  parity  checked  missed  first_miss");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: %5d  %6d  %6d  %7d  %6d  %10d", chain, length[chain], parity[chain],
               checked[chain], missed[chain], first_miss[chain]);
      total_missed += missed[chain];
      if (checked[chain] < length[chain]) begin
        total_missed++;
      end
    end
    if (max_length - min_length > 1) begin
      $display("scan: chain lengths differ by %0d", max_length - min_length);
      total_missed++;
    end

    if (total_missed == 0) begin
      $display("SCAN PASS %0d chains, %0d to %0d flops", CHAINS, min_length, max_length);
      $finish;
    end
    $display("SCAN FAIL %0d misses", total_missed);
    $fatal(1, "scan: shift test failed");
  end

endmodule
