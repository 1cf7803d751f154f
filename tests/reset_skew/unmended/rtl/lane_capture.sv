// ============================================================================
// lane_capture.sv : port register, first difference and sample valid
// ============================================================================

module lane_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic [13:0] count,
  input  logic        freeze,
  input  logic        delayed_dither,
  output logic [5:0]  segment,
  output logic        port_adapting,
  output logic        read_valid,
  output logic        read_adapt,
  output logic        read_dither,
  output logic [5:0]  read_segment,
  output logic [7:0]  read_fraction
);

  logic [13:0] port_count;
  logic        port_valid;
  logic        port_adapt;
  logic        port_dither;
  logic [13:0] previous_count;
  logic        previous_valid;
  logic [13:0] code;
  logic        difference_valid;

  // Port register
  always_ff @(posedge clk) begin
    port_count  <= count;
    port_adapt  <= !freeze;
    port_dither <= delayed_dither;
  end

  always_ff @(posedge clk) begin
    port_valid     <= !rst;
    previous_valid <= !rst && port_valid;
  end

  // First difference
  always_ff @(posedge clk) begin
    previous_count <= port_count;
  end

  assign code             = port_count - previous_count;
  assign segment          = code[13:8];
  assign difference_valid = port_valid && previous_valid;
  assign port_adapting    = difference_valid && port_adapt;

  // Read stage register
  always_ff @(posedge clk) begin
    read_dither   <= port_dither;
    read_segment  <= code[13:8];
    read_fraction <= code[7:0];
  end

  always_ff @(posedge clk) begin
    read_valid <= !rst && difference_valid;
    read_adapt <= !rst && port_adapting;
  end

endmodule
