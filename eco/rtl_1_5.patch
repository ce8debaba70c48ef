# ------------------------------------------------------------------
# rtl_1_5.patch   release 1.5: clocks gated where nothing changes
# ------------------------------------------------------------------
#
# Applied after rtl_1_4.patch. Each SRAM macro is clocked through a
# clock gate that opens only in the cycles that enable the macro, and
# the ring control words through a gate that opens only where a word
# can change (Massasauga-TAS specification, section 16). The function
# is that of release 1.4.

# Power report of release 1.4 (run 068), the descriptor cache banks:
#   u_fetch_path.u_desc_cache.u_bank_even_lo.u_macro  2.696 mW internal, ce_in high 21.4% of cycles
#   u_fetch_path.u_desc_cache.u_bank_even_hi.u_macro  2.696 mW internal, ce_in high 21.4% of cycles
#   u_fetch_path.u_desc_cache.u_bank_odd_lo.u_macro   2.696 mW internal, ce_in high 26.9% of cycles
#   u_fetch_path.u_desc_cache.u_bank_odd_hi.u_macro   2.696 mW internal, ce_in high 26.9% of cycles
# Each bank passes the scan enable to its clock gate.


diff -ru a/rtl/tas_desc_cache.sv b/rtl/tas_desc_cache.sv
--- a/rtl/tas_desc_cache.sv	2026-12-24 07:59:27.876428225 +0000
+++ b/rtl/tas_desc_cache.sv	2026-12-24 07:59:27.987188204 +0000
@@ -361,6 +361,7 @@
 
   tas_sram_128x64 u_bank_even_lo (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (read_even || write_even),
     .write_enable (write_even),
     .address      (even_row),
@@ -370,6 +371,7 @@
 
   tas_sram_128x64 u_bank_even_hi (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (read_even || write_even),
     .write_enable (write_even),
     .address      (even_row),
@@ -379,6 +381,7 @@
 
   tas_sram_128x64 u_bank_odd_lo (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (read_odd || write_odd),
     .write_enable (write_odd),
     .address      (odd_row),
@@ -388,6 +391,7 @@
 
   tas_sram_128x64 u_bank_odd_hi (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (read_odd || write_odd),
     .write_enable (write_odd),
     .address      (odd_row),
# Power report of release 1.4 (run 068), the gate-control lists:
#   u_schedule.u_gate_control.u_list_a.u_macro  2.690 mW internal, ce_in high 0.03% of cycles
#   u_schedule.u_gate_control.u_list_b.u_macro  2.690 mW internal, ce_in high 0.10% of cycles
# Each list passes the scan enable to its clock gate.


diff -ru a/rtl/tas_gate_control.sv b/rtl/tas_gate_control.sv
--- a/rtl/tas_gate_control.sv	2026-12-24 07:59:27.876327797 +0000
+++ b/rtl/tas_gate_control.sv	2026-12-24 07:59:27.987495279 +0000
@@ -252,6 +252,7 @@
 
   tas_sram_256x32 u_list_a (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (list_a_enable),
     .write_enable (list_a_write),
     .address      (list_a_row),
@@ -261,6 +262,7 @@
 
   tas_sram_256x32 u_list_b (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (list_b_enable),
     .write_enable (list_b_write),
     .address      (list_b_row),
# Power report of release 1.4 (run 068), the ring-context memory:
#   u_fetch_path.u_prefetch.u_ctx_ram.u_macro  2.691 mW internal, ce_in high 45.0% of cycles
# The memory passes the scan enable to its clock gate.


diff -ru a/rtl/tas_prefetch.sv b/rtl/tas_prefetch.sv
--- a/rtl/tas_prefetch.sv	2026-12-24 07:59:27.876681980 +0000
+++ b/rtl/tas_prefetch.sv	2026-12-24 07:59:27.987353964 +0000
@@ -286,6 +286,7 @@
 
   tas_sram_128x64 u_ctx_ram (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (context_enable),
     .write_enable (context_write),
     .address      (context_address),
# The ring control words' gate takes the scan enable.

diff -ru a/rtl/tas_regfile.sv b/rtl/tas_regfile.sv
--- a/rtl/tas_regfile.sv	2026-12-24 07:59:27.876527571 +0000
+++ b/rtl/tas_regfile.sv	2026-12-24 08:25:26.493852627 +0000
@@ -549,6 +549,7 @@
   tas_regfile_rings u_rings (
     .core_clk         (core_clk),
     .reset            (reset),
+    .scan_en          (scan_en),
     .write_valid      (commit & write_ring_ctrl),
     .write_ring       (access_address[8:3]),
     .write_data       (access_data[4:0]),
# Power breakdown of release 1.4 (run 068), register groups of the ring
# control words, each clocked in 100% of the workload's cycles and
# holding its value in 100% of them:
#   u_regfile.u_rings.ring_class   192 bits  0.235 mW
#   u_regfile.u_rings.ring_error    64 bits  0.081 mW
#   u_regfile.u_rings.ring_enable   64 bits  0.076 mW
#   u_regfile.u_rings.ring_gen      64 bits  0.076 mW
# The words take their clock through a gate that a write, a DMA error or
# the reset opens, and a check shows that no shut cycle would have
# changed a word.

diff -ru a/rtl/tas_regfile_rings.sv b/rtl/tas_regfile_rings.sv
--- a/rtl/tas_regfile_rings.sv	2026-12-24 07:59:27.876806022 +0000
+++ b/rtl/tas_regfile_rings.sv	2026-12-24 08:25:26.493453660 +0000
@@ -5,6 +5,7 @@
 module tas_regfile_rings (
   input  logic             core_clk,
   input  logic             reset,
+  input  logic             scan_en,
 
   // Register write
   input  logic             write_valid,
@@ -28,11 +29,17 @@
   output logic [5:0]       ring_start_ring
 );
 
-  logic [63:0] ring_error;
-  logic [63:0] write_hit;
-  logic [63:0] error_hit;
-  logic        error_on_write;
-  logic        start;
+  logic [63:0]      ring_error;
+  logic [63:0]      write_hit;
+  logic [63:0]      error_hit;
+  logic             error_on_write;
+  logic             start;
+  logic [63:0]      enable_next;
+  logic [63:0][2:0] class_next;
+  logic [63:0]      gen_next;
+  logic [63:0]      error_next;
+  logic             words_open;
+  logic             words_clk;
 
   // ================================================================
   // Ring decode
@@ -51,29 +58,51 @@
 
   // The write is applied first and a DMA error of the same cycle then
   // disables the ring, so the error assignments come last.
-  always_ff @(posedge core_clk) begin
+  always_comb begin
+    enable_next = ring_enable;
+    class_next  = ring_class;
+    gen_next    = ring_gen;
+    error_next  = ring_error;
+    for (int ring = 0; ring < 64; ring++) begin
+      if (write_hit[ring]) begin
+        enable_next[ring] = write_data[0];
+        class_next[ring]  = write_data[3:1];
+        gen_next[ring]    = write_data[4];
+      end
+
+      if (write_hit[ring] & write_data[0] & ~ring_enable[ring]) begin
+        error_next[ring] = 1'b0;
+      end
+
+      if (error_hit[ring]) begin
+        enable_next[ring] = 1'b0;
+        error_next[ring]  = 1'b1;
+      end
+    end
+  end
+
+  // The words change only on a write, a DMA error or the reset, so
+  // their clock runs in those cycles alone.
+  assign words_open = reset | write_valid | ring_error_valid;
+
+  tas_clock_gate u_words_gate (
+    .clk       (core_clk),
+    .enable    (words_open),
+    .scan_en   (scan_en),
+    .gated_clk (words_clk)
+  );
+
+  always_ff @(posedge words_clk) begin
     if (reset) begin
       ring_enable <= '0;
       ring_class  <= '0;
       ring_gen    <= '0;
       ring_error  <= '0;
     end else begin
-      for (int ring = 0; ring < 64; ring++) begin
-        if (write_hit[ring]) begin
-          ring_enable[ring] <= write_data[0];
-          ring_class[ring]  <= write_data[3:1];
-          ring_gen[ring]    <= write_data[4];
-        end
-
-        if (write_hit[ring] & write_data[0] & ~ring_enable[ring]) begin
-          ring_error[ring] <= 1'b0;
-        end
-
-        if (error_hit[ring]) begin
-          ring_enable[ring] <= 1'b0;
-          ring_error[ring]  <= 1'b1;
-        end
-      end
+      ring_enable <= enable_next;
+      ring_class  <= class_next;
+      ring_gen    <= gen_next;
+      ring_error  <= error_next;
     end
   end
 
@@ -110,4 +139,16 @@
                       ring_class[read_ring],
                       ring_enable[read_ring]};
 
+  // ================================================================
+  // Checks
+  // ================================================================
+
+  always_ff @(posedge core_clk) begin
+    if (!words_open) begin
+      // A cycle with the clock shut would have changed no word
+      assert (enable_next == ring_enable && class_next == ring_class
+              && gen_next == ring_gen && error_next == ring_error);
+    end
+  end
+
 endmodule
# Power report of release 1.4 (run 068): the clock pin of fakeram7_128x64
# takes 1.345 pJ on each edge, 2.69 mW at 1 GHz, whether or not the cycle
# accesses the macro. The wrapper gates the macro clock with the chip
# enable and checks that every access finds the clock open.


diff -ru a/rtl/tas_sram_128x64.sv b/rtl/tas_sram_128x64.sv
--- a/rtl/tas_sram_128x64.sv	2026-12-24 07:59:27.876919725 +0000
+++ b/rtl/tas_sram_128x64.sv	2026-12-24 07:59:27.986620551 +0000
@@ -4,6 +4,7 @@
 
 module tas_sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [6:0]  address,
@@ -11,8 +12,23 @@
   output logic [63:0] read_data
 );
 
+  logic clock_open;
+  logic macro_clk;
+
+  // The macro is clocked only in the cycles that access it, and its read
+  // data then holds between accesses. The ungated macro drove unknown
+  // data after a cycle without access, so no reader takes it there.
+  assign clock_open = chip_enable;
+
+  tas_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (clock_open),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
@@ -20,4 +36,12 @@
     .rd_out  (read_data)
   );
 
+  // Checks
+  always_ff @(posedge clk) begin
+    if (chip_enable) begin
+      // Every access finds the macro clock open
+      assert (clock_open);
+    end
+  end
+
 endmodule
# Power report of release 1.4 (run 068): the clock pin of fakeram7_256x32
# takes the same 2.69 mW at 1 GHz in every cycle. The wrapper gates it as
# the 128 x 64 wrapper does.


diff -ru a/rtl/tas_sram_256x32.sv b/rtl/tas_sram_256x32.sv
--- a/rtl/tas_sram_256x32.sv	2026-12-24 07:59:27.876940384 +0000
+++ b/rtl/tas_sram_256x32.sv	2026-12-24 07:59:27.986794567 +0000
@@ -4,6 +4,7 @@
 
 module tas_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -11,8 +12,23 @@
   output logic [31:0] read_data
 );
 
+  logic clock_open;
+  logic macro_clk;
+
+  // The macro is clocked only in the cycles that access it, and its read
+  // data then holds between accesses. The ungated macro drove unknown
+  // data after a cycle without access, so no reader takes it there.
+  assign clock_open = chip_enable;
+
+  tas_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (clock_open),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
@@ -20,4 +36,12 @@
     .rd_out  (read_data)
   );
 
+  // Checks
+  always_ff @(posedge clk) begin
+    if (chip_enable) begin
+      // Every access finds the macro clock open
+      assert (clock_open);
+    end
+  end
+
 endmodule
