// ============================================================================
// lane_adapt.sv : LMS product, scale, accumulate, step and write
// ============================================================================

module lane_adapt
  import embarras_lin_pkg::*;
(
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst,
  input  logic               scan_mode,
  input  logic               interpolate_adapt,
  input  logic               interpolate_dither,
  input  logic [5:0]         interpolate_segment,
  input  logic [7:0]         interpolate_fraction,
  input  table_word_t        interpolate_word,
  input  logic signed [15:0] sample,
  input  logic [15:0]        step_onehot,
  input  logic               preload_write,
  input  logic [5:0]         preload_segment,
  input  table_word_t        preload_word,
  output logic               write_valid,
  output logic [5:0]         write_segment,
  output table_word_t        write_word,
  output logic               write_enable,
  output logic               copy_valid,
  output logic [5:0]         copy_segment,
  output table_word_t        copy_word,
  output logic               adapting
);

  localparam int PRODUCT_WIDTH = 24;
  localparam int PRODUCT_ROWS  = LMS_FRACTION_BITS + 1;
  localparam int LOW_BIT       = 8 - LMS_FRACTION_BITS;

  logic               write_valid_next;
  logic [5:0]         write_segment_next;
  table_word_t        write_word_next;
  logic               write_sample;

  // --------------------------------------------------------------------------
  // Refresh of the carried word at the interpolate stage
  // --------------------------------------------------------------------------

  logic               product_adapt;
  logic               product_dither;
  logic [5:0]         product_segment;
  logic [7:0]         product_fraction;
  table_word_t        product_word;

  always_ff @(posedge gated_clk) begin
    product_dither   <= interpolate_dither;
    product_segment  <= interpolate_segment;
    product_fraction <= interpolate_fraction & FRACTION_MASK;
    if (write_valid && write_segment == interpolate_segment) begin
      product_word <= write_word;
    end else begin
      product_word <= interpolate_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_adapt <= !rst && interpolate_adapt;
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  logic signed [16:0]                   error;
  logic [15:0]                          sample_or_complement;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] product_rows;
  logic [PRODUCT_WIDTH-1:0]             product_sum;
  logic [PRODUCT_WIDTH-1:0]             product_carry;

  logic               scale_adapt;
  logic [5:0]         scale_segment;
  table_word_t        scale_word;
  logic signed [16:0] scale_error;
  logic [PRODUCT_WIDTH-1:0] scale_sum;
  logic [PRODUCT_WIDTH-1:0] scale_carry;

  // e = y x d
  assign error = product_dither ? 17'(sample) : -17'(sample);

  // For d = -1 the rows multiply the complement of y, and one more row adds
  // the fraction back, so that no negation sits ahead of the multiply.
  assign sample_or_complement = product_dither ? sample : ~sample;

  for (genvar i = 0; i < LMS_FRACTION_BITS; i++) begin : g_partial_product
    assign product_rows[i] = product_fraction[LOW_BIT+i] ? PRODUCT_WIDTH'($signed(sample_or_complement)) << (LOW_BIT + i) : '0;
  end

  assign product_rows[PRODUCT_ROWS-1] = product_dither ? '0 : PRODUCT_WIDTH'(product_fraction);

  carry_save_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_product_rows (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge gated_clk) begin
    scale_segment <= product_segment;
    scale_error   <= error;
    scale_sum     <= product_sum;
    scale_carry   <= product_carry;
    if (write_valid && write_segment == product_segment) begin
      scale_word <= write_word;
    end else begin
      scale_word <= product_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    scale_adapt <= !rst && product_adapt;
  end

  // --------------------------------------------------------------------------
  // Scale stage
  // --------------------------------------------------------------------------

  logic [15:0]        scaled_product;
  logic [7:0]         unused_low_bits;

  logic               accumulate_adapt;
  logic [5:0]         accumulate_segment;
  table_word_t        accumulate_word;
  logic signed [16:0] accumulate_error;
  logic signed [15:0] accumulate_scaled;
  logic               accumulate_from_loop;
  logic               accumulate_from_write;

  // q = floor(e x f / 256)
  prefix_adder #(
    .WIDTH (PRODUCT_WIDTH)
  ) u_scale_adder (
    .a   (scale_sum),
    .b   (scale_carry),
    .sum ({scaled_product, unused_low_bits})
  );

  // Bypass selects for the accumulate stage are settled here, to keep the
  // segment compares out of the one-cycle loop.
  always_ff @(posedge gated_clk) begin
    accumulate_segment    <= scale_segment;
    accumulate_error      <= scale_error;
    accumulate_scaled     <= scaled_product;
    accumulate_from_loop  <= accumulate_adapt && accumulate_segment == scale_segment;
    accumulate_from_write <= write_valid_next && write_segment_next == scale_segment;
    if (write_valid && write_segment == scale_segment) begin
      accumulate_word <= write_word;
    end else begin
      accumulate_word <= scale_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    accumulate_adapt <= !rst && scale_adapt;
  end

  // --------------------------------------------------------------------------
  // Accumulate stage, the one-cycle read-modify-write loop
  // --------------------------------------------------------------------------

  logic signed [15:0] acc1_operand;
  logic signed [15:0] acc2_operand;
  logic [3:0]         hits_operand;
  logic signed [15:0] offset_operand;
  logic [11:0]        slope_operand;
  logic [17:0]        acc1_sum;
  logic [16:0]        acc2_sum;
  logic signed [15:0] sum1;
  logic signed [15:0] sum2;
  logic               restart;

  logic               step_adapt;
  logic [5:0]         step_segment;
  logic               step_flag;
  logic signed [15:0] step_sum1;
  logic signed [15:0] step_sum2;
  logic signed [15:0] step_offset;
  logic [11:0]        step_slope;
  logic               step_from_write;
  logic signed [15:0] loop_acc1;
  logic signed [15:0] loop_acc2;
  logic [3:0]         loop_hits;

  // Bypass
  always_comb begin
    if (accumulate_from_loop) begin
      acc1_operand = loop_acc1;
      acc2_operand = loop_acc2;
      hits_operand = loop_hits;
    end else if (accumulate_from_write) begin
      acc1_operand = write_word.acc1;
      acc2_operand = write_word.acc2;
      hits_operand = write_word.hits;
    end else begin
      acc1_operand = accumulate_word.acc1;
      acc2_operand = accumulate_word.acc2;
      hits_operand = accumulate_word.hits;
    end
  end

  always_comb begin
    if (accumulate_from_write) begin
      offset_operand = write_word.offset;
      slope_operand  = write_word.slope;
    end else begin
      offset_operand = accumulate_word.offset;
      slope_operand  = accumulate_word.slope;
    end
  end

  // Saturating sums
  prefix_adder #(
    .WIDTH (18)
  ) u_acc1_adder (
    .a   (18'(acc1_operand)),
    .b   (18'(accumulate_error)),
    .sum (acc1_sum)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_acc2_adder (
    .a   (17'(acc2_operand)),
    .b   (17'(accumulate_scaled)),
    .sum (acc2_sum)
  );

  assign sum1    = saturate18(acc1_sum);
  assign sum2    = saturate17(acc2_sum);
  assign restart = hits_operand == 4'd15;

  // Loop register, restarted on the sixteenth hit
  always_ff @(posedge gated_clk) begin
    loop_hits <= hits_operand + 4'd1;
    if (restart) begin
      loop_acc1 <= '0;
      loop_acc2 <= '0;
    end else begin
      loop_acc1 <= sum1;
      loop_acc2 <= sum2;
    end
  end

  // The step stage needs the sums from before the restart
  always_ff @(posedge gated_clk) begin
    step_flag       <= restart;
    step_sum1       <= sum1;
    step_sum2       <= sum2;
    step_offset     <= offset_operand;
    step_slope      <= slope_operand;
    step_segment    <= accumulate_segment;
    step_from_write <= write_valid_next && write_segment_next == accumulate_segment;
  end

  always_ff @(posedge gated_clk) begin
    step_adapt <= !rst && accumulate_adapt;
  end

  // --------------------------------------------------------------------------
  // Step stage
  // --------------------------------------------------------------------------

  logic signed [15:0] step_offset_operand;
  logic [11:0]        step_slope_operand;
  logic [15:0]        shifted_sum1;
  logic [15:0]        shifted_sum2;
  logic [16:0]        offset_sum;
  logic [16:0]        slope_sum;
  table_word_t        step_word;

  // Sample t-1's word, in the write register now
  always_comb begin
    if (step_from_write) begin
      step_offset_operand = write_word.offset;
      step_slope_operand  = write_word.slope;
    end else begin
      step_offset_operand = step_offset;
      step_slope_operand  = step_slope;
    end
  end

  // Shift by k from its one-hot copy, a single AND-OR level
  assign shifted_sum1 = shift_right(step_sum1, step_onehot);
  assign shifted_sum2 = shift_right(step_sum2, step_onehot);

  prefix_adder #(
    .WIDTH (17)
  ) u_offset_adder (
    .a   (17'(step_offset_operand)),
    .b   (17'($signed(shifted_sum1))),
    .sum (offset_sum)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_slope_adder (
    .a   ({5'd0, step_slope_operand}),
    .b   (17'($signed(shifted_sum2))),
    .sum (slope_sum)
  );

  always_comb begin
    step_word.acc1 = loop_acc1;
    step_word.acc2 = loop_acc2;
    step_word.hits = loop_hits;
    if (step_flag) begin
      step_word.offset = saturate17(offset_sum);
      step_word.slope  = clamp_slope(slope_sum);
    end else begin
      step_word.offset = step_offset_operand;
      step_word.slope  = step_slope_operand;
    end
  end

  // Preload words take the same path as adaptation writes
  assign write_valid_next   = !rst && (preload_write || step_adapt);
  assign write_segment_next = preload_write ? preload_segment : step_segment;
  assign write_word_next    = preload_write ? preload_word : step_word;

  // --------------------------------------------------------------------------
  // Write register and copy of the last write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    write_segment <= write_segment_next;
    write_word    <= write_word_next;
    copy_segment  <= write_segment;
    copy_word     <= write_word;
  end

  always_ff @(posedge clk) begin
    write_valid  <= write_valid_next;
    write_sample <= !rst && step_adapt;
    copy_valid   <= write_enable;
  end

  // No table write in reset or test mode
  assign write_enable = write_valid && !rst && !scan_mode;

  assign adapting = product_adapt || scale_adapt || accumulate_adapt || step_adapt || write_sample;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate18(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [15:0] saturate17(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [11:0] clamp_slope(input logic [16:0] value);
    if (value[16]) begin
      return 12'd0;
    end
    if (value[15:12] != 4'd0) begin
      return SLOPE_MAX;
    end
    return value[11:0];
  endfunction

  function automatic logic [15:0] shift_right(input logic [15:0] value, input logic [15:0] onehot);
    logic [15:0] shifted;
    for (int i = 0; i < 16; i++) begin
      shifted[i] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        shifted[i] = shifted[i] | (onehot[j] & value[(i + j > 15) ? 15 : i + j]);
      end
    end
    return shifted;
  endfunction

endmodule
