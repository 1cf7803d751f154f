// ============================================================================
// control_tb.sv : configuration path, crossing and reset unit test
// ============================================================================

`timescale 1ps/1ps

module control_tb;
  import control_pkg::*;

  localparam int CLK_HALF_PS = 452;
  localparam int CFG_HALF_PS = 1250;
  localparam int CORE_RELEASE_EDGE = 18;
  localparam int CFG_RELEASE_EDGE = 17;

  typedef struct {
    logic [31:0] data;
    logic        last;
  } stream_word_t;

  typedef stream_word_t packet_t[$];

  typedef struct {
    int          phase;
    int          address;
    logic [30:0] data;
    int          cycle;
  } register_event_t;

  typedef struct {
    int          phase;
    int          segment;
    logic [63:0] word;
    int          cycle;
    bit          committed;
  } preload_event_t;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [111:0] adc_count = '0;
  logic [7:0]   adc_dither;
  logic [127:0] dout_data;
  logic         dout_valid;
  logic [255:0] tx_in = '0;
  logic [255:0] tx_out;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  embarras_lin dut (.*);

  always #(CLK_HALF_PS) clk = !clk;
  always #(CFG_HALF_PS) cfg_clk = !cfg_clk;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  // ==========================================================================
  // Reset edge counting
  // ==========================================================================

  int core_edges = 0;
  int cfg_edges = 0;
  bit core_fell = 1'b0;
  bit cfg_fell = 1'b0;
  int core_cycle = -1;
  bit core_in_reset = 1'b1;
  bit cfg_in_reset = 1'b1;

  // cfg_clk edges since the last fall of rst_n, the first one counting 1
  int core_cfg_edges = 0;

  always @(negedge rst_n) core_fell = 1'b1;
  always @(negedge rst_n) core_cfg_edges = 0;
  always @(negedge cfg_rst_n) cfg_fell = 1'b1;

  // Register strobes, preload strobes and their commit
  register_event_t register_events[$];
  preload_event_t  preload_events[$];
  bit              preload_pending = 1'b0;
  preload_event_t  preload_held;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (dut.lane_reg_write[p]) begin
        register_events.push_back('{p, int'(dut.lane_reg_address), dut.lane_reg_data, core_cycle});
        if (dut.core_rst) begin
          fail("register strobe during core reset");
        end
      end
    end

    // A preload word strobed in cycle c is kept when cycle c + 1 is out of reset
    if (preload_pending) begin
      preload_held.committed = !dut.core_rst;
      preload_events.push_back(preload_held);
      preload_pending = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      if (dut.lane_preload_write[p]) begin
        if (!dut.lane_frozen[p] || dut.lane_adapting[p]) begin
          fail($sformatf("preload strobe on phase %0d while not frozen or adapting", p));
        end
        preload_held = '{p, int'(dut.lane_preload_segment), dut.lane_preload_word, core_cycle, 1'b0};
        preload_pending = 1'b1;
      end
    end

    if (!rst_n || core_fell) begin
      core_edges = rst_n ? 1 : 0;
    end else begin
      core_edges++;
    end
    core_fell = 1'b0;
    core_in_reset = core_edges < CORE_RELEASE_EDGE;
    core_cycle = core_edges - CORE_RELEASE_EDGE;
  end

  int clk_edges = 0;

  always @(posedge clk) begin
    #1;
    clk_edges++;
    if (clk_edges > 3 && dut.core_rst !== core_in_reset) begin
      fail($sformatf("core reset is %b at edge %0d with rst_n high", dut.core_rst, core_edges));
    end
  end

  // Streams in reset. A core reset takes s_axis_tready down after the first
  // or second cfg_clk edge after the fall of rst_n.
  always @(posedge cfg_clk) begin
    core_cfg_edges++;
    if (cfg_in_reset && s_axis_tready) begin
      fail("s_axis_tready high in configuration reset");
    end
    if (cfg_in_reset && m_axis_tvalid) begin
      fail("m_axis_tvalid high in configuration reset");
    end
    if ((core_in_reset || !rst_n) && core_cfg_edges >= 3 && s_axis_tready) begin
      fail($sformatf("s_axis_tready high in core reset, edge %0d after the fall of rst_n", core_cfg_edges));
    end

    if (!cfg_rst_n || cfg_fell) begin
      cfg_edges = cfg_rst_n ? 1 : 0;
    end else begin
      cfg_edges++;
    end
    cfg_fell = 1'b0;
    cfg_in_reset = !cfg_rst_n || cfg_edges < CFG_RELEASE_EDGE;
  end

  int cfg_clk_edges = 0;

  always @(posedge cfg_clk) begin
    #1;
    cfg_clk_edges++;
    if (cfg_clk_edges > 3 && dut.cfg_rst !== (cfg_edges < CFG_RELEASE_EDGE)) begin
      fail($sformatf("configuration reset is %b at edge %0d with cfg_rst_n high", dut.cfg_rst, cfg_edges));
    end
  end

  always @(negedge cfg_rst_n) begin
    #1;
    if (s_axis_tready || m_axis_tvalid) begin
      fail("streams not taken down when cfg_rst_n falls");
    end
  end

  // Outstanding commands that met a core reset, and those found executed
  int aborts = 0;
  int aborts_executed = 0;

  always @(posedge cfg_clk) begin
    if (dut.u_cfg_parser.state_q == 3'd4 && !dut.u_cfg_parser.core_reset) begin
      aborts++;
      aborts_executed += int'(dut.u_cfg_parser.kind_q == KIND_PRELOAD_WORD && dut.result_id == dut.command_id);
    end
  end

  // ==========================================================================
  // Transmit pipe and static outputs
  // ==========================================================================

  logic [255:0] tx_history [2];

  always @(posedge clk) begin
    if (clk_edges > 3) begin
      if (tx_out !== tx_history[1]) begin
        fail("tx_out is not tx_in of two cycles before");
      end
    end
    if (scan_out !== 16'd0) begin
      fail("scan_out not low");
    end
    tx_history[1] = tx_history[0];
    tx_history[0] = tx_in;
    tx_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int p = 0; p < 8; p++) begin
      adc_count[14*p +: 14] <= 14'($urandom);
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  int  ready_percent = 70;
  int  gap_percent = 30;
  bit  host_abort = 1'b0;
  int  header_cycle = 0;
  time header_time = 0;
  logic [31:0] response_words[$];
  bit  response_last[$];

  always @(posedge cfg_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      response_words.push_back(m_axis_tdata);
      response_last.push_back(m_axis_tlast);
    end
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  // Drive at the falling edge, so that the transfer at the next rising edge
  // is known without racing the design.
  task automatic send_packet(input packet_t packet);
    for (int i = 0; i < packet.size(); i++) begin
      @(negedge cfg_clk);
      while ($urandom_range(99) < gap_percent && !host_abort) begin
        s_axis_tvalid = 1'b0;
        @(negedge cfg_clk);
      end
      if (!host_abort) begin
        s_axis_tdata  = packet[i].data;
        s_axis_tlast  = packet[i].last;
        s_axis_tvalid = 1'b1;
      end
      do begin
        @(posedge cfg_clk);
      end while (!s_axis_tready && !host_abort);
      if (host_abort) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      if (i == 0) begin
        header_cycle = core_cycle;
        header_time = $time;
      end
    end
    @(negedge cfg_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic receive_response(output logic [31:0] status_word, output logic [31:0] data_word);
    int waited = 0;
    while (response_words.size() < 2) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 5000) begin
        fail("no response");
        status_word = '1;
        data_word = '1;
        return;
      end
    end
    status_word = response_words.pop_front();
    data_word = response_words.pop_front();
    if (response_last.pop_front() !== 1'b0 || response_last.pop_front() !== 1'b1) begin
      fail("response tlast not on its second word");
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [30:0] model [8][5];
  int          last_stamp = -1;

  function automatic logic [30:0] reset_value(input int phase, input int address);
    case (address)
      0:       return 31'd1;
      1:       return 31'd8;
      2:       return 31'd0;
      3:       return 31'd8;
      default: return 31'h1ACE0001 + 31'(phase);
    endcase
  endfunction

  function automatic void model_reset();
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 5; a++) begin
        model[p][a] = reset_value(p, a);
      end
    end
    last_stamp = -1;
  endfunction

  function automatic bit value_legal(input int address, input logic [31:0] value);
    case (address)
      0:       return value <= 1;
      1:       return value >= 8 && value <= 31;
      2:       return value <= 32767;
      3:       return value <= 15;
      default: return value != 0 && value < 32'h8000_0000;
    endcase
  endfunction

  function automatic logic [31:0] header(input logic [3:0] command, input int phase, input logic [7:0] tag,
                                         input logic [7:0] count, input logic [7:0] address);
    return {command, 1'b0, 3'(phase), tag, count, address};
  endfunction

  function automatic packet_t make_packet(input logic [31:0] words[$]);
    packet_t packet;
    for (int i = 0; i < words.size(); i++) begin
      packet.push_back('{words[i], i == words.size() - 1});
    end
    return packet;
  endfunction

  // ==========================================================================
  // Checked register transactions
  // ==========================================================================

  logic [7:0] next_tag = 8'd0;

  function automatic void check_stamp(input logic [15:0] stamp, input int earliest, input string what);
    int now_cycle = core_cycle;
    if (int'(stamp) < earliest || int'(stamp) > now_cycle || int'(stamp) <= last_stamp) begin
      fail($sformatf("%s stamp %0d outside %0d to %0d or not after %0d", what, stamp, earliest, now_cycle, last_stamp));
    end
    last_stamp = int'(stamp);
  endfunction

  // Send one register packet and check status, data, stamp and strobe
  task automatic register_transaction(input logic [31:0] words[$]);
    packet_t     packet = make_packet(words);
    logic [31:0] status_word;
    logic [31:0] data_word;
    logic [3:0]  command = words[0][31:28];
    int          phase = int'(words[0][26:24]);
    int          address = int'(words[0][7:0]);
    logic [7:0]  tag = words[0][23:16];
    logic [3:0]  expected = STATUS_OK;
    logic [31:0] expected_data = 32'd0;
    int          accept_cycle;

    if (command != HEADER_WRITE && command != HEADER_READ && command != HEADER_PRELOAD) begin
      expected = STATUS_COMMAND;
    end else if (command == HEADER_WRITE && words.size() != 2) begin
      expected = STATUS_LENGTH;
    end else if (command == HEADER_READ && words.size() != 1) begin
      expected = STATUS_LENGTH;
    end else if (address > 4) begin
      expected = STATUS_RANGE;
    end else if (command == HEADER_WRITE && !value_legal(address, words[1])) begin
      expected = STATUS_RANGE;
    end
    if (command == HEADER_READ && expected == STATUS_OK) begin
      expected_data = {1'b0, model[phase][address]};
    end

    register_events.delete();
    send_packet(packet);
    accept_cycle = header_cycle;
    receive_response(status_word, data_word);

    if (status_word[31:28] !== command || status_word[23:16] !== tag) begin
      fail($sformatf("response %h does not echo command %h tag %h", status_word, command, tag));
    end
    if (status_word[27:24] !== expected) begin
      fail($sformatf("packet %h: status %h, expected %h", words[0], status_word[27:24], expected));
    end
    if (data_word !== expected_data) begin
      fail($sformatf("packet %h: data %h, expected %h", words[0], data_word, expected_data));
    end
    if (expected != STATUS_OK && status_word[15:0] !== 16'd0) begin
      fail("stamp not zero on an error");
    end
    if (expected == STATUS_OK) begin
      check_stamp(status_word[15:0], accept_cycle, "register");
    end

    if (command == HEADER_WRITE && expected == STATUS_OK) begin
      if (register_events.size() != 1) begin
        fail($sformatf("%0d register strobes for one write", register_events.size()));
      end else if (register_events[0].phase != phase || register_events[0].address != address ||
                   register_events[0].data != words[1][30:0]) begin
        fail("register strobe does not match the write");
      end else if (int'(status_word[15:0]) != register_events[0].cycle + 1) begin
        fail($sformatf("write stamp %0d, register loaded from cycle %0d", status_word[15:0], register_events[0].cycle + 1));
      end
      model[phase][address] = words[1][30:0];
    end else if (register_events.size() != 0) begin
      fail("register strobe for a refused or read packet");
    end
  endtask

  task automatic write_register(input int phase, input int address, input logic [31:0] value);
    register_transaction('{header(HEADER_WRITE, phase, next_tag++, 8'd0, 8'(address)), value});
  endtask

  task automatic read_register(input int phase, input int address);
    register_transaction('{header(HEADER_READ, phase, next_tag++, 8'd0, 8'(address))});
  endtask

  function automatic logic [31:0] random_value(input int address);
    case ($urandom_range(3))
      0:       return $urandom;
      1:       return reset_value(0, address);
      default: begin
        case (address)
          0:       return 32'($urandom_range(1));
          1:       return 32'($urandom_range(31, 7));
          2:       return 32'($urandom_range(32768));
          3:       return 32'($urandom_range(16));
          default: return 32'($urandom_range(3)) << 30 | 32'($urandom_range(1));
        endcase
      end
    endcase
  endfunction

  // ==========================================================================
  // Checked preload
  // ==========================================================================

  // Expected outcome of a preload packet with tlast on its final word
  task automatic preload_transaction(input int phase, input int first, input int count, input int data_words,
                                     output logic [63:0] words_sent[$]);
    logic [31:0] words[$];
    logic [31:0] status_word;
    logic [31:0] data_word;
    logic [7:0]  tag = next_tag++;
    logic [3:0]  expected;
    int          expected_written;
    int          total = 1 + data_words;

    words.push_back(header(HEADER_PRELOAD, phase, tag, 8'(count), 8'(first) | 8'hC0));
    words_sent.delete();
    for (int i = 0; i < data_words; i++) begin
      words.push_back($urandom);
    end
    for (int i = 0; i + 1 < data_words; i += 2) begin
      words_sent.push_back({words[i + 2], words[i + 1]});
    end

    if (total == 1) begin
      expected = count == 0 ? STATUS_RANGE : STATUS_LENGTH;
    end else if (total != 1 + 2 * count) begin
      expected = STATUS_LENGTH;
    end else if (count == 0 || count > 64) begin
      expected = STATUS_RANGE;
    end else if (model[phase][0] == 31'd0) begin
      expected = STATUS_NOT_FROZEN;
    end else begin
      expected = STATUS_OK;
    end
    if (count == 0 || count > 64 || model[phase][0] == 31'd0) begin
      expected_written = 0;
    end else begin
      expected_written = data_words / 2 < count ? data_words / 2 : count;
    end

    preload_events.delete();
    send_packet(make_packet(words));
    receive_response(status_word, data_word);
    repeat (2) @(posedge clk);

    if (status_word[27:24] !== expected || data_word !== 32'(expected_written)) begin
      fail($sformatf("preload of %0d from %0d with %0d words: status %h data %0d, expected %h %0d",
                     count, first, data_words, status_word[27:24], data_word, expected, expected_written));
    end
    if (preload_events.size() != expected_written) begin
      fail($sformatf("%0d preload strobes, expected %0d", preload_events.size(), expected_written));
    end
    for (int i = 0; i < preload_events.size() && i < expected_written; i++) begin
      if (preload_events[i].phase != phase || preload_events[i].segment != (first + i) % 64 ||
          preload_events[i].word != words_sent[i] || !preload_events[i].committed) begin
        fail($sformatf("preload strobe %0d wrong", i));
      end
    end
    if (expected_written == 0 && status_word[15:0] !== 16'd0) begin
      fail("preload stamp not zero with nothing written");
    end
    if (expected_written > 0 && preload_events.size() == expected_written) begin
      if (int'(status_word[15:0]) != preload_events[expected_written - 1].cycle + 1) begin
        fail($sformatf("preload stamp %0d, last word in the write register in %0d", status_word[15:0],
                       preload_events[expected_written - 1].cycle + 1));
      end
      last_stamp = int'(status_word[15:0]);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both edges of the pulse are kept clear of the rising clk edges, so that
  // the edge count is defined. Widths run from 500 ps to 1100 ps.
  task automatic core_reset_pulse;
    @(negedge clk);
    #(1 + $urandom_range(199));
    rst_n = 1'b0;
    #(500 + $urandom_range(600));
    rst_n = 1'b1;
  endtask

  // Offer a header in the first cycle in which s_axis_tready is high
  task automatic first_access_read(input int phase, input int address);
    logic [31:0] status_word;
    logic [31:0] data_word;
    logic [7:0]  tag = next_tag++;
    @(posedge cfg_clk);
    #1;
    while (!s_axis_tready) begin
      @(posedge cfg_clk);
      #1;
    end
    s_axis_tdata  = header(HEADER_READ, phase, tag, 8'd0, 8'(address));
    s_axis_tlast  = 1'b1;
    s_axis_tvalid = 1'b1;
    @(negedge cfg_clk);
    if (!s_axis_tready) begin
      fail("first header after reset not accepted");
    end
    @(negedge cfg_clk);
    s_axis_tvalid = 1'b0;
    receive_response(status_word, data_word);
    if (status_word[27:24] !== STATUS_OK || status_word[23:16] !== tag ||
        data_word !== {1'b0, model[phase][address]}) begin
      fail($sformatf("first access after reset: %h %h", status_word, data_word));
    end
    last_stamp = int'(status_word[15:0]);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [63:0] sent[$];
    logic [31:0] status_word;
    logic [31:0] data_word;
    int          offset;
    int          committed;
    int          events_at_reset;

    model_reset();
    if ($test$plusargs("bad_reset_model")) begin
      model[3][1] = 31'd9;
    end

    // Release both resets off the clock edges
    #20_017;
    rst_n = 1'b1;
    #3_331;
    cfg_rst_n = 1'b1;
    first_access_read(0, 0);

    // Every register of every phase
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 5; a++) begin
        read_register(p, a);
      end
    end
    for (int p = 0; p < 8; p++) begin
      write_register(p, 1, 32'(8 + 3 * p));
      write_register(p, 2, 32'(1000 * p + 7));
      write_register(p, 3, 32'(p));
      write_register(p, 4, 32'h0BAD_0000 + 32'(p));
      for (int a = 0; a < 5; a++) begin
        read_register(p, a);
      end
    end
    $display("register access done, errors %0d", errors);

    // Error paths
    register_transaction('{header(4'h0, 1, next_tag++, 8'd0, 8'd1)});
    register_transaction('{header(4'hF, 2, next_tag++, 8'd0, 8'd1), 32'd5, 32'd6});
    register_transaction('{header(HEADER_WRITE, 1, next_tag++, 8'd0, 8'd1)});
    register_transaction('{header(HEADER_WRITE, 1, next_tag++, 8'd0, 8'd1), 32'd12, 32'd12});
    register_transaction('{header(HEADER_WRITE, 1, next_tag++, 8'd0, 8'd9), 32'd12, 32'd12});
    register_transaction('{header(HEADER_READ, 1, next_tag++, 8'd0, 8'd1), 32'd0});
    register_transaction('{header(HEADER_READ, 1, next_tag++, 8'd0, 8'd5)});
    register_transaction('{header(HEADER_WRITE, 1, next_tag++, 8'd0, 8'd5), 32'd1});
    register_transaction('{header(HEADER_WRITE, 1, next_tag++, 8'd0, 8'hFF), 32'd1});
    write_register(1, 0, 32'd2);
    write_register(1, 1, 32'd7);
    write_register(1, 1, 32'd32);
    write_register(1, 2, 32'd32768);
    write_register(1, 3, 32'd16);
    write_register(1, 4, 32'd0);
    write_register(1, 4, 32'h8000_0001);
    write_register(1, 4, 32'h7FFF_FFFF);
    write_register(1, 1, 32'd31);
    for (int a = 0; a < 5; a++) begin
      read_register(1, a);
    end
    $display("error paths done, errors %0d", errors);

    // Random register traffic with stalls on both streams
    for (int i = 0; i < 300; i++) begin
      int phase = $urandom_range(7);
      int address = $urandom_range(5);
      int kind = $urandom_range(9);
      ready_percent = $urandom_range(100, 20);
      gap_percent = $urandom_range(60);
      if (kind < 5) begin
        write_register(phase, address, random_value(address));
      end else if (kind < 9) begin
        read_register(phase, address);
      end else begin
        register_transaction('{header(4'($urandom_range(15, 4)), phase, next_tag++, 8'($urandom), 8'(address)), $urandom});
      end
    end
    ready_percent = 70;
    gap_percent = 30;
    $display("random traffic done, errors %0d", errors);

    // Preloads
    write_register(2, 0, 32'd1);
    preload_transaction(2, 5, 3, 6, sent);
    preload_transaction(2, 62, 4, 8, sent);
    preload_transaction(2, 0, 64, 128, sent);
    preload_transaction(2, 10, 4, 5, sent);
    preload_transaction(2, 10, 4, 4, sent);
    preload_transaction(2, 10, 4, 12, sent);
    preload_transaction(2, 10, 4, 0, sent);
    preload_transaction(2, 10, 0, 0, sent);
    preload_transaction(2, 10, 0, 2, sent);
    preload_transaction(2, 10, 65, 130, sent);
    preload_transaction(2, 10, 65, 3, sent);
    write_register(3, 0, 32'd0);
    preload_transaction(3, 0, 2, 4, sent);
    preload_transaction(3, 0, 2, 3, sent);
    wait_core_cycles(40);
    write_register(3, 0, 32'd1);
    preload_transaction(3, 0, 2, 4, sent);
    write_register(3, 0, 32'd0);
    wait_core_cycles(3);
    write_register(3, 0, 32'd1);
    preload_transaction(3, 7, 1, 2, sent);
    $display("preloads done, errors %0d", errors);

    // Core reset alone in mid-write, with a pulse shorter than a clock period
    for (int i = 0; i < 16; i++) begin
      int  events_before;
      time pulse_time;
      write_register(4, 1, 32'd20);
      register_events.delete();
      offset = 700 * i + 2 * $urandom_range(300) + 1;
      fork
        send_packet(make_packet('{header(HEADER_WRITE, 4, 8'hA0 + 8'(i), 8'd0, 8'd1), 32'd25}));
        begin
          #(offset);
          pulse_time = $time;
          core_reset_pulse();
          wait_core_cycles(2);
          events_before = register_events.size();
        end
      join
      receive_response(status_word, data_word);
      model_reset();
      wait_core_cycles(1);
      if (status_word[27:24] != STATUS_OK && status_word[27:24] != STATUS_CORE_RESET) begin
        fail($sformatf("write cut by a core reset: status %h", status_word[27:24]));
      end
      if (status_word[27:24] == STATUS_CORE_RESET && (status_word[15:0] != 0 || data_word != 0)) begin
        fail("core reset status with a stamp or data");
      end
      if (register_events.size() > events_before) begin
        if (header_time < pulse_time || status_word[27:24] != STATUS_OK || register_events.size() != 1) begin
          fail($sformatf("write executed after a core reset: header at %0t, pulse at %0t, status %h, %0d strobes",
                         header_time, pulse_time, status_word[27:24], register_events.size()));
        end
        model[4][1] = 31'd25;
      end
      read_register(4, 1);
    end
    for (int i = 0; i < 3; i++) begin
      core_reset_pulse();
      model_reset();
      first_access_read(i, 0);
      for (int a = 0; a < 5; a++) begin
        read_register(i, a);
      end
    end
    $display("core reset in mid-write done, errors %0d", errors);

    // Core reset with a response waiting, which still completes
    ready_percent = 0;
    send_packet(make_packet('{header(HEADER_READ, 3, 8'h9A, 8'd0, 8'd3)}));
    wait (m_axis_tvalid);
    #333;
    core_reset_pulse();
    model_reset();
    wait_core_cycles(30);
    ready_percent = 70;
    receive_response(status_word, data_word);
    if (status_word[27:20] !== {STATUS_OK, 4'h9} || data_word !== 32'd8) begin
      fail($sformatf("response across a core reset: %h %h", status_word, data_word));
    end
    first_access_read(3, 3);

    // Core reset alone in mid-preload
    for (int i = 0; i < 6; i++) begin
      automatic logic [31:0] words[$];
      gap_percent = 60;
      words.push_back(header(HEADER_PRELOAD, 5, 8'hB0 + 8'(i), 8'd16, 8'd20));
      for (int w = 0; w < 32; w++) begin
        words.push_back($urandom);
      end
      preload_events.delete();
      events_at_reset = 0;
      fork
        send_packet(make_packet(words));
        begin
          #(25_000 + 9_000 * i + $urandom_range(2_000));
          core_reset_pulse();
          wait_core_cycles(3);
          events_at_reset = preload_events.size();
        end
      join
      receive_response(status_word, data_word);
      model_reset();
      wait_core_cycles(2);
      committed = 0;
      if (preload_events.size() != events_at_reset) begin
        fail("preload word strobed after the core reset");
      end
      for (int e = 0; e < preload_events.size(); e++) begin
        committed += preload_events[e].committed;
        if (preload_events[e].segment != 20 + e || preload_events[e].word != {words[2 * e + 2], words[2 * e + 1]}) begin
          fail("preload word before the reset wrong");
        end
      end
      if (status_word[27:24] != STATUS_CORE_RESET || data_word != 32'(committed)) begin
        fail($sformatf("preload cut by a core reset: status %h data %0d, %0d words kept",
                       status_word[27:24], data_word, committed));
      end
      $display("preload cut after %0d words", committed);
      gap_percent = 30;
      read_register(5, 0);
    end
    $display("core reset in mid-preload done, errors %0d", errors);

    // Configuration reset alone in mid-write
    for (int i = 0; i < 12; i++) begin
      automatic logic [30:0] old_value = model[6][2];
      automatic logic [30:0] new_value = 31'(100 + i);
      register_events.delete();
      offset = 1_500 * i + 2 * $urandom_range(500) + 1;
      host_abort = 1'b0;
      fork
        send_packet(make_packet('{header(HEADER_WRITE, 6, 8'hC0 + 8'(i), 8'd0, 8'd2), 32'(new_value)}));
        begin
          #(offset);
          cfg_rst_n = 1'b0;
          host_abort = 1'b1;
          #(1_000 + 2 * $urandom_range(1_500));
          cfg_rst_n = 1'b1;
        end
      join
      s_axis_tvalid = 1'b0;
      host_abort = 1'b0;
      response_words.delete();
      response_last.delete();
      wait_core_cycles(60);
      if (register_events.size() == 1 && register_events[0].data == new_value) begin
        model[6][2] = new_value;
      end else if (register_events.size() != 0) begin
        fail("wrong strobe after a configuration reset");
      end
      first_access_read(6, 2);
      if (response_words.size() != 0) begin
        fail("response of a command cut by a configuration reset");
      end
      read_register(7, 1);
      if (model[6][2] == old_value) begin
        $display("write lost in the configuration reset");
      end else begin
        $display("write survived the configuration reset");
      end
    end

    // Configuration reset with a response waiting
    ready_percent = 0;
    fork
      send_packet(make_packet('{header(HEADER_READ, 7, 8'hD0, 8'd0, 8'd1)}));
    join
    wait (m_axis_tvalid);
    #777;
    cfg_rst_n = 1'b0;
    #2_000;
    cfg_rst_n = 1'b1;
    response_words.delete();
    response_last.delete();
    ready_percent = 70;
    first_access_read(7, 1);

    // Configuration reset in mid-preload
    begin
      automatic logic [31:0] words[$];
      gap_percent = 50;
      words.push_back(header(HEADER_PRELOAD, 2, 8'hE0, 8'd8, 8'd30));
      for (int w = 0; w < 16; w++) begin
        words.push_back($urandom);
      end
      preload_events.delete();
      fork
        send_packet(make_packet(words));
        begin
          #(30_007);
          cfg_rst_n = 1'b0;
          host_abort = 1'b1;
          events_at_reset = preload_events.size();
          #1_000;
          cfg_rst_n = 1'b1;
        end
      join
      s_axis_tvalid = 1'b0;
      host_abort = 1'b0;
      gap_percent = 30;
      wait_core_cycles(100);
      if (preload_events.size() > events_at_reset + 1) begin
        fail("preload went on after a configuration reset");
      end
      $display("preload cut by a configuration reset after %0d of 8 words", preload_events.size());
      response_words.delete();
      response_last.delete();
      first_access_read(2, 0);
    end
    $display("configuration resets done, errors %0d", errors);

    // Pipelined requests
    fork
      for (int i = 0; i < 20; i++) begin
        send_packet(make_packet('{header(HEADER_READ, i % 8, 8'(i), 8'd0, 8'd3)}));
      end
      for (int i = 0; i < 20; i++) begin
        receive_response(status_word, data_word);
        if (status_word[23:16] != 8'(i) || status_word[27:24] != STATUS_OK || data_word != {1'b0, model[i % 8][3]}) begin
          fail($sformatf("pipelined response %0d: %h %h", i, status_word, data_word));
        end
      end
    join

    $display("commands ended by a core reset %0d, preload words found written %0d", aborts, aborts_executed);
    if (errors == 0) begin
      $display("CONTROL TEST PASS");
    end else begin
      $display("CONTROL TEST FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200_000_000;
    $display("CONTROL TEST FAIL: watchdog");
    $finish;
  end

endmodule
