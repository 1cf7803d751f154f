// ============================================================================
// dither_source.sv : dither LFSR, pin register and pin history
// ============================================================================

module dither_source #(
  parameter logic [30:0] RESET_SEED = 31'h1ACE0001
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        seed_write,
  input  logic [30:0] seed,
  input  logic [4:0]  delay,
  output logic        dither,
  output logic        delayed_dither
);

  logic [30:0] state;
  logic [31:1] history;
  logic [31:0] entry;

  // LFSR, x^31 + x^28 + 1
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESET_SEED;
    end else if (seed_write) begin
      state <= seed;
    end else begin
      state <= {state[29:0], state[30] ^ state[27]};
    end
  end

  // The pin register and the history run through reset and are never cleared,
  // so that a sample after a core reset still pairs with the bit that was
  // driven.
  always_ff @(posedge clk) begin
    dither  <= state[30];
    history <= {history[30:1], dither};
  end

  // Entry j is the bit that was on the pin j cycles ago
  assign entry          = {history, dither};
  assign delayed_dither = entry[delay];

endmodule
