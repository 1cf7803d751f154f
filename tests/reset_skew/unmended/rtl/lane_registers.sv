// ============================================================================
// lane_registers.sv : per-phase configuration registers
// ============================================================================

module lane_registers #(
  parameter logic [30:0] RESET_SEED = 31'h1ACE0001
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_write,
  input  logic [2:0]  reg_address,
  input  logic [30:0] reg_data,
  output logic [30:0] reg_read_data,
  output logic        freeze,
  output logic [4:0]  delay,
  output logic [14:0] amplitude,
  output logic [15:0] step_onehot,
  output logic        seed_write
);

  localparam logic [2:0] ADDRESS_CONTROL   = 3'd0;
  localparam logic [2:0] ADDRESS_DELAY     = 3'd1;
  localparam logic [2:0] ADDRESS_AMPLITUDE = 3'd2;
  localparam logic [2:0] ADDRESS_STEP      = 3'd3;
  localparam logic [2:0] ADDRESS_SEED      = 3'd4;

  logic [3:0]  step;
  logic [30:0] seed;

  assign seed_write = reg_write && reg_address == ADDRESS_SEED;

  // Write
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze      <= 1'b1;
      delay       <= 5'd8;
      amplitude   <= 15'd0;
      step        <= 4'd8;
      step_onehot <= 16'h0100;
      seed        <= RESET_SEED;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_CONTROL:   freeze <= reg_data[0];
        ADDRESS_DELAY:     delay <= reg_data[4:0];
        ADDRESS_AMPLITUDE: amplitude <= reg_data[14:0];
        ADDRESS_STEP: begin
          step        <= reg_data[3:0];
          step_onehot <= 16'h0001 << reg_data[3:0];
        end
        ADDRESS_SEED:      seed <= reg_data;
        default: ;
      endcase
    end
  end

  // Read
  always_comb begin
    case (reg_address)
      ADDRESS_CONTROL:   reg_read_data = {30'd0, freeze};
      ADDRESS_DELAY:     reg_read_data = {26'd0, delay};
      ADDRESS_AMPLITUDE: reg_read_data = {16'd0, amplitude};
      ADDRESS_STEP:      reg_read_data = {27'd0, step};
      ADDRESS_SEED:      reg_read_data = seed;
      default:           reg_read_data = 31'd0;
    endcase
  end

endmodule
