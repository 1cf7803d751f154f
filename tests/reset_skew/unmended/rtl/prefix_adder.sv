// ============================================================================
// prefix_adder.sv : parallel-prefix adder for the LMS loops
// ============================================================================

// Carry network after "Parallel-prefix modulo 2^n - 1 adders", section 3:
// minimum logical depth with every operator driving at most two others. It is
// used here as a plain two's-complement adder, with a carry-in of zero and no
// end-around carry, which for this structure is a Kogge-Stone network.

module prefix_adder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] carry_generate  [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  // Bit generate and propagate
  assign carry_generate[0]  = a & b;
  assign carry_propagate[0] = a ^ b;

  // Prefix levels
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_operator
        assign carry_generate[level][i]  = carry_generate[level-1][i] | (carry_propagate[level-1][i] & carry_generate[level-1][i-SPAN]);
        assign carry_propagate[level][i] = carry_propagate[level-1][i] & carry_propagate[level-1][i-SPAN];
      end else begin : g_wire
        assign carry_generate[level][i]  = carry_generate[level-1][i];
        assign carry_propagate[level][i] = carry_propagate[level-1][i];
      end
    end
  end

  // Sum
  assign sum[0]         = carry_propagate[0][0];
  assign sum[WIDTH-1:1] = carry_propagate[0][WIDTH-1:1] ^ carry_generate[LEVELS][WIDTH-2:0];

endmodule
