// ============================================================================
// embarras_lin_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module embarras_lin_tb;

  import embarras_lin_ref_pkg::*;

  localparam int MAX_CYCLES     = 1 << 16;
  localparam int MAX_COMMANDS   = 4096;
  localparam int GOLDEN_MAX     = 1 << 15;
  localparam int DETAIL_LIMIT   = 12;

  localparam int KIND_NORMAL      = 0;
  localparam int KIND_RESET_START = 1;
  localparam int KIND_IN_RESET    = 2;

  localparam int STATE_QUEUED   = 0;
  localparam int STATE_ACCEPTED = 1;
  localparam int STATE_ANSWERED = 2;
  localparam int STATE_DROPPED  = 3;

  localparam int MODE_HOLD   = 0;
  localparam int MODE_SINE   = 1;
  localparam int MODE_MASK   = 2;
  localparam int MODE_SPACED = 3;
  localparam int MODE_GOLDEN = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [111:0] adc_count     = '0;
  logic [7:0]   adc_dither;
  logic [127:0] dout_data;
  logic         dout_valid;
  logic [255:0] tx_in         = '0;
  logic [255:0] tx_out;
  logic         cfg_clk       = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic [31:0]  s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run options and error counting
  // ==========================================================================

  int    phase_total    = 8;
  int    segment_total  = 64;
  int    register_total = 5;
  int    ring_total     = 16;
  event  stop_run;

  string test_name     = "workload";
  int    seed          = 1;
  real   clk_period    = 0.90422;
  real   cfg_period    = 2.5;
  real   cfg_offset    = 0.0;
  bit    run_started   = 1'b0;
  int    error_count   = 0;
  int    check_count   = 0;

  // A named fault inverts the expectation of one check, to show that the check can fail
  string fault_name    = "";

  function automatic bit fault_on(string name);
    return fault_name == name;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= DETAIL_LIMIT)
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Core cycle bookkeeping
  // ==========================================================================

  int          cycle               = 0;
  int          recorded_cycle      = 0;
  int          zero_cycle          = 0;
  int          high_edges          = 0;
  bit          core_in_reset       = 1'b0;
  int          core_reset_falls    = 0;
  int          core_reset_seen     = 0;
  real         core_reset_time     = -1.0e9;
  int          first_reset_cycle   = -1;
  int          epoch_reset [$];
  int          epoch_zero  [$];

  int          cycle_kind   [MAX_CYCLES];
  int          cycle_number [MAX_CYCLES];
  logic [111:0] count_driven [MAX_CYCLES];
  logic [7:0]  dither_seen  [MAX_CYCLES];
  logic        valid_seen   [MAX_CYCLES];
  logic [127:0] data_seen   [MAX_CYCLES];
  logic [255:0] tx_history  [4];

  always @(negedge rst_n) begin
    core_reset_falls = core_reset_falls + 1;
    core_reset_time  = $realtime;
  end

  // Cycle c begins at the c-th rising edge of clk.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= MAX_CYCLES - 40) begin
      fail("run exceeds the cycle buffer");
      -> stop_run;
    end

    if (!rst_n || core_reset_seen != core_reset_falls) begin
      if (!core_in_reset) begin
        cycle_kind[cycle] = KIND_RESET_START;
        epoch_reset.push_back(cycle);
        epoch_zero.push_back(-1);
        if (first_reset_cycle < 0)
          first_reset_cycle = cycle;
      end else begin
        cycle_kind[cycle] = KIND_IN_RESET;
      end
      core_in_reset   = 1'b1;
      high_edges      = rst_n ? 1 : 0;
      core_reset_seen = core_reset_falls;
    end else if (core_in_reset) begin
      high_edges = high_edges + 1;
      if (high_edges == 18) begin
        core_in_reset                      = 1'b0;
        zero_cycle                         = cycle;
        epoch_zero[epoch_zero.size() - 1]  = cycle;
        cycle_kind[cycle]                  = KIND_NORMAL;
      end else begin
        cycle_kind[cycle] = KIND_IN_RESET;
      end
    end else begin
      cycle_kind[cycle] = KIND_NORMAL;
    end
    cycle_number[cycle] = cycle - zero_cycle;
  end

  function automatic bit checking_started(int c);
    return first_reset_cycle >= 0 && c > first_reset_cycle;
  endfunction

  // ==========================================================================
  // Sample stimulus
  // ==========================================================================

  int          code_mode      [8];
  int          code_center    [8];
  int          code_swing     [8];
  int          code_period    [8];
  int          code_noise     [8];
  int          hold_code      [8];
  int          target_segment [8];
  int          spacing        [8];
  int          spacing_count  [8];
  logic [63:0] segment_mask   [8];
  logic [13:0] phase_count    [8];

  int          mark_cycle     = -1;
  int          mark_request   = 0;
  logic [255:0] tx_mark       = {8{32'hC0DE_5A5A}};

  function automatic int random_fraction();
    int pick;
    pick = $urandom_range(0, 15);
    if (pick == 0)
      return 0;
    if (pick == 1)
      return 255;
    return $urandom_range(0, 255);
  endfunction

  function automatic int random_segment(int phase, int exclude);
    int segment;
    for (int attempt = 0; attempt < 256; attempt++) begin
      segment = $urandom_range(0, 63);
      if (segment_mask[phase][segment] && segment != exclude)
        return segment;
    end
    for (int s = 0; s < segment_total; s++)
      if (segment_mask[phase][s] && s != exclude)
        return s;
    return (exclude + 1) % 64;
  endfunction

  function automatic int next_code(int phase, int n);
    real angle;
    int  value;
    case (code_mode[phase])
      MODE_SINE: begin
        angle = 6.283185307 * real'(n) / real'(code_period[phase]);
        value = code_center[phase] + int'(real'(code_swing[phase]) * $sin(angle))
              + $urandom_range(0, 2 * code_noise[phase]) - code_noise[phase];
        if (value < 256)
          value = 256;
        if (value > 16383)
          value = 16383;
        return value;
      end
      MODE_MASK:
        return random_segment(phase, -1) * 256 + random_fraction();
      MODE_SPACED: begin
        spacing_count[phase] = spacing_count[phase] + 1;
        if (spacing_count[phase] >= spacing[phase]) begin
          spacing_count[phase] = 0;
          return target_segment[phase] * 256 + random_fraction();
        end
        return random_segment(phase, target_segment[phase]) * 256 + random_fraction();
      end
      default:
        return hold_code[phase];
    endcase
  endfunction

  // ==========================================================================
  // Golden case files
  // ==========================================================================

  logic [31:0]  golden_params    [3];
  logic [63:0]  golden_tables    [512];
  logic [31:0]  golden_registers [24];
  logic [111:0] golden_counts    [GOLDEN_MAX];
  logic [131:0] golden_expected  [GOLDEN_MAX];
  logic [7:0]   golden_dither    [GOLDEN_MAX];
  int           golden_cycles    = 0;
  int           golden_check     = 0;
  bit           golden_active    = 1'b0;
  int           golden_compared  = 0;

  // ==========================================================================
  // Core side monitor and driver
  // ==========================================================================

  int first_valid_cycle = -1;
  int last_valid_cycle  = -1;
  int valid_cycles      = 0;
  int latency_cycles    = -1;
  int tx_mark_cycle     = -1;
  int tx_latency_cycles = -1;

  always @(negedge clk) begin
    int          n;
    int          number;
    logic [13:0] code;
    logic [255:0] word;

    n = cycle;
    if (n >= 1) begin

      // Outputs of cycle n
      dither_seen[n] = adc_dither;
      valid_seen[n]  = dout_valid;
      data_seen[n]   = dout_data;

      if (n >= 3 && tx_out !== tx_history[(n - 2) % 4]) begin
        check_count++;
        fail($sformatf("cycle %0d: tx_out %h, expected tx_in of cycle %0d %h",
                       n, tx_out, n - 2, tx_history[(n - 2) % 4]));
      end else if (n >= 3) begin
        check_count++;
      end

      if (tx_mark_cycle >= 0 && tx_latency_cycles < 0 && tx_out === tx_mark)
        tx_latency_cycles = n - tx_mark_cycle;

      if (checking_started(n) && dout_valid === 1'b1) begin
        if (first_valid_cycle < 0)
          first_valid_cycle = n;
        last_valid_cycle = n;
        valid_cycles     = valid_cycles + 1;
        // The marked sample is segment 0's -32,000 less AMPLITUDE times the dither
        // bit. The run writes AMPLITUDE up to 1,500, so it is at most -30,500,
        // and the sine codes after the mark reach segment 5 and above only.
        if (mark_cycle >= 0 && latency_cycles < 0 && n > mark_cycle
            && $signed(dout_data[15:0]) <= -30000)
          latency_cycles = n - mark_cycle;
      end

      // Golden comparison
      number = cycle_number[n];
      if (golden_active && cycle_kind[n] == KIND_NORMAL && number >= golden_check
          && number < golden_cycles) begin
        golden_compared++;
        if (dout_valid !== golden_expected[number][128]
            || (golden_expected[number][128] && dout_data !== golden_expected[number][127:0]))
          fail($sformatf("golden cycle %0d: dout_valid %b dout_data %h, expected %b %h",
                         number, dout_valid, dout_data, golden_expected[number][128],
                         golden_expected[number][127:0]));
      end
      if (golden_active && cycle_kind[n] == KIND_NORMAL && number >= 2
          && number < golden_cycles && adc_dither !== golden_dither[number])
        fail($sformatf("golden cycle %0d: adc_dither %h, expected %h",
                       number, adc_dither, golden_dither[number]));

      recorded_cycle = n;

      // Inputs of cycle n
      if (golden_active) begin
        if (cycle_kind[n] == KIND_NORMAL && number < golden_cycles)
          adc_count = golden_counts[number];
        else if (cycle_kind[n] != KIND_NORMAL)
          adc_count = golden_counts[0];
      end else begin
        for (int p = 0; p < phase_total; p++) begin
          code = 14'(next_code(p, n));
          if (mark_request != 0 && p == 0)
            code = 14'd5;
          phase_count[p] = phase_count[p] + code;
          adc_count[14 * p +: 14] = phase_count[p];
        end
      end
      count_driven[n] = adc_count;

      for (int i = 0; i < phase_total; i++)
        word[32 * i +: 32] = $urandom();
      if (mark_request != 0) begin
        word          = tx_mark;
        mark_cycle    = n;
        tx_mark_cycle = n;
        mark_request  = 0;
      end
      tx_in                 = word;
      tx_history[n % 4]     = word;

      model_advance(1'b0);
    end
  end

  // ==========================================================================
  // Configuration host
  // ==========================================================================

  logic [31:0] request_data     [$];
  bit          request_last     [$];
  int          request_command  [$];
  int          request_position [$];

  logic [31:0] cmd_header       [MAX_COMMANDS];
  int          cmd_kind         [MAX_COMMANDS];
  int          cmd_phase        [MAX_COMMANDS];
  int          cmd_address      [MAX_COMMANDS];
  logic [31:0] cmd_value        [MAX_COMMANDS];
  int          cmd_length       [MAX_COMMANDS];
  int          cmd_allowed      [MAX_COMMANDS];
  int          cmd_expect_count [MAX_COMMANDS];
  int          cmd_preload_base [MAX_COMMANDS];
  int          cmd_pairs        [MAX_COMMANDS];
  int          cmd_state        [MAX_COMMANDS];
  int          cmd_accept_cycle [MAX_COMMANDS];
  real         cmd_accept_time  [MAX_COMMANDS];
  int          cmd_stamp_cycle  [MAX_COMMANDS];
  int          cmd_status       [MAX_COMMANDS];
  logic [31:0] cmd_data         [MAX_COMMANDS];
  bit          cmd_need_reset   [MAX_COMMANDS];
  bit          cmd_setup        [MAX_COMMANDS];
  bit          cmd_exact        [MAX_COMMANDS];
  int          cmd_named        [MAX_COMMANDS];
  int          cmd_first        [MAX_COMMANDS];
  int          cmd_written_by   [MAX_COMMANDS];
  int          command_count    = 0;
  int          oldest_open      = 0;
  int          last_stamp_cycle = -1;
  int          next_tag         = 0;
  logic [63:0] preload_store    [$];

  bit          host_frozen      [8];
  int          gap_percent      = 20;
  int          stall_percent    = 20;
  int          words_taken      = 0;
  int          presented_word   = -1;
  int          cfg_reset_falls  = 0;
  int          cfg_reset_seen   = 0;
  bit          ready_before     = 1'b0;

  logic [31:0] response_status  = '0;
  bit          response_half    = 1'b0;

  always @(negedge cfg_rst_n)
    cfg_reset_falls = cfg_reset_falls + 1;

  // Request driver
  always @(negedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n || cfg_reset_seen != cfg_reset_falls) begin
      s_axis_tvalid  <= 1'b0;
      presented_word  = -1;
    end else begin
      if (s_axis_tvalid && presented_word < words_taken)
        s_axis_tvalid <= 1'b0;
      if (!s_axis_tvalid || presented_word < words_taken) begin
        if (words_taken < request_data.size()
            && (cmd_setup[request_command[words_taken]] || $urandom_range(0, 99) >= gap_percent)) begin
          s_axis_tdata   <= request_data[words_taken];
          s_axis_tlast   <= request_last[words_taken];
          s_axis_tvalid  <= 1'b1;
          presented_word  = words_taken;
        end
      end
    end
  end

  // Response ready with random stalls
  always @(negedge cfg_clk)
    m_axis_tready <= ($urandom_range(0, 99) >= stall_percent);

  // Transfers, resets and response checks
  always @(posedge cfg_clk) begin
    int id;

    // Configuration reset seen: the host abandons its open packets
    if (cfg_reset_seen != cfg_reset_falls) begin
      cfg_reset_seen  = cfg_reset_falls;
      if (words_taken < request_data.size() && request_position[words_taken] != 0) begin
        id = request_command[words_taken];
        while (words_taken < request_data.size() && request_command[words_taken] == id)
          words_taken++;
      end
      for (int i = oldest_open; i < command_count; i++)
        if (cmd_state[i] == STATE_ACCEPTED)
          drop_command(i);
      response_half = 1'b0;
    end

    // Request word taken
    if (cfg_rst_n && s_axis_tvalid && s_axis_tready === 1'b1 && presented_word == words_taken) begin
      id = request_command[words_taken];
      if (request_position[words_taken] == 0) begin
        cmd_state[id]        = STATE_ACCEPTED;
        cmd_accept_cycle[id] = cycle;
        cmd_accept_time[id]  = $realtime;
        if (cmd_first[id] == 1 && !ready_before)
          cmd_first[id] = 2;
        else if (cmd_first[id] == 1)
          fail($sformatf("command %0d (header %h) was offered during a reset but not taken at the first ready edge",
                         id, cmd_header[id]));
      end
      words_taken++;
    end
    ready_before = s_axis_tready === 1'b1;

    // Response word taken
    if (cfg_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!response_half) begin
        response_status = m_axis_tdata;
        response_half   = 1'b1;
        if (m_axis_tlast)
          fail($sformatf("m_axis_tlast on a status word %h", m_axis_tdata));
      end else begin
        response_half = 1'b0;
        if (!m_axis_tlast)
          fail($sformatf("m_axis_tlast missing on a data word %h", m_axis_tdata));
        handle_response(response_status, m_axis_tdata);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream ports through resets
  // --------------------------------------------------------------------------

  int          cfg_falls_counted = 0;
  int          cfg_high_edges    = 0;
  bit          cfg_side_in_reset = 1'b1;
  bit          response_waiting  = 1'b0;
  logic [32:0] response_word     = '0;
  int          response_falls    = 0;
  int          core_fall_edges   = 0;
  real         ready_change_time = -1.0e9;

  always @(posedge s_axis_tready or negedge s_axis_tready)
    ready_change_time = $realtime;

  always @(posedge cfg_clk) begin
    bit core_resetting;

    // The configuration side is in reset up to its 17th edge with cfg_rst_n high
    if (!cfg_rst_n) begin
      cfg_side_in_reset = 1'b1;
      cfg_high_edges    = 0;
    end else if (cfg_falls_counted != cfg_reset_falls) begin
      cfg_side_in_reset = 1'b1;
      cfg_high_edges    = 1;
    end else if (cfg_side_in_reset) begin
      cfg_high_edges++;
    end
    cfg_falls_counted = cfg_reset_falls;

    // The core is in reset from the fall of rst_n to its cycle 0. s_axis_tready changes only
    // after cfg_clk edges, so it holds its value up to the first edge after the fall, may
    // still be high at the second, and is low from the third.
    core_resetting = rst_n !== 1'b1 || core_reset_seen != core_reset_falls || core_in_reset;
    if (!core_resetting)
      core_fall_edges = 0;
    else if (core_fall_edges < 3)
      core_fall_edges++;

    if ($realtime > 3.0 && core_fall_edges == 1 && cfg_rst_n && !cfg_side_in_reset) begin
      check_count++;
      if ((ready_change_time >= core_reset_time) != fault_on("ready_at_reset_fall"))
        fail($sformatf("s_axis_tready changed at %0.3f ns, after the fall of rst_n at %0.3f ns and before a cfg_clk edge",
                       ready_change_time, core_reset_time));
    end
    if ($realtime > 3.0 && ((core_resetting && core_fall_edges >= 3) || cfg_side_in_reset)) begin
      check_count++;
      if ((s_axis_tready !== 1'b0) != fault_on("ready_in_reset"))
        fail($sformatf("s_axis_tready %b with the %s in reset (cycle %0d)", s_axis_tready,
                       cfg_side_in_reset ? "configuration side" : "core", cycle));
    end
    if ($realtime > 3.0 && cfg_side_in_reset) begin
      check_count++;
      if ((m_axis_tvalid !== 1'b0) != fault_on("valid_in_reset"))
        fail($sformatf("m_axis_tvalid %b at edge %0d of a configuration reset", m_axis_tvalid,
                       cfg_high_edges));
    end
    if (cfg_side_in_reset && cfg_high_edges >= 17)
      cfg_side_in_reset = 1'b0;

    // A response word that was offered is held until it is taken
    if (response_waiting && cfg_rst_n && response_falls == cfg_reset_falls) begin
      check_count++;
      if ((m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== response_word)
          != fault_on("response_hold"))
        fail($sformatf("response word %h withdrawn or changed to %b %h before it was taken",
                       response_word, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
    end
    response_waiting = cfg_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    response_word    = {m_axis_tlast, m_axis_tdata};
    response_falls   = cfg_reset_falls;
  end

  // --------------------------------------------------------------------------
  // Request building
  // --------------------------------------------------------------------------

  function automatic int status_bit(int status);
    return 1 << status;
  endfunction

  // Expected outcome of a packet from the status rules, with the host's view of the freeze bits.
  function automatic void classify(int id, logic [31:0] words [$], int sent);
    int command;
    int phase;
    int count;
    int expected_length;
    command = int'(words[0][31:28]);
    phase   = int'(words[0][26:24]);
    count   = int'(words[0][15:8]);
    cmd_expect_count[id] = 0;
    cmd_pairs[id]        = (sent - 1) / 2 < count ? (sent - 1) / 2 : count;

    if (command < 1 || command > 3) begin
      cmd_allowed[id] = status_bit(STATUS_COMMAND);
    end else if (command == 1) begin
      if (sent != 2)
        cmd_allowed[id] = status_bit(STATUS_LENGTH);
      else if (words[0][7:0] > 4 || !value_in_range(int'(words[0][7:0]), words[1]))
        cmd_allowed[id] = status_bit(STATUS_RANGE);
      else begin
        cmd_allowed[id] = status_bit(STATUS_OK);
        if (words[0][7:0] == REG_CONTROL)
          host_frozen[phase] = words[1][0];
      end
    end else if (command == 2) begin
      if (sent != 1)
        cmd_allowed[id] = status_bit(STATUS_LENGTH);
      else if (words[0][7:0] > 4)
        cmd_allowed[id] = status_bit(STATUS_RANGE);
      else
        cmd_allowed[id] = status_bit(STATUS_OK);
    end else begin
      expected_length = 1 + 2 * count;
      if (sent != expected_length && (sent == 1 || count == 0 || count > 64 || !host_frozen[phase])) begin
        cmd_allowed[id] = status_bit(STATUS_LENGTH);
      end else if (count == 0 || count > 64) begin
        cmd_allowed[id] = status_bit(STATUS_RANGE);
      end else if (!host_frozen[phase]) begin
        cmd_allowed[id] = status_bit(STATUS_NOT_FROZEN);
      end else if (sent != expected_length) begin
        cmd_allowed[id]      = status_bit(STATUS_LENGTH);
        cmd_expect_count[id] = sent < expected_length ? (sent - 1) / 2 : count;
      end else begin
        cmd_allowed[id]      = status_bit(STATUS_OK);
        cmd_expect_count[id] = count;
      end
    end
  endfunction

  // Queue one packet. The packet ends at word sent - 1, which carries tlast.
  function automatic int queue_packet(logic [31:0] words [$], int sent, bit setup);
    int id;
    id = command_count;
    command_count++;
    cmd_header[id]       = words[0];
    cmd_kind[id]         = int'(words[0][31:28]);
    cmd_phase[id]        = int'(words[0][26:24]);
    cmd_address[id]      = int'(words[0][7:0]);
    cmd_value[id]        = words.size() > 1 ? words[1] : '0;
    cmd_length[id]       = sent;
    cmd_state[id]        = STATE_QUEUED;
    cmd_need_reset[id]   = 1'b0;
    cmd_setup[id]        = setup;
    cmd_exact[id]        = 1'b0;
    cmd_named[id]        = -1;
    cmd_first[id]        = 0;
    cmd_written_by[id]   = -1;
    if (setup && cmd_kind[id] == 3)
      setup_open++;
    cmd_stamp_cycle[id]  = -1;
    cmd_status[id]       = -1;
    cmd_data[id]         = '0;
    cmd_accept_cycle[id] = -1;
    cmd_accept_time[id]  = 0.0;
    cmd_preload_base[id] = preload_store.size();
    classify(id, words, sent);
    if (cmd_kind[id] == 3)
      for (int i = 0; i < cmd_pairs[id]; i++)
        preload_store.push_back({words[2 * i + 2], words[2 * i + 1]});
    for (int i = 0; i < sent; i++) begin
      request_data.push_back(words[i]);
      request_last.push_back(i == sent - 1);
      request_command.push_back(id);
      request_position.push_back(i);
    end
    return id;
  endfunction

  function automatic logic [31:0] header(int command, int phase, int count, int low);
    logic [31:0] word;
    word[31:28] = 4'(command);
    word[27]    = 1'($urandom_range(0, 1));
    word[26:24] = 3'(phase);
    word[23:16] = 8'(next_tag);
    word[15:8]  = 8'(count);
    word[7:0]   = 8'(low);
    next_tag    = (next_tag + 1) % 256;
    return word;
  endfunction

  function automatic int write_register(int phase, int address, logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(header(1, phase, $urandom_range(0, 255), address));
    words.push_back(value);
    return queue_packet(words, 2, 1'b0);
  endfunction

  function automatic int read_register(int phase, int address);
    logic [31:0] words [$];
    words.push_back(header(2, phase, $urandom_range(0, 255), address));
    return queue_packet(words, 1, 1'b0);
  endfunction

  function automatic int preload(int phase, int first, logic [63:0] table_words [$], bit setup);
    logic [31:0] words [$];
    int count;
    count = table_words.size();
    words.push_back(header(3, phase, count, $urandom_range(0, 3) * 64 + first));
    foreach (table_words[i]) begin
      words.push_back(table_words[i][31:0]);
      words.push_back(table_words[i][63:32]);
    end
    return queue_packet(words, words.size(), setup);
  endfunction

  function automatic void drop_command(int id);
    cmd_state[id] = STATE_DROPPED;
    if (cmd_kind[id] == 1 && (cmd_allowed[id] & status_bit(STATUS_OK)) != 0)
      uncertain_register(cmd_phase[id], cmd_address[id], cmd_value[id]);
    if (cmd_kind[id] == 3 && cmd_accept_cycle[id] >= 0)
      add_window(cmd_accept_cycle[id] + 1, -1, cmd_phase[id], cmd_address[id] % 64,
                 int'(cmd_header[id][15:8]), -1, 1'b1);
    advance_oldest();
  endfunction

  function automatic void advance_oldest();
    while (oldest_open < command_count
           && (cmd_state[oldest_open] == STATE_ANSWERED || cmd_state[oldest_open] == STATE_DROPPED))
      oldest_open++;
  endfunction

  // --------------------------------------------------------------------------
  // Response checks
  // --------------------------------------------------------------------------

  // The stamp is resolved to the first matching cycle after the request was accepted.
  function automatic int resolve_stamp(int id, int stamp);
    int zero;
    int base;
    int delta;
    int found;
    int limit;
    for (int e = epoch_zero.size() - 1; e >= 0; e--) begin
      zero = epoch_zero[e];
      if (zero < 0 || zero > cycle)
        continue;
      base  = cmd_accept_cycle[id] + 1 > zero ? cmd_accept_cycle[id] + 1 : zero;
      delta = (stamp - (base - zero)) & 16'hFFFF;
      found = base + delta;
      limit = e + 1 < epoch_reset.size() ? epoch_reset[e + 1] : MAX_CYCLES;
      if (found <= cycle && found < limit)
        return found;
    end
    return -1;
  endfunction

  function automatic int reset_after(int c);
    foreach (epoch_reset[e])
      if (epoch_reset[e] > c)
        return epoch_reset[e];
    return -1;
  endfunction

  function automatic void handle_response(logic [31:0] status_word, logic [31:0] data_word);
    int  id;
    int  status;
    int  allowed;
    int  stamp;
    int  stamp_cycle;
    int  written;
    int  reset_cycle;
    bit  reset_near;
    bit  refused;
    string name;

    id = oldest_open;
    while (id < command_count && cmd_state[id] != STATE_ACCEPTED)
      id++;
    if (id >= command_count) begin
      fail($sformatf("response %h %h with no request outstanding", status_word, data_word));
      return;
    end

    check_count++;
    status             = int'(status_word[27:24]);
    stamp              = int'(status_word[15:0]);
    cmd_state[id]      = STATE_ANSWERED;
    cmd_status[id]     = status;
    cmd_data[id]       = data_word;
    name               = $sformatf("command %0d (header %h)", id, cmd_header[id]);
    advance_oldest();

    // A packet refused for its command, length or range keeps that status through a core reset
    allowed    = cmd_allowed[id];
    refused    = (allowed & (status_bit(STATUS_COMMAND) | status_bit(STATUS_LENGTH)
                             | status_bit(STATUS_RANGE))) != 0;
    reset_near = core_reset_time > cmd_accept_time[id] - 4.0 * cfg_period && !cmd_exact[id];
    if (reset_near && !refused)
      allowed |= status_bit(STATUS_CORE_RESET);
    if (cmd_need_reset[id])
      allowed = status_bit(STATUS_CORE_RESET);
    if (cmd_named[id] >= 0 && fault_on(reach_name[cmd_named[id]]))
      allowed = status_bit(STATUS_CORE_RESET);

    if (status_word[31:28] !== cmd_header[id][31:28] || status_word[23:16] !== cmd_header[id][23:16])
      fail($sformatf("%s: response %h has the wrong command or tag", name, status_word));
    if (status > 5 || (allowed & status_bit(status)) == 0) begin
      fail($sformatf("%s: status %0d, allowed mask %b, data %h", name, status, allowed, data_word));
      return;
    end
    reach_count[REACH_STATUS + status]++;
    if (cmd_named[id] >= 0 && status == STATUS_OK
        && (cmd_named[id] != REACH_FIRST_ACCESS || cmd_first[id] == 2))
      reach_count[cmd_named[id]]++;

    // Preload outcome
    if (cmd_kind[id] == 3) begin
      written = int'(data_word);
      if (status == STATUS_OK || status == STATUS_LENGTH) begin
        // A core reset may stop the writes before the wrong end of the packet arrives
        if (written != cmd_expect_count[id]
            && !(status == STATUS_LENGTH && reset_near && written < cmd_expect_count[id])) begin
          fail($sformatf("%s: status %0d data %0d, expected %0d segment words",
                         name, status, written, cmd_expect_count[id]));
          written = cmd_expect_count[id];
        end
      end else if (status == STATUS_CORE_RESET) begin
        if (written > cmd_pairs[id] || written > int'(cmd_header[id][15:8])) begin
          fail($sformatf("%s: core reset status with %0d words written of %0d sent",
                         name, written, cmd_pairs[id]));
          written = 0;
        end
      end else if (written != 0) begin
        fail($sformatf("%s: status %0d with data %h", name, status, data_word));
        written = 0;
      end

      if (status == STATUS_CORE_RESET || written == 0) begin
        if (stamp != 0)
          fail($sformatf("%s: status %0d with stamp %h", name, status, stamp));
      end
      if (status == STATUS_CORE_RESET && written > 0) begin
        reset_cycle = reset_after(cmd_accept_cycle[id] - 8);
        if (reset_cycle <= cmd_accept_cycle[id] + 1)
          fail($sformatf("%s: %0d words written although the core reset came first", name, written));
        else
          add_window(cmd_accept_cycle[id] + 1, reset_cycle - 1, cmd_phase[id],
                     cmd_address[id] % 64, written, cmd_preload_base[id], 1'b0);
      end else if (written > 0) begin
        stamp_cycle = check_stamp(id, stamp, name);
        if (stamp_cycle >= 0)
          add_window(cmd_accept_cycle[id] + 1, stamp_cycle, cmd_phase[id],
                     cmd_address[id] % 64, written, cmd_preload_base[id], 1'b0);
      end
      if (cmd_setup[id])
        setup_answered(id, written);
      return;
    end

    // Register and other commands
    if (status != STATUS_OK) begin
      if (data_word !== '0 || stamp != 0)
        fail($sformatf("%s: status %0d with data %h stamp %h", name, status, data_word, stamp));
      return;
    end
    stamp_cycle = check_stamp(id, stamp, name);
    if (stamp_cycle < 0)
      return;
    if (cmd_kind[id] == 1) begin
      if (data_word !== '0)
        fail($sformatf("%s: write answered with data %h", name, data_word));
      add_register_event(stamp_cycle, id, 1'b0);
    end else begin
      if (cmd_written_by[id] >= 0) begin
        check_count++;
        if ((data_word !== cmd_value[cmd_written_by[id]]) != fault_on("read_after_write"))
          fail($sformatf("%s: read %h right after a write of %h", name, data_word,
                         cmd_value[cmd_written_by[id]]));
        else
          reach_count[REACH_READ_AFTER_WRITE]++;
      end
      add_register_event(stamp_cycle, id, 1'b1);
    end
  endfunction

  // The first preload of a run opens the traffic to each segment as soon as it is answered
  function automatic void setup_answered(int id, int written);
    if (mask_follows)
      for (int i = 0; i < written; i++)
        segment_mask[cmd_phase[id]][(cmd_address[id] + i) % 64] = 1'b1;
    setup_open--;
    if (setup_open == 0 && setup_end_cycle < 0) begin
      setup_end_cycle = cycle;
      mask_follows    = 1'b0;
    end
  endfunction

  function automatic int check_stamp(int id, int stamp, string name);
    int stamp_cycle;
    stamp_cycle = resolve_stamp(id, stamp);
    if (stamp_cycle < 0) begin
      fail($sformatf("%s: stamp %h fits no cycle between acceptance in %0d and the response in %0d",
                     name, stamp, cmd_accept_cycle[id], cycle));
      return -1;
    end
    if (stamp_cycle <= last_stamp_cycle)
      fail($sformatf("%s: stamp cycle %0d not after the previous command's %0d",
                     name, stamp_cycle, last_stamp_cycle));
    last_stamp_cycle     = stamp_cycle;
    cmd_stamp_cycle[id]  = stamp_cycle;
    return stamp_cycle;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int          model_cycle     = 1;
  int          model_checks    = 0;
  int          model_skipped   = 0;
  int          setup_skipped   = 0;
  int          setup_open      = 0;
  int          setup_end_cycle = -1;
  bit          mask_follows    = 1'b0;

  // Reach counters
  localparam int REACH_Y_HIGH              = 0;
  localparam int REACH_Y_LOW               = 1;
  localparam int REACH_ACC1_HIGH           = 2;
  localparam int REACH_ACC1_LOW            = 3;
  localparam int REACH_ACC2_HIGH           = 4;
  localparam int REACH_ACC2_LOW            = 5;
  localparam int REACH_OFFSET_HIGH         = 6;
  localparam int REACH_OFFSET_LOW          = 7;
  localparam int REACH_SLOPE_ZERO          = 8;
  localparam int REACH_SLOPE_MAX           = 9;
  localparam int REACH_DELAY_8             = 10;
  localparam int REACH_DELAY_31            = 11;
  localparam int REACH_STATUS              = 12;
  localparam int REACH_AMPLITUDE_EDGE      = 18;
  localparam int REACH_DELAY_EDGE          = 19;
  localparam int REACH_STEP_EDGE           = 20;
  localparam int REACH_CONTROL_EDGE        = 21;
  localparam int REACH_READ_AFTER_WRITE    = 22;
  localparam int REACH_PRELOAD_AFTER_ADAPT = 23;
  localparam int REACH_OTHER_PHASE         = 24;
  localparam int REACH_FIRST_ACCESS        = 25;
  localparam int REACH_HELD_RESPONSE       = 26;
  localparam int REACH_FIRST_SAMPLE        = 27;
  localparam int REACH_TOTAL               = 28;

  string       reach_name [REACH_TOTAL] = '{
    "y_high", "y_low", "acc1_high", "acc1_low", "acc2_high", "acc2_low",
    "offset_high", "offset_low", "slope_zero", "slope_max", "delay_8", "delay_31",
    "status_ok", "status_command", "status_length", "status_range", "status_not_frozen",
    "status_core_reset", "amplitude_edge", "delay_edge", "step_edge", "control_edge",
    "read_after_write", "preload_after_adapt", "other_phase_adapting", "first_access",
    "held_response", "first_sample"};
  int          reach_count [REACH_TOTAL];
  int          step_count  [8][16];

  // Register events, in stamp order
  int          event_cycle     [$];
  int          event_command   [$];
  bit          event_read      [$];

  // Preload windows
  int          window_start    [$];
  int          window_end      [$];
  int          window_phase    [$];
  int          window_first    [$];
  int          window_count    [$];
  int          window_base     [$];
  bit          window_unknown  [$];

  int          model_register   [8][5];
  int          register_changed [8][5];
  int          register_before  [8][5];
  int          register_after   [8][5];
  bit          register_alt_ok  [8][5];
  int          register_alt     [8][5];
  logic [30:0] model_lfsr       [8];
  bit          lfsr_known      [8];
  bit          seed_loaded     [8];

  logic [63:0] table_word      [8][64];
  bit          table_known     [8][64];

  int          adapt_write_sample  [8][32];
  int          adapt_write_cycle   [8][32];
  int          adapt_write_segment [8][32];

  bit          pending_valid   [8];
  int          pending_cycle   [8];
  int          pending_segment [8];
  logic [63:0] pending_word    [8];
  bit          pending_known   [8];

  int          history_control [32][8];
  int          history_delay   [32][8];

  bit          sample_valid    [16][8];
  bit          sample_adapting [16][8];
  int          sample_segment  [16][8];
  int          sample_fraction [16][8];
  bit          sample_dither   [16][8];
  int          sample_y        [16][8];
  bit          sample_known    [16][8];

  function automatic void add_register_event(int c, int id, bit is_read);
    event_cycle.push_back(c);
    event_command.push_back(id);
    event_read.push_back(is_read);
  endfunction

  // A write to the register in the column cycle or the one after it gives the other value
  function automatic bit register_edge(int phase, int address, int column, output int other);
    if (register_changed[phase][address] == column) begin
      other = register_before[phase][address];
      return 1'b1;
    end
    if (register_changed[phase][address] == column + 1) begin
      other = register_after[phase][address];
      return 1'b1;
    end
    foreach (event_cycle[i])
      if (!event_read[i] && event_cycle[i] == column + 1 && cmd_phase[event_command[i]] == phase
          && cmd_address[event_command[i]] == address) begin
        other = int'(cmd_value[event_command[i]]);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void uncertain_register(int phase, int address, logic [31:0] value);
    register_alt_ok[phase][address] = 1'b1;
    register_alt[phase][address]    = int'(value);
  endfunction

  function automatic void add_window(int start, int stop, int phase, int first, int count,
                                     int base, bit unknown);
    window_start.push_back(start);
    window_end.push_back(stop);
    window_phase.push_back(phase);
    window_first.push_back(first);
    window_count.push_back(count);
    window_base.push_back(base);
    window_unknown.push_back(unknown);
    for (int i = 0; i < 32; i++)
      if (adapt_write_cycle[phase][i] >= 0)
        preload_order(window_start.size() - 1, phase, adapt_write_segment[phase][i],
                      adapt_write_sample[phase][i], adapt_write_cycle[phase][i]);
  endfunction

  // An adapting write of a sample before the end of a preload, up to 16 cycles ahead of its
  // header, must come before the preload's last word. The model may have passed the write
  // before the window is known, so add_window looks back at the recent writes.
  function automatic void preload_order(int w, int phase, int segment, int sample_cycle, int write_cycle);
    if (window_unknown[w] || window_phase[w] != phase || window_end[w] < 0 || !in_window(w, segment)
        || write_cycle < window_start[w] - 16 || sample_cycle > window_end[w])
      return;
    if ((write_cycle >= window_end[w]) != fault_on("preload_order"))
      fail($sformatf("phase %0d segment %0d: adapting write in cycle %0d, preload from cycle %0d to %0d",
                     phase, segment, write_cycle, window_start[w], window_end[w]));
    else
      reach_count[REACH_PRELOAD_AFTER_ADAPT]++;
  endfunction

  function automatic bit in_window(int w, int segment);
    return ((segment - window_first[w]) & 63) < window_count[w];
  endfunction

  function automatic void model_advance(bit flush);
    int limit;
    limit = recorded_cycle - 2;
    if (!flush && oldest_open < command_count && cmd_state[oldest_open] == STATE_ACCEPTED
        && cmd_accept_cycle[oldest_open] - 2 < limit)
      limit = cmd_accept_cycle[oldest_open] - 2;
    while (model_cycle <= limit) begin
      model_step(model_cycle);
      model_cycle++;
    end
  endfunction

  function automatic void model_step(int c);
    int          id;
    int          phase;
    int          address;
    int          value;
    int          t;
    int          slot;
    int          segment;
    int          fraction;
    int          delay;
    int          y;
    int          alt_y;
    int          observed;
    int          other;
    int          edge_index;
    int          edge_y;
    bit          control_edge;
    bit          other_preload;
    bit          known;
    bit          matched;
    bit          out_valid;
    bit          expected_pin;
    longint      raw;
    logic [EVENT_TOTAL-1:0] events;
    logic [13:0] code;
    logic [63:0] word;

    // Registers in cycle c
    if (cycle_kind[c] == KIND_IN_RESET) begin
      for (int p = 0; p < phase_total; p++) begin
        for (int a = 0; a < register_total; a++) begin
          model_register[p][a]  = reset_value(p, a);
          register_alt_ok[p][a] = 1'b0;
        end
        pending_valid[p] = 1'b0;
      end
    end
    for (int p = 0; p < phase_total; p++)
      seed_loaded[p] = 1'b0;
    while (event_cycle.size() > 0 && event_cycle[0] <= c && !event_read[0]) begin
      id      = event_command[0];
      phase   = cmd_phase[id];
      address = cmd_address[id];
      if (event_cycle[0] < c)
        fail($sformatf("model: write event for cycle %0d applied late", event_cycle[0]));
      register_changed[phase][address] = c;
      register_before[phase][address]  = model_register[phase][address];
      register_after[phase][address]   = int'(cmd_value[id]);
      model_register[phase][address]  = int'(cmd_value[id]);
      register_alt_ok[phase][address] = 1'b0;
      if (address == REG_SEED)
        seed_loaded[phase] = 1'b1;
      void'(event_cycle.pop_front());
      void'(event_command.pop_front());
      void'(event_read.pop_front());
    end

    // Dither state and pin
    for (int p = 0; p < phase_total; p++) begin
      if (cycle_kind[c - 1] != KIND_NORMAL) begin
        model_lfsr[p] = reset_seed(p);
        lfsr_known[p] = 1'b1;
      end else begin
        model_lfsr[p] = lfsr_next(model_lfsr[p]);
      end
      if (seed_loaded[p])
        model_lfsr[p] = 31'(model_register[p][REG_SEED]);
      expected_pin = model_lfsr[p][30];
      if (lfsr_known[p] && checking_started(c + 1)
          && (cycle_kind[c + 1] == KIND_NORMAL && cycle_number[c + 1] >= 2
              || cycle_kind[c + 1] == KIND_RESET_START)) begin
        model_checks++;
        if (dither_seen[c + 1][p] !== expected_pin)
          fail($sformatf("cycle %0d (number %0d) phase %0d: adc_dither %b, expected %b",
                         c + 1, cycle_number[c + 1], p, dither_seen[c + 1][p], expected_pin));
      end
      history_control[c % 32][p] = model_register[p][REG_CONTROL];
      history_delay[c % 32][p]   = model_register[p][REG_DELAY];
    end

    // Table writes held in the write register in cycle c
    for (int p = 0; p < phase_total; p++) begin
      if (pending_valid[p] && pending_cycle[p] == c) begin
        if (cycle_kind[c] == KIND_NORMAL) begin
          table_word[p][pending_segment[p]]  = pending_word[p];
          table_known[p][pending_segment[p]] = pending_known[p];
        end
        pending_valid[p] = 1'b0;
      end
    end
    for (int w = window_start.size() - 1; w >= 0; w--) begin
      if (window_unknown[w] && window_start[w] == c) begin
        for (int i = 0; i < window_count[w]; i++)
          table_known[window_phase[w]][(window_first[w] + i) % 64] = 1'b0;
      end
      if (!window_unknown[w] && window_end[w] == c) begin
        for (int i = 0; i < window_count[w]; i++) begin
          table_word[window_phase[w]][(window_first[w] + i) % 64]  = preload_store[window_base[w] + i];
          table_known[window_phase[w]][(window_first[w] + i) % 64] = 1'b1;
        end
      end
      if (window_unknown[w] && window_start[w] <= c || !window_unknown[w] && window_end[w] < c - 16) begin
        window_start.delete(w);
        window_end.delete(w);
        window_phase.delete(w);
        window_first.delete(w);
        window_count.delete(w);
        window_base.delete(w);
        window_unknown.delete(w);
      end
    end

    // Register reads
    while (event_cycle.size() > 0 && event_cycle[0] <= c) begin
      id      = event_command[0];
      phase   = cmd_phase[id];
      address = cmd_address[id];
      value   = int'(cmd_data[id]);
      model_checks++;
      if (address == REG_SEED && fault_on("seed_read")) begin
        if (value != int'(model_lfsr[phase]))
          fail($sformatf("cycle %0d: read of phase %0d SEED returned %h, not the LFSR state %h",
                         c, phase, value, model_lfsr[phase]));
      end else if (value == model_register[phase][address]) begin
        register_alt_ok[phase][address] = 1'b0;
      end else if (register_alt_ok[phase][address] && value == register_alt[phase][address]) begin
        model_register[phase][address]  = value;
        register_alt_ok[phase][address] = 1'b0;
      end else begin
        fail($sformatf("cycle %0d: read of phase %0d register %0d returned %h, expected %h",
                       c, phase, address, value, model_register[phase][address]));
      end
      void'(event_cycle.pop_front());
      void'(event_command.pop_front());
      void'(event_read.pop_front());
    end

    // Interpolation of the sample of cycle t
    t = c - 2;
    if (t >= 1) begin
      slot = t % 16;
      for (int p = 0; p < phase_total; p++) begin
        sample_valid[slot][p] = cycle_kind[t] == KIND_NORMAL && cycle_number[t] >= 1;
        out_valid = sample_valid[slot][p] && cycle_kind[t + 4] != KIND_IN_RESET;
        if (p == 0 && checking_started(t + 4)) begin
          model_checks++;
          if (valid_seen[t + 4] !== out_valid)
            fail($sformatf("cycle %0d (number %0d): dout_valid %b, expected %b",
                           t + 4, cycle_number[t + 4], valid_seen[t + 4], out_valid));
        end
        if (!sample_valid[slot][p])
          continue;

        code     = count_driven[t][14 * p +: 14] - count_driven[t - 1][14 * p +: 14];
        segment  = int'(code[13:8]);
        fraction = int'(code[7:0]);
        delay    = history_delay[t % 32][p];
        known    = table_known[p][segment] && t - delay >= 1;
        sample_dither[slot][p]   = t - delay >= 1 ? dither_seen[t - delay][p] : 1'b0;
        sample_segment[slot][p]  = segment;
        sample_fraction[slot][p] = fraction;
        sample_adapting[slot][p] = history_control[t % 32][p] == 0;
        y = interpolate(table_word[p][segment], fraction, model_register[p][REG_AMPLITUDE],
                        sample_dither[slot][p]);

        // Next to a register write, the other value must give another result to count
        edge_index = -1;
        edge_y     = y;
        if (known && register_edge(p, REG_AMPLITUDE, c, other)) begin
          edge_index = REACH_AMPLITUDE_EDGE;
          edge_y     = interpolate(table_word[p][segment], fraction, other, sample_dither[slot][p]);
        end else if (known && register_edge(p, REG_DELAY, t, other) && t - other >= 1) begin
          edge_index = REACH_DELAY_EDGE;
          edge_y     = interpolate(table_word[p][segment], fraction, model_register[p][REG_AMPLITUDE],
                                   dither_seen[t - other][p]);
        end
        if (edge_y == y)
          edge_index = -1;
        if (edge_index >= 0 && fault_on("register_edge"))
          y = edge_y;
        control_edge = known && register_edge(p, REG_CONTROL, t, other)
                    && other != history_control[t % 32][p];
        if (control_edge && fault_on("register_edge"))
          sample_adapting[slot][p] = !sample_adapting[slot][p];
        other_preload = 1'b0;
        for (int w = 0; w < window_start.size(); w++)
          if (!window_unknown[w] && window_phase[w] != p && window_start[w] <= c && c <= window_end[w])
            other_preload = 1'b1;

        sample_y[slot][p]     = y;
        sample_known[slot][p] = known;

        if (out_valid && checking_started(t + 4)) begin
          observed = int'($signed(data_seen[t + 4][16 * p +: 16]));
          if (!known && (setup_end_cycle < 0 || t < setup_end_cycle)) begin
            setup_skipped++;
          end else if (!known) begin
            model_skipped++;
          end else begin
            matched = observed == y;
            if (matched) begin
              raw = interpolate_raw(table_word[p][segment], fraction, model_register[p][REG_AMPLITUDE],
                                    sample_dither[slot][p]);
              if (raw > 32767)
                reach_count[REACH_Y_HIGH]++;
              if (raw < -32768)
                reach_count[REACH_Y_LOW]++;
              if (model_register[p][REG_AMPLITUDE] != 0 && delay == 8)
                reach_count[REACH_DELAY_8]++;
              if (model_register[p][REG_AMPLITUDE] != 0 && delay == 31)
                reach_count[REACH_DELAY_31]++;
              if (edge_index >= 0)
                reach_count[edge_index]++;
              if (control_edge)
                reach_count[REACH_CONTROL_EDGE]++;
              if (other_preload && sample_adapting[slot][p])
                reach_count[REACH_OTHER_PHASE]++;
              if (cycle_number[t] == 1 && t - 1 != epoch_zero[0])
                reach_count[REACH_FIRST_SAMPLE]++;
            end
            for (int w = 0; w < window_start.size(); w++) begin
              if (!window_unknown[w] && window_phase[w] == p && window_start[w] <= c
                  && c <= window_end[w] && in_window(w, segment)) begin
                word  = preload_store[window_base[w] + ((segment - window_first[w]) & 63)];
                alt_y = interpolate(word, fraction, model_register[p][REG_AMPLITUDE],
                                    sample_dither[slot][p]);
                matched = matched || observed == alt_y;
              end
            end
            model_checks++;
            if (!matched)
              fail($sformatf("cycle %0d (number %0d) phase %0d: dout %0d, expected %0d (segment %0d fraction %0d word %h A %0d d %0d)",
                             t + 4, cycle_number[t + 4], p, observed, y, segment, fraction,
                             table_word[p][segment], model_register[p][REG_AMPLITUDE],
                             sample_dither[slot][p] ? 1 : -1));
          end
        end
      end
    end

    // Adaptation of the sample of cycle t
    t = c - 7;
    if (t >= 1) begin
      slot = t % 16;
      for (int p = 0; p < phase_total; p++) begin
        if (!sample_valid[slot][p] || !sample_adapting[slot][p])
          continue;
        segment            = sample_segment[slot][p];
        pending_valid[p]   = 1'b1;
        pending_cycle[p]   = c + 1;
        pending_segment[p] = segment;
        pending_known[p]   = table_known[p][segment] && sample_known[slot][p];
        if (pending_known[p]) begin
          events = adapt_events(table_word[p][segment], sample_y[slot][p], sample_dither[slot][p],
                                sample_fraction[slot][p], model_register[p][REG_STEP]);
          for (int i = 0; i < 8; i++)
            if (events[i])
              reach_count[REACH_ACC1_HIGH + i]++;
          if (events[EVENT_STEP])
            step_count[p][model_register[p][REG_STEP]]++;
        end
        pending_word[p]    = adapt(table_word[p][segment], sample_y[slot][p], sample_dither[slot][p],
                                   sample_fraction[slot][p], model_register[p][REG_STEP]);

        // A sixteenth hit next to a write of STEP
        if (pending_known[p] && word_hits(table_word[p][segment]) == 15
            && register_edge(p, REG_STEP, c, other)) begin
          word = adapt(table_word[p][segment], sample_y[slot][p], sample_dither[slot][p],
                       sample_fraction[slot][p], other);
          if (word != pending_word[p]) begin
            reach_count[REACH_STEP_EDGE]++;
            if (fault_on("register_edge"))
              pending_word[p] = word;
          end
        end

        for (int w = 0; w < window_start.size(); w++)
          preload_order(w, p, segment, t, c + 1);
        adapt_write_sample[p][c % 32]  = t;
        adapt_write_cycle[p][c % 32]   = c + 1;
        adapt_write_segment[p][c % 32] = segment;
      end
    end
  endfunction

  // ==========================================================================
  // Test tasks
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit_cycles = 20000);
    int start;
    start = cycle;
    while (words_taken < request_data.size() || oldest_open < command_count) begin
      @(posedge cfg_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("configuration stalled with command %0d open", oldest_open));
        -> stop_run;
        @(posedge clk);
      end
    end
  endtask

  task automatic wait_core_running();
    while (core_in_reset || first_reset_cycle < 0)
      @(posedge clk);
  endtask

  task automatic wait_request_taken(int id);
    while (cmd_state[id] == STATE_QUEUED)
      @(posedge cfg_clk);
  endtask

  task automatic wait_words_taken(int count);
    while (words_taken < count)
      @(posedge cfg_clk);
  endtask

  task automatic pulse_core_reset(real width);
    for (int p = 0; p < phase_total; p++)
      host_frozen[p] = 1'b1;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(real width);
    cfg_rst_n = 1'b0;
    #(width);
    cfg_rst_n = 1'b1;
  endtask

  task automatic start_run();
    run_started = 1'b1;
    #(23.7);
    rst_n = 1'b1;
    #(4.1);
    cfg_rst_n = 1'b1;
    wait_core_running();
  endtask

  // Smooth, monotonic table: about 880 per segment, segment 0 kept apart as a marker.
  function automatic logic [63:0] smooth_word(int phase, int segment);
    int offset;
    int slope;
    if (segment == 0)
      return make_word(-32000, 0, 0, 0, 0);
    offset = -27000 + 880 * segment + 25 * ((segment * segment + 3 * phase) % 11);
    slope  = 860 + 7 * ((segment + phase) % 9);
    return make_word(offset, slope, $urandom_range(0, 400) - 200, $urandom_range(0, 400) - 200,
                     $urandom_range(0, 15));
  endfunction

  function automatic logic [63:0] extreme_word(int phase, int segment, int round);
    int pick;
    int offset;
    int slope;
    int acc1;
    int acc2;
    pick = (segment + phase + round) % 6;
    case (pick)
      0: begin offset =  32767; slope = 4095; acc1 =  32000; acc2 =  32000; end
      1: begin offset = -32768; slope = 0;    acc1 = -32000; acc2 = -32000; end
      2: begin offset =  30000; slope = 4000; acc1 =  32767; acc2 = -32768; end
      3: begin offset = -30000; slope = 50;   acc1 = -32768; acc2 =  32767; end
      4: begin offset =  0;     slope = 2048; acc1 =  0;     acc2 =  0;     end
      default: begin
        offset = $urandom_range(0, 65535) - 32768;
        slope  = $urandom_range(0, 4095);
        acc1   = $urandom_range(0, 65535) - 32768;
        acc2   = $urandom_range(0, 65535) - 32768;
      end
    endcase
    return make_word(offset, slope, acc1, acc2, (segment % 3 == 0) ? 15 : $urandom_range(12, 15));
  endfunction

  function automatic void preload_phase(int phase, int first, int count, int style, int round, bit setup);
    logic [63:0] words [$];
    for (int i = 0; i < count; i++)
      words.push_back(style == 0 ? smooth_word(phase, (first + i) % 64)
                                 : extreme_word(phase, (first + i) % 64, round));
    void'(preload(phase, first, words, setup));
  endfunction

  // One word and then chunks of nine, taken phase by phase, so that the traffic can follow the first preload
  function automatic void preload_all(int style, int round);
    if (setup_end_cycle < 0) begin
      mask_follows = 1'b1;
      for (int p = 0; p < phase_total; p++)
        segment_mask[p] = '0;
    end
    for (int p = 0; p < phase_total; p++)
      preload_phase(p, 0, 1, style, round, 1'b1);
    for (int chunk = 0; chunk < 7; chunk++)
      for (int p = 0; p < phase_total; p++)
        preload_phase(p, 1 + 9 * chunk, 9, style, round, 1'b1);
  endfunction

  function automatic void write_all(int address, int values [8]);
    for (int p = 0; p < phase_total; p++)
      void'(write_register(p, address, values[p]));
  endfunction

  function automatic void read_all();
    for (int p = 0; p < phase_total; p++)
      for (int a = 0; a < register_total; a++)
        void'(read_register(p, a));
  endfunction

  function automatic void set_mode_all(int mode);
    for (int p = 0; p < phase_total; p++)
      code_mode[p] = mode;
  endfunction

  // Background register traffic: reads and harmless amplitude changes
  bit background_on = 1'b0;

  task automatic background_traffic(int period_cycles);
    int phase;
    while (background_on) begin
      core_cycles(period_cycles);
      phase = $urandom_range(0, 7);
      if (background_on && request_data.size() - words_taken < 8) begin
        void'(read_register(phase, $urandom_range(0, 4)));
        if ($urandom_range(0, 3) == 0)
          void'(write_register(phase, REG_AMPLITUDE, $urandom_range(100, 1500)));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int delays [8];
    int amplitudes [8];
    int steps [8];
    int controls [8];
    int spread;
    real rate;

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    for (int p = 0; p < phase_total; p++) begin
      delays[p]     = 8 + 3 * p;
      amplitudes[p] = 300 + 100 * p;
      steps[p]      = 8 + p % 5;
      controls[p]   = 0;
    end
    write_all(REG_DELAY, delays);
    write_all(REG_AMPLITUDE, amplitudes);
    write_all(REG_STEP, steps);
    wait_idle();

    for (int p = 0; p < phase_total; p++) begin
      code_mode[p]   = MODE_SINE;
      code_center[p] = 8192 + 300 * p;
      code_swing[p]  = 6600;
      code_period[p] = 500 + 53 * p;
      code_noise[p]  = 96;
    end
    write_all(REG_CONTROL, controls);
    background_on = 1'b1;
    fork
      background_traffic(60);
    join_none

    core_cycles(1500);
    mark_request = 1;
    core_cycles(4500);
    background_on = 1'b0;
    wait_idle();
    core_cycles(20);

    spread = last_valid_cycle - first_valid_cycle + 1;
    rate   = spread > 0 ? 8.0 * real'(valid_cycles) / real'(spread) : 0.0;
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (latency_cycles != 4)
      fail($sformatf("count to sample latency %0d, expected 4", latency_cycles));
    if (tx_latency_cycles != 2)
      fail($sformatf("transmit latency %0d, expected 2", tx_latency_cycles));
    if (rate < 8.0)
      fail($sformatf("samples per cycle %0.3f below 8", rate));
  endtask

  task automatic run_golden();
    int handle;
    int id;
    int stamp_limit;
    logic [63:0] words [$];

    handle = $fopen("tests/cases/golden_expected.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/golden_expected.hex cannot be read");
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 3; i++)
      golden_params[i] = '0;
    $readmemh("tests/cases/golden_params.hex", golden_params);
    $readmemh("tests/cases/golden_tables.hex", golden_tables);
    $readmemh("tests/cases/golden_registers.hex", golden_registers);
    $readmemh("tests/cases/golden_counts.hex", golden_counts);
    $readmemh("tests/cases/golden_expected.hex", golden_expected);
    $readmemh("tests/cases/golden_dither.hex", golden_dither);
    golden_cycles = int'(golden_params[0]);
    golden_check  = int'(golden_params[1]);
    if (golden_cycles < 1 || golden_cycles > GOLDEN_MAX || golden_check >= golden_cycles) begin
      fail($sformatf("golden parameters N %0d CHECK_FROM %0d unusable", golden_cycles, golden_check));
      return;
    end
    if (int'(golden_params[2]) != FRACTION_BITS) begin
      fail($sformatf("golden case made for LMS_FRACTION_BITS %0d, design has %0d",
                     golden_params[2], FRACTION_BITS));
      return;
    end
    golden_active = 1'b1;
    gap_percent   = 0;
    stall_percent = 10;
    start_run();

    for (int p = 0; p < phase_total; p++) begin
      words.delete();
      for (int s = 0; s < segment_total; s++)
        words.push_back(golden_tables[64 * p + s]);
      void'(preload(p, 0, words, 1'b1));
    end
    for (int p = 0; p < phase_total; p++) begin
      void'(write_register(p, REG_DELAY, golden_registers[3 * p]));
      void'(write_register(p, REG_AMPLITUDE, golden_registers[3 * p + 1]));
      void'(write_register(p, REG_STEP, golden_registers[3 * p + 2]));
    end
    wait_idle();

    stamp_limit = golden_check - 16;
    if (cycle_number[cycle] >= golden_check)
      fail($sformatf("golden setup ended in cycle %0d, after CHECK_FROM %0d",
                     cycle_number[cycle], golden_check));
    for (id = 0; id < command_count; id++)
      if (cmd_stamp_cycle[id] - zero_cycle >= stamp_limit)
        fail($sformatf("golden setup command %0d has stamp cycle %0d, limit %0d",
                       id, cmd_stamp_cycle[id] - zero_cycle, stamp_limit));
    while (cycle_number[cycle] < golden_cycles + 2)
      @(posedge clk);
    $display("golden: %0d cycles compared from %0d", golden_compared, golden_check);
    if (golden_compared != golden_cycles - golden_check)
      fail($sformatf("golden compared %0d cycles, expected %0d", golden_compared,
                     golden_cycles - golden_check));
  endtask

  task automatic run_hazards();
    int amplitudes [8] = '{0, 30000, 32767, 12000, 500, 20000, 32767, 1};
    int steps_one  [8] = '{0, 0, 15, 15, 0, 15, 4, 1};
    int steps_two  [8] = '{15, 15, 0, 0, 15, 0, 1, 4};
    int spaced_one [8] = '{1, 2, 3, 4, 5, 6, 7, 9};
    int spaced_two [8] = '{9, 8, 1, 2, 1, 3, 16, 5};
    int delays     [8];
    int zeros      [8] = '{default: 0};
    int ones       [8] = '{default: 1};

    start_run();
    set_mode_all(MODE_MASK);
    for (int round = 0; round < 2; round++) begin
      preload_all(1, round);
      for (int p = 0; p < phase_total; p++)
        delays[p] = $urandom_range(8, 31);
      write_all(REG_DELAY, delays);
      write_all(REG_AMPLITUDE, amplitudes);
      if (round == 0)
        write_all(REG_STEP, steps_one);
      else
        write_all(REG_STEP, steps_two);
      wait_idle();
      for (int p = 0; p < phase_total; p++) begin
        code_mode[p]      = MODE_SPACED;
        target_segment[p] = 10 + 5 * p + round;
        spacing[p]        = round == 0 ? spaced_one[p] : spaced_two[p];
        spacing_count[p]  = 0;
        segment_mask[p]   = '0;
        for (int i = 0; i < 5; i++)
          segment_mask[p][(target_segment[p] + 1 + 7 * i) % 64] = 1'b1;
      end
      write_all(REG_CONTROL, zeros);
      core_cycles(1300);
      write_all(REG_CONTROL, ones);
      wait_idle();
      core_cycles(20);
      for (int p = 0; p < phase_total; p++)
        segment_mask[p] = '1;
      set_mode_all(MODE_MASK);
    end
    read_all();
    wait_idle();
  endtask

  task automatic run_dither();
    int delays_one [8] = '{8, 31, 8, 31, 20, 31, 8, 13};
    int delays_two [8] = '{31, 8, 31, 8, 9, 30, 31, 8};
    int amplitudes [8] = '{4000, 32767, 1, 20000, 8000, 4000, 600, 100};
    int steps      [8] = '{10, 10, 9, 12, 10, 11, 10, 10};
    int controls   [8] = '{0, 1, 0, 1, 0, 0, 1, 0};

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    wait_idle();
    core_cycles(100);
    write_all(REG_DELAY, delays_one);
    write_all(REG_AMPLITUDE, amplitudes);
    write_all(REG_STEP, steps);
    write_all(REG_CONTROL, controls);
    wait_idle();
    core_cycles(500);

    void'(write_register(0, REG_SEED, 1));
    void'(write_register(1, REG_SEED, 32'h7FFF_FFFF));
    void'(write_register(2, REG_SEED, $urandom_range(1, 32'h7FFF_FFFF)));
    void'(read_register(0, REG_SEED));
    void'(read_register(1, REG_SEED));
    wait_idle();
    core_cycles(300);
    write_all(REG_DELAY, delays_two);
    core_cycles(300);
    for (int p = 3; p < phase_total; p++)
      void'(write_register(p, REG_SEED, $urandom_range(1, 32'h7FFF_FFFF)));
    void'(write_register(5, REG_SEED, 32'h4000_0000));
    wait_idle();
    core_cycles(300);
    write_all(REG_DELAY, delays_one);
    read_all();
    wait_idle();
    core_cycles(200);
  endtask

  task automatic run_errors();
    int amplitudes [8] = '{700, 900, 1100, 1300, 1500, 1700, 1900, 2100};
    int steps      [8] = '{9, 9, 9, 9, 10, 10, 10, 10};
    logic [31:0] words [$];
    logic [63:0] table_words [$];
    int command;
    int id;
    int first_word;

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    write_all(REG_AMPLITUDE, amplitudes);
    write_all(REG_STEP, steps);
    for (int p = 4; p < phase_total; p++)
      void'(write_register(p, REG_CONTROL, 0));
    wait_idle();

    // Unknown commands
    for (int i = 0; i < 4; i++) begin
      command = i == 0 ? 0 : (i == 1 ? 4 : (i == 2 ? 15 : 8));
      words.delete();
      words.push_back(header(command, i, 2, 1));
      for (int j = 0; j < i; j++)
        words.push_back($urandom());
      void'(queue_packet(words, words.size(), 1'b0));
    end

    // Register packets of the wrong length
    words.delete();
    words.push_back(header(1, 2, 0, REG_DELAY));
    void'(queue_packet(words, 1, 1'b0));
    words.delete();
    words.push_back(header(1, 2, 0, REG_DELAY));
    words.push_back(20);
    words.push_back(21);
    void'(queue_packet(words, 3, 1'b0));
    words.delete();
    words.push_back(header(2, 3, 0, REG_STEP));
    words.push_back(0);
    void'(queue_packet(words, 2, 1'b0));
    words.delete();
    words.push_back(header(2, 3, 0, REG_STEP));
    words.push_back(0);
    words.push_back(0);
    void'(queue_packet(words, 3, 1'b0));

    // Out-of-range values and unknown addresses
    void'(write_register(0, REG_DELAY, 7));
    void'(write_register(1, REG_DELAY, 32));
    void'(write_register(2, REG_AMPLITUDE, 32768));
    void'(write_register(3, REG_STEP, 16));
    void'(write_register(4, REG_SEED, 0));
    void'(write_register(5, REG_SEED, 32'h8000_0000));
    void'(write_register(6, REG_CONTROL, 2));
    void'(write_register(7, REG_DELAY, 32'hFFFF_FFE8));
    void'(write_register(0, 5, 1));
    void'(write_register(1, 8'h80, 1));
    void'(read_register(2, 8'hFF));
    void'(read_register(3, 7));

    // Preload to a phase that adapts
    preload_phase(5, 20, 2, 0, 0, 1'b0);

    // Preloads ending early, late or at the header
    for (int i = 0; i < 6; i++)
      table_words.push_back(make_word(-3000 + 4000 * i, 500 * i, 0, 0, 0));
    words.delete();
    words.push_back(header(3, 1, 4, 12));
    for (int i = 0; i < 4; i++) begin
      words.push_back(table_words[i][31:0]);
      words.push_back(table_words[i][63:32]);
    end
    void'(queue_packet(words, 6, 1'b0));
    void'(queue_packet(words, 7, 1'b0));
    words.delete();
    words.push_back(header(3, 2, 2, 30));
    for (int i = 0; i < 3; i++) begin
      words.push_back(table_words[i + 3][31:0]);
      words.push_back(table_words[i + 3][63:32]);
    end
    void'(queue_packet(words, 7, 1'b0));
    words.delete();
    words.push_back(header(3, 3, 3, 40));
    words.push_back(1);
    void'(queue_packet(words, 1, 1'b0));

    // Preload counts 0 and 65
    words.delete();
    words.push_back(header(3, 0, 0, 50));
    void'(queue_packet(words, 1, 1'b0));
    words.delete();
    words.push_back(header(3, 0, 65, 50));
    for (int i = 0; i < 2 * (segment_total + 1); i++)
      words.push_back(32'hDEAD_0000 + i);
    void'(queue_packet(words, 131, 1'b0));

    // Legal limits
    void'(write_register(0, REG_DELAY, 31));
    void'(write_register(1, REG_DELAY, 8));
    void'(write_register(2, REG_AMPLITUDE, 32767));
    void'(write_register(3, REG_STEP, 0));
    void'(write_register(2, REG_STEP, 15));
    void'(write_register(6, REG_SEED, 1));
    void'(write_register(7, REG_SEED, 32'h7FFF_FFFF));
    void'(write_register(3, REG_AMPLITUDE, 0));
    wait_idle();
    core_cycles(100);
    read_all();
    wait_idle();

    // Two faults in one packet, the first in table order wins
    words.delete();
    words.push_back(header(1, 1, 0, 9));
    words.push_back(1);
    words.push_back(2);
    void'(queue_packet(words, 3, 1'b0));
    void'(queue_packet(words, 1, 1'b0));
    words.delete();
    words.push_back(header(2, 3, 0, 8'hFF));
    words.push_back(0);
    void'(queue_packet(words, 2, 1'b0));
    words.delete();
    words.push_back(header(1, 0, 0, REG_DELAY));
    words.push_back(3);
    words.push_back(20);
    void'(queue_packet(words, 3, 1'b0));
    words.delete();
    words.push_back(header(1, 0, 0, REG_STEP));
    words.push_back(16);
    words.push_back(16);
    words.push_back(1);
    void'(queue_packet(words, 4, 1'b0));
    words.delete();
    words.push_back(header(3, 1, 0, 5));
    words.push_back(1);
    words.push_back(2);
    void'(queue_packet(words, 3, 1'b0));
    void'(queue_packet(words, 2, 1'b0));
    words.delete();
    words.push_back(header(3, 1, 65, 5));
    for (int i = 0; i < 4; i++)
      words.push_back(32'hBAD0_0000 + i);
    void'(queue_packet(words, 1, 1'b0));
    void'(queue_packet(words, 5, 1'b0));
    words.delete();
    words.push_back(header(3, 6, 3, 20));
    for (int i = 0; i < 8; i++)
      words.push_back(32'h0123_0000 + i);
    void'(queue_packet(words, 1, 1'b0));
    void'(queue_packet(words, 5, 1'b0));
    void'(queue_packet(words, 6, 1'b0));
    void'(queue_packet(words, 7, 1'b0));
    void'(queue_packet(words, 9, 1'b0));
    wait_idle();
    core_cycles(50);

    // Core reset in the middle of refused packets, which keep their status
    words.delete();
    words.push_back(header(7, 2, 0, 0));
    for (int i = 0; i < 40; i++)
      words.push_back($urandom());
    first_word = request_data.size();
    void'(queue_packet(words, 41, 1'b0));
    wait (words_taken > first_word + 12);
    #(0.4);
    pulse_core_reset(3.0);
    wait_core_running();
    words.delete();
    words.push_back(header(3, 3, 65, 0));
    for (int i = 0; i < 130; i++)
      words.push_back($urandom());
    first_word = request_data.size();
    void'(queue_packet(words, 131, 1'b0));
    wait (words_taken > first_word + 30);
    #(0.4);
    pulse_core_reset(3.0);
    wait_core_running();
    wait_idle();
    core_cycles(50);

    // Core reset right after the word that issues a command, while the parser waits to send it
    id = write_register(2, REG_AMPLITUDE, 777);
    first_word = request_data.size() - 2;
    wait (words_taken > first_word + 1);
    #(0.3);
    cmd_need_reset[id] = 1'b1;
    pulse_core_reset(2.0);
    wait_core_running();
    wait_idle();

    table_words.delete();
    for (int i = 0; i < 4; i++)
      table_words.push_back(make_word(-1500 - 700 * i, 900 + 100 * i, 0, 0, 0));
    first_word = request_data.size();
    id = preload(1, 44, table_words, 1'b0);
    wait (words_taken > first_word + 4);
    #(0.3);
    cmd_need_reset[id] = 1'b1;
    pulse_core_reset(2.0);
    wait_core_running();
    wait_idle();

    // The same on an early tlast after a complete segment word: LENGTH, one word written
    words.delete();
    words.push_back(header(3, 2, 4, 50));
    foreach (table_words[i]) begin
      words.push_back(table_words[i][31:0] ^ 32'h0000_5550);
      words.push_back(table_words[i][63:32]);
    end
    first_word = request_data.size();
    id = queue_packet(words, 5, 1'b0);
    cmd_exact[id]        = 1'b1;
    cmd_allowed[id]      = status_bit(STATUS_LENGTH);
    cmd_expect_count[id] = 1;
    wait (words_taken > first_word + 4);
    #(0.3);
    pulse_core_reset(2.0);
    wait_core_running();
    wait_idle();
    core_cycles(100);
    read_all();
    wait_idle();
    core_cycles(300);
  endtask

  function automatic int step_accumulator(int pick);
    case (pick % 4)
      0:       return $urandom_range(0, 65535) - 32768;
      1:       return $urandom_range(0, 600) - 300;
      2:       return $urandom_range(16384, 32767);
      default: return -$urandom_range(16384, 32768);
    endcase
  endfunction

  task automatic run_steps();
    int amplitudes [8] = '{0, 40, 300, 1000, 7, 120, 2500, 60};
    int steps      [8];
    int zeros      [8] = '{default: 0};
    int ones       [8] = '{default: 1};
    logic [63:0] table_words [$];

    start_run();
    set_mode_all(MODE_MASK);
    write_all(REG_AMPLITUDE, amplitudes);
    mask_follows = 1'b1;
    for (int p = 0; p < phase_total; p++)
      segment_mask[p] = '0;

    // Each phase takes every STEP value once, on eight segments preloaded at their sixteenth hit
    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < phase_total; p++) begin
        table_words.delete();
        for (int i = 0; i < 8; i++)
          table_words.push_back(make_word($urandom_range(0, 6000) - 3000, $urandom_range(100, 3995),
                                          step_accumulator(i + p + round),
                                          step_accumulator(i / 4 + 3 * p + round), 15));
        void'(preload(p, (8 * round) % 64, table_words, round == 0));
        steps[p] = (round + 5 * p) % 16;
      end
      write_all(REG_STEP, steps);
      wait_idle();
      for (int p = 0; p < phase_total; p++) begin
        segment_mask[p] = '0;
        for (int i = 0; i < 8; i++)
          segment_mask[p][(8 * round + i) % 64] = 1'b1;
      end
      write_all(REG_CONTROL, zeros);
      wait_idle();
      core_cycles(60);
      write_all(REG_CONTROL, ones);
      wait_idle();
      core_cycles(20);
    end
    read_all();
    wait_idle();
  endtask

  task automatic run_freeze_preload();
    int delays     [8] = '{12, 16, 8, 31, 20, 9, 25, 14};
    int amplitudes [8] = '{2000, 3000, 1500, 2500, 1000, 3500, 4000, 800};
    int steps      [8] = '{6, 7, 8, 5, 9, 6, 7, 8};
    int zeros      [8] = '{default: 0};
    logic [63:0] table_words [$];

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    write_all(REG_DELAY, delays);
    write_all(REG_AMPLITUDE, amplitudes);
    write_all(REG_STEP, steps);
    wait_idle();
    for (int p = 0; p < phase_total; p++) begin
      code_mode[p]      = MODE_SPACED;
      target_segment[p] = 12;
      spacing[p]        = 1 + p % 3;
      segment_mask[p]   = 64'h0000_0000_0000_E800;
    end
    write_all(REG_CONTROL, zeros);
    core_cycles(400);

    // Freeze each phase and preload the segment it was adapting, with samples on it
    for (int p = 0; p < phase_total; p++) begin
      void'(write_register(p, REG_CONTROL, 1));
      table_words.delete();
      for (int i = 0; i < 3; i++)
        table_words.push_back(make_word(-9000 + 3000 * i + 100 * p, 1200 + 300 * i, 0, 0, 10 + i));
      void'(preload(p, 11, table_words, 1'b0));
      if (p % 2 == 1)
        void'(write_register(p, REG_CONTROL, 0));
    end
    wait_idle();
    core_cycles(200);
    write_all(REG_CONTROL, zeros);
    core_cycles(500);
    read_all();
    wait_idle();
    core_cycles(100);
  endtask

  task automatic run_core_reset();
    int delays     [8] = '{10, 31, 12, 31, 9, 20, 31, 15};
    int amplitudes [8] = '{1200, 4000, 900, 4000, 700, 1500, 4000, 1100};
    int steps      [8] = '{9, 9, 10, 10, 9, 9, 10, 10};
    int controls   [8] = '{0, 1, 0, 0, 1, 0, 1, 0};
    int id;
    int first_word;

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    write_all(REG_DELAY, delays);
    write_all(REG_AMPLITUDE, amplitudes);
    write_all(REG_STEP, steps);
    write_all(REG_CONTROL, controls);
    wait_idle();
    core_cycles(300);

    // Reset in mid-traffic, then read every register
    #(0.37);
    pulse_core_reset(30.0);
    wait_core_running();
    read_all();
    wait_idle();

    // One short pulse during a register write that would unfreeze a phase
    write_all(REG_DELAY, delays);
    write_all(REG_AMPLITUDE, amplitudes);
    wait_idle();
    core_cycles(50);
    id = write_register(1, REG_CONTROL, 0);
    first_word = request_data.size();
    wait_words_taken(first_word);
    @(negedge clk);
    #(0.1);
    cmd_need_reset[id] = 1'b1;
    pulse_core_reset(0.3);
    for (int p = 0; p < phase_total; p++)
      host_frozen[p] = 1'b1;

    // D = 31 and A = 4000 offered as soon as the core is out of reset
    while (s_axis_tready !== 1'b0)
      @(posedge cfg_clk);
    void'(write_register(1, REG_DELAY, 31));
    void'(write_register(1, REG_AMPLITUDE, 4000));
    void'(write_register(3, REG_DELAY, 31));
    void'(write_register(3, REG_AMPLITUDE, 4000));
    wait_idle();
    core_cycles(100);
    read_all();
    wait_idle();

    // Reset during a read
    id = read_register(2, REG_AMPLITUDE);
    wait_request_taken(id);
    #(0.8);
    cmd_need_reset[id] = 1'b1;
    pulse_core_reset(0.4);
    wait_core_running();
    write_all(REG_AMPLITUDE, amplitudes);
    wait_idle();
    core_cycles(100);

    // Reset during a preload, which is consumed to its tlast
    preload_phase(4, 40, 10, 0, 0, 1'b0);
    id = command_count - 1;
    first_word = request_data.size() - 21;
    wait_words_taken(first_word + 8);
    #(0.6);
    pulse_core_reset(6.0);
    cmd_need_reset[id] = 1'b1;
    wait_core_running();
    for (int p = 0; p < phase_total; p++)
      segment_mask[p] = 64'h0003_FF00_0000_0000;
    write_all(REG_AMPLITUDE, amplitudes);
    wait_idle();
    core_cycles(200);
    for (int p = 0; p < phase_total; p++)
      segment_mask[p] = '1;
    preload_phase(4, 40, 10, 0, 0, 1'b0);
    write_all(REG_CONTROL, controls);
    wait_idle();
    core_cycles(300);
    read_all();
    wait_idle();
  endtask

  task automatic run_cfg_reset();
    int amplitudes [8] = '{0, 900, 1300, 0, 700, 1500, 2100, 0};
    int steps      [8] = '{9, 9, 10, 10, 9, 9, 10, 10};
    int controls   [8] = '{1, 0, 1, 1, 0, 0, 1, 0};
    real offsets   [6] = '{0.3, 1.1, 2.7, 4.4, 6.9, 9.6};
    int id;
    int first_word;

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    write_all(REG_AMPLITUDE, amplitudes);
    write_all(REG_STEP, steps);
    write_all(REG_CONTROL, controls);
    wait_idle();
    core_cycles(200);

    // Resets at several points of a register write that has no effect on the samples
    for (int i = 0; i < 6; i++) begin
      id = write_register(i % 2 == 0 ? 0 : 3, i < 3 ? REG_STEP : REG_DELAY, i < 3 ? 2 + i : 20 + i);
      first_word = request_data.size();
      wait_words_taken(first_word);
      #(offsets[i] + 0.137 * real'(seed % 5));
      pulse_cfg_reset(3.0 + 1.7 * real'(i));
      core_cycles(10);
      void'(read_register(i % 2 == 0 ? 0 : 3, i < 3 ? REG_STEP : REG_DELAY));
      wait_idle();
      core_cycles(40);
    end
    read_all();
    wait_idle();

    // Reset in mid-preload; the host abandons its packet and resends it. The traffic of phase 2
    // keeps off the segments that the abandoned packet leaves unknown.
    segment_mask[2][27:20] = '0;
    preload_phase(2, 20, 8, 0, 0, 1'b0);
    first_word = request_data.size() - 17;
    wait_words_taken(first_word + 7);
    #(0.4);
    pulse_cfg_reset(5.0);
    void'(read_register(2, REG_AMPLITUDE));
    preload_phase(2, 20, 8, 0, 0, 1'b0);
    wait_idle();
    segment_mask[2] = '1;
    core_cycles(100);

    // Short reset right after a read is taken, then a second read at once
    void'(write_register(5, REG_AMPLITUDE, 1234));
    wait_idle();
    id = read_register(4, REG_AMPLITUDE);
    wait_request_taken(id);
    #(0.2);
    pulse_cfg_reset(cfg_period);
    void'(read_register(5, REG_AMPLITUDE));
    void'(read_register(6, REG_STEP));
    wait_idle();
    core_cycles(100);

    // Reset while a response is held by the host
    stall_percent = 100;
    void'(read_register(7, REG_STEP));
    core_cycles(60);
    pulse_cfg_reset(4.0);
    stall_percent = 20;
    void'(read_register(7, REG_AMPLITUDE));
    wait_idle();
    read_all();
    wait_idle();
    core_cycles(200);
  endtask

  localparam int RESET_CORE          = 0;
  localparam int RESET_CONFIGURATION = 1;
  localparam int RESET_BOTH          = 2;

  int first_access_planned = 0;
  int quiet_phases     [3] = '{1, 3, 6};
  int reset_delays     [8] = '{9, 31, 14, 20, 8, 27, 11, 16};
  int reset_amplitudes [8] = '{1500, 0, 2200, 0, 900, 3100, 0, 600};
  int reset_steps      [8] = '{8, 9, 10, 11, 8, 9, 10, 11};
  int reset_controls   [8] = '{0, 1, 0, 1, 0, 0, 1, 0};

  // Reads, and writes to the frozen phases without dither, so that a lost response changes no sample
  task automatic quiet_traffic(int period_cycles);
    int phase;
    while (background_on) begin
      core_cycles(period_cycles);
      if (background_on && request_data.size() - words_taken < 6) begin
        void'(read_register($urandom_range(0, 7), $urandom_range(0, 4)));
        phase = quiet_phases[$urandom_range(0, 2)];
        if ($urandom_range(0, 1) == 0)
          void'(write_register(phase, REG_STEP, $urandom_range(0, 15)));
        else
          void'(write_register(phase, REG_DELAY, $urandom_range(8, 31)));
      end
    end
  endtask

  task automatic restore_registers();
    write_all(REG_DELAY, reset_delays);
    write_all(REG_AMPLITUDE, reset_amplitudes);
    write_all(REG_STEP, reset_steps);
    write_all(REG_CONTROL, reset_controls);
    wait_idle();
  endtask

  function automatic void mark_first_access(int id);
    cmd_setup[id] = 1'b1;
    cmd_exact[id] = 1'b1;
    cmd_first[id] = 1;
    cmd_named[id] = REACH_FIRST_ACCESS;
    first_access_planned++;
  endfunction

  // The request that waits through the reset and is offered when s_axis_tready rises
  function automatic void queue_first_access(int kind, int round);
    logic [63:0] table_words [$];
    int id;
    case (kind * 3 + round)
      0:       id = read_register(0, REG_DELAY);
      1: begin
        table_words.push_back(smooth_word(1, 50));
        table_words.push_back(smooth_word(1, 51));
        id = preload(1, 50, table_words, 1'b0);
      end
      2:       id = write_register(2, REG_AMPLITUDE, 777);
      3:       id = read_register(4, REG_STEP);
      4:       id = write_register(3, REG_STEP, 5);
      5:       id = read_register(5, REG_AMPLITUDE);
      6:       id = read_register(7, REG_DELAY);
      7:       id = write_register(6, REG_DELAY, 30);
      default: begin
        table_words.push_back(smooth_word(4, 56));
        table_words.push_back(smooth_word(4, 57));
        id = preload(4, 56, table_words, 1'b0);
      end
    endcase
    mark_first_access(id);
  endfunction

  // One reset in traffic, with a read in flight and the first access waiting in the reset.
  // Round 1 of both resets starts the configuration reset first, round 2 the core reset.
  task automatic reset_in_traffic(int kind, int round);
    int  id;
    real core_width;
    real cfg_width;

    core_width = round == 0 ? 0.4 : (round == 1 ? 9.0 : 31.0);
    cfg_width  = round == 0 ? 1.3 : (round == 1 ? 12.5 : 4.0);
    background_on = 1'b1;
    fork
      quiet_traffic(23);
    join_none
    core_cycles(120 + 37 * round);
    background_on = 1'b0;
    wait_words_taken(request_data.size());
    id = read_register(quiet_phases[round], REG_STEP);
    wait_request_taken(id);
    #(0.23 + 0.61 * real'(round) + 0.137 * real'(seed % 5));

    if (kind == RESET_BOTH && round == 1) begin
      fork
        pulse_cfg_reset(cfg_width);
      join_none
      #(2.9);
    end
    if (kind == RESET_BOTH && round == 2) begin
      fork
        pulse_core_reset(core_width);
      join_none
      #(5.3);
    end
    fork
      if (kind != RESET_CONFIGURATION && !(kind == RESET_BOTH && round == 2))
        pulse_core_reset(core_width);
      if (kind != RESET_CORE && !(kind == RESET_BOTH && round == 1))
        pulse_cfg_reset(cfg_width);
    join_none
    #(0.05);
    queue_first_access(kind, round);

    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    wait_core_running();
    wait_idle();
    if (kind != RESET_CONFIGURATION)
      restore_registers();
    core_cycles(40);
  endtask

  task automatic run_resets();
    int id;
    int first_word;

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    restore_registers();
    core_cycles(100);

    for (int round = 0; round < 3; round++) begin
      reset_in_traffic(RESET_CORE, round);
      reset_in_traffic(RESET_CONFIGURATION, round);
      reset_in_traffic(RESET_BOTH, round);
    end

    // Both resets in mid-preload. Phase 1 keeps off the abandoned segments until the packet is resent.
    segment_mask[1][37:30] = '0;
    preload_phase(1, 30, 8, 0, 0, 1'b0);
    first_word = request_data.size() - 17;
    wait_words_taken(first_word + 7);
    #(0.4);
    fork
      pulse_core_reset(3.0);
      pulse_cfg_reset(6.0);
    join
    preload_phase(1, 30, 8, 0, 0, 1'b0);
    wait_core_running();
    wait_idle();
    segment_mask[1] = '1;
    restore_registers();
    core_cycles(60);

    // A response held by the host through a core reset is delivered unchanged
    stall_percent = 100;
    id = read_register(5, REG_DELAY);
    cmd_exact[id] = 1'b1;
    cmd_named[id] = REACH_HELD_RESPONSE;
    while (m_axis_tvalid !== 1'b1)
      @(posedge cfg_clk);
    core_cycles(3);
    #(0.3);
    pulse_core_reset(5.0);
    wait_core_running();
    core_cycles(10);
    stall_percent = 20;
    wait_idle();
    restore_registers();
    core_cycles(100);
    read_all();
    wait_idle();
    core_cycles(100);
  endtask

  task automatic run_collisions();
    int delays     [8] = '{8, 12, 17, 23, 31, 10, 15, 20};
    int amplitudes [8] = '{1800, 2600, 900, 3300, 1200, 2100, 700, 2900};
    int steps      [8] = '{7, 8, 9, 10, 7, 8, 9, 10};
    int zeros      [8] = '{default: 0};
    int ones       [8] = '{default: 1};
    int write_id;
    int read_id;
    int id;
    logic [31:0] value;
    logic [63:0] table_words [$];

    start_run();
    set_mode_all(MODE_MASK);
    preload_all(0, 0);
    write_all(REG_DELAY, delays);
    write_all(REG_AMPLITUDE, amplitudes);
    write_all(REG_STEP, steps);
    wait_idle();

    // Two segments per phase, so that each phase steps about every 16 cycles
    for (int p = 0; p < phase_total; p++) begin
      segment_mask[p]         = '0;
      segment_mask[p][20 + p] = 1'b1;
      segment_mask[p][40 + p] = 1'b1;
    end
    write_all(REG_CONTROL, zeros);
    wait_idle();
    core_cycles(50);

    // Writes of STEP, AMPLITUDE and DELAY while every phase adapts
    for (int round = 0; round < 10; round++) begin
      for (int p = 0; p < phase_total; p++) begin
        void'(write_register(p, REG_STEP, round % 2 == 0 ? 5 + p % 3 : 11 + p % 4));
        void'(write_register(p, REG_AMPLITUDE, $urandom_range(100, 4000)));
        void'(write_register(p, REG_DELAY, $urandom_range(8, 31)));
      end
      wait_idle();
    end

    // Freeze and unfreeze in traffic
    for (int round = 0; round < 3; round++) begin
      write_all(REG_CONTROL, ones);
      write_all(REG_CONTROL, zeros);
      wait_idle();
    end

    // Each register written and read back with no gap between the packets
    for (int p = 0; p < phase_total; p++) begin
      for (int a = 0; a < register_total; a++) begin
        case (a)
          REG_CONTROL:   value = 0;
          REG_DELAY:     value = $urandom_range(8, 31);
          REG_AMPLITUDE: value = $urandom_range(0, 4000);
          REG_STEP:      value = $urandom_range(5, 12);
          default:       value = $urandom_range(1, 32'h7FFF_FFFF);
        endcase
        write_id = write_register(p, a, value);
        read_id  = read_register(p, a);
        cmd_setup[write_id]     = 1'b1;
        cmd_setup[read_id]      = 1'b1;
        cmd_written_by[read_id] = write_id;
      end
    end
    wait_idle();

    // Freeze, preload the segment hit in every cycle and unfreeze, packet after packet
    for (int p = 0; p < phase_total; p++) begin
      segment_mask[p]         = '0;
      segment_mask[p][30 + p] = 1'b1;
    end
    core_cycles(40);
    for (int p = 0; p < phase_total; p++) begin
      write_id = write_register(p, REG_CONTROL, 1);
      table_words.delete();
      table_words.push_back(make_word(-4000 + 900 * p, 700 + 40 * p, 0, 0, 13));
      id = preload(p, 30 + p, table_words, 1'b0);
      cmd_setup[write_id] = 1'b1;
      cmd_setup[id]       = 1'b1;
      id = write_register(p, REG_CONTROL, 0);
      cmd_setup[id] = 1'b1;
    end
    wait_idle();
    core_cycles(100);

    for (int p = 0; p < phase_total; p++)
      segment_mask[p] = '1;
    write_all(REG_CONTROL, ones);
    read_all();
    wait_idle();
    core_cycles(100);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  // ==========================================================================
  // Reach of each run
  // ==========================================================================

  int unchecked_limit = 0;

  function automatic void require_reach(int first, int last);
    for (int i = first; i <= last; i++)
      if (reach_count[i] == 0)
        fail($sformatf("%s never reached", reach_name[i]));
  endfunction

  function automatic void check_reach();
    string line;
    int    missing;
    for (int i = 0; i < REACH_TOTAL; i++)
      $display("REACH %-18s %0d", reach_name[i], reach_count[i]);
    missing = 0;
    line    = "";
    for (int p = 0; p < phase_total; p++)
      for (int k = 0; k < 16; k++)
        if (step_count[p][k] == 0) begin
          missing++;
          line = {line, $sformatf(" %0d/%0d", p, k)};
        end
    $display("REACH steps by phase and k: %0d of 128 pairs", 128 - missing);

    case (test_name)
      "hazards": require_reach(REACH_Y_HIGH, REACH_SLOPE_MAX);
      "dither": require_reach(REACH_DELAY_8, REACH_DELAY_31);
      "errors": require_reach(REACH_STATUS, REACH_STATUS + STATUS_CORE_RESET);
      "freeze_preload": begin
        require_reach(REACH_PRELOAD_AFTER_ADAPT, REACH_OTHER_PHASE);
      end
      "collisions": begin
        require_reach(REACH_AMPLITUDE_EDGE, REACH_OTHER_PHASE);
        if (reach_count[REACH_READ_AFTER_WRITE] != phase_total * register_total)
          fail($sformatf("%0d of %0d reads right after a write checked", reach_count[REACH_READ_AFTER_WRITE],
                         phase_total * register_total));
      end
      "resets": begin
        require_reach(REACH_STATUS + STATUS_CORE_RESET, REACH_STATUS + STATUS_CORE_RESET);
        require_reach(REACH_FIRST_ACCESS, REACH_FIRST_SAMPLE);
        if (reach_count[REACH_FIRST_ACCESS] != first_access_planned)
          fail($sformatf("%0d of %0d first accesses after a reset answered OK", reach_count[REACH_FIRST_ACCESS],
                         first_access_planned));
      end
      "core_reset": begin
        require_reach(REACH_DELAY_31, REACH_DELAY_31);
        require_reach(REACH_STATUS + STATUS_CORE_RESET, REACH_STATUS + STATUS_CORE_RESET);
      end
      "steps": begin
        require_reach(REACH_OFFSET_HIGH, REACH_SLOPE_MAX);
        if (missing > 0)
          fail($sformatf("%0d phase and STEP pairs without a step:%s", missing, line));
      end
      default: begin
      end
    endcase
  endfunction

  task automatic finish_run();
    int open;
    open = 0;
    for (int i = oldest_open; i < command_count; i++)
      if (cmd_state[i] == STATE_ACCEPTED || cmd_state[i] == STATE_QUEUED)
        open++;
    if (open > 0)
      fail($sformatf("%0d commands without a response", open));
    model_advance(1'b1);
    if (event_cycle.size() > 0)
      fail($sformatf("%0d register events beyond the end of the run", event_cycle.size()));
    $display("test %s seed %0d: %0d cycles, %0d commands, %0d host checks, %0d model checks",
             test_name, seed, cycle, command_count, check_count, model_checks);
    $display("unchecked samples: %0d in the first preload (to cycle %0d), %0d after it",
             setup_skipped, setup_end_cycle, model_skipped);
    if (setup_end_cycle < 0)
      fail("the first preload was never answered");
    if (model_skipped > unchecked_limit)
      fail($sformatf("%0d samples unchecked after the first preload, limit %0d", model_skipped,
                     unchecked_limit));
    check_reach();
    if (error_count == 0 && model_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    int limit_ns;
    limit_ns = 60000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog after %0d ns in cycle %0d", limit_ns, cycle));
    -> stop_run;
  end

  initial begin : finisher
    @(stop_run);
    finish_run();
  end

  initial begin : clock_core
    #(0.001);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : clock_configuration
    #(0.001);
    #(cfg_offset);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    cfg_offset = 0.3137 + 0.2179 * real'(seed % 7);
    void'($value$plusargs("cfg_offset_ns=%f", cfg_offset));
    void'($urandom(seed));

    for (int i = 0; i < 4; i++)
      tx_history[i] = '0;
    cycle_kind[0]   = KIND_IN_RESET;
    cycle_number[0] = -1000;
    count_driven[0] = '0;
    dither_seen[0]  = '0;
    for (int i = 0; i < REACH_TOTAL; i++)
      reach_count[i] = 0;
    for (int p = 0; p < phase_total; p++) begin
      for (int k = 0; k < 16; k++)
        step_count[p][k] = 0;
      code_mode[p]      = MODE_MASK;
      code_center[p]    = 8192;
      code_swing[p]     = 0;
      code_period[p]    = 100;
      code_noise[p]     = 0;
      hold_code[p]      = 256 * (p + 4);
      target_segment[p] = 0;
      spacing[p]        = 1;
      spacing_count[p]  = 0;
      segment_mask[p]   = '1;
      phase_count[p]    = 14'(1000 * p);
      host_frozen[p]    = 1'b1;
      model_lfsr[p]     = '0;
      lfsr_known[p]     = 1'b0;
      seed_loaded[p]    = 1'b0;
      pending_valid[p]  = 1'b0;
      pending_cycle[p]  = 0;
      pending_segment[p] = 0;
      pending_word[p]   = '0;
      pending_known[p]  = 1'b0;
      for (int a = 0; a < register_total; a++) begin
        model_register[p][a]  = reset_value(p, a);
        register_alt_ok[p][a] = 1'b0;
        register_alt[p][a]    = 0;
        register_changed[p][a] = -10;
        register_before[p][a]  = 0;
        register_after[p][a]   = 0;
      end
      for (int i = 0; i < 32; i++) begin
        adapt_write_sample[p][i]  = -1;
        adapt_write_cycle[p][i]   = -1;
        adapt_write_segment[p][i] = 0;
      end
      for (int s = 0; s < segment_total; s++) begin
        table_word[p][s]  = '0;
        table_known[p][s] = 1'b0;
      end
      for (int i = 0; i < 2 * ring_total; i++) begin
        history_control[i][p] = 1;
        history_delay[i][p]   = 8;
      end
      for (int i = 0; i < ring_total; i++) begin
        sample_valid[i][p]    = 1'b0;
        sample_adapting[i][p] = 1'b0;
        sample_segment[i][p]  = 0;
        sample_fraction[i][p] = 0;
        sample_dither[i][p]   = 1'b0;
        sample_y[i][p]        = 0;
        sample_known[i][p]    = 1'b0;
      end
    end
    $display("test %s seed %0d: clk %0.5f ns, cfg_clk %0.2f ns offset %0.4f ns, LMS_FRACTION_BITS %0d",
             test_name, seed, clk_period, cfg_period, cfg_offset, FRACTION_BITS);

    case (test_name)
      "workload":       run_workload();
      "golden":         run_golden();
      "hazards":        run_hazards();
      "dither":         run_dither();
      "errors":         run_errors();
      "freeze_preload": run_freeze_preload();
      "steps":          run_steps();
      "core_reset":     run_core_reset();
      "cfg_reset":      run_cfg_reset();
      "resets":         run_resets();
      "collisions":     run_collisions();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    core_cycles(12);
    -> stop_run;
  end

endmodule
