// ============================================================================
// blackbox.v : clock gate cell seen as a black box
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule
