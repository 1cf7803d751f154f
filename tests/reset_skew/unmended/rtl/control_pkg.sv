// ============================================================================
// control_pkg.sv : command kinds and response status codes
// ============================================================================

package control_pkg;

  // Header command field
  localparam logic [3:0] HEADER_WRITE   = 4'h1;
  localparam logic [3:0] HEADER_READ    = 4'h2;
  localparam logic [3:0] HEADER_PRELOAD = 4'h3;

  // Status codes, numbered in order of priority
  localparam logic [3:0] STATUS_OK         = 4'h0;
  localparam logic [3:0] STATUS_COMMAND    = 4'h1;
  localparam logic [3:0] STATUS_LENGTH     = 4'h2;
  localparam logic [3:0] STATUS_RANGE      = 4'h3;
  localparam logic [3:0] STATUS_NOT_FROZEN = 4'h4;
  localparam logic [3:0] STATUS_CORE_RESET = 4'h5;

  // Commands sent across to the core
  localparam logic [1:0] KIND_WRITE         = 2'd0;
  localparam logic [1:0] KIND_READ          = 2'd1;
  localparam logic [1:0] KIND_PRELOAD_START = 2'd2;
  localparam logic [1:0] KIND_PRELOAD_WORD  = 2'd3;

  // Register addresses and limits
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h00;
  localparam logic [7:0] ADDRESS_DELAY     = 8'h01;
  localparam logic [7:0] ADDRESS_AMPLITUDE = 8'h02;
  localparam logic [7:0] ADDRESS_STEP      = 8'h03;
  localparam logic [7:0] ADDRESS_SEED      = 8'h04;

  localparam logic [7:0] PRELOAD_COUNT_MAX = 8'd64;

endpackage
