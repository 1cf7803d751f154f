// ============================================================================
// embarras_lin_ref_pkg.sv : reference arithmetic for the testbench
// ============================================================================

package embarras_lin_ref_pkg;

  localparam int FRACTION_BITS = embarras_lin_pkg::LMS_FRACTION_BITS;

  // --------------------------------------------------------------------------
  // Status codes
  // --------------------------------------------------------------------------

  localparam int STATUS_OK         = 0;
  localparam int STATUS_COMMAND    = 1;
  localparam int STATUS_LENGTH     = 2;
  localparam int STATUS_RANGE      = 3;
  localparam int STATUS_NOT_FROZEN = 4;
  localparam int STATUS_CORE_RESET = 5;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam int REG_CONTROL   = 0;
  localparam int REG_DELAY     = 1;
  localparam int REG_AMPLITUDE = 2;
  localparam int REG_STEP      = 3;
  localparam int REG_SEED      = 4;

  function automatic logic [30:0] reset_seed(int phase);
    return 31'h1ACE0001 + 31'(phase);
  endfunction

  function automatic int reset_value(int phase, int address);
    case (address)
      REG_CONTROL:   return 1;
      REG_DELAY:     return 8;
      REG_AMPLITUDE: return 0;
      REG_STEP:      return 8;
      default:       return int'(reset_seed(phase));
    endcase
  endfunction

  function automatic bit value_in_range(int address, logic [31:0] value);
    case (address)
      REG_CONTROL:   return value <= 1;
      REG_DELAY:     return value >= 8 && value <= 31;
      REG_AMPLITUDE: return value <= 32767;
      REG_STEP:      return value <= 15;
      REG_SEED:      return value >= 1 && value <= 32'h7FFF_FFFF;
      default:       return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Table word fields
  // --------------------------------------------------------------------------

  function automatic int word_offset(logic [63:0] word);
    return int'($signed(word[63:48]));
  endfunction

  function automatic int word_slope(logic [63:0] word);
    return int'({1'b0, word[47:36]});
  endfunction

  function automatic int word_acc1(logic [63:0] word);
    return int'($signed(word[35:20]));
  endfunction

  function automatic int word_acc2(logic [63:0] word);
    return int'($signed(word[19:4]));
  endfunction

  function automatic int word_hits(logic [63:0] word);
    return int'({1'b0, word[3:0]});
  endfunction

  function automatic logic [63:0] make_word(int offset, int slope, int acc1, int acc2, int hits);
    logic [63:0] word;
    word[63:48] = 16'(offset);
    word[47:36] = 12'(slope);
    word[35:20] = 16'(acc1);
    word[19:4]  = 16'(acc2);
    word[3:0]   = 4'(hits);
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic logic [30:0] lfsr_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic int interpolate(logic [63:0] word, int fraction, int amplitude, bit dither);
    longint product;
    longint sum;
    product = longint'(word_slope(word)) * fraction + 128;
    sum     = longint'(word_offset(word)) + (product >>> 8);
    sum     = dither ? sum - amplitude : sum + amplitude;
    return sat16(sum);
  endfunction

  // Sum before the clamp, for the saturation counters
  function automatic longint interpolate_raw(logic [63:0] word, int fraction, int amplitude, bit dither);
    longint product;
    longint sum;
    product = longint'(word_slope(word)) * fraction + 128;
    sum     = longint'(word_offset(word)) + (product >>> 8);
    return dither ? sum - amplitude : sum + amplitude;
  endfunction

  // --------------------------------------------------------------------------
  // Saturation events of one adapting sample
  // --------------------------------------------------------------------------

  localparam int EVENT_ACC1_HIGH   = 0;
  localparam int EVENT_ACC1_LOW    = 1;
  localparam int EVENT_ACC2_HIGH   = 2;
  localparam int EVENT_ACC2_LOW    = 3;
  localparam int EVENT_OFFSET_HIGH = 4;
  localparam int EVENT_OFFSET_LOW  = 5;
  localparam int EVENT_SLOPE_ZERO  = 6;
  localparam int EVENT_SLOPE_MAX   = 7;
  localparam int EVENT_STEP        = 8;
  localparam int EVENT_TOTAL       = 9;

  function automatic logic [EVENT_TOTAL-1:0] adapt_events(logic [63:0] word, int y, bit dither, int fraction,
                                                          int step);
    logic [EVENT_TOTAL-1:0] events;
    int     error;
    int     scaled_fraction;
    longint sum1;
    longint sum2;
    longint offset;
    longint slope;

    events          = '0;
    error           = dither ? y : -y;
    scaled_fraction = fraction & ~((1 << (8 - FRACTION_BITS)) - 1);
    sum1            = longint'(word_acc1(word)) + error;
    sum2            = longint'(word_acc2(word)) + ((longint'(error) * scaled_fraction) >>> 8);
    events[EVENT_ACC1_HIGH] = sum1 > 32767;
    events[EVENT_ACC1_LOW]  = sum1 < -32768;
    events[EVENT_ACC2_HIGH] = sum2 > 32767;
    events[EVENT_ACC2_LOW]  = sum2 < -32768;
    if (word_hits(word) < 15)
      return events;

    offset = longint'(word_offset(word)) + (longint'(sat16(sum1)) >>> step);
    slope  = longint'(word_slope(word)) + (longint'(sat16(sum2)) >>> step);
    events[EVENT_OFFSET_HIGH] = offset > 32767;
    events[EVENT_OFFSET_LOW]  = offset < -32768;
    events[EVENT_SLOPE_ZERO]  = slope < 0;
    events[EVENT_SLOPE_MAX]   = slope > 4095;
    events[EVENT_STEP]        = sat16(sum1) != 0 || sat16(sum2) != 0;
    return events;
  endfunction

  function automatic logic [63:0] adapt(logic [63:0] word, int y, bit dither, int fraction, int step);
    int     error;
    int     scaled_fraction;
    longint product;
    int     q;
    int     sum1;
    int     sum2;
    int     offset;
    int     slope;

    error           = dither ? y : -y;
    scaled_fraction = fraction & ~((1 << (8 - FRACTION_BITS)) - 1);
    product         = longint'(error) * scaled_fraction;
    q               = int'(product >>> 8);
    sum1            = sat16(longint'(word_acc1(word)) + error);
    sum2            = sat16(longint'(word_acc2(word)) + q);

    if (word_hits(word) < 15)
      return make_word(word_offset(word), word_slope(word), sum1, sum2, word_hits(word) + 1);

    offset = sat16(longint'(word_offset(word)) + (sum1 >>> step));
    slope  = word_slope(word) + (sum2 >>> step);
    if (slope < 0)
      slope = 0;
    if (slope > 4095)
      slope = 4095;
    return make_word(offset, slope, 0, 0, 0);
  endfunction

endpackage
