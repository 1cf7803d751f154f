--- a/tb/embarras_lin_ref_pkg.sv
+++ b/tb/embarras_lin_ref_pkg.sv
@@ -26,6 +26,9 @@
   localparam int REG_AMPLITUDE = 2;
   localparam int REG_STEP      = 3;
   localparam int REG_SEED      = 4;
+  localparam int REG_SATURATED = 5;
+
+  localparam int COUNT_HOLD    = 65535;
 
   function automatic logic [30:0] reset_seed(int phase);
     return 31'h1ACE0001 + 31'(phase);
@@ -37,7 +40,8 @@
       REG_DELAY:     return 8;
       REG_AMPLITUDE: return 0;
       REG_STEP:      return 8;
-      default:       return int'(reset_seed(phase));
+      REG_SEED:      return int'(reset_seed(phase));
+      default:       return 0;
     endcase
   endfunction
 
@@ -48,6 +52,7 @@
       REG_AMPLITUDE: return value <= 32767;
       REG_STEP:      return value <= 15;
       REG_SEED:      return value >= 1 && value <= 32'h7FFF_FFFF;
+      REG_SATURATED: return value == 0;
       default:       return 0;
     endcase
   endfunction
@@ -120,6 +125,14 @@
     return dither ? sum - amplitude : sum + amplitude;
   endfunction
 
+  function automatic bit clipped(longint raw);
+    return raw > 32767 || raw < -32768;
+  endfunction
+
+  function automatic int count_add(int count, int increment);
+    return count + increment > COUNT_HOLD ? COUNT_HOLD : count + increment;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Saturation events of one adapting sample
   // --------------------------------------------------------------------------
--- a/tb/embarras_lin_tb.sv
+++ b/tb/embarras_lin_tb.sv
@@ -8,7 +8,7 @@
 
   import embarras_lin_ref_pkg::*;
 
-  localparam int MAX_CYCLES     = 1 << 16;
+  localparam int MAX_CYCLES     = 1 << 17;
   localparam int MAX_COMMANDS   = 4096;
   localparam int GOLDEN_MAX     = 1 << 15;
   localparam int DETAIL_LIMIT   = 12;
@@ -28,6 +28,13 @@
   localparam int MODE_SPACED = 3;
   localparam int MODE_GOLDEN = 4;
 
+  localparam int CLIP_NONE    = 0;
+  localparam int CLIP_YES     = 1;
+  localparam int CLIP_FREE    = 2;
+  localparam int CLIP_UNKNOWN = 3;
+
+  localparam string CASES = "build/eco/saturation/tests/cases/";
+
   // ==========================================================================
   // Device under test
   // ==========================================================================
@@ -86,7 +93,7 @@
 
   int    phase_total    = 8;
   int    segment_total  = 64;
-  int    register_total = 5;
+  int    register_total = 6;
   int    ring_total     = 16;
   event  stop_run;
 
@@ -594,7 +601,7 @@
     end else if (command == 1) begin
       if (sent != 2)
         cmd_allowed[id] = status_bit(STATUS_LENGTH);
-      else if (words[0][7:0] > 4 || !value_in_range(int'(words[0][7:0]), words[1]))
+      else if (words[0][7:0] > REG_SATURATED || !value_in_range(int'(words[0][7:0]), words[1]))
         cmd_allowed[id] = status_bit(STATUS_RANGE);
       else begin
         cmd_allowed[id] = status_bit(STATUS_OK);
@@ -604,7 +611,7 @@
     end else if (command == 2) begin
       if (sent != 1)
         cmd_allowed[id] = status_bit(STATUS_LENGTH);
-      else if (words[0][7:0] > 4)
+      else if (words[0][7:0] > REG_SATURATED)
         cmd_allowed[id] = status_bit(STATUS_RANGE);
       else
         cmd_allowed[id] = status_bit(STATUS_OK);
@@ -798,6 +805,8 @@
       return;
     end
     reach_count[REACH_STATUS + status]++;
+    if (cmd_kind[id] == 1 && cmd_address[id] == REG_SATURATED && status == STATUS_RANGE)
+      reach_count[REACH_REFUSED_WRITE]++;
     if (cmd_named[id] >= 0 && status == STATUS_OK
         && (cmd_named[id] != REACH_FIRST_ACCESS || cmd_first[id] == 2))
       reach_count[cmd_named[id]]++;
@@ -860,7 +869,7 @@
         fail($sformatf("%s: write answered with data %h", name, data_word));
       add_register_event(stamp_cycle, id, 1'b0);
     end else begin
-      if (cmd_written_by[id] >= 0) begin
+      if (cmd_written_by[id] >= 0 && cmd_address[id] != REG_SATURATED) begin
         check_count++;
         if ((data_word !== cmd_value[cmd_written_by[id]]) != fault_on("read_after_write"))
           fail($sformatf("%s: read %h right after a write of %h", name, data_word,
@@ -936,7 +945,15 @@
   localparam int REACH_FIRST_ACCESS        = 25;
   localparam int REACH_HELD_RESPONSE       = 26;
   localparam int REACH_FIRST_SAMPLE        = 27;
-  localparam int REACH_TOTAL               = 28;
+  localparam int REACH_CLEAR_EDGE          = 28;
+  localparam int REACH_MOVING_READ         = 29;
+  localparam int REACH_PRELOAD             = 30;
+  localparam int REACH_CLIPPED_FROZEN      = 31;
+  localparam int REACH_CLIPPED_ADAPTING    = 32;
+  localparam int REACH_REFUSED_WRITE       = 33;
+  localparam int REACH_HOLD                = 34;
+  localparam int REACH_HOLD_RESTART        = 35;
+  localparam int REACH_TOTAL               = 36;
 
   string       reach_name [REACH_TOTAL] = '{
     "y_high", "y_low", "acc1_high", "acc1_low", "acc2_high", "acc2_low",
@@ -944,7 +961,8 @@
     "status_ok", "status_command", "status_length", "status_range", "status_not_frozen",
     "status_core_reset", "amplitude_edge", "delay_edge", "step_edge", "control_edge",
     "read_after_write", "preload_after_adapt", "other_phase_adapting", "first_access",
-    "held_response", "first_sample"};
+    "held_response", "first_sample", "clear_edge", "moving_read", "preload", "clipped_frozen",
+    "clipped_adapting", "refused_write", "hold", "hold_restart"};
   int          reach_count [REACH_TOTAL];
   int          step_count  [8][16];
 
@@ -962,12 +980,12 @@
   int          window_base     [$];
   bit          window_unknown  [$];
 
-  int          model_register   [8][5];
-  int          register_changed [8][5];
-  int          register_before  [8][5];
-  int          register_after   [8][5];
-  bit          register_alt_ok  [8][5];
-  int          register_alt     [8][5];
+  int          model_register   [8][6];
+  int          register_changed [8][6];
+  int          register_before  [8][6];
+  int          register_after   [8][6];
+  bit          register_alt_ok  [8][6];
+  int          register_alt     [8][6];
   logic [30:0] model_lfsr       [8];
   bit          lfsr_known      [8];
   bit          seed_loaded     [8];
@@ -995,6 +1013,23 @@
   bit          sample_dither   [16][8];
   int          sample_y        [16][8];
   bit          sample_known    [16][8];
+  int          sample_clip     [16][8];
+
+  // Saturation counts: the range that the free samples leave, exact when low equals high
+  bit          count_known      [8];
+  int          count_low        [8];
+  int          count_high       [8];
+  int          count_total      [8];
+  int          count_prior_low  [8];
+  int          count_prior_high [8];
+  int          count_cleared    [8];
+  bit          clear_armed      [8];
+  bit          count_held       [8];
+  bit          restart_armed    [8];
+  int          clipped_frozen   [8];
+  int          clipped_adapting [8];
+  int          saturated_checked   = 0;
+  int          saturated_unchecked = 0;
 
   function automatic void add_register_event(int c, int id, bit is_read);
     event_cycle.push_back(c);
@@ -1024,6 +1059,117 @@
   function automatic void uncertain_register(int phase, int address, logic [31:0] value);
     register_alt_ok[phase][address] = 1'b1;
     register_alt[phase][address]    = int'(value);
+    if (address == REG_SATURATED)
+      count_known[phase] = 1'b0;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Saturation count
+  // --------------------------------------------------------------------------
+
+  function automatic bit clipped_sample(int t, int phase);
+    return t >= 1 && sample_valid[t % 16][phase] && sample_clip[t % 16][phase] == CLIP_YES;
+  endfunction
+
+  function automatic int count_next(int count);
+    if (fault_on("saturated_hold"))
+      return (count + 1) % (COUNT_HOLD + 1);
+    return count_add(count, 1);
+  endfunction
+
+  function automatic void count_restart(int phase);
+    count_known[phase]      = 1'b1;
+    count_low[phase]        = 0;
+    count_high[phase]       = 0;
+    count_total[phase]      = 0;
+    clipped_frozen[phase]   = 0;
+    clipped_adapting[phase] = 0;
+    clear_armed[phase]      = 1'b0;
+    restart_armed[phase]    = 1'b0;
+    count_held[phase]       = 1'b0;
+  endfunction
+
+  function automatic void count_clear(int c, int phase);
+    bit both_clipped;
+    bit held;
+    both_clipped = clipped_sample(c - 5, phase) && clipped_sample(c - 4, phase);
+    held = count_held[phase];
+    count_restart(phase);
+    clear_armed[phase]   = both_clipped;
+    restart_armed[phase] = held;
+    count_cleared[phase] = c;
+  endfunction
+
+  // The count of cycle c takes the sample of cycle c - 5, unless a clear holds it at 0
+  function automatic void count_step(int c, int phase);
+    int t;
+    int slot;
+    count_prior_low[phase]  = count_low[phase];
+    count_prior_high[phase] = count_high[phase];
+    t = c - 5;
+    if (cycle_kind[c] == KIND_IN_RESET || t < 1 || count_cleared[phase] == c && !fault_on("clear_edge"))
+      return;
+    slot = t % 16;
+    if (!sample_valid[slot][phase])
+      return;
+    case (sample_clip[slot][phase])
+      CLIP_YES: begin
+        count_low[phase]  = count_next(count_low[phase]);
+        count_high[phase] = count_next(count_high[phase]);
+        count_total[phase]++;
+        if (sample_adapting[slot][phase])
+          clipped_adapting[phase]++;
+        else
+          clipped_frozen[phase]++;
+      end
+      CLIP_FREE:    count_high[phase] = count_next(count_high[phase]);
+      CLIP_UNKNOWN: count_known[phase] = 1'b0;
+      default: begin
+      end
+    endcase
+  endfunction
+
+  function automatic void check_count_read(int c, int id, int phase, int value);
+    int low;
+    int high;
+    low  = fault_on("moving_read") ? count_prior_low[phase] : count_low[phase];
+    high = fault_on("moving_read") ? count_prior_high[phase] : count_high[phase];
+    if (!count_known[phase]) begin
+      saturated_unchecked++;
+      return;
+    end
+
+    saturated_checked++;
+    if (value < low || value > high) begin
+      fail($sformatf("cycle %0d: read of phase %0d SATURATED returned %0d, expected %0d to %0d",
+                     c, phase, value, low, high));
+    end else if (low == high) begin
+      if (clipped_sample(c - 5, phase) && clipped_sample(c - 4, phase))
+        reach_count[REACH_MOVING_READ]++;
+      if (clear_armed[phase])
+        reach_count[REACH_CLEAR_EDGE]++;
+      reach_count[REACH_CLIPPED_FROZEN]   += clipped_frozen[phase];
+      reach_count[REACH_CLIPPED_ADAPTING] += clipped_adapting[phase];
+      if (value == COUNT_HOLD && count_total[phase] > COUNT_HOLD) begin
+        reach_count[REACH_HOLD]++;
+        count_held[phase] = 1'b1;
+      end
+      if (restart_armed[phase] && value > 0 && value < COUNT_HOLD) begin
+        reach_count[REACH_HOLD_RESTART]++;
+        restart_armed[phase] = 1'b0;
+      end
+      if (cmd_written_by[id] >= 0)
+        reach_count[REACH_READ_AFTER_WRITE]++;
+    end
+
+    // The read gives the count itself, so the free samples are settled
+    clear_armed[phase]      = 1'b0;
+    clipped_frozen[phase]   = 0;
+    clipped_adapting[phase] = 0;
+    count_low[phase]        = value;
+    count_high[phase]       = value;
+    if (value < COUNT_HOLD || count_total[phase] < value)
+      count_total[phase] = value;
   endfunction
 
   function automatic void add_window(int start, int stop, int phase, int first, int count,
@@ -1106,6 +1252,8 @@
           register_alt_ok[p][a] = 1'b0;
         end
         pending_valid[p] = 1'b0;
+        if (!fault_on("reset_count"))
+          count_restart(p);
       end
     end
     for (int p = 0; p < phase_total; p++)
@@ -1123,11 +1271,16 @@
       register_alt_ok[phase][address] = 1'b0;
       if (address == REG_SEED)
         seed_loaded[phase] = 1'b1;
+      if (address == REG_SATURATED)
+        count_clear(c, phase);
       void'(event_cycle.pop_front());
       void'(event_command.pop_front());
       void'(event_read.pop_front());
     end
 
+    for (int p = 0; p < phase_total; p++)
+      count_step(c, p);
+
     // Dither state and pin
     for (int p = 0; p < phase_total; p++) begin
       if (cycle_kind[c - 1] != KIND_NORMAL) begin
@@ -1190,7 +1343,9 @@
       address = cmd_address[id];
       value   = int'(cmd_data[id]);
       model_checks++;
-      if (address == REG_SEED && fault_on("seed_read")) begin
+      if (address == REG_SATURATED) begin
+        check_count_read(c, id, phase, value);
+      end else if (address == REG_SEED && fault_on("seed_read")) begin
         if (value != int'(model_lfsr[phase]))
           fail($sformatf("cycle %0d: read of phase %0d SEED returned %h, not the LFSR state %h",
                          c, phase, value, model_lfsr[phase]));
@@ -1263,6 +1418,22 @@
         sample_y[slot][p]     = y;
         sample_known[slot][p] = known;
 
+        // Clip of the sample, free where a preload window leaves the word open
+        raw = interpolate_raw(table_word[p][segment], fraction, model_register[p][REG_AMPLITUDE],
+                              sample_dither[slot][p]);
+        sample_clip[slot][p] = !known ? CLIP_UNKNOWN : (clipped(raw) ? CLIP_YES : CLIP_NONE);
+        for (int w = 0; w < window_start.size(); w++) begin
+          if (known && !window_unknown[w] && window_phase[w] == p && window_start[w] <= c
+              && c <= window_end[w] && in_window(w, segment)) begin
+            word = preload_store[window_base[w] + ((segment - window_first[w]) & 63)];
+            if (clipped(interpolate_raw(word, fraction, model_register[p][REG_AMPLITUDE],
+                                        sample_dither[slot][p])) != clipped(raw)) begin
+              sample_clip[slot][p] = CLIP_FREE;
+              reach_count[REACH_PRELOAD]++;
+            end
+          end
+        end
+
         if (out_valid && checking_started(t + 4)) begin
           observed = int'($signed(data_seen[t + 4][16 * p +: 16]));
           if (!known && (setup_end_cycle < 0 || t < setup_end_cycle)) begin
@@ -1450,11 +1621,26 @@
     return make_word(offset, slope, acc1, acc2, (segment % 3 == 0) ? 15 : $urandom_range(12, 15));
   endfunction
 
+  // Words at both ends of the output range, by segment modulo 8
+  function automatic logic [63:0] clip_word(int phase, int segment);
+    case (segment % 8)
+      0:       return make_word(32767, 4095, 0, 0, 0);
+      1:       return make_word(-32768, 0, 0, 0, 0);
+      2:       return make_word(32767, 0, 0, 0, 0);
+      3:       return make_word(32000, 3000, 0, 0, 0);
+      4:       return make_word(-32768, 4095, 0, 0, 0);
+      default: return smooth_word(phase, segment);
+    endcase
+  endfunction
+
   function automatic void preload_phase(int phase, int first, int count, int style, int round, bit setup);
     logic [63:0] words [$];
     for (int i = 0; i < count; i++)
-      words.push_back(style == 0 ? smooth_word(phase, (first + i) % 64)
-                                 : extreme_word(phase, (first + i) % 64, round));
+      case (style)
+        0:       words.push_back(smooth_word(phase, (first + i) % 64));
+        1:       words.push_back(extreme_word(phase, (first + i) % 64, round));
+        default: words.push_back(clip_word(phase, (first + i) % 64));
+      endcase
     void'(preload(phase, first, words, setup));
   endfunction
 
@@ -1570,20 +1756,20 @@
     int stamp_limit;
     logic [63:0] words [$];
 
-    handle = $fopen("tests/cases/golden_expected.hex", "r");
+    handle = $fopen({CASES, "golden_expected.hex"}, "r");
     if (handle == 0) begin
-      fail("tests/cases/golden_expected.hex cannot be read");
+      fail({CASES, "golden_expected.hex cannot be read"});
       return;
     end
     $fclose(handle);
     for (int i = 0; i < 3; i++)
       golden_params[i] = '0;
-    $readmemh("tests/cases/golden_params.hex", golden_params);
-    $readmemh("tests/cases/golden_tables.hex", golden_tables);
-    $readmemh("tests/cases/golden_registers.hex", golden_registers);
-    $readmemh("tests/cases/golden_counts.hex", golden_counts);
-    $readmemh("tests/cases/golden_expected.hex", golden_expected);
-    $readmemh("tests/cases/golden_dither.hex", golden_dither);
+    $readmemh({CASES, "golden_params.hex"}, golden_params);
+    $readmemh({CASES, "golden_tables.hex"}, golden_tables);
+    $readmemh({CASES, "golden_registers.hex"}, golden_registers);
+    $readmemh({CASES, "golden_counts.hex"}, golden_counts);
+    $readmemh({CASES, "golden_expected.hex"}, golden_expected);
+    $readmemh({CASES, "golden_dither.hex"}, golden_dither);
     golden_cycles = int'(golden_params[0]);
     golden_check  = int'(golden_params[1]);
     if (golden_cycles < 1 || golden_cycles > GOLDEN_MAX || golden_check >= golden_cycles) begin
@@ -1641,21 +1827,25 @@
 
     start_run();
     set_mode_all(MODE_MASK);
-    for (int round = 0; round < 2; round++) begin
-      preload_all(1, round);
+
+    // Rounds 2 and 3 draw their words and delays from the next seed, in place of a second run
+    for (int round = 0; round < 4; round++) begin
+      if (round == 2)
+        void'($urandom(seed + 1));
+      preload_all(1, round % 2);
       for (int p = 0; p < phase_total; p++)
         delays[p] = $urandom_range(8, 31);
       write_all(REG_DELAY, delays);
       write_all(REG_AMPLITUDE, amplitudes);
-      if (round == 0)
+      if (round % 2 == 0)
         write_all(REG_STEP, steps_one);
       else
         write_all(REG_STEP, steps_two);
       wait_idle();
       for (int p = 0; p < phase_total; p++) begin
         code_mode[p]      = MODE_SPACED;
-        target_segment[p] = 10 + 5 * p + round;
-        spacing[p]        = round == 0 ? spaced_one[p] : spaced_two[p];
+        target_segment[p] = 10 + 5 * p + round % 2;
+        spacing[p]        = round % 2 == 0 ? spaced_one[p] : spaced_two[p];
         spacing_count[p]  = 0;
         segment_mask[p]   = '0;
         for (int i = 0; i < 5; i++)
@@ -1769,9 +1959,12 @@
     void'(write_register(5, REG_SEED, 32'h8000_0000));
     void'(write_register(6, REG_CONTROL, 2));
     void'(write_register(7, REG_DELAY, 32'hFFFF_FFE8));
-    void'(write_register(0, 5, 1));
+    void'(write_register(0, REG_SATURATED, 1));
+    void'(write_register(4, REG_SATURATED, 32'h0001_0000));
+    void'(write_register(0, 6, 0));
     void'(write_register(1, 8'h80, 1));
     void'(read_register(2, 8'hFF));
+    void'(read_register(3, 6));
     void'(read_register(3, 7));
 
     // Preload to a phase that adapts
@@ -2418,7 +2611,8 @@
           REG_DELAY:     value = $urandom_range(8, 31);
           REG_AMPLITUDE: value = $urandom_range(0, 4000);
           REG_STEP:      value = $urandom_range(5, 12);
-          default:       value = $urandom_range(1, 32'h7FFF_FFFF);
+          REG_SEED:      value = $urandom_range(1, 32'h7FFF_FFFF);
+          default:       value = 0;
         endcase
         write_id = write_register(p, a, value);
         read_id  = read_register(p, a);
@@ -2456,6 +2650,184 @@
     core_cycles(100);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Saturation count
+  // --------------------------------------------------------------------------
+
+  function automatic void read_counts();
+    for (int p = 0; p < phase_total; p++)
+      void'(read_register(p, REG_SATURATED));
+  endfunction
+
+  function automatic void hold_segment();
+    for (int p = 0; p < phase_total; p++) begin
+      code_mode[p] = MODE_HOLD;
+      hold_code[p] = 16 * 256 + 1 + 31 * p;
+    end
+  endfunction
+
+  // Every phase frozen on a segment that clips at A = 0, for more than 65536 cycles
+  task automatic hold_count();
+    int zeros  [8] = '{default: 0};
+    int ones   [8] = '{default: 1};
+    int clears [8];
+    int target;
+    logic [63:0] table_words [$];
+
+    write_all(REG_CONTROL, ones);
+    write_all(REG_AMPLITUDE, zeros);
+    for (int p = 0; p < phase_total; p++) begin
+      table_words.delete();
+      table_words.push_back(clip_word(p, 16));
+      void'(preload(p, 16, table_words, 1'b0));
+    end
+    wait_idle();
+    hold_segment();
+    core_cycles(10);
+    for (int p = 0; p < phase_total; p++)
+      clears[p] = write_register(p, REG_SATURATED, 0);
+    wait_idle();
+
+    // Reads across the hold, then after it
+    target = cmd_stamp_cycle[clears[0]] + COUNT_HOLD - 60;
+    core_cycles(target - cycle);
+    read_counts();
+    read_counts();
+    wait_idle();
+    core_cycles(300);
+    read_counts();
+    wait_idle();
+
+    // Counting restarts from a clear
+    write_all(REG_SATURATED, zeros);
+    read_counts();
+    wait_idle();
+    core_cycles(40);
+    read_counts();
+    wait_idle();
+  endtask
+
+  task automatic run_saturated();
+    int amplitudes [8] = '{1, 32767, 700, 1, 5000, 1, 20000, 300};
+    int delays     [8] = '{8, 31, 12, 20, 9, 15, 27, 10};
+    int steps      [8] = '{15, 15, 14, 15, 15, 13, 15, 15};
+    int controls   [8] = '{0, 1, 0, 1, 1, 0, 1, 0};
+    int zeros      [8] = '{default: 0};
+    logic [31:0] refused [8] = '{1, 32'h0001_0000, 32'hFFFF_FFFF, 32'h8000_0000,
+                                 32'h0000_FFFF, 2, 32'h0000_8000, 32'h0100_0000};
+    int phase;
+    int id;
+    logic [63:0] table_words [$];
+
+    start_run();
+    set_mode_all(MODE_MASK);
+    preload_all(2, 0);
+    write_all(REG_DELAY, delays);
+    write_all(REG_AMPLITUDE, amplitudes);
+    write_all(REG_STEP, steps);
+    write_all(REG_CONTROL, controls);
+    write_all(REG_SATURATED, zeros);
+    wait_idle();
+    core_cycles(100);
+
+    // Clears and reads in traffic
+    for (int round = 0; round < 32; round++) begin
+      phase = (5 * round) % 8;
+      void'(write_register(phase, REG_SATURATED, 0));
+      void'(read_register(phase, REG_SATURATED));
+      void'(read_register((phase + 1) % 8, REG_SATURATED));
+      core_cycles($urandom_range(0, 60));
+      void'(read_register(phase, REG_SATURATED));
+    end
+    wait_idle();
+
+    // Refused writes, and address 0x06
+    for (int p = 0; p < phase_total; p++) begin
+      void'(write_register(p, REG_SATURATED, refused[p]));
+      void'(read_register(p, REG_SATURATED));
+    end
+    void'(read_register(2, 6));
+    void'(write_register(5, 6, 0));
+    wait_idle();
+
+    // Preloads under the samples of phase 3, frozen, and of phase 0, frozen for them
+    segment_mask[0] = 64'h0F00;
+    segment_mask[3] = 64'h0F00;
+    core_cycles(40);
+    void'(write_register(0, REG_CONTROL, 1));
+    for (int p = 0; p < 4; p += 3) begin
+      table_words.delete();
+      table_words.push_back(smooth_word(p, 40));
+      table_words.push_back(smooth_word(p, 41));
+      void'(preload(p, 8, table_words, 1'b0));
+      void'(read_register(p, REG_SATURATED));
+    end
+    void'(write_register(0, REG_CONTROL, 0));
+    wait_idle();
+    core_cycles(30);
+    for (int p = 0; p < 4; p += 3) begin
+      void'(write_register(p, REG_SATURATED, 0));
+      void'(read_register(p, REG_SATURATED));
+    end
+    wait_idle();
+    core_cycles(60);
+    read_counts();
+    wait_idle();
+    segment_mask[0] = '1;
+    segment_mask[3] = '1;
+    core_cycles(200);
+
+    // Core reset in traffic, with a read in flight and one waiting through the reset. Every
+    // phase then hits a segment that clips at A = 0, so that a count of the invalid sample of
+    // cycle 0 would show in the first read.
+    id = read_register(4, REG_SATURATED);
+    wait_request_taken(id);
+    #(0.37);
+    fork
+      pulse_core_reset(9.0);
+    join_none
+    #(0.05);
+    hold_segment();
+    mark_first_access(read_register(2, REG_SATURATED));
+    read_counts();
+    wait (rst_n === 1'b1);
+    wait_core_running();
+    wait_idle();
+    set_mode_all(MODE_MASK);
+    write_all(REG_DELAY, delays);
+    write_all(REG_AMPLITUDE, amplitudes);
+    write_all(REG_STEP, steps);
+    write_all(REG_CONTROL, controls);
+    wait_idle();
+    core_cycles(200);
+    read_counts();
+    wait_idle();
+
+    // Configuration reset in traffic, with a read in flight and one waiting through the reset
+    id = read_register(6, REG_SATURATED);
+    wait_request_taken(id);
+    #(0.6);
+    fork
+      pulse_cfg_reset(7.5);
+    join_none
+    #(0.05);
+    mark_first_access(read_register(6, REG_SATURATED));
+    read_counts();
+    wait (cfg_rst_n === 1'b1);
+    wait_idle();
+    core_cycles(100);
+
+    hold_count();
+  endtask
+
+  task automatic run_saturated_hold();
+    start_run();
+    set_mode_all(MODE_MASK);
+    preload_all(2, 0);
+    wait_idle();
+    hold_count();
+  endtask
+
   // ==========================================================================
   // Run control
   // ==========================================================================
@@ -2516,6 +2888,15 @@
         if (missing > 0)
           fail($sformatf("%0d phase and STEP pairs without a step:%s", missing, line));
       end
+      "saturated": begin
+        require_reach(REACH_CLEAR_EDGE, REACH_HOLD_RESTART);
+        require_reach(REACH_FIRST_ACCESS, REACH_FIRST_ACCESS);
+        require_reach(REACH_FIRST_SAMPLE, REACH_FIRST_SAMPLE);
+        if (reach_count[REACH_FIRST_ACCESS] != first_access_planned)
+          fail($sformatf("%0d of %0d first accesses after a reset answered OK", reach_count[REACH_FIRST_ACCESS],
+                         first_access_planned));
+      end
+      "saturated_hold": require_reach(REACH_HOLD, REACH_HOLD_RESTART);
       default: begin
       end
     endcase
@@ -2541,6 +2922,10 @@
     if (model_skipped > unchecked_limit)
       fail($sformatf("%0d samples unchecked after the first preload, limit %0d", model_skipped,
                      unchecked_limit));
+    $display("SATURATED reads: %0d checked, %0d before the count was defined", saturated_checked,
+             saturated_unchecked);
+    if ((test_name == "saturated" || test_name == "saturated_hold") && saturated_unchecked > 0)
+      fail($sformatf("%0d reads of SATURATED before the count was defined", saturated_unchecked));
     check_reach();
     if (error_count == 0 && model_checks > 0) begin
       $display("BENCH PASS");
@@ -2553,7 +2938,7 @@
 
   initial begin : watchdog
     int limit_ns;
-    limit_ns = 60000;
+    limit_ns = 150000;
     void'($value$plusargs("watchdog_ns=%d", limit_ns));
     #(limit_ns);
     fail($sformatf("watchdog after %0d ns in cycle %0d", limit_ns, cycle));
@@ -2616,6 +3001,18 @@
       pending_segment[p] = 0;
       pending_word[p]   = '0;
       pending_known[p]  = 1'b0;
+      count_known[p]      = 1'b0;
+      count_low[p]        = 0;
+      count_high[p]       = 0;
+      count_total[p]      = 0;
+      count_prior_low[p]  = 0;
+      count_prior_high[p] = 0;
+      count_cleared[p]    = -1;
+      clear_armed[p]      = 1'b0;
+      count_held[p]       = 1'b0;
+      restart_armed[p]    = 1'b0;
+      clipped_frozen[p]   = 0;
+      clipped_adapting[p] = 0;
       for (int a = 0; a < register_total; a++) begin
         model_register[p][a]  = reset_value(p, a);
         register_alt_ok[p][a] = 1'b0;
@@ -2645,6 +3042,7 @@
         sample_dither[i][p]   = 1'b0;
         sample_y[i][p]        = 0;
         sample_known[i][p]    = 1'b0;
+        sample_clip[i][p]     = CLIP_NONE;
       end
     end
     $display("test %s seed %0d: clk %0.5f ns, cfg_clk %0.2f ns offset %0.4f ns, LMS_FRACTION_BITS %0d",
@@ -2662,6 +3060,8 @@
       "cfg_reset":      run_cfg_reset();
       "resets":         run_resets();
       "collisions":     run_collisions();
+      "saturated":      run_saturated();
+      "saturated_hold": run_saturated_hold();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,10 +11,11 @@
 
 ``embarras_lin_tb`` (tb/embarras_lin_tb.sv) instantiates ``embarras_lin`` once
 as ``dut`` and checks it against doc/interface.rst alone. The arithmetic of
-sections 2.4 to 2.6 is in tb/embarras_lin_ref_pkg.sv, which takes
-``LMS_FRACTION_BITS`` from ``embarras_lin_pkg``. The file list is the RTL
-(package first), the table macro model in tb/models, the ASAP7 clock gate cell
-where the RTL instantiates it, then the reference package and the testbench.
+sections 2.4 to 2.6 and the clip rule of section 3.1 are in
+tb/embarras_lin_ref_pkg.sv, which takes ``LMS_FRACTION_BITS`` from
+``embarras_lin_pkg``. The file list is the RTL (package first), the table
+macro model in tb/models, the ASAP7 clock gate cell where the RTL
+instantiates it, then the reference package and the testbench.
 
 ``clk`` runs at ``+period_ns`` (0.90422 ns by default) and ``cfg_clk`` at
 2.5 ns with a non-integer offset that depends on ``+seed``, so that each seed
@@ -34,6 +35,14 @@
 pin. Table words start unknown, so a sample on an unknown word is not
 compared. A sample inside a preload window may match the old or the new word.
 
+The model keeps the saturation count of each phase as a range. A clipped
+sample on a known word raises both ends, a sample whose word a preload window
+leaves open, and whose old and new words differ in their clip, raises only
+the upper end, and a sample on an unknown word leaves the count undefined. A
+clear and a core reset define the count again at 0. A read of SATURATED must
+lie in the range, and its value then becomes the count. Reads made while the
+count is undefined are counted but not compared.
+
 The first preload of a run is sent as one word per phase and then chunks of
 nine words, and the traffic of each phase is confined to the segments whose
 preload has been answered. Samples are therefore unchecked only until the
@@ -61,7 +70,11 @@
 status priority                        exactly one code per packet, in the order of 4.3
 register reads                         model value in the stamp cycle, and for SEED the
                                        value written, never the LFSR state
-reads right after a write              the written value
+SATURATED reads                        model count in the stamp cycle, within the range
+                                       of the free samples, once a clear or a core
+                                       reset has defined it
+reads right after a write              the written value, and for SATURATED the model
+                                       count
 ``s_axis_tready``, ``m_axis_tvalid``   low at every ``cfg_clk`` edge from the fall of
                                        ``cfg_rst_n`` to its 17th edge with ``cfg_rst_n``
                                        high
@@ -85,18 +98,24 @@
 
 A run ends with ``BENCH PASS`` only when no check failed and the model made
 at least one comparison. The first twelve mismatches are printed in full. A
-watchdog (``+watchdog_ns``, 60 us by default) ends a run that hangs with
+watchdog (``+watchdog_ns``, 150 us by default) ends a run that hangs with
 ``BENCH FAIL``.
 
 3. Runs
 =======
 
 The runs are given in the following table. Every run except golden and steps
-first preloads all 512 table words. The hazards run is repeated with seed 2,
-which moves the delays and the words. The sign-off takes twelve runs at most,
+first preloads all 512 table words. The sign-off takes twelve runs at most,
 so the resets run moves the reset edges against both clocks within itself,
 over three rounds of pulse widths and positions, in place of repeating the
-core_reset and cfg_reset runs with other seeds.
+core_reset and cfg_reset runs with other seeds. For the same reason the
+hazards run reseeds with ``seed + 1`` after its first two rounds and repeats
+them, which moves the delays and the words as a second run at seed 2 would,
+and the saturated run ends with the hold of the count. The hold alone can be
+run as ``+test=saturated_hold``, which the sign-off does not take.
+
+The golden run reads its case from build/eco/saturation/tests/cases, the copy
+that ``make eco-source`` makes again with the patched model.
 
 ================  =============================================================  ============
 Run               Covers                                                         Findings
@@ -104,9 +123,10 @@
 workload          adaptation on all phases with sine-modulated counts, nonzero   DR-10
                   A, D and k, register traffic throughout; prints throughput
                   and both latencies
-golden            frozen golden case from tests/cases, compared cycle by cycle   none
+golden            frozen golden case, compared cycle by cycle                    none
 hazards           hit spacings 1 to 9 and 16, preloaded hit counts of 15,        DR-2, DR-5,
-                  extreme words, A up to 32767, k = 0 and 15, two rounds         DR-12
+                  extreme words, A up to 32767, k = 0 and 15, two rounds at      DR-12
+                  the run's seed and two at the next
 steps             every STEP value 0 to 15 on every phase, eight segments per    DR-10
                   round preloaded at their sixteenth hit with small and large
                   accumulators of both signs, stepped words read back
@@ -115,7 +135,8 @@
 errors            every status code, packets with two faults, early and late     DR-4, DR-7
                   ``tlast``, range limits, unknown addresses, core resets in
                   refused packets and in the cycle after the word that issues
-                  a write or a preload word, read-back
+                  a write or a preload word, non-zero writes of SATURATED,
+                  address 0x06, read-back
 freeze_preload    adapt, freeze, preload the adapted segment with frozen         DR-1
                   samples on it, unfreeze and adapt
 core_reset        reset in traffic, short pulse during an unfreeze write, reset  DR-7, DR-8,
@@ -133,6 +154,15 @@
                   adapts on two segments, each register written and read back
                   in consecutive packets, freeze then preload of a segment hit
                   every cycle then unfreeze, packet after packet
+saturated         words at both ends of the output range with A from 1 to        ER-3, ER-5
+                  32767 on four frozen and four adapting phases, clears and
+                  reads of SATURATED in traffic, refused non-zero writes,
+                  address 0x06, preloads under the samples of two phases, a
+                  core reset and a configuration reset in traffic with a read
+                  of SATURATED waiting through each, then every phase frozen
+                  and clipping for over 65,536 cycles from a clear, reads
+                  across the hold at 65,535 and after it, and a clear that
+                  restarts the count
 ================  =============================================================  ============
 
 The latency figures come from a marker sample on phase 0 (segment 0, which
@@ -152,15 +182,16 @@
 ================  ===============  ==================  ====================  ===========
 workload          18398            1627                0                     310464
 golden            15059            47849               0                     207381
-hazards           28534            1627                0                     482718
-steps             35346            8179                0                     591970
-dither            15538            1627                0                     261788
-errors            16752            1627                0                     280680
-freeze_preload    15346            1627                0                     258522
-core_reset        17636            1627                0                     295644
-cfg_reset         16041            1627                0                     270387
-resets            23516            1627                0                     393417
-collisions        22971            1627                0                     388187
+hazards           56311            1627                0                     954935
+steps             35506            8179                0                     594698
+dither            15712            1627                0                     264754
+errors            17167            1627                0                     287783
+freeze_preload    15512            1627                0                     261352
+core_reset        18117            1627                0                     303861
+cfg_reset         16387            1627                0                     276285
+resets            23676            1627                0                     396145
+collisions        23460            1627                0                     396516
+saturated         85866            1627                0                     1457032
 ================  ===============  ==================  ====================  ===========
 
 4. Reach
@@ -181,8 +212,20 @@
 and other_phase_adapting counts matched adapting samples during a preload
 of another phase. The read_after_write, first_access and held_response
 items count commands answered as expected, and first_sample counts matched
-samples of cycle 1 after a core reset other than the first. A run fails when
-an item in the following table was not reached.
+samples of cycle 1 after a core reset other than the first.
+
+The count items are judged at reads of SATURATED whose range was one value
+and matched. clear_edge counts clears whose samples of cycles ``S - 5`` and
+``S - 4`` both clipped, and moving_read counts reads whose samples of those
+cycles both clipped, so that a count one cycle early or late gives another
+value. clipped_frozen and clipped_adapting count the clipped samples that such
+reads covered on frozen and on adapting phases. preload counts samples inside
+a preload window whose old and new words differ in their clip. refused_write
+counts non-zero writes of SATURATED answered RANGE. hold counts reads of
+65,535 after more than 65,535 clipped samples, and hold_restart counts reads
+of a value between 0 and 65,535 after a clear that followed a hold. The
+saturated and saturated_hold runs also fail on a read of SATURATED made
+before the count was defined. A run fails when an item in the following table was not reached.
 
 ==============  ==================================================================
 Run             Items that must be reached
@@ -196,9 +239,13 @@
 core_reset      D = 31, CORE_RESET
 freeze_preload  preload_after_adapt, other_phase_adapting
 collisions      amplitude, delay, step and control edges, preload_after_adapt,
-                other_phase_adapting, read_after_write for all 40 registers
+                other_phase_adapting, read_after_write for all 48 registers
 resets          CORE_RESET, first_access for every planned access, held_response,
                 first_sample
+saturated       clear_edge, moving_read, preload, clipped_frozen, clipped_adapting,
+                refused_write, hold, hold_restart, first_access for both planned
+                reads, first_sample
+saturated_hold  hold, hold_restart
 ==============  ==================================================================
 
 In the collisions run at the default seed, the header of a preload that
@@ -211,8 +258,12 @@
 ===============
 
 A run with ``+fault=NAME`` inverts the expectation of one check, so that the
-check must fail. Each was run once at the default seed and failed with the
-first mismatch in the following table.
+check must fail. The four count faults move the model instead: clear_edge
+counts the sample of cycle ``S - 5`` after a clear, moving_read reads the
+count of the cycle before the stamp, reset_count keeps the counts through a
+core reset, and saturated_hold wraps the count at 65,536. Each was run once
+at the default seed and failed with the first mismatch in the following
+table.
 
 ===================  ==============  ===============================================================
 Fault                Run             First mismatch
@@ -225,9 +276,17 @@
 register_edge        collisions      ``phase 0: dout -15706, expected -17506``
 read_after_write     collisions      ``read 00000000 right after a write of 00000000``
 seed_read            collisions      ``read of phase 0 SEED returned 4a6e0de8, not the LFSR state``
-preload_order        collisions      ``phase 0 segment 30: adapting write in cycle 21079, preload
-                                     from cycle 21095 to 21119``
+preload_order        collisions      ``phase 0 segment 30: adapting write in cycle 21414, preload
+                                     from cycle 21430 to 21454``
 preload_order        freeze_preload  ``phase 0 segment 12: adapting write in cycle 12775``
+clear_edge           saturated       ``cycle 12887: read of phase 1 SATURATED returned 161, expected
+                                     162 to 162``
+moving_read          saturated       ``cycle 12887: read of phase 1 SATURATED returned 161, expected
+                                     160 to 160``
+reset_count          saturated       ``cycle 16661: read of phase 2 SATURATED returned 13, expected
+                                     524 to 524``
+saturated_hold       saturated       ``cycle 84654: read of phase 0 SATURATED returned 65535,
+                                     expected 109 to 109``
 ===================  ==============  ===============================================================
 
 6. Known survivors
