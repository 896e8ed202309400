--- a/rtl/rxfe.sv
+++ b/rtl/rxfe.sv
@@ -271,6 +271,7 @@
   // STATISTICS
   logic                est_en;
   logic                hist_en;
+  logic                hist_hold;
   logic [3:0]          ema_shift;
   logic [9:0]          gs_scale;
   logic [23:0]         power_floor;
@@ -330,11 +331,13 @@
   logic [7:0] hist_ptr;
   logic       hist_wrapped;
 
+  // While a FLOOR status bit is set, no record is written and HIST_PTR holds,
+  // so that the records before a loss of signal stay until software reads them.
   rxfe_hist u_hist (
     .clk             (clk),
     .rst_n           (core_rst_n),
     .test_enable     (scan_en),
-    .record_write    (block_ended & hist_en),
+    .record_write    (block_ended & hist_en & ~hist_hold),
     .block_sum       (block_sum),
     .power_saturated (power_saturated),
     .average         (average),
@@ -459,6 +462,7 @@
     .ema_shift      (ema_shift),
     .gs_scale       (gs_scale),
     .power_floor    (power_floor),
+    .hist_hold      (hist_hold),
     .framing_event  (framing_error),
     .floor_x_event  (floor_x),
     .floor_y_event  (floor_y),
--- a/rtl/rxfe_regs.sv
+++ b/rtl/rxfe_regs.sv
@@ -37,6 +37,7 @@
   output logic [3:0]             ema_shift,
   output logic [9:0]             gs_scale,
   output logic [23:0]            power_floor,
+  output logic                   hist_hold,
   input  logic                   framing_event,
   input  logic                   floor_x_event,
   input  logic                   floor_y_event,
@@ -192,6 +193,9 @@
     end
   end
 
+  // The history writes no record while either FLOOR bit reads 1.
+  assign hist_hold = floor_x | floor_y;
+
   // BUS SEQUENCE
   // Bytes go out one at a time, each after the response to the one before. A
   // cancelled access stops after the response in flight, before its last byte.
