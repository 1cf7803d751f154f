--- a/rtl/cfg_parser.sv
+++ b/rtl/cfg_parser.sv
@@ -46,6 +46,8 @@
     RESPOND
   } state_t;
 
+  localparam logic [7:0] ADDRESS_SATURATED = 8'h05;
+
   state_t      state_q;
   state_t      state_next;
   state_t      after_command;
@@ -105,7 +107,7 @@
     if (header_preload) begin
       header_range_error = header_count == 8'd0 || header_count > PRELOAD_COUNT_MAX;
     end else begin
-      header_range_error = header_address > ADDRESS_SEED;
+      header_range_error = header_address > ADDRESS_SATURATED;
     end
   end
 
@@ -150,6 +152,7 @@
       ADDRESS_DELAY:     value_error = s_axis_tdata < 32'd8 || s_axis_tdata > 32'd31;
       ADDRESS_AMPLITUDE: value_error = s_axis_tdata > 32'd32767;
       ADDRESS_STEP:      value_error = s_axis_tdata > 32'd15;
+      ADDRESS_SATURATED: value_error = s_axis_tdata != 32'd0;
       default:           value_error = s_axis_tdata == 32'd0 || s_axis_tdata[31];
     endcase
   end
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -47,6 +47,7 @@
   logic [5:0]  interpolate_segment;
   logic [7:0]  interpolate_fraction;
   table_word_t interpolate_word;
+  logic        sample_clipped;
 
   logic        write_valid;
   logic [5:0]  write_segment;
@@ -71,8 +72,9 @@
     .rst           (rst),
     .reg_write     (reg_write),
     .reg_address   (reg_address),
-    .reg_data      (reg_data),
-    .reg_read_data (reg_read_data),
+    .reg_data       (reg_data),
+    .sample_clipped (sample_clipped),
+    .reg_read_data  (reg_read_data),
     .freeze        (freeze),
     .delay         (delay),
     .amplitude     (amplitude),
@@ -148,7 +150,8 @@
     .interpolate_fraction (interpolate_fraction),
     .interpolate_word     (interpolate_word),
     .sample               (sample),
-    .sample_valid         (sample_valid)
+    .sample_valid         (sample_valid),
+    .sample_clipped       (sample_clipped)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/lane_interpolate.sv
+++ b/rtl/lane_interpolate.sv
@@ -26,7 +26,8 @@
   output logic [7:0]         interpolate_fraction,
   output table_word_t        interpolate_word,
   output logic signed [15:0] sample,
-  output logic               sample_valid
+  output logic               sample_valid,
+  output logic               sample_clipped
 );
 
   localparam int WIDTH = 26;
@@ -96,6 +97,7 @@
   logic [17:0]       scaled;
   logic [7:0]        unused_low_bits;
   logic [15:0]       saturated;
+  logic              clipped;
 
   // Carry-propagate add, floor of the division by 256
   prefix_adder #(
@@ -106,8 +108,10 @@
     .sum ({scaled, unused_low_bits})
   );
 
+  assign clipped = scaled[17:15] != 3'b000 && scaled[17:15] != 3'b111;
+
   always_comb begin
-    if (scaled[17:15] == 3'b000 || scaled[17:15] == 3'b111) begin
+    if (!clipped) begin
       saturated = scaled[15:0];
     end else if (scaled[17]) begin
       saturated = 16'h8000;
@@ -121,7 +125,8 @@
   end
 
   always_ff @(posedge clk) begin
-    sample_valid <= !rst && interpolate_valid;
+    sample_valid   <= !rst && interpolate_valid;
+    sample_clipped <= !rst && interpolate_valid && clipped;
   end
 
 endmodule
--- a/rtl/lane_registers.sv
+++ b/rtl/lane_registers.sv
@@ -10,6 +10,7 @@
   input  logic        reg_write,
   input  logic [2:0]  reg_address,
   input  logic [30:0] reg_data,
+  input  logic        sample_clipped,
   output logic [30:0] reg_read_data,
   output logic        freeze,
   output logic [4:0]  delay,
@@ -23,9 +24,11 @@
   localparam logic [2:0] ADDRESS_AMPLITUDE = 3'd2;
   localparam logic [2:0] ADDRESS_STEP      = 3'd3;
   localparam logic [2:0] ADDRESS_SEED      = 3'd4;
+  localparam logic [2:0] ADDRESS_SATURATED = 3'd5;
 
   logic [3:0]  step;
   logic [30:0] seed;
+  logic [15:0] saturated;
 
   assign seed_write = reg_write && reg_address == ADDRESS_SEED;
 
@@ -53,6 +56,19 @@
     end
   end
 
+  // Saturation count
+  // The cfg_parser refuses any value but 0, so a write here always clears.
+  // The clear wins over the flag of the same edge.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated <= 16'd0;
+    end else if (reg_write && reg_address == ADDRESS_SATURATED) begin
+      saturated <= 16'd0;
+    end else if (sample_clipped && saturated != 16'hFFFF) begin
+      saturated <= saturated + 16'd1;
+    end
+  end
+
   // Read
   always_comb begin
     case (reg_address)
@@ -61,6 +77,7 @@
       ADDRESS_AMPLITUDE: reg_read_data = {16'd0, amplitude};
       ADDRESS_STEP:      reg_read_data = {27'd0, step};
       ADDRESS_SEED:      reg_read_data = seed;
+      ADDRESS_SATURATED: reg_read_data = {15'd0, saturated};
       default:           reg_read_data = 31'd0;
     endcase
   end
