// ============================================================================
// skew_flop.v : flip-flop with its own D delay per bit
// ============================================================================
`timescale 1ps/1ps

package skew_pkg;

  int   seed = 1;
  int   max_ps = 400;
  bit   list = 1'b0;
  bit   loaded = 1'b0;
  event redraw;

  function automatic int unsigned path_hash(input string path);
    int unsigned hash;
    if (!loaded) begin
      void'($value$plusargs("skew_max_ps=%d", max_ps));
      list   = $test$plusargs("skew_list");
      loaded = 1'b1;
    end
    hash = 32'h811C9DC5;
    for (int k = 0; k < path.len(); k++) begin
      hash = (hash ^ path[k]) * 32'h01000193;
    end
    return hash;
  endfunction

  // Delay of one flop bit, 1 ps to max_ps
  function automatic int draw_delay(input int unsigned hash);
    hash = hash ^ (seed * 32'h9E3779B9);
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846CA68B;
    hash = hash ^ (hash >> 16);
    return 1 + hash % max_ps;
  endfunction

  function automatic void set_seed(input int value);
    seed = value;
    -> redraw;
  endfunction

endpackage

module skew_flop
  import skew_pkg::*;
#(
  parameter             WIDTH          = 1,
  parameter             CLK_POLARITY   = 1'b1,
  parameter             ARST_ENABLE    = 0,
  parameter             ARST_POLARITY  = 1'b1,
  parameter [WIDTH-1:0] ARST_VALUE     = {WIDTH{1'b0}},
  parameter             ALOAD_ENABLE   = 0,
  parameter             ALOAD_POLARITY = 1'b1,
  parameter [WIDTH-1:0] DIRECT         = {WIDTH{1'b0}}
) (
  input                  clk,
  input      [WIDTH-1:0] d,
  input                  arst,
  input                  aload,
  input      [WIDTH-1:0] ad,
  output reg [WIDTH-1:0] q
);

  wire             edge_clk = CLK_POLARITY ? clk : !clk;
  wire             clear    = ARST_ENABLE && (ARST_POLARITY ? arst : !arst);
  wire             load     = ALOAD_ENABLE && (ALOAD_POLARITY ? aload : !aload);
  wire [WIDTH-1:0] d_late;

  // Delayed copy of each D bit
  // A bit marked DIRECT sees D change only at its own clock edges, so any
  // delay below the period gives the same sample and the bit is copied
  // without one.
  genvar i;
  generate
    if (&DIRECT) begin : g_direct_all
      assign d_late = d;
    end else begin : g_mixed
      for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
        if (DIRECT[i]) begin : g_direct
          assign d_late[i] = d[i];
        end else begin : g_delayed
          wire         d_bit = d[i];
          reg          late;
          int unsigned hash;
          int          delay_ps;

          assign d_late[i] = late;

          // Transport delay, so every change of D arrives in order
          initial begin
            hash     = path_hash($sformatf("%m"));
            delay_ps = draw_delay(hash);
            forever begin
              late <= #(delay_ps) d_bit;
              @(d_bit);
            end
          end

          // A new seed comes while both resets are low. The copy is taken
          // again once every change sent with the old delay has arrived,
          // because a shorter new delay could otherwise let an old change
          // land last.
          always @(redraw) begin
            delay_ps = draw_delay(hash);
            if (list) begin
              $display("skew %m %0d", delay_ps);
            end
            #(max_ps + 1);
            late = d_bit;
          end
        end
      end
    end
  endgenerate

  // Flop
  always @(posedge edge_clk or posedge clear or posedge load) begin
    if (clear) begin
      q <= ARST_VALUE;
    end else if (load) begin
      q <= ad;
    end else begin
      q <= d_late;
    end
  end

  always @(ad) begin
    if (load) begin
      q <= ad;
    end
  end

endmodule
