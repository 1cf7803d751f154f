// ============================================================================
// core_control.sv : command execution, lane strobes and cycle stamp
// ============================================================================

module core_control
  import control_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  output logic         busy,
  output logic         finish,

  input  logic         command_id,
  input  logic [1:0]   command_kind,
  input  logic [2:0]   command_phase,
  input  logic [5:0]   command_field,
  input  logic [63:0]  command_word,

  input  logic [7:0]   lane_frozen,
  input  logic [7:0]   lane_adapting,
  input  logic [247:0] lane_read_data,
  output logic [7:0]   lane_reg_write,
  output logic [2:0]   lane_reg_address,
  output logic [30:0]  lane_reg_data,
  output logic [7:0]   lane_preload_write,
  output logic [5:0]   lane_preload_segment,
  output logic [63:0]  lane_preload_word,

  output logic         result_id,
  output logic         result_not_frozen,
  output logic [15:0]  result_stamp,
  output logic [30:0]  result_data
);

  // --------------------------------------------------------------------------
  // Cycle stamp
  // --------------------------------------------------------------------------

  logic [15:0] stamp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= stamp_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane strobes
  // --------------------------------------------------------------------------

  logic write_start;
  logic word_start;

  assign write_start = start && command_kind == KIND_WRITE;
  assign word_start  = start && command_kind == KIND_PRELOAD_WORD;

  assign lane_reg_write     = write_start ? 8'(1) << command_phase : 8'd0;
  assign lane_preload_write = word_start ? 8'(1) << command_phase : 8'd0;

  assign lane_reg_address     = command_field[2:0];
  assign lane_reg_data        = command_word[30:0];
  assign lane_preload_segment = command_field;
  assign lane_preload_word    = command_word;

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  logic        finish_q;
  logic        waiting_q;
  logic        phase_frozen;
  logic        phase_adapting;
  logic [30:0] phase_read_data;

  assign phase_frozen    = lane_frozen[command_phase];
  assign phase_adapting  = lane_adapting[command_phase];
  assign phase_read_data = lane_read_data[31*command_phase +: 31];

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= start && command_kind != KIND_PRELOAD_START;
    end
  end

  // A preload start waits here until the phase has no adapting sample left
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= 1'b0;
    end else if (start && command_kind == KIND_PRELOAD_START) begin
      waiting_q <= 1'b1;
    end else if (finish) begin
      waiting_q <= 1'b0;
    end
  end

  // A strobe in cycle c finishes in cycle c + 1, its stamp. Finishing only
  // with the core out of reset in that cycle means that an acknowledged
  // preload word is always in the table after a later reset.
  assign finish = !rst && (finish_q || (waiting_q && (!phase_frozen || !phase_adapting)));
  assign busy   = finish_q || waiting_q;

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------

  // No reset, so that a core reset never changes a word being sampled. A
  // read returns the register value in its stamp cycle.
  always_ff @(posedge clk) begin
    if (finish) begin
      result_id         <= command_id;
      result_not_frozen <= !phase_frozen;
      result_stamp      <= stamp_q;
      result_data       <= phase_read_data;
    end
  end

endmodule
