// ============================================================================
// reset_skew_tb.sv : resets near cfg_clk edges with skewed flops
// ============================================================================
`timescale 1ns/10fs

module reset_skew_tb;

  import skew_pkg::*;

  localparam real CLK_HALF       = 0.45211;
  localparam real CFG_PERIOD     = 2.5;
  localparam real CFG_FIRST_EDGE = 0.7391;
  localparam real HOST_DELAY     = 0.2;
  localparam real PATH_STEP      = 0.3;
  localparam int  PATH_COUNT     = 4;
  localparam real PULSE_WIDTH    = 5.0;
  localparam int  READY_LIMIT    = 100;
  localparam int  RESPONSE_LIMIT = 100;
  localparam int  QUIET_CYCLES   = 8;
  localparam int  DETAIL_LIMIT   = 20;

  localparam logic [3:0] COMMAND_WRITE     = 4'h1;
  localparam logic [3:0] COMMAND_READ      = 4'h2;
  localparam logic [3:0] STATUS_OK         = 4'h0;
  localparam logic [3:0] STATUS_CORE_RESET = 4'h5;

  localparam logic [7:0] REG_CONTROL   = 8'h00;
  localparam logic [7:0] REG_DELAY     = 8'h01;
  localparam logic [7:0] REG_AMPLITUDE = 8'h02;
  localparam logic [7:0] REG_STEP      = 8'h03;
  localparam logic [7:0] REG_SEED      = 8'h04;

  // Register values of phase 0
  localparam int RESET_CONTROL   = 1;
  localparam int RESET_DELAY     = 8;
  localparam int RESET_STEP      = 8;
  localparam int STALE_AMPLITUDE = 32739;

  // SEED write of scenario C, whose data word read as a header is a read of
  // phase 3 (tag 0x34) to an unknown address
  localparam logic [2:0] SEED_PHASE = 3'd2;
  localparam int         SEED_VALUE = 32'h23342CDF;
  localparam int         RESET_SEED = 32'h1ACE0001 + SEED_PHASE;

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
  logic         m_axis_tready = 1'b1;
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
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Flop bits that need no delay
  `include "skew_direct.vh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  // Rising cfg_clk edges come at CFG_FIRST_EDGE + n * CFG_PERIOD
  realtime cfg_rise_at = -1.0;

  initial begin
    #(CFG_FIRST_EDGE);
    forever begin
      cfg_rise_at = $realtime;
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  function automatic real next_cfg_edge(input real after);
    int n;
    n = $rtoi((after - CFG_FIRST_EDGE) / CFG_PERIOD) + 1;
    return CFG_FIRST_EDGE + n * CFG_PERIOD;
  endfunction

  // ==========================================================================
  // Case bookkeeping and failures
  // ==========================================================================

  int    delay_seed;
  string case_name = "bring-up";
  int    scenario = 0;
  int    case_total = 0;
  int    case_failed = 0;
  int    scenario_failed [3];
  bit    case_bad = 1'b0;
  int    detail_count = 0;
  bit    checking = 1'b0;
  int    delay_now = RESET_DELAY;
  bit    stale_ready = 1'b0;

  // The first port rule failure and the first other failure of a case are
  // shown, up to DETAIL_LIMIT cases a seed
  bit port_bad = 1'b0;
  bit other_bad = 1'b0;

  task automatic count_failure(input string message, input bit shown);
    if (!case_bad) begin
      case_failed++;
      scenario_failed[scenario]++;
      detail_count++;
    end
    case_bad = 1'b1;
    if (!shown && detail_count <= DETAIL_LIMIT) begin
      $display("reset_skew: seed %0d, %s: %s at %0.3f ns", delay_seed, case_name, message, $realtime);
    end
  endtask

  task automatic fail(input string message);
    count_failure(message, other_bad);
    other_bad = 1'b1;
  endtask

  task automatic port_fail(input string message);
    count_failure(message, port_bad);
    port_bad = 1'b1;
  endtask

  // ==========================================================================
  // Port monitor and response sink
  // ==========================================================================

  logic [31:0] response_status [0:255];
  logic [31:0] response_data   [0:255];
  int          response_count = 0;
  bit          response_half = 1'b0;
  logic [31:0] response_first;
  int          cfg_reset_falls = 0;
  bit          trace = $test$plusargs("trace");

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!response_half) begin
        if (m_axis_tlast !== 1'b0) begin
          fail("tlast on a response status word");
        end
        response_first = m_axis_tdata;
        response_half  = 1'b1;
      end else begin
        if (m_axis_tlast !== 1'b1) begin
          fail("no tlast on a response data word");
        end
        response_status[response_count % 256] = response_first;
        response_data[response_count % 256]   = m_axis_tdata;
        if (trace) begin
          $display("response %08h %08h at %0.3f ns", response_first, m_axis_tdata, $realtime);
        end
        response_count++;
        response_half = 1'b0;
      end
    end
  end

  // Icarus gives a wrong $isunknown on a concatenation, so a reduction is
  // used instead.
  function automatic bit unknown(input logic [32:0] value);
    return (^value) === 1'bx;
  endfunction

  // Core reset as seen by the port rules. The core leaves reset at the 18th
  // clk edge with rst_n high, and cfg_clk edges are counted from the fall.
  bit core_in_reset   = 1'b1;
  int core_high_edges = 0;
  int core_cfg_edges  = 0;

  always @(negedge rst_n) begin
    core_in_reset   = 1'b1;
    core_high_edges = 0;
    core_cfg_edges  = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_high_edges = 0;
    end else if (core_in_reset) begin
      core_high_edges++;
      if (core_high_edges == 18) begin
        core_in_reset = 1'b0;
      end
    end
  end

  // Port rules in reset
  always @(posedge cfg_clk) begin
    if (core_in_reset) begin
      core_cfg_edges++;
    end
    if (checking) begin
      if (unknown({s_axis_tready, m_axis_tvalid})) begin
        port_fail($sformatf("unknown handshake output (s_axis_tready %b, m_axis_tvalid %b)", s_axis_tready, m_axis_tvalid));
      end
      if (m_axis_tvalid === 1'b1 && unknown({m_axis_tdata, m_axis_tlast})) begin
        port_fail("unknown response word");
      end
      if (core_in_reset && core_cfg_edges >= 3 && s_axis_tready !== 1'b0) begin
        port_fail($sformatf("s_axis_tready %b at edge %0d after rst_n fell, with the core in reset", s_axis_tready, core_cfg_edges));
      end
      if (!cfg_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        port_fail("s_axis_tready or m_axis_tvalid high with cfg_rst_n low");
      end
    end
  end

  // Only cfg_rst_n may move s_axis_tready between edges. The model's logic
  // has no delay, so a change from a cfg_clk edge comes in the edge's own
  // time step.
  always @(s_axis_tready) begin
    if (checking && cfg_rst_n === 1'b1 && $realtime != cfg_rise_at) begin
      port_fail($sformatf("s_axis_tready went to %b between cfg_clk edges with cfg_rst_n high", s_axis_tready));
    end
  end

  // The host's stream ends are reset with the block, so a response cut
  // short is discarded.
  bit host_sync_reset = 1'b0;

  always @(negedge cfg_rst_n) begin
    cfg_reset_falls++;
    response_half = 1'b0;
    if (!host_sync_reset) begin
      s_axis_tvalid = 1'b0;
    end
    #0.001;
    if (checking && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      port_fail("s_axis_tready or m_axis_tvalid still high 1 ps after cfg_rst_n fell");
    end
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  real  core_fall_at;
  real  cfg_fall_at;
  event core_pulse;
  event cfg_pulse;

  always @(core_pulse) begin
    #(core_fall_at - $realtime);
    rst_n = 1'b0;
    #(PULSE_WIDTH);
    rst_n = 1'b1;
  end

  always @(cfg_pulse) begin
    #(cfg_fall_at - $realtime);
    cfg_rst_n = 1'b0;
    #(PULSE_WIDTH);
    cfg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  logic [31:0] packet [0:7];
  int          tag = 0;

  // Board paths of 0.3 to 1.2 ns from s_axis_tready to a host flop. While
  // host_path is 0 the host samples the port itself.
  logic [PATH_COUNT-1:0] host_ready_late;
  int                    host_path = 0;

  for (genvar p = 0; p < PATH_COUNT; p++) begin : g_host_path
    always @(s_axis_tready) begin
      host_ready_late[p] <= #(PATH_STEP * (p + 1)) s_axis_tready;
    end
  end

  function automatic logic host_ready();
    return host_path == 0 ? s_axis_tready : host_ready_late[host_path - 1];
  endfunction

  // Host outputs change HOST_DELAY after a cfg_clk edge
  task automatic to_drive_point();
    @(posedge cfg_clk);
    #(HOST_DELAY);
  endtask

  function automatic logic [31:0] header(input logic [3:0] command, input logic [2:0] phase,
                                         input logic [7:0] packet_tag, input logic [7:0] address);
    return {command, 1'b0, phase, packet_tag, 8'h00, address};
  endfunction

  // Sends a packet from the drive point on. Returns the edge of its first
  // and last transfer, or 0 in taken_last when a configuration reset cut it.
  task automatic send(input int length, output real taken_first, output real taken_last);
    int falls;
    int waited;
    falls       = cfg_reset_falls;
    taken_first = 0.0;
    taken_last  = 0.0;
    for (int w = 0; w < length; w++) begin
      s_axis_tdata  = packet[w];
      s_axis_tlast  = w == length - 1;
      s_axis_tvalid = 1'b1;
      waited        = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_reset_falls != falls) begin
          #(HOST_DELAY);
          s_axis_tvalid = 1'b0;
          return;
        end
        if (host_ready() === 1'b1) begin
          break;
        end
        waited++;
        if (waited > READY_LIMIT) begin
          fail($sformatf("s_axis_tready low for %0d cycles with word %0d (0x%08h) offered", READY_LIMIT, w, packet[w]));
          s_axis_tvalid = 1'b0;
          return;
        end
      end
      if (w == 0) begin
        taken_first = $realtime;
      end
      if (w == length - 1) begin
        taken_last = $realtime;
      end
      #(HOST_DELAY);
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    @(posedge cfg_clk);
    while (s_axis_tready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("s_axis_tready low for %0d cycles with no word offered", READY_LIMIT));
        return;
      end
      @(posedge cfg_clk);
    end
  endtask

  task automatic wait_responses(input int base, input int due);
    int    waited;
    string seen;
    waited = 0;
    while (response_count < base + due && waited < RESPONSE_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(posedge cfg_clk);
    if (response_count != base + due) begin
      seen = "";
      for (int r = base; r < response_count && r < base + 6; r++) begin
        seen = {seen, " (", show(r), ")"};
      end
      fail($sformatf("%0d responses where %0d are due:%s", response_count - base, due, seen));
    end
  endtask

  // ==========================================================================
  // Response checks
  // ==========================================================================

  function automatic string show(input int index);
    return $sformatf("%08h %08h", response_status[index % 256], response_data[index % 256]);
  endfunction

  // A read must return one of two values, a write returns no data
  task automatic expect_response(input int index, input logic [3:0] command, input logic [7:0] packet_tag,
                                 input bit reset_allowed, input int value, input int other_value);
    logic [31:0] status_word;
    logic [31:0] data_word;
    logic [3:0]  status;
    if (index >= response_count) begin
      return;
    end
    status_word = response_status[index % 256];
    data_word   = response_data[index % 256];
    status      = status_word[27:24];
    if (status_word[31:28] !== command || status_word[23:16] !== packet_tag) begin
      fail($sformatf("response %s where command %0h tag %02h is due", show(index), command, packet_tag));
    end else if (!(status === STATUS_OK || (reset_allowed && status === STATUS_CORE_RESET))) begin
      fail($sformatf("response %s of tag %02h has a status that is not allowed", show(index), packet_tag));
    end else if (status !== STATUS_OK && (status_word[15:0] !== 16'd0 || data_word !== 32'd0)) begin
      fail($sformatf("response %s of tag %02h has a stamp or data with status %0h", show(index), packet_tag, status));
    end else if (status === STATUS_OK && command == COMMAND_READ && data_word !== value && data_word !== other_value) begin
      fail($sformatf("response %s of tag %02h reads %0d where %0d or %0d is due", show(index), packet_tag, data_word, value, other_value));
    end else if (command == COMMAND_WRITE && data_word !== 32'd0) begin
      fail($sformatf("response %s of tag %02h has data on a write", show(index), packet_tag));
    end
  endtask

  function automatic logic [7:0] next_tag();
    tag = (tag + 1) % 256;
    return tag[7:0];
  endfunction

  // ==========================================================================
  // Recovery
  // ==========================================================================

  // Both resets bring the block back after a failed case, so that the cases
  // that follow still count.
  task automatic recover();
    checking = 1'b0;
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(10.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge cfg_clk);
    if (s_axis_tready !== 1'b1) begin
      $display("reset_skew: seed %0d %s: s_axis_tready not high after both resets", delay_seed, case_name);
      $display("RESET SKEW SEED %0d ABORTED", delay_seed);
      $finish;
    end
    response_count = 0;
    response_half  = 1'b0;
    stale_ready    = 1'b0;
    checking       = 1'b1;
  endtask

  task automatic end_case();
    case_total++;
    if (case_bad) begin
      recover();
    end
    case_bad  = 1'b0;
    port_bad  = 1'b0;
    other_bad = 1'b0;
  endtask

  // ==========================================================================
  // Scenario A: core reset while a write of CONTROL executes
  // ==========================================================================

  task automatic core_reset_case(input int edges, input int offset_ps);
    logic [7:0] write_tag;
    logic [7:0] read_tag;
    real        first;
    real        last;
    int         base;

    scenario  = 0;
    case_name = $sformatf("core reset %0d ps before edge %0d after the write's data word", offset_ps, edges);
    write_tag = next_tag();
    read_tag  = next_tag();
    base      = response_count;

    // Write CONTROL = 0
    to_drive_point();
    packet[0] = header(COMMAND_WRITE, 3'd0, write_tag, REG_CONTROL);
    packet[1] = 32'd0;
    send(2, first, last);
    if (case_bad) begin
      end_case();
      return;
    end

    // Pulse rst_n, then read CONTROL once the port is ready
    core_fall_at = last + edges * CFG_PERIOD - offset_ps / 1000.0;
    -> core_pulse;
    #(core_fall_at + PULSE_WIDTH - $realtime);
    wait_ready();
    #(HOST_DELAY);
    packet[0] = header(COMMAND_READ, 3'd0, read_tag, REG_CONTROL);
    send(1, first, last);

    wait_responses(base, 2);
    expect_response(base, COMMAND_WRITE, write_tag, 1'b1, 0, 0);
    expect_response(base + 1, COMMAND_READ, read_tag, 1'b0, RESET_CONTROL, RESET_CONTROL);
    end_case();
  endtask

  // ==========================================================================
  // Scenario B: configuration reset in a write of DELAY
  // ==========================================================================

  // Every case ends with an AMPLITUDE write, so that the command word in the
  // crossing holds 32739 when the next DELAY write is cut. Its low five bits
  // (3) are out of range for DELAY. The cut value alternates between 20 and
  // 12, so that a write that did execute is seen in the next case too.

  task automatic write_stale_amplitude();
    logic [7:0] amplitude_tag;
    real        first;
    real        last;
    int         base;
    amplitude_tag = next_tag();
    base = response_count;
    to_drive_point();
    packet[0] = header(COMMAND_WRITE, 3'd0, amplitude_tag, REG_AMPLITUDE);
    packet[1] = STALE_AMPLITUDE;
    send(2, first, last);
    wait_responses(base, 1);
    expect_response(base, COMMAND_WRITE, amplitude_tag, 1'b0, 0, 0);
    stale_ready = !case_bad;
  endtask

  // Edge 0 takes the header and edge 1 the data word
  task automatic cfg_reset_case(input int edges, input int offset_ps, input bit sync_host);
    logic [7:0] tags [0:4];
    string      host;
    real        first;
    real        last;
    real        header_edge;
    int         base;
    int         cut;
    int         allowed;

    host = sync_host ? "at the next edge" : "at once";
    cut  = case_total % 2 == 0 ? 20 : 12;
    scenario  = 1;
    case_name = $sformatf("configuration reset %0d ps before edge %0d of a DELAY write of %0d, host reset %s",
                          offset_ps, edges, cut, host);
    for (int t = 0; t < 5; t++) begin
      tags[t] = next_tag();
    end
    if (!stale_ready) begin
      delay_now = RESET_DELAY;
      write_stale_amplitude();
      if (case_bad) begin
        end_case();
        return;
      end
    end
    stale_ready = 1'b0;

    // DELAY write cut by the reset
    wait_ready();
    base = response_count;
    host_sync_reset = sync_host;
    #(HOST_DELAY);
    header_edge = next_cfg_edge($realtime);
    cfg_fall_at = header_edge + edges * CFG_PERIOD - offset_ps / 1000.0;
    -> cfg_pulse;
    packet[0] = header(COMMAND_WRITE, 3'd0, tags[0], REG_DELAY);
    packet[1] = cut;
    send(2, first, last);
    if (edges > 0 && first != header_edge) begin
      fail($sformatf("header taken at %0.3f ns, not at %0.3f ns", first, header_edge));
    end
    if (cfg_rst_n) begin
      @(negedge cfg_rst_n);
    end
    @(posedge cfg_rst_n);
    host_sync_reset = 1'b0;

    // A response that was complete before the reset fell is the cut write's own
    allowed = edges == 0 ? delay_now : cut;
    if (response_count > base + 1) begin
      fail($sformatf("%0d responses before the reset where at most 1 is due", response_count - base));
    end else if (response_count == base + 1) begin
      expect_response(base, COMMAND_WRITE, tags[0], 1'b0, 0, 0);
      allowed = cut;
    end

    // Phase 0 registers and the next stale word, offered during the reset
    base = response_count;
    to_drive_point();
    packet[0] = header(COMMAND_READ, 3'd0, tags[1], REG_DELAY);
    send(1, first, last);
    packet[0] = header(COMMAND_READ, 3'd0, tags[2], REG_AMPLITUDE);
    send(1, first, last);
    packet[0] = header(COMMAND_READ, 3'd0, tags[3], REG_STEP);
    send(1, first, last);
    packet[0] = header(COMMAND_WRITE, 3'd0, tags[4], REG_AMPLITUDE);
    packet[1] = STALE_AMPLITUDE;
    send(2, first, last);

    wait_responses(base, 4);
    expect_response(base, COMMAND_READ, tags[1], 1'b0, delay_now, allowed);
    expect_response(base + 1, COMMAND_READ, tags[2], 1'b0, STALE_AMPLITUDE, STALE_AMPLITUDE);
    expect_response(base + 2, COMMAND_READ, tags[3], 1'b0, RESET_STEP, RESET_STEP);
    expect_response(base + 3, COMMAND_WRITE, tags[4], 1'b0, 0, 0);
    if (!case_bad) begin
      delay_now   = response_data[base % 256];
      stale_ready = 1'b1;
    end
    end_case();
  endtask

  // ==========================================================================
  // Scenario C: core reset at an edge that offers a word, host flop behind a
  // board path
  // ==========================================================================

  // The header is offered at edge 0 and the data word at edge 1. The host
  // decides from its own flop whether a word was taken, and the two reads
  // are offered during the reset.
  task automatic host_path_case(input int path, input int offset_ps, input bit on_data);
    logic [7:0] tags [0:2];
    string      word;
    real        first;
    real        last;
    real        header_edge;
    real        word_edge;
    int         base;

    word      = on_data ? "data word" : "header";
    scenario  = 2;
    case_name = $sformatf("core reset %0d ps before the edge offering the %s of a SEED write, host path %0d ps",
                          offset_ps, word, $rtoi(PATH_STEP * path * 1000.0 + 0.5));
    for (int t = 0; t < 3; t++) begin
      tags[t] = next_tag();
    end

    wait_ready();
    base = response_count;
    #(HOST_DELAY);
    header_edge  = next_cfg_edge($realtime);
    word_edge    = on_data ? header_edge + CFG_PERIOD : header_edge;
    core_fall_at = word_edge - offset_ps / 1000.0;
    -> core_pulse;

    // Write, then reads of SEED and DELAY
    host_path = path;
    packet[0] = header(COMMAND_WRITE, SEED_PHASE, tags[0], REG_SEED);
    packet[1] = SEED_VALUE;
    send(2, first, last);
    if ((on_data ? last : first) != word_edge) begin
      fail($sformatf("%s taken at %0.3f ns, not at %0.3f ns", word, on_data ? last : first, word_edge));
    end
    packet[0] = header(COMMAND_READ, SEED_PHASE, tags[1], REG_SEED);
    send(1, first, last);
    packet[0] = header(COMMAND_READ, SEED_PHASE, tags[2], REG_DELAY);
    send(1, first, last);
    host_path = 0;

    wait_responses(base, 3);
    expect_response(base, COMMAND_WRITE, tags[0], 1'b1, 0, 0);
    expect_response(base + 1, COMMAND_READ, tags[1], 1'b0, RESET_SEED, RESET_SEED);
    expect_response(base + 2, COMMAND_READ, tags[2], 1'b0, RESET_DELAY, RESET_DELAY);
    end_case();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int core_offsets [5] = '{20, 80, 150, 250, 390};
  int cfg_offsets  [5] = '{20, 80, 150, 250, 390};
  int core_edges   = 5;
  int cfg_edges    = 4;
  int first_seed   = 1;
  int seed_count   = 1;
  int all_cases    = 0;
  int all_failed   = 0;
  int path_ps;

  // Both resets, with new delays drawn while they are low
  task automatic bring_up();
    checking      = 1'b0;
    s_axis_tvalid = 1'b0;
    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    #(1.0);
    set_seed(delay_seed);
    #(19.3);
    rst_n = 1'b1;
    #(3.1);
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge cfg_clk);
    response_count = 0;
    response_half  = 1'b0;
    stale_ready    = 1'b0;
    checking       = 1'b1;
    case_name      = "bring-up";
    wait_ready();
  endtask

  initial begin
    void'($value$plusargs("skew_seed=%d", first_seed));
    void'($value$plusargs("seed_count=%d", seed_count));
    void'($value$plusargs("core_edges=%d", core_edges));
    void'($value$plusargs("cfg_edges=%d", cfg_edges));

    for (delay_seed = first_seed; delay_seed < first_seed + seed_count; delay_seed++) begin
      case_total         = 0;
      case_failed        = 0;
      scenario_failed[0] = 0;
      scenario_failed[1] = 0;
      scenario_failed[2] = 0;
      detail_count       = 0;
      bring_up();
      if (case_bad) begin
        $display("RESET SKEW SEED %0d ABORTED", delay_seed);
        $finish;
      end

      for (int e = 1; e <= core_edges; e++) begin
        for (int o = 0; o < 5; o++) begin
          core_reset_case(e, core_offsets[o]);
        end
      end

      for (int e = 0; e < cfg_edges; e++) begin
        for (int o = 0; o < 5; o++) begin
          cfg_reset_case(e, cfg_offsets[o], 1'b0);
          if (e == 1) begin
            cfg_reset_case(e, cfg_offsets[o], 1'b1);
          end
        end
      end

      // Offsets of 20 ps, half the path and the path less 20 ps
      for (int p = 1; p <= PATH_COUNT; p++) begin
        path_ps = $rtoi(PATH_STEP * p * 1000.0 + 0.5);
        for (int w = 0; w < 2; w++) begin
          host_path_case(p, 20, w);
          host_path_case(p, path_ps / 2, w);
          host_path_case(p, path_ps - 20, w);
        end
      end

      $display("RESET SKEW SEED %0d: %0d cases, %0d failed (core reset %0d, configuration reset %0d, host path %0d)",
               delay_seed, case_total, case_failed, scenario_failed[0], scenario_failed[1], scenario_failed[2]);
      all_cases  += case_total;
      all_failed += case_failed;
    end

    $display("RESET SKEW RUN: %0d seeds, %0d cases, %0d failed", seed_count, all_cases, all_failed);
    $finish;
  end

endmodule
