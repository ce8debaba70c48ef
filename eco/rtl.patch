# ------------------------------------------------------------------
# rtl.patch   release 1.1: FIT_FAIL cause bit and its enable
# ------------------------------------------------------------------

diff -ru a/rtl/tas_regfile.sv b/rtl/tas_regfile.sv
--- a/rtl/tas_regfile.sv
+++ b/rtl/tas_regfile.sv
@@ -373,11 +373,11 @@
   // Global registers
   // ================================================================
 
-  logic [2:0]  cause;
-  logic [2:0]  cause_enable;
+  logic [3:0]  cause;
+  logic [3:0]  cause_enable;
   logic [5:0]  event_tag;
-  logic [2:0]  cause_set;
-  logic [2:0]  cause_clear;
+  logic [3:0]  cause_set;
+  logic [3:0]  cause_clear;
   logic [31:0] base_staging;
   logic        guard_load;
   logic        guard_clk;
@@ -390,8 +390,8 @@
   logic [31:0] swap_low;
   logic [31:0] swap_high;
 
-  assign cause_set   = {stale_cpl_valid, ring_error_valid, swap_done};
-  assign cause_clear = (commit & write_cause) ? access_data[2:0] : 3'd0;
+  assign cause_set   = {fit_fail_valid, stale_cpl_valid, ring_error_valid, swap_done};
+  assign cause_clear = (commit & write_cause) ? access_data[3:0] : 4'd0;
 
   always_ff @(posedge core_clk) begin
     if (reset) begin
@@ -409,7 +409,7 @@
       cause <= (cause & ~cause_clear) | cause_set;
 
       if (commit & write_cause_enable) begin
-        cause_enable <= access_data[2:0];
+        cause_enable <= access_data[3:0];
       end
 
       if (commit & write_event_tag) begin
@@ -660,8 +660,8 @@
       6'h00:   global_value = IDENTITY;
       6'h01:   global_value = {31'd0, ctrl_issue_en};
       6'h02:   global_value = status_word;
-      6'h03:   global_value = {29'd0, cause};
-      6'h04:   global_value = {29'd0, cause_enable};
+      6'h03:   global_value = {28'd0, cause};
+      6'h04:   global_value = {28'd0, cause_enable};
       6'h05:   global_value = {26'd0, event_tag};
       6'h06:   global_value = {24'd0, tick_ns};
       6'h07:   global_value = {24'd0, link_rate};
@@ -797,7 +797,7 @@
 
   logic       event_toggle;
   logic       event_pending;
-  logic [2:0] event_causes;
+  logic [3:0] event_causes;
   logic event_idle;
   logic event_send;
   logic cause_rise;
@@ -846,6 +846,6 @@
     core_evt_tag <= event_tag;
   end
 
-  assign core_evt_data = {29'd0, event_causes};
+  assign core_evt_data = {28'd0, event_causes};
 
 endmodule
