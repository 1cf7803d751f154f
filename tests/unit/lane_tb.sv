// ============================================================================
// lane_tb.sv : lane smoke test against a sequential reference
// ============================================================================

`timescale 1ns / 1ps

module lane_tb;

  import embarras_lin_pkg::*;

  localparam int          CYCLES     = 6000;
  localparam logic [30:0] RESET_SEED = 31'h1ACE0003;
  localparam int          HOT        = 37;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst;
  logic [13:0] count;
  logic        dither;
  logic [15:0] sample;
  logic        sample_valid;
  logic        reg_write;
  logic [2:0]  reg_address;
  logic [30:0] reg_data;
  logic [30:0] reg_read_data;
  logic        preload_write;
  logic [5:0]  preload_segment;
  logic [63:0] preload_word;
  logic        frozen;
  logic        adapting;

  lane #(
    .RESET_SEED (RESET_SEED)
  ) u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .count           (count),
    .dither          (dither),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_data        (reg_data),
    .reg_read_data   (reg_read_data),
    .preload_write   (preload_write),
    .preload_segment (preload_segment),
    .preload_word    (preload_word),
    .frozen          (frozen),
    .adapting        (adapting)
  );

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  // Per-cycle history
  bit          reset_at     [CYCLES];
  int          count_at     [CYCLES];
  int          pin_at       [CYCLES];
  int          freeze_at    [CYCLES];
  int          delay_at     [CYCLES];
  int          amplitude_at [CYCLES];
  int          step_at      [CYCLES];
  int          y_at         [CYCLES];
  int          dither_at    [CYCLES];

  // Register values in the current cycle
  int          freeze_value;
  int          delay_value;
  int          amplitude_value;
  int          step_value;
  int          seed_value;
  longint      lfsr;
  bit          lfsr_known;
  longint      previous_lfsr;
  bit          previous_known;

  // Tables: every write in sample order, and what the read stage sees
  table_word_t true_table    [64];
  table_word_t visible_table [64];
  bit          visible_known [64];

  // Preload strobes, by cycle
  bit          preload_history [CYCLES];
  int          preload_segment_history [CYCLES];
  table_word_t preload_word_history [CYCLES];

  // Writes expected in the write register, by cycle
  bit          write_expected [CYCLES];
  int          write_segment_expected [CYCLES];
  table_word_t write_word_expected    [CYCLES];

  int          errors;
  int          checked_samples;
  int          checked_writes;
  int          steps_seen;
  int          saturations_seen;
  int          clamps_seen;
  int          near_hits [10];

  function automatic int saturate16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int clamp_slope(int value);
    if (value > 4095) return 4095;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic bit reset_between(int first, int last);
    for (int c = first; c <= last; c++) begin
      if (c >= 0 && reset_at[c]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit sample_valid_at(int t);
    return t >= 1 && !reset_at[t] && !reset_at[t-1];
  endfunction

  function automatic int code_at(int t);
    return (count_at[t] - count_at[t-1]) & 16'h3FFF;
  endfunction

  // --------------------------------------------------------------------------
  // Reference step for cycle c, after the stimulus is applied
  // --------------------------------------------------------------------------

  task automatic reference_cycle(int c);
    int t;
    int m;
    int segment;
    int fraction;
    int d;
    int e;
    int f;
    int q;
    int sum1;
    int sum2;
    int y;
    int expected_adapting;
    table_word_t word;

    // Dither pin
    if (previous_known && dither !== previous_lfsr[30]) begin
      errors++;
      $display("cycle %0d: dither %b, expected %b", c, dither, previous_lfsr[30]);
    end
    pin_at[c] = dither;

    // Registers
    freeze_at[c]    = freeze_value;
    delay_at[c]     = delay_value;
    amplitude_at[c] = amplitude_value;
    step_at[c]      = step_value;
    if (c >= 21 && frozen !== freeze_value[0]) begin
      errors++;
      $display("cycle %0d: frozen %b, expected %0d", c, frozen, freeze_value);
    end
    if (c >= 21) begin
      int expected_read;
      case (reg_address)
        3'd0:    expected_read = freeze_value;
        3'd1:    expected_read = delay_value;
        3'd2:    expected_read = amplitude_value;
        3'd3:    expected_read = step_value;
        3'd4:    expected_read = seed_value;
        default: expected_read = 0;
      endcase
      if (reg_read_data !== 31'(expected_read)) begin
        errors++;
        $display("cycle %0d: register %0d read %h, expected %h", c, reg_address, reg_read_data, expected_read);
      end
    end

    // Dither bit paired with the sample of this cycle
    if (c >= 32) begin
      dither_at[c] = pin_at[c - delay_value] ? 1 : -1;
    end

    // Adaptation of sample c - 8, whose write is in the write register now
    m = c - 8;
    write_expected[c] = 1'b0;
    if (m >= 40 && sample_valid_at(m) && freeze_at[m] == 0 && !reset_between(m + 1, c)) begin
      segment  = code_at(m) >> 8;
      fraction = code_at(m) & 8'hFF;
      word     = true_table[segment];
      e        = y_at[m] * dither_at[m];
      f        = fraction & int'(FRACTION_MASK);
      q        = (e * f) >>> 8;
      sum1     = saturate16(int'(word.acc1) + e);
      sum2     = saturate16(int'(word.acc2) + q);
      if (sum1 != int'(word.acc1) + e || sum2 != int'(word.acc2) + q) saturations_seen++;
      if (word.hits < 15) begin
        word.acc1 = 16'(sum1);
        word.acc2 = 16'(sum2);
        word.hits = word.hits + 4'd1;
      end else begin
        int new_offset;
        int new_slope;
        new_offset  = saturate16(int'(word.offset) + (sum1 >>> step_at[m + 7]));
        new_slope   = clamp_slope(int'(word.slope) + (sum2 >>> step_at[m + 7]));
        if (new_slope == 0 || new_slope == 4095 || new_offset == 32767 || new_offset == -32768) clamps_seen++;
        word.offset = 16'(new_offset);
        word.slope  = 12'(new_slope);
        word.acc1   = '0;
        word.acc2   = '0;
        word.hits   = '0;
        steps_seen++;
      end
      true_table[segment]       = word;
      write_expected[c]         = 1'b1;
      write_segment_expected[c] = segment;
      write_word_expected[c]    = word;
      for (int back = 1; back <= 9; back++) begin
        if (m - back >= 0 && sample_valid_at(m - back) && freeze_at[m - back] == 0 && (code_at(m - back) >> 8) == segment) begin
          near_hits[back]++;
          break;
        end
      end
    end

    // Preload strobed in the previous cycle
    if (c > 0 && preload_history[c-1] && !reset_at[c-1] && !reset_at[c]) begin
      write_expected[c]         = 1'b1;
      write_segment_expected[c] = preload_segment_history[c-1];
      write_word_expected[c]    = preload_word_history[c-1];
      true_table[preload_segment_history[c-1]] = preload_word_history[c-1];
    end

    // Table write port
    if (u_dut.write_enable !== write_expected[c] && !reset_at[c]) begin
      errors++;
      $display("cycle %0d: write enable %b, expected %b", c, u_dut.write_enable, write_expected[c]);
    end else if (write_expected[c] && !reset_at[c]) begin
      checked_writes++;
      if (u_dut.write_segment !== 6'(write_segment_expected[c]) || u_dut.write_word !== write_word_expected[c]) begin
        errors++;
        $display("cycle %0d: write %0d %h, expected %0d %h", c, u_dut.write_segment, u_dut.write_word,
                 write_segment_expected[c], write_word_expected[c]);
      end
    end
    if (u_dut.write_enable && reset_at[c]) begin
      errors++;
      $display("cycle %0d: table write in reset", c);
    end

    // Read stage of cycle c - 2 sees every write held up to then
    if (c >= 2 && write_expected[c-2] && !reset_at[c-2]) begin
      visible_table[write_segment_expected[c-2]] = write_word_expected[c-2];
      visible_known[write_segment_expected[c-2]] = 1'b1;
    end

    // Output of sample c - 4
    t = c - 4;
    if (t >= 40) begin
      bit expected_valid;
      expected_valid = sample_valid_at(t) && !reset_between(t + 1, t + 3);
      if (sample_valid !== expected_valid) begin
        errors++;
        $display("cycle %0d: sample_valid %b, expected %b", c, sample_valid, expected_valid);
      end
      if (expected_valid) begin
        segment  = code_at(t) >> 8;
        fraction = code_at(t) & 8'hFF;
        word     = visible_table[segment];
        y        = saturate16(int'(word.offset) + ((int'(word.slope) * fraction + 128) >>> 8)
                              - amplitude_at[t + 2] * dither_at[t]);
        y_at[t]  = y;
        if (visible_known[segment]) begin
          checked_samples++;
          if (sample !== 16'(y)) begin
            errors++;
            $display("cycle %0d: sample of %0d is %0d, expected %0d (segment %0d)", c, t, $signed(sample), y, segment);
          end
        end
      end
    end

    // Adapting flag
    expected_adapting = 0;
    for (int n = c - 8; n <= c - 1; n++) begin
      if (n >= 1 && sample_valid_at(n) && freeze_at[n] == 0 && !reset_between(n + 1, c - 1)) expected_adapting = 1;
    end
    if (c >= 40 && adapting !== expected_adapting[0]) begin
      errors++;
      $display("cycle %0d: adapting %b, expected %0d", c, adapting, expected_adapting);
    end

    // Next cycle's registers and LFSR
    previous_lfsr  = lfsr;
    previous_known = lfsr_known;
    if (reset_at[c]) begin
      freeze_value    = 1;
      delay_value     = 8;
      amplitude_value = 0;
      step_value      = 8;
      seed_value      = int'(RESET_SEED);
      lfsr            = longint'(RESET_SEED);
      lfsr_known      = 1'b1;
    end else begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      if (reg_write) begin
        case (reg_address)
          3'd0: freeze_value = reg_data[0];
          3'd1: delay_value = reg_data[4:0];
          3'd2: amplitude_value = reg_data[14:0];
          3'd3: step_value = reg_data[3:0];
          3'd4: begin
            seed_value = reg_data;
            lfsr       = longint'(reg_data);
          end
          default: ;
        endcase
      end
    end
    lfsr = lfsr & 64'h7FFF_FFFF;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int          cycle;
  int          previous_count;
  int          period;
  int          next_hot;

  task automatic write_register(int address, int value);
    reg_write   = 1'b1;
    reg_address = 3'(address);
    reg_data    = 31'(value);
  endtask

  task automatic preload(int segment, table_word_t word);
    preload_write   = 1'b1;
    preload_segment = 6'(segment);
    preload_word    = word;
  endtask

  function automatic table_word_t random_word(int kind);
    table_word_t word;
    word.offset = 16'($urandom_range(0, 20000) - 10000);
    word.slope  = 12'($urandom_range(0, 4095));
    word.acc1   = 16'($urandom_range(0, 2000) - 1000);
    word.acc2   = 16'($urandom_range(0, 2000) - 1000);
    word.hits   = 4'($urandom_range(0, 15));
    if (kind == 1) begin
      word.offset = 16'h7F00;
      word.slope  = 12'hFFF;
    end else if (kind == 2) begin
      word.offset = 16'h8100;
      word.slope  = 12'h000;
    end else if (kind == 3) begin
      word.hits = 4'd15;
    end
    return word;
  endfunction

  // Segment of the next sample, by traffic pattern
  function automatic int pick_segment(int c);
    int pattern;
    pattern = (c / 150) % 5;
    case (pattern)
      0: return $urandom_range(0, 63);
      1: return ($urandom_range(0, 99) < 60) ? HOT : HOT + $urandom_range(1, 3);
      2: return ($urandom_range(0, 99) < 90) ? HOT : $urandom_range(0, 63);
      3: return (c % period == 0) ? HOT : HOT + 1 + ($urandom_range(0, 2) * 2);
      default: return ($urandom_range(0, 99) < 40) ? HOT : (($urandom_range(0, 99) < 50) ? 2 : 61);
    endcase
  endfunction

  task automatic drive_cycle(int c);
    int segment;
    reg_write     = 1'b0;
    reg_address   = 3'($urandom_range(0, 7));
    reg_data      = 31'($urandom);
    preload_write = 1'b0;
    if (c % 150 == 0) period = 2 + (c / 150) % 8;
    segment  = pick_segment(c);
    previous_count = (previous_count + (segment << 8) + $urandom_range(0, 255)) & 16'h3FFF;
    count    = 14'(previous_count);
    count_at[c] = previous_count;
    reset_at[c] = rst;
  endtask

  initial begin
    errors          = 0;
    checked_samples = 0;
    checked_writes  = 0;
    steps_seen      = 0;
    saturations_seen = 0;
    clamps_seen     = 0;
    lfsr_known      = 1'b0;
    previous_known  = 1'b0;
    previous_count  = 0;
    period          = 2;
    freeze_value    = 1;
    delay_value     = 8;
    amplitude_value = 0;
    step_value      = 8;
    seed_value      = int'(RESET_SEED);
    lfsr            = 0;
    for (int s = 0; s < 64; s++) visible_known[s] = 1'b0;
    for (int n = 0; n < 10; n++) near_hits[n] = 0;
    rst           = 1'b1;
    reg_write     = 1'b0;
    reg_address   = '0;
    reg_data      = '0;
    preload_write = 1'b0;
    preload_segment = '0;
    preload_word  = '0;
    count         = '0;

    for (cycle = 0; cycle < CYCLES - 16; cycle++) begin
      @(posedge clk);
      #0.1;

      // Core reset at the start and once in mid-traffic
      rst = (cycle < 20) || (cycle >= 3600 && cycle < 3616);
      drive_cycle(cycle);

      // Preload every segment while frozen after reset
      if (cycle >= 30 && cycle < 94) begin
        preload(cycle - 30, random_word(((cycle - 30) % 16 == 5) ? 1 : ((cycle - 30) % 16 == 9) ? 2 : ((cycle - 30) % 4 == 3) ? 3 : 0));
      end

      // Configuration and unfreeze
      if (cycle == 96) write_register(1, 8);
      if (cycle == 97) write_register(2, 3000);
      if (cycle == 98) write_register(3, 2);
      if (cycle == 100) write_register(0, 0);

      // Register changes under traffic
      if (cycle == 700) write_register(3, 0);
      if (cycle == 900) write_register(2, 32767);
      if (cycle == 1100) write_register(1, 31);
      if (cycle == 1300) write_register(3, 15);
      if (cycle == 1500) write_register(4, 31'h2345_6789);
      if (cycle == 1700) write_register(2, 500);
      if (cycle == 1701) write_register(3, 4);
      if (cycle == 1900) write_register(1, 19);

      // Freeze, preload the hot segment and its neighbours, unfreeze
      if (cycle == 2200) write_register(0, 1);
      if (cycle >= 2215 && cycle < 2223) begin
        if (adapting) begin
          errors++;
          $display("cycle %0d: adapting while frozen", cycle);
        end
        preload(HOT - 2 + (cycle - 2215), random_word(((cycle - 2215) % 2 == 0) ? 3 : 0));
      end
      if (cycle == 2223) preload(HOT, random_word(1));
      if (cycle == 2260) write_register(0, 0);

      // Again with the preload right up to the unfreeze
      if (cycle == 3000) write_register(0, 1);
      if (cycle >= 3012 && cycle < 3020) preload(HOT + (cycle - 3012) % 2, random_word(3));
      if (cycle == 3020) write_register(0, 0);

      // Right after the mid-traffic reset the dither of the first samples
      // comes from bits driven during the reset
      if (cycle == 3616) write_register(2, 2000);
      if (cycle == 3617) write_register(1, 31);
      if (cycle == 3640) write_register(3, 1);
      if (cycle == 3642) write_register(0, 0);

      if (preload_write) begin
        preload_history[cycle]         = 1'b1;
        preload_segment_history[cycle] = int'(preload_segment);
        preload_word_history[cycle]    = preload_word;
      end else begin
        preload_history[cycle] = 1'b0;
      end

      #0.3;
      reference_cycle(cycle);
    end

    $display("samples checked %0d, writes checked %0d, steps %0d, saturating sums %0d, clamped steps %0d",
             checked_samples, checked_writes, steps_seen, saturations_seen, clamps_seen);
    $write("same-segment distance of adapting samples:");
    for (int n = 1; n <= 9; n++) $write(" %0d:%0d", n, near_hits[n]);
    $display("");
    if (errors == 0 && checked_samples > 4000 && steps_seen > 50 && saturations_seen > 0 && clamps_seen > 0) begin
      $display("PASS lane_tb");
    end else begin
      $display("FAIL lane_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
