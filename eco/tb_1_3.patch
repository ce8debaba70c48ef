# ------------------------------------------------------------------
# tb_1_3.patch   release 1.3: release edges, stale-block meetings, cause bench
# ------------------------------------------------------------------

diff -ruN a/tb/tas_cause_tb.sv b/tb/tas_cause_tb.sv
--- a/tb/tas_cause_tb.sv
+++ b/tb/tas_cause_tb.sv
@@ -257,6 +257,7 @@
       if (ctrl_issue_en === value) found = int'(edge_count - sent);
     end
     wait_answer(status, rdata);
+    if (status != STATUS_OK) fail($sformatf("CTRL write of %0d answered status %0d", value, status));
     if (found < 0) begin
       fail($sformatf("CTRL.ISSUE_EN did not follow a write of %0d within %0d edges", value, COMMIT_LIMIT));
     end else if (commit_latency >= 0 && found != commit_latency) begin
@@ -357,10 +358,14 @@
     end
   end
 
-  // Watchdog
+  // Watchdog. It ends the run whatever +max_errors allows, because a
+  // trial that hangs would otherwise go on after its failure is counted.
   initial begin
     #(200000.0);
-    if (!finished) fail("watchdog: the trials are still going");
+    if (!finished) begin
+      max_errors = errors + 1;
+      fail("watchdog: the trials are still going");
+    end
   end
 
 endmodule
diff -ruN a/tb/tas_tb_edges.svh b/tb/tas_tb_edges.svh
--- a/tb/tas_tb_edges.svh
+++ b/tb/tas_tb_edges.svh
@@ -92,10 +92,63 @@
     #(0.25 * domain_period(domain));
   endtask
 
-  // A release on an edge may be taken by that edge, and every release
-  // figure then comes one edge early. Any other release is exact.
-  function automatic int release_shift(int phase, bit early);
-    return (phase >= 3 && early) ? 1 : 0;
+  // ================================================================
+  // First synchronizer stage, testbench copies
+  // ================================================================
+
+  // A release in the time step of an edge is taken by that edge in one
+  // simulator and by the next in another, and release 1.2 read which
+  // from the block's own outputs. That also passed a block whose release
+  // came one edge early or late, so release 1.3 takes the order from
+  // these copies instead. Each is written as the block's first stage and
+  // records the edge that first sees its reset high.
+  logic ring_first = 1'b0;
+  logic core_first = 1'b0;
+  logic time_first = 1'b0;
+  real  ring_first_at = -1.0;
+  real  core_first_at = -1.0;
+  real  time_first_at = -1.0;
+  int   taken_on_edge[3] = '{0, 0, 0};
+
+  always_ff @(posedge rr_clk or negedge rr_rst_n) begin
+    if (!rr_rst_n) begin
+      ring_first <= 1'b0;
+    end else begin
+      if (!ring_first) ring_first_at = $realtime;
+      ring_first <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_first <= 1'b0;
+    end else begin
+      if (!core_first) core_first_at = $realtime;
+      core_first <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge tb_clk or negedge tb_rst_n) begin
+    if (!tb_rst_n) begin
+      time_first <= 1'b0;
+    end else begin
+      if (!time_first) time_first_at = $realtime;
+      time_first <= 1'b1;
+    end
+  end
+
+  // One when the copy took the release at the edge of the change, read
+  // after edge 1
+  function automatic int release_shift(int domain, real at);
+    real first_at;
+    case (domain)
+      DOMAIN_CORE: first_at = core_first_at;
+      DOMAIN_RING: first_at = ring_first_at;
+      default:     first_at = time_first_at;
+    endcase
+    if (first_at > at) return 0;
+    taken_on_edge[domain]++;
+    return 1;
   endfunction
 
   function automatic void edge_check(bit ok, string what);
@@ -144,7 +197,7 @@
       seen[n] = {rr_out_valid, rr_out_kind, rr_out_hop, rr_out_tag, rr_out_addr, rr_out_data, rr_out_status};
       edge_seen[n] = u_ring.edge_no;
     end
-    shift = release_shift(rise_phase, seen[RING_OUT_FREE - 1].valid === 1'b1);
+    shift = release_shift(DOMAIN_RING, at);
     for (int n = 1; n <= 10; n++) begin
       o = seen[n];
       if (n < RING_OUT_FREE - shift)
@@ -197,7 +250,7 @@
       if (n == credit_edge - 2) u_adapter.credit_pulse = 1;
       if (n == credit_edge - 1) u_adapter.credit_pulse = 0;
     end
-    shift = release_shift(rise_phase, seen[CORE_OUT_FREE - 1] === 4'b1100);
+    shift = release_shift(DOMAIN_CORE, at);
     for (int n = 1; n <= 10; n++)
       edge_check(seen[n] === (n < CORE_OUT_FREE - shift ? 4'b0000 : 4'b1100),
                  $sformatf("%s: edge %0d of the rise shows txd_active, dma_cpl_ready, txd_valid, dma_req_valid %b",
@@ -219,14 +272,17 @@
 
   // With the ticks stopped, one tick is placed on an edge of the fall
   // and one on an edge of the release. Only the ticks that the time base
-  // takes move core time, by TICK_NS each.
-  task automatic time_edges(int fall_phase, int rise_phase, int fall_tick, int rise_tick);
+  // takes move core time, by TICK_NS each. The release tick goes on the
+  // first edge that takes ticks, or on the last that ignores them, from
+  // the edge of the release that the first stage copy saw.
+  task automatic time_edges(int fall_phase, int rise_phase, int fall_tick, bit rise_taken);
     real       at;
     bit [31:0] time_start, time_end;
     int        taken;
+    int        shift;
+    int        rise_tick;
     string     what;
-    what = $sformatf("time-base reset falling %s, rising %s, ticks on edges %0d and %0d",
-                     phase_name(fall_phase), phase_name(rise_phase), fall_tick, rise_tick);
+    what = $sformatf("time-base reset falling %s, rising %s", phase_name(fall_phase), phase_name(rise_phase));
     reg_rd(REG_TIME_LO, time_start);
 
     // A tick for edge 2 is placed before edge 1, clear of edge 0
@@ -238,17 +294,23 @@
     for (int n = 1; n <= LOW_EDGES; n++) after_edge(DOMAIN_TIME, at);
 
     change_reset(DOMAIN_TIME, rise_phase, 1, 0, at);
+    rise_tick = 0;
     for (int n = 1; n <= 10; n++) begin
       after_edge(DOMAIN_TIME, at);
+      if (n == 1) begin
+        shift = release_shift(DOMAIN_TIME, at);
+        rise_tick = (rise_taken ? TIME_IN_TAKEN : TIME_IN_TAKEN - 1) - shift;
+      end
       if (n == rise_tick - 2) u_time.pulses = 1;
     end
     repeat (8) @(posedge tb_clk);
     wait_core(40);
 
     reg_rd(REG_TIME_LO, time_end);
-    taken = (fall_tick < TIME_IN_IGNORED) + (rise_tick >= TIME_IN_TAKEN);
+    taken = (fall_tick < TIME_IN_IGNORED) + rise_taken;
     edge_check(time_end - time_start == 32'(8 * taken),
-               $sformatf("%s: core time moved by %0d ns, %0d expected", what, time_end - time_start, 8 * taken));
+               $sformatf("%s, ticks on edges %0d and %0d: core time moved by %0d ns, %0d expected",
+                         what, fall_tick, rise_tick, time_end - time_start, 8 * taken));
   endtask
 
   // ================================================================
@@ -281,15 +343,16 @@
         core_edges(f, r, ((f + r) % 2) ? CORE_IN_TAKEN : CORE_IN_TAKEN - 1);
     u_sb.checks_on = 1;
 
-    // Time base. A release on an edge may count one edge early, so its
-    // ignored tick goes on edge 3 rather than 4.
+    // Time base, ticks taken and ignored by turns
     k = 0;
     for (int f = 0; f < PHASES; f++)
       for (int r = 0; r < PHASES; r++) begin
-        time_edges(f, r, TIME_IN_IGNORED - 1 + (k % 2), (k % 2) ? TIME_IN_TAKEN - 1 - (r >= 3) : TIME_IN_TAKEN);
+        time_edges(f, r, TIME_IN_IGNORED - 1 + (k % 2), k % 2 == 0);
         k++;
       end
 
+    note($sformatf("resetedges: releases taken at their own edge: ring %0d, core %0d, time base %0d",
+                   taken_on_edge[DOMAIN_RING], taken_on_edge[DOMAIN_CORE], taken_on_edge[DOMAIN_TIME]));
     note($sformatf("resetedges: %0d edge checks", edge_checks));
     if (edge_checks != 25 * 16 + 25 * 17 + 25) fail($sformatf("resetedges: %0d edge checks, %0d expected", edge_checks, 25 * 16 + 25 * 17 + 25));
   endtask
diff -ruN a/tb/tas_tb_tests.svh b/tb/tas_tb_tests.svh
--- a/tb/tas_tb_tests.svh
+++ b/tb/tas_tb_tests.svh
@@ -1768,6 +1768,122 @@
   localparam int FIT_RING  = 21;
   localparam int FILL_RING = 20;
 
+  // ================================================================
+  // Meetings of the stale-block phase
+  // ================================================================
+
+  // The testbench predicts from its ports and its time record the core
+  // cycles of the class moves and of the picks of FIT_RING. A move is an
+  // entry change five core edges after the time-base edge that follows
+  // its tick, two cycles after the step of core time. The failed ring is
+  // picked at the first cycle of the pick cadence at least three cycles
+  // after a packet-done report, and a descriptor leaves an even number of
+  // cycles after its pick, so txd_valid gives the cadence. Cycles count
+  // as cyc does, so that the probe of the block can confirm each one.
+  localparam int MOVE_AFTER_EDGE = 5;
+  localparam int PICK_AFTER_DONE = 3;
+
+  bit       stale_watch = 0;
+  longint   stale_core_ns = 0;
+  real      core_edge_at = 0.0;
+  longint   stale_move_due = -1;
+  longint   stale_move_cycle[$];
+  bit [7:0] stale_move_classes[$];
+  event     stale_move_tick;
+  bit       stale_anchor = 0;
+  longint   stale_last_done = -1;
+  int       pick_parity = -1;
+  bit       pick_parity_split = 0;
+  int       stale_meetings[2][8];
+
+  // At the edge of a tick that moves a class, the cycle of the move is
+  // known from the core edges that fall before the next time-base edge,
+  // and is checked there.
+  always @(posedge tb_clk) begin
+    bit o, no;
+    longint ce, ne;
+    int idx;
+    bit [7:0] moving;
+    if (stale_watch) begin
+      if (stale_move_due >= 0 && cyc + MOVE_AFTER_EDGE != stale_move_due)
+        fail($sformatf("stale block: a move placed at core cycle %0d comes at %0d",
+                       stale_move_due, cyc + MOVE_AFTER_EDGE));
+      stale_move_due = -1;
+      moving = 0;
+      if (tb_tick === 1'b1) begin
+        for (int c = 0; c < num_classes; c++) begin
+          gate_at(c, stale_core_ns, o, ce, no, ne, idx);
+          if (ce <= stale_core_ns + tick_ns) moving[c] = 1'b1;
+        end
+        stale_core_ns += tick_ns;
+      end
+      if (moving != 0) begin
+        stale_move_due = cyc + longint'($floor(($realtime + 8.0 - core_edge_at) / core_period)) + MOVE_AFTER_EDGE;
+        stale_move_cycle.push_back(stale_move_due);
+        stale_move_classes.push_back(moving);
+        stale_anchor = pick_parity >= 0 && int'(stale_move_due % 2) == pick_parity;
+        -> stale_move_tick;
+      end
+    end
+  end
+
+  always @(posedge core_clk) begin
+    core_edge_at = $realtime;
+    if (core_rst_n !== 1'b1) begin
+      pick_parity = -1;
+      pick_parity_split = 0;
+    end else if (txd_valid === 1'b1) begin
+      if (pick_parity < 0) pick_parity = int'(cyc % 2);
+      else if (pick_parity != int'(cyc % 2)) pick_parity_split = 1;
+    end
+    if (pkt_done_valid === 1'b1) stale_last_done = cyc;
+  end
+
+  // The edge of a tick whose move falls on the pick's parity, or the
+  // edge of the fourth move tick when none does
+  task automatic wait_move_tick();
+    for (int n = 0; n < 4; n++) begin
+      @(stale_move_tick);
+      if (stale_anchor) break;
+    end
+  endtask
+
+  // Pick of the report just released, and the classes whose move it meets
+  task automatic stale_meeting(int k, int side);
+    longint pick;
+    bit [7:0] moved;
+    if (pick_parity < 0 || pick_parity_split) begin
+      note($sformatf("stale block step %0d: no single parity of txd_valid gives the pick cadence", k));
+      return;
+    end
+    pick = stale_last_done + PICK_AFTER_DONE;
+    if (int'(pick % 2) != pick_parity) pick++;
+    moved = 0;
+    foreach (stale_move_cycle[i])
+      if (stale_move_cycle[i] == pick) moved |= stale_move_classes[i];
+    for (int c = 0; c < num_classes; c++)
+      if (moved[c]) stale_meetings[side][c]++;
+    note($sformatf("stale block step %0d: pick at core cycle %0d meets a move of classes %b", k, pick, moved));
+    while (stale_move_cycle.size() > 0 && stale_move_cycle[0] < pick) begin
+      void'(stale_move_cycle.pop_front());
+      void'(stale_move_classes.pop_front());
+    end
+  endtask
+
+  task automatic stale_verdict(int top);
+    string counts;
+    for (int side = 0; side < 2; side++) begin
+      counts = "";
+      for (int c = 1; c < top; c++) counts = {counts, $sformatf(" %0d", stale_meetings[side][c])};
+      note($sformatf("stale block: steps %0d to %0d, meetings with a move of classes 1 to %0d:%s",
+                     32 * side, 32 * side + 31, top - 1, counts));
+      for (int c = 1; c < top; c++)
+        if (stale_meetings[side][c] == 0)
+          fail($sformatf("stale block: no pick in steps %0d to %0d meets a move of class %0d",
+                         32 * side, 32 * side + 31, c));
+    end
+  endtask
+
   task automatic fit_expect(int count, bit [31:0] cause, string what);
     bit [31:0] d;
     reg_rd(REG_FIT_FAIL_COUNT, d);
@@ -2005,13 +2121,18 @@
     // Stale block: the classes below the top class change entry every
     // 16 ns while the top ring keeps failing. A move of another class
     // must not keep the failed ring unblocked, so each report gives
-    // exactly one more failed fit. The wait after a time-base edge
-    // steps the report through the phases of the moves, which follow
-    // the ticks. Picks come every second core cycle from the core reset,
-    // so at a core period that divides 8 ns a class moves on one parity
-    // of the pick cadence only. Halfway, with the ticks stopped, the
-    // time-base clock slips by one core period, so that the second half
-    // meets the moves of every class on the other parity.
+    // exactly one more failed fit. Picks come every second core cycle
+    // from the core reset, and at a core period that divides 8 ns the
+    // moves keep one parity against them. Before steps 16, 32 and 48,
+    // with the ticks stopped, the time-base clock slips by one core
+    // period, so each half of the phase has moves on both parities. A
+    // step starts at the edge of a tick that moves the classes, one whose
+    // move falls on the pick's parity where the next four moves offer one,
+    // and waits k mod 16 core cycles, so the 16 steps between two slips
+    // place the pick on every cycle around the move. Every class below
+    // the top class must meet a pick with a move in each half. Release
+    // 1.2 slipped once, halfway, so the moves of one half all missed the
+    // pick's parity, and no meeting was counted.
     e = '{entry(1, 1, 1000000000)};
     write_class_list(0, e);
     e = '{entry(1, 0, 16), entry(0, 1, 16)};
@@ -2023,8 +2144,14 @@
     reg_wr(REG_CAUSE, 32'h1);
     reg_rd(REG_FIT_FAIL_COUNT, d);
     fits = d;
+    foreach (stale_meetings[side, c]) stale_meetings[side][c] = 0;
+    stale_move_cycle = {};
+    stale_move_classes = {};
+    stale_core_ns = tick_core_ns[$];
+    stale_move_due = -1;
+    stale_watch = 1;
     for (int k = 0; k < 64 && !finished; k++) begin
-      if (k == 32) begin
+      if (k % 16 == 0 && k > 0) begin
         u_time.stop();
         u_clocks.tb_slip = core_period;
         repeat (4) @(posedge tb_clk);
@@ -2032,9 +2159,10 @@
         wait_core(400);
       end
       fit_refill(4);
-      @(posedge tb_clk);
+      wait_move_tick();
       wait_core(k % 16);
       fit_report();
+      stale_meeting(k, k / 32);
       fits++;
       reg_rd(REG_FIT_FAIL_COUNT, d);
       if (d != fits) begin
@@ -2042,7 +2170,9 @@
         fits = d;
       end
     end
+    stale_watch = 0;
     reg_expect(ring_addr(FIT_RING, RING_CTRL_OFS), 32'h200, 32'h200, "stale block");
+    stale_verdict(top);
 
     // Back to closed gates below the top class
     e = '{entry(1, 1, 1000000000)};
