# ------------------------------------------------------------------
# rtl_1_4.patch   release 1.4: cancel of an armed swap
# ------------------------------------------------------------------
#
# Applied after rtl.patch. A write of SWAP_CTRL with ARM = 0
# while a swap is armed clears SWAP_ARMED and SWAP_WINDOW and restarts
# the shadow reads; a cancel in the cycle that the swap takes place is
# answered busy (Massasauga-TAS specification, section 15).

diff -ru a/rtl/massasauga_tas.sv b/rtl/massasauga_tas.sv
--- a/rtl/massasauga_tas.sv
+++ b/rtl/massasauga_tas.sv
@@ -170,6 +170,8 @@
   logic [NC-1:0][31:0]    shaper_lo;
   logic [63:0]            swap_time;
   logic                   swap_arm;
+  logic                   swap_cancel;
+  logic                   swap_fire;
 
   // Ring-context memory access
   logic                   ctx_req_valid;
@@ -257,6 +259,7 @@
     .shaper_lo              (shaper_lo),
     .swap_time              (swap_time),
     .swap_arm               (swap_arm),
+    .swap_cancel            (swap_cancel),
     .ctx_req_valid          (ctx_req_valid),
     .ctx_req_write          (ctx_req_write),
     .ctx_req_addr           (ctx_req_addr),
@@ -289,6 +292,7 @@
     .core_time              (core_time),
     .time_running           (time_running),
     .swap_armed             (swap_armed),
+    .swap_fire              (swap_fire),
     .swap_window            (swap_window),
     .list_running           (list_running),
     .txd_active             (txd_active),
@@ -329,6 +333,7 @@
     .shaper_lo              (shaper_lo),
     .swap_time              (swap_time),
     .swap_arm               (swap_arm),
+    .swap_cancel            (swap_cancel),
     .list_req_valid         (list_req_valid),
     .list_req_write         (list_req_write),
     .list_req_row           (list_req_row),
@@ -346,6 +351,7 @@
     .swap_window            (swap_window),
     .list_running           (list_running),
     .swap_done              (swap_done),
+    .swap_fire              (swap_fire),
     .class_open             (class_open),
     .class_entry_change     (class_entry_change),
     .class_gate_status      (class_gate_status),
diff -ru a/rtl/tas_gate_control.sv b/rtl/tas_gate_control.sv
--- a/rtl/tas_gate_control.sv
+++ b/rtl/tas_gate_control.sv
@@ -19,6 +19,7 @@
   // Swap control
   input  logic [63:0]                  swap_time,
   input  logic                         swap_arm,
+  input  logic                         swap_cancel,
   output logic                         swap_armed,
   output logic                         swap_window,
   output logic                         swap_fire,
@@ -95,8 +96,9 @@
   assign write_busy = list_req_valid && list_req_write && swap_window;
   assign reg_issue  = list_req_valid && !write_busy;
 
-  // Shadow reads start at arming, after any register access
-  assign seq_issue = (swap_armed || swap_arm) && !swap_fire && (shadow_count != 5'(SHADOWS)) && !reg_issue;
+  // Shadow reads start at arming, after any register access, and stop
+  // at a cancel
+  assign seq_issue = (swap_armed || swap_arm) && !swap_fire && !swap_cancel && (shadow_count != 5'(SHADOWS)) && !reg_issue;
   assign seq_row   = {shadow_count[3:1], 4'd0, shadow_count[0]};
 
   assign pend_issue = reg_issue || seq_issue;
@@ -104,7 +106,7 @@
   assign pend_row   = reg_issue ? list_req_row : seq_row;
 
   always_ff @(posedge core_clk) begin
-    if (reset || swap_fire) begin
+    if (reset || swap_fire || swap_cancel) begin
       shadow_count <= '0;
     end else if (seq_issue) begin
       shadow_count <= shadow_count + 5'd1;
@@ -325,8 +327,9 @@
   // ahead of the swap
   assign shadows_ready = (shadow_count == 5'(SHADOWS)) && !(pend1_valid && (!pend1_reg || pend1_write));
 
-  // No swap in a step cycle, so swap_left is exact when it is copied
-  assign fire_ready = swap_armed && swap_window && swap_left[31] && shadows_ready && !step_next && !swap_fire;
+  // No swap in a step cycle, so swap_left is exact when it is copied,
+  // and none in the cycle of a cancel
+  assign fire_ready = swap_armed && swap_window && swap_left[31] && shadows_ready && !step_next && !swap_fire && !swap_cancel;
 
   always_ff @(posedge core_clk) begin
     if (reset) begin
@@ -344,6 +347,9 @@
         swap_window  <= 1'b0;
         list_running <= 1'b1;
         oper_b       <= !oper_b;
+      end else if (swap_cancel) begin
+        swap_armed   <= 1'b0;
+        swap_window  <= 1'b0;
       end else begin
         if (swap_arm) begin
           swap_armed <= 1'b1;
diff -ru a/rtl/tas_regfile.sv b/rtl/tas_regfile.sv
--- a/rtl/tas_regfile.sv
+++ b/rtl/tas_regfile.sv
@@ -41,6 +41,7 @@
   output logic [NUM_CLASSES-1:0][31:0]  shaper_lo,
   output logic [63:0]                   swap_time,
   output logic                          swap_arm,
+  output logic                          swap_cancel,
 
   // Ring-context memory
   output logic                          ctx_req_valid,
@@ -83,6 +84,7 @@
   input  logic [63:0]                   core_time,
   input  logic                          time_running,
   input  logic                          swap_armed,
+  input  logic                          swap_fire,
   input  logic                          swap_window,
   input  logic                          list_running,
   input  logic                          txd_active,
@@ -343,6 +345,8 @@
   logic wait_list;
   logic swap_write;
   logic swap_busy;
+  logic swap_cancel_write;
+  logic status_busy;
   logic commit;
 
   // Stages: take, decode, execute, answer. Context and list accesses
@@ -363,8 +367,12 @@
     end
   end
 
-  assign swap_write = write_swap_low | write_swap_high | write_swap_ctrl;
-  assign swap_busy  = swap_write & swap_armed;
+  // While armed, SWAP_TIME writes and arming are busy. A cancel is not,
+  // but it is answered busy in the cycle of the swap, which it cannot stop.
+  assign swap_cancel_write = write_swap_ctrl & ~access_data[0];
+  assign swap_write  = (write_swap_low | write_swap_high | write_swap_ctrl) & ~swap_cancel_write;
+  assign swap_busy   = swap_write & swap_armed;
+  assign status_busy = swap_armed & (write_swap_low | write_swap_high | (write_swap_ctrl & (access_data[0] | swap_fire)));
   assign commit     = stage_execute & ~swap_busy;
 
   assign answer = stage_answer | (wait_context & ctx_rsp_valid) | (wait_list & list_rsp_valid);
@@ -489,6 +497,10 @@
     end
   end
 
+  // A write of ARM = 0 cancels an armed swap in its execute cycle. With
+  // nothing armed it changes nothing, and the swap of that cycle wins.
+  assign swap_cancel = stage_execute & swap_cancel_write;
+
   // Base staging, shared by all rings
   assign staging_load = commit & write_base_low;
 
@@ -702,7 +714,7 @@
     read_data <= read_value;
     if (decode_error) begin
       read_status <= STATUS_ERROR;
-    end else if (swap_busy) begin
+    end else if (status_busy) begin
       read_status <= STATUS_BUSY;
     end else begin
       read_status <= STATUS_OK;
diff -ru a/rtl/tas_schedule.sv b/rtl/tas_schedule.sv
--- a/rtl/tas_schedule.sv
+++ b/rtl/tas_schedule.sv
@@ -22,6 +22,7 @@
   input  logic [NUM_CLASSES-1:0][31:0] shaper_lo,
   input  logic [63:0]                  swap_time,
   input  logic                         swap_arm,
+  input  logic                         swap_cancel,
 
   // Pending list access
   input  logic                         list_req_valid,
@@ -45,6 +46,7 @@
   output logic                         swap_window,
   output logic                         list_running,
   output logic                         swap_done,
+  output logic                         swap_fire,
 
   // Per class
   output logic [NUM_CLASSES-1:0]       class_open,
@@ -100,7 +102,6 @@
   // Gate control
   // ================================================================
 
-  logic                 swap_fire;
   logic [31:0]          swap_left;
   logic [NC-1:0]        budget_good;
   logic [NC-1:0]        budget_full;
@@ -124,6 +125,7 @@
     .tick_ns             (tick_ns),
     .swap_time           (swap_time),
     .swap_arm            (swap_arm),
+    .swap_cancel         (swap_cancel),
     .swap_armed          (swap_armed),
     .swap_window         (swap_window),
     .swap_fire           (swap_fire),
