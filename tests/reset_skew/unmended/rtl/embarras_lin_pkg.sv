// ============================================================================
// embarras_lin_pkg.sv : shared sizes and table word layout
// ============================================================================

package embarras_lin_pkg;

  // Fraction bits entering the LMS multiply, 5 to 8
  localparam int LMS_FRACTION_BITS = 8;

  localparam logic [7:0] FRACTION_MASK = 8'hFF << (8 - LMS_FRACTION_BITS);

  localparam logic [11:0] SLOPE_MAX = 12'd4095;

  typedef struct packed {
    logic signed [15:0] offset;
    logic        [11:0] slope;
    logic signed [15:0] acc1;
    logic signed [15:0] acc2;
    logic        [3:0]  hits;
  } table_word_t;

endpackage
