--- a/rtl/acm_cfg_regs.sv
+++ b/rtl/acm_cfg_regs.sv
@@ -48,11 +48,15 @@
   input  logic [15:0]  lost_add,
   input  logic         skip_pulse,
   input  logic         resync_pulse,
-  input  logic         switch_pulse
+  input  logic         switch_pulse,
+  input  logic         fast_fade_set
 );
 
   localparam logic [23:0] BLOCK_NAME = 24'h41434D;
-  localparam logic [7:0] BLOCK_VERSION = 8'h01;
+  localparam logic [7:0] BLOCK_VERSION = 8'h02;
+
+  // STATUS bit of fast_fade, one of the free bits 13 to 31
+  localparam int STATUS_FAST_FADE_BIT = 24;
 
   localparam logic [1:0] STATUS_DONE = 2'd0;
   localparam logic [1:0] STATUS_NO_REGISTER = 2'd1;
@@ -96,6 +100,7 @@
   logic [15:0] global_step [5];
   logic        rdata_clk;
   logic [7:0]  version;
+  logic        fast_fade;
 
   assign write_access = reg_valid && reg_write;
   assign read_access = reg_valid && !reg_write;
@@ -123,6 +128,17 @@
     end
   end
 
+  // Fast fade: set by a tracker step down taken while the slope is below
+  // TRACKER.slope_limit, cleared by CLEAR[0]; a set in the cycle of a clear
+  // wins. On the ungated clock, reset by the core reset alone.
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      fast_fade <= 1'b0;
+    end else begin
+      fast_fade <= fast_fade_set || (fast_fade && !clear);
+    end
+  end
+
   // Configuration words: SKIP_TIMEOUT, SWITCH_TIMEOUT, RESYNC_RUN, TRACKER
   for (genvar word = 0; word < 4; word++) begin : g_word
     localparam int WIDTH = (word == 3) ? 32 : 16;
@@ -272,7 +288,8 @@
   end
 
   // Read and status decode
-  assign status_word = {19'd0, merger_synced, merger_active, mw_in_reset, switch_busy, active_epoch, active_row};
+  assign status_word = {19'd0, merger_synced, merger_active, mw_in_reset, switch_busy, active_epoch, active_row}
+                       | (32'(fast_fade) << STATUS_FAST_FADE_BIT);
 
   always_comb begin
     read_value = '0;
--- a/rtl/acm_quality_tracker.sv
+++ b/rtl/acm_quality_tracker.sv
@@ -32,6 +32,7 @@
 
   output logic         step_request,
   output logic [2:0]   step_row,
+  output logic         fast_fade_set,
   output logic [31:0]  quality,
   output logic [23:0]  channel
 );
@@ -102,6 +103,7 @@
   logic signed [7:0] slope_view;
 
   logic [31:0]       row_levels;
+  logic              slope_below;
   logic              step_down;
   logic              up_holds;
   logic              step_up;
@@ -259,10 +261,11 @@
 
   // Step rules
   assign row_levels = row_levels_table[32 * active_row +: 32];
+  assign slope_below = slope < $signed({tracker_slope_limit[7], tracker_slope_limit});
   assign step_down = (active_row != 3'd7)
                      && ((q < row_levels[7:0])
                          || (filtered_cond < row_levels[23:16])
-                         || (slope < $signed({tracker_slope_limit[7], tracker_slope_limit})));
+                         || slope_below);
   assign up_holds = (q >= row_levels[15:8])
                     && (filtered_cond >= row_levels[31:24])
                     && !slope[8];
@@ -270,6 +273,10 @@
   assign settled = !filters_updated && !slope_due;
   assign may_step = ctrl_auto && tracking && settled && step_allowed && !step_request && (holdoff == 16'd0);
 
+  // A step down with the slope below the limit, in the cycle that loads its
+  // request
+  assign fast_fade_set = may_step && step_down && slope_below;
+
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       step_request <= 1'b0;
--- a/rtl/cliffrose_acm.sv
+++ b/rtl/cliffrose_acm.sv
@@ -601,6 +601,7 @@
   logic [2:0]   active_epoch;
   logic         switch_busy;
   logic         switch_pulse;
+  logic         fast_fade_set;
   logic [31:0]  quality;
   logic [23:0]  channel;
 
@@ -678,7 +679,8 @@
     .lost_add            (lost_add),
     .skip_pulse          (skip_pulse),
     .resync_pulse        (resync_pulse),
-    .switch_pulse        (switch_pulse)
+    .switch_pulse        (switch_pulse),
+    .fast_fade_set       (fast_fade_set)
   );
 
   // Tracker and mode controller
@@ -715,6 +717,7 @@
     .switch_busy         (switch_busy),
     .step_request        (step_request),
     .step_row            (step_row),
+    .fast_fade_set       (fast_fade_set),
     .quality             (quality),
     .channel             (channel)
   );
