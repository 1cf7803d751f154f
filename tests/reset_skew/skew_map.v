// ============================================================================
// skew_map.v : flip-flop cells onto the skewed flop model
// ============================================================================

(* techmap_celltype = "$dff" *)
module map_dff (CLK, D, Q);
  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter DIRECT       = 0;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  skew_flop #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (CLK_POLARITY),
    .DIRECT       (DIRECT)
  ) _TECHMAP_REPLACE_ (
    .clk   (CLK),
    .d     (D),
    .arst  (1'b0),
    .aload (1'b0),
    .ad    ({WIDTH{1'b0}}),
    .q     (Q)
  );
endmodule

(* techmap_celltype = "$adff" *)
module map_adff (CLK, ARST, D, Q);
  parameter WIDTH         = 1;
  parameter CLK_POLARITY  = 1'b1;
  parameter DIRECT        = 0;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE    = 0;

  input              CLK;
  input              ARST;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  skew_flop #(
    .WIDTH          (WIDTH),
    .CLK_POLARITY   (CLK_POLARITY),
    .ARST_ENABLE    (1),
    .ARST_POLARITY  (ARST_POLARITY),
    .ARST_VALUE     (ARST_VALUE),
    .DIRECT         (DIRECT)
  ) _TECHMAP_REPLACE_ (
    .clk   (CLK),
    .d     (D),
    .arst  (ARST),
    .aload (1'b0),
    .ad    ({WIDTH{1'b0}}),
    .q     (Q)
  );
endmodule

// An asynchronous reset to a constant comes out of the SystemVerilog reader
// as an asynchronous load, so this cell is mapped as well.
(* techmap_celltype = "$aldff" *)
module map_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH          = 1;
  parameter CLK_POLARITY   = 1'b1;
  parameter DIRECT         = 0;
  parameter ALOAD_POLARITY = 1'b1;

  input              CLK;
  input              ALOAD;
  input  [WIDTH-1:0] AD;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  skew_flop #(
    .WIDTH          (WIDTH),
    .CLK_POLARITY   (CLK_POLARITY),
    .ALOAD_ENABLE   (1),
    .ALOAD_POLARITY (ALOAD_POLARITY),
    .DIRECT         (DIRECT)
  ) _TECHMAP_REPLACE_ (
    .clk   (CLK),
    .d     (D),
    .arst  (1'b0),
    .aload (ALOAD),
    .ad    (AD),
    .q     (Q)
  );
endmodule
