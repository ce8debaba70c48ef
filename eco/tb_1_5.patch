# ------------------------------------------------------------------
# tb_1_5.patch   release 1.5: idle run for the power figures
# ------------------------------------------------------------------
#
# Applied after tb_1_4.patch. Adds the run +test=idle, which holds the
# block idle for 20 us with the time base ticking and the gate lists
# running, and leaves every other run as it was.

diff -ruN a/tb/tas_tb_idle.svh b/tb/tas_tb_idle.svh
--- a/tb/tas_tb_idle.svh
+++ b/tb/tas_tb_idle.svh
@@ -0,0 +1,139 @@
+// ------------------------------------------------------------------
+// tas_tb_idle.svh   idle run for the power figures, from release 1.5
+// ------------------------------------------------------------------
+
+  // ================================================================
+  // Window watch
+  // ================================================================
+
+  localparam real IDLE_WINDOW_NS   = 20000.0;
+  localparam int  IDLE_MIN_CHANGES = 16;
+
+  bit idle_watch   = 0;
+  int idle_txd     = 0;
+  int idle_dma     = 0;
+  int idle_adapter = 0;
+  int idle_frames  = 0;
+
+  always @(posedge core_clk) begin
+    if (idle_watch) begin
+      if (txd_valid !== 1'b0) begin
+        if (idle_txd == 0) fail($sformatf("idle: descriptor issued for ring %0d in the window", txd_ring));
+        idle_txd++;
+      end
+      if (dma_req_valid !== 1'b0) begin
+        if (idle_dma == 0) fail($sformatf("idle: DMA request for %h in the window", dma_req_addr));
+        idle_dma++;
+      end
+      if (pkt_done_valid !== 1'b0 || pkt_credit !== 1'b0) begin
+        if (idle_adapter == 0) fail("idle: adapter report or credit in the window");
+        idle_adapter++;
+      end
+    end
+  end
+
+  always @(posedge rr_clk) begin
+    if (idle_watch && (rr_in_valid !== 1'b0 || rr_out_valid !== 1'b0)) begin
+      if (idle_frames == 0) fail("idle: register ring carried a frame in the window");
+      idle_frames++;
+    end
+  end
+
+  // ================================================================
+  // Lists
+  // ================================================================
+
+  // Open and closed entries by turns, four in the first list and six in
+  // the second, longer for each class
+  task automatic idle_lists(int list);
+    bit [31:0] e[$];
+    int n, base;
+    n = list ? 6 : 4;
+    base = list ? 96 : 136;
+    for (int c = 0; c < num_classes; c++) begin
+      e = {};
+      for (int k = 0; k < n; k++) e.push_back(entry(k % 2 == 0, k == n - 1, base + 24 * k + 8 * c));
+      write_class_list(c, e);
+    end
+  endtask
+
+  // Gate changes of class c in the model, at every core time the ticks
+  // gave between two core times
+  function automatic int gate_changes(int c, longint from, longint upto);
+    bit was, now;
+    int n;
+    n = 0;
+    was = gate_open_at(c, from);
+    for (int i = first_tick_at_or_above(from); i < tick_core_ns.size() && tick_core_ns[i] <= upto; i++) begin
+      now = gate_open_at(c, tick_core_ns[i]);
+      if (now != was) n++;
+      was = now;
+    end
+    return n;
+  endfunction
+
+  // ================================================================
+  // Idle run
+  // ================================================================
+
+  task automatic test_idle();
+    bit [31:0] d;
+    longint t, s_time, from, upto;
+    real start_ns, end_ns;
+    int ticks, fewest, on_first, on_second;
+    read_id();
+    start_adapter(16, 12);
+    u_time.start();
+
+    // Events stay disabled, so the swap in the window sends no frame.
+    idle_lists(0);
+    swap_after(800);
+    idle_lists(1);
+    read_time(t);
+    s_time = t + 10500;
+    arm_swap(s_time);
+
+    // Window, from the first whole ns after the last answer
+    #($ceil($realtime) - $realtime);
+    start_ns = $realtime;
+    $display("FIGURE idle_start_ns %0d", longint'(start_ns));
+    ticks = tick_count;
+    idle_watch = 1;
+    #(IDLE_WINDOW_NS);
+    idle_watch = 0;
+    end_ns = $realtime;
+    $display("FIGURE idle_end_ns %0d", longint'(end_ns));
+    ticks = tick_count - ticks;
+
+    // Time base and lists in the window
+    from = core_ns_late(start_ns);
+    upto = core_ns_early(end_ns);
+    if (ticks < int'(IDLE_WINDOW_NS / 8.0) - 4)
+      fail($sformatf("idle: %0d ticks in %0.0f ns", ticks, IDLE_WINDOW_NS));
+    if (s_time < from + 5000 || s_time > upto - 5000)
+      fail($sformatf("idle: swap at %0d ns, the window runs from %0d to %0d ns", s_time, from, upto));
+    fewest = 1000000;
+    for (int c = 0; c < num_classes; c++) begin
+      on_first = gate_changes(c, from, s_time - 1);
+      on_second = gate_changes(c, s_time, upto);
+      if (on_first < IDLE_MIN_CHANGES || on_second < IDLE_MIN_CHANGES)
+        fail($sformatf("idle: class %0d gate changed %0d times on the first list and %0d on the second, %0d needed",
+                       c, on_first, on_second, IDLE_MIN_CHANGES));
+      if (on_first < fewest) fewest = on_first;
+      if (on_second < fewest) fewest = on_second;
+    end
+
+    // Every gate where the model has it, with the ticks stopped
+    u_time.stop();
+    wait_core(32);
+    reg_rd(REG_STATUS, d);
+    if (d[1] || !d[3]) fail($sformatf("idle: STATUS reads %h after the window, the swap not taken", d));
+    for (int c = 0; c < num_classes; c++) check_gate_exact(c, "idle");
+    u_time.pulse(15);
+    wait_core(32);
+    for (int c = 0; c < num_classes; c++) check_gate_exact(c, "idle, 15 ticks later");
+    u_time.start();
+    check_counters("idle");
+    note($sformatf("idle: %0d ticks, at least %0d gate changes a class on each list, swap at %0d ns, no descriptor, DMA request, adapter report or ring frame",
+                   ticks, fewest, s_time));
+  endtask
diff -ruN a/tb/tas_tb_tests.svh b/tb/tas_tb_tests.svh
--- a/tb/tas_tb_tests.svh
+++ b/tb/tas_tb_tests.svh
@@ -265,6 +265,7 @@
       "dma":      begin watchdog_ns = 90000.0; test_dma(); end
       "swap":     begin watchdog_ns = 200000.0; test_swap(); end
       "cancel":   begin watchdog_ns = 120000.0; test_cancel(); end
+      "idle":     begin watchdog_ns = 60000.0; test_idle(); end
       "fit":      begin watchdog_ns = 90000.0; test_fit(); end
       "shaper":   begin watchdog_ns = 120000.0; test_shaper(); end
       "arbiter":  begin watchdog_ns = 200000.0; test_arbiter(); end
@@ -2302,3 +2303,4 @@
 
   `include "tas_tb_edges.svh"
   `include "tas_tb_cancel.svh"
+  `include "tas_tb_idle.svh"
