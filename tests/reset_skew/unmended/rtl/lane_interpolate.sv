// ============================================================================
// lane_interpolate.sv : table read forwarding and interpolation
// ============================================================================

module lane_interpolate
  import embarras_lin_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               read_valid,
  input  logic               read_adapt,
  input  logic               read_dither,
  input  logic [5:0]         read_segment,
  input  logic [7:0]         read_fraction,
  input  table_word_t        read_data,
  input  logic [14:0]        amplitude,
  input  logic               write_valid,
  input  logic [5:0]         write_segment,
  input  table_word_t        write_word,
  input  logic               copy_valid,
  input  logic [5:0]         copy_segment,
  input  table_word_t        copy_word,
  output logic               interpolate_adapt,
  output logic               interpolate_dither,
  output logic [5:0]         interpolate_segment,
  output logic [7:0]         interpolate_fraction,
  output table_word_t        interpolate_word,
  output logic signed [15:0] sample,
  output logic               sample_valid
);

  localparam int WIDTH = 26;

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  table_word_t                  word;
  logic signed [15:0]           amplitude_term;
  logic [9:0][WIDTH-1:0]        rows;
  logic [WIDTH-1:0]             row_sum;
  logic [WIDTH-1:0]             row_carry;
  logic                         interpolate_valid;
  logic [WIDTH-1:0]             interpolate_sum;
  logic [WIDTH-1:0]             interpolate_carry;

  // Writes not yet in the macro
  always_comb begin
    if (write_valid && write_segment == read_segment) begin
      word = write_word;
    end else if (copy_valid && copy_segment == read_segment) begin
      word = copy_word;
    end else begin
      word = read_data;
    end
  end

  // Dither term, -A for b = 1 and +A for b = 0
  assign amplitude_term = read_dither ? -$signed({1'b0, amplitude}) : $signed({1'b0, amplitude});

  // 256 x offset, 256 x (-A x d) + 128, slope x fraction
  assign rows[0] = {{2{word.offset[15]}}, word.offset, 8'h00};
  assign rows[1] = {{2{amplitude_term[15]}}, amplitude_term, 8'h80};

  for (genvar i = 0; i < 8; i++) begin : g_partial_product
    assign rows[2+i] = WIDTH'(word.slope & {12{read_fraction[i]}}) << i;
  end

  carry_save_tree #(
    .ROWS  (10),
    .WIDTH (WIDTH)
  ) u_rows (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge clk) begin
    interpolate_sum      <= row_sum;
    interpolate_carry    <= row_carry;
    interpolate_word     <= word;
    interpolate_dither   <= read_dither;
    interpolate_segment  <= read_segment;
    interpolate_fraction <= read_fraction;
  end

  always_ff @(posedge clk) begin
    interpolate_valid <= !rst && read_valid;
    interpolate_adapt <= !rst && read_adapt;
  end

  // --------------------------------------------------------------------------
  // Interpolate stage
  // --------------------------------------------------------------------------

  logic [17:0]       scaled;
  logic [7:0]        unused_low_bits;
  logic [15:0]       saturated;

  // Carry-propagate add, floor of the division by 256
  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_total (
    .a   (interpolate_sum),
    .b   (interpolate_carry),
    .sum ({scaled, unused_low_bits})
  );

  always_comb begin
    if (scaled[17:15] == 3'b000 || scaled[17:15] == 3'b111) begin
      saturated = scaled[15:0];
    end else if (scaled[17]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7FFF;
    end
  end

  always_ff @(posedge clk) begin
    sample <= saturated;
  end

  always_ff @(posedge clk) begin
    sample_valid <= !rst && interpolate_valid;
  end

endmodule
