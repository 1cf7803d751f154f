// ============================================================================
// cfg_parser.sv : request packet parser and command sequencer
// ============================================================================

module cfg_parser
  import control_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        live,
  input  logic        core_reset,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        load_low,
  output logic        load_high,
  output logic        send,
  output logic [1:0]  send_kind,
  output logic [2:0]  send_phase,
  output logic [5:0]  send_field,
  output logic        cancel,
  input  logic        idle,
  input  logic        done,
  input  logic        command_id,

  input  logic        result_id,
  input  logic        result_not_frozen,
  input  logic [15:0] result_stamp,
  input  logic [30:0] result_data,

  output logic        response_load,
  output logic [31:0] response_status_word,
  output logic [31:0] response_data_word,
  input  logic        response_busy
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ISSUE,
    EXECUTE,
    ABORT,
    RESPOND
  } state_t;

  state_t      state_q;
  state_t      state_next;
  state_t      after_command;
  logic [3:0]  command_q;
  logic [7:0]  tag_q;
  logic [2:0]  phase_q;
  logic [7:0]  address_q;
  logic [3:0]  status_q;
  logic [8:0]  words_left_q;
  logic [6:0]  written_q;
  logic [1:0]  kind_q;
  logic        last_q;
  logic        accept;

  // Keep the status of highest priority, which has the lowest nonzero code
  function automatic logic [3:0] merge_status(input logic [3:0] current, input logic [3:0] found);
    if (found != STATUS_OK && (current == STATUS_OK || found < current)) begin
      return found;
    end
    return current;
  endfunction

  assign s_axis_tready = live && !core_reset && (state_q == IDLE || state_q == DATA);
  assign accept        = s_axis_tvalid && s_axis_tready;

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  logic [3:0] header_command;
  logic [7:0] header_count;
  logic [7:0] header_address;
  logic       header_known;
  logic       header_preload;
  logic [8:0] header_words;
  logic       header_range_error;
  logic [3:0] header_status;
  logic       header_issue;

  assign header_command = s_axis_tdata[31:28];
  assign header_count   = s_axis_tdata[15:8];
  assign header_address = s_axis_tdata[7:0];
  assign header_known   = header_command == HEADER_WRITE || header_command == HEADER_READ || header_preload;
  assign header_preload = header_command == HEADER_PRELOAD;

  always_comb begin
    if (header_command == HEADER_WRITE) begin
      header_words = 9'd1;
    end else if (header_preload) begin
      header_words = {header_count, 1'b0};
    end else begin
      header_words = 9'd0;
    end
  end

  always_comb begin
    if (header_preload) begin
      header_range_error = header_count == 8'd0 || header_count > PRELOAD_COUNT_MAX;
    end else begin
      header_range_error = header_address > ADDRESS_SEED;
    end
  end

  always_comb begin
    if (!header_known) begin
      header_status = STATUS_COMMAND;
    end else if (s_axis_tlast && header_words != 9'd0) begin
      header_status = STATUS_LENGTH;
    end else if (header_range_error) begin
      header_status = STATUS_RANGE;
    end else begin
      header_status = STATUS_OK;
    end
  end

  // A read runs on its header alone, a preload starts before its data
  assign header_issue = header_status == STATUS_OK && (header_command == HEADER_READ ? s_axis_tlast : header_preload && !s_axis_tlast);

  // --------------------------------------------------------------------------
  // Data word decode
  // --------------------------------------------------------------------------

  logic       extra_word;
  logic       length_error;
  logic       value_error;
  logic       register_word;
  logic       preload_word;
  logic       high_half;
  logic [3:0] data_status;
  logic       issue_write;
  logic       issue_word;

  assign extra_word    = words_left_q == 9'd0;
  assign length_error  = extra_word || (s_axis_tlast && words_left_q != 9'd1);
  assign register_word = command_q == HEADER_WRITE && !extra_word;
  assign preload_word  = command_q == HEADER_PRELOAD && !extra_word;
  assign high_half     = words_left_q[0];

  always_comb begin
    case (address_q)
      ADDRESS_CONTROL:   value_error = s_axis_tdata > 32'd1;
      ADDRESS_DELAY:     value_error = s_axis_tdata < 32'd8 || s_axis_tdata > 32'd31;
      ADDRESS_AMPLITUDE: value_error = s_axis_tdata > 32'd32767;
      ADDRESS_STEP:      value_error = s_axis_tdata > 32'd15;
      default:           value_error = s_axis_tdata == 32'd0 || s_axis_tdata[31];
    endcase
  end

  always_comb begin
    data_status = status_q;
    if (length_error) begin
      data_status = merge_status(data_status, STATUS_LENGTH);
    end
    if (register_word && value_error) begin
      data_status = merge_status(data_status, STATUS_RANGE);
    end
  end

  // A segment word completed by an early tlast is still written
  assign issue_write = register_word && s_axis_tlast && data_status == STATUS_OK;
  assign issue_word  = preload_word && high_half && status_q == STATUS_OK;

  assign load_low  = accept && state_q == DATA && (register_word || (preload_word && !high_half));
  assign load_high = accept && state_q == DATA && preload_word && high_half;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  assign send_kind  = kind_q;
  assign send_phase = phase_q;
  assign send_field = kind_q == KIND_PRELOAD_WORD ? address_q[5:0] + written_q[5:0] : address_q[5:0];

  always_comb begin
    if (kind_q == KIND_PRELOAD_START || (kind_q == KIND_PRELOAD_WORD && !last_q)) begin
      after_command = DATA;
    end else begin
      after_command = RESPOND;
    end
  end

  always_comb begin
    state_next    = state_q;
    send          = 1'b0;
    cancel        = 1'b0;
    response_load = 1'b0;
    case (state_q)
      IDLE: begin
        if (accept && header_issue) begin
          state_next = ISSUE;
        end else if (accept && s_axis_tlast) begin
          state_next = RESPOND;
        end else if (accept) begin
          state_next = DATA;
        end
      end
      DATA: begin
        if (accept && (issue_write || issue_word)) begin
          state_next = ISSUE;
        end else if (accept && s_axis_tlast) begin
          state_next = RESPOND;
        end
      end
      ISSUE: begin
        if (core_reset) begin
          state_next = after_command;
        end else if (idle) begin
          send       = 1'b1;
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (done) begin
          state_next = after_command;
        end else if (core_reset) begin
          state_next = ABORT;
        end
      end
      ABORT: begin
        if (!core_reset) begin
          cancel     = 1'b1;
          state_next = after_command;
        end
      end
      RESPOND: begin
        if (!response_busy) begin
          response_load = 1'b1;
          state_next    = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Request state
  // --------------------------------------------------------------------------

  // An outstanding command that meets a core reset is held until the reset
  // ends, and the result identifier then tells whether it was executed.
  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        if (accept) begin
          command_q    <= header_command;
          tag_q        <= s_axis_tdata[23:16];
          phase_q      <= s_axis_tdata[26:24];
          address_q    <= header_address;
          status_q     <= header_status;
          words_left_q <= header_words;
          written_q    <= '0;
          kind_q       <= header_preload ? KIND_PRELOAD_START : KIND_READ;
          last_q       <= s_axis_tlast;
        end
      end
      DATA: begin
        if (accept) begin
          status_q     <= data_status;
          words_left_q <= extra_word ? 9'd0 : words_left_q - 1'b1;
          kind_q       <= command_q == HEADER_WRITE ? KIND_WRITE : KIND_PRELOAD_WORD;
          last_q       <= s_axis_tlast;
        end else if (core_reset) begin
          status_q <= merge_status(status_q, STATUS_CORE_RESET);
        end
      end
      ISSUE: begin
        if (core_reset) begin
          status_q <= merge_status(status_q, STATUS_CORE_RESET);
        end
      end
      EXECUTE: begin
        if (done && kind_q == KIND_PRELOAD_WORD) begin
          written_q <= written_q + 1'b1;
        end
        if (done && kind_q == KIND_PRELOAD_START && result_not_frozen) begin
          status_q <= merge_status(status_q, STATUS_NOT_FROZEN);
        end
        if (!done && core_reset) begin
          status_q <= merge_status(status_q, STATUS_CORE_RESET);
        end
      end
      ABORT: begin
        if (!core_reset && kind_q == KIND_PRELOAD_WORD && result_id == command_id) begin
          written_q <= written_q + 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Response words
  // --------------------------------------------------------------------------

  logic        stamp_valid;
  logic [15:0] response_stamp;

  assign stamp_valid    = status_q == STATUS_OK || (status_q == STATUS_LENGTH && command_q == HEADER_PRELOAD && written_q != '0);
  assign response_stamp = stamp_valid ? result_stamp : 16'd0;

  assign response_status_word = {command_q, status_q, tag_q, response_stamp};

  always_comb begin
    if (command_q == HEADER_READ && status_q == STATUS_OK) begin
      response_data_word = {1'b0, result_data};
    end else if (command_q == HEADER_PRELOAD) begin
      response_data_word = {25'd0, written_q};
    end else begin
      response_data_word = 32'd0;
    end
  end

endmodule
