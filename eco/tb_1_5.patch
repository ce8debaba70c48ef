# ------------------------------------------------------------------
# tb_1_5.patch   release 1.5: idle run for the power figures and ring
#                words at the end of the dma run, drifting clocks
# ------------------------------------------------------------------
#
# Applied after tb_1_4.patch. Adds the run +test=idle, which holds the
# block idle for 20 us with the time base ticking and the gate lists
# running. The dma run gains a last phase, in which a DMA error follows
# a register write to each of the 64 rings in turn and must leave that
# ring's RING_CTRL word alone: the ring words' clock runs on a DMA error
# in release 1.5, and mutant 108 of its sign-off, one ring's write
# decode without its valid term, went unseen by the twelve runs. The
# design lists twelve runs, the sign-off's most, so the phase joins a
# run; +test=ring_words runs it alone for the project's mutant cases.
# The ring and time-base clocks run at 10.006 and 8.006 ns instead of 10
# and 8 ns, so that at a core period of 1.000 ns their edges meet many
# phases of the core clock in every run, as they do at 1.176 ns. Every
# prediction of their edges takes the two periods from the model. A run
# now fails if either clock rose in fewer than all 50 phases of the core
# period. No other check of a run changes.

diff -ruN a/tb/tas_clocks.sv b/tb/tas_clocks.sv
--- a/tb/tas_clocks.sv
+++ b/tb/tas_clocks.sv
@@ -25,26 +25,32 @@
     forever #(core_half) core_clk = ~core_clk;
   end
 
-  // Ring and time-base clocks start at odd offsets, so that their edges
-  // wander across the core period through the run.
+  // Ring and time-base clocks start at odd offsets and run 6 ps slower
+  // than 10 and 8 ns, so that their edges drift across the core period
+  // at either core period. Their rising edges fall on odd picoseconds
+  // and those of the core clock on even ones, so no two meet in one time
+  // step, where the simulator would choose which comes first.
   initial begin
     rr_clk = 0;
     #(3.137);
-    forever #(5.0) rr_clk = ~rr_clk;
+    forever begin
+      #(tas_model::rr_period / 2.0 + 0.001);
+      rr_clk = 1;
+      #(tas_model::rr_period / 2.0 - 0.001);
+      rr_clk = 0;
+    end
   end
 
-  // The time-base clock runs free of the core clock, so in the chip
-  // their phase drifts. At a core period that divides 8 ns it would not
-  // here: a test may set tb_slip to hold the next high phase that much
-  // longer, which moves every later time-base edge against the core
-  // clock, as a drift would.
+  // A test may set tb_slip to hold the next high phase that much longer,
+  // which moves every later time-base edge against the core clock at
+  // once.
   real tb_slip = 0.0;
 
   initial begin
     tb_clk = 0;
     #(1.713);
     forever begin
-      #(4.0);
+      #(tas_model::tb_period / 2.0 + (tb_clk ? -0.001 : 0.001));
       if (tb_clk && tb_slip > 0.0) begin
         #(tb_slip);
         tb_slip = 0.0;
@@ -53,4 +59,41 @@
     end
   end
 
+  // ================================================================
+  // Edge phases
+  // ================================================================
+
+  // Each rising edge of rr_clk and tb_clk marks the fiftieth of the core
+  // period in which it falls, counted from the last rising core edge
+  localparam int PHASES = 50;
+
+  real core_rise = -1.0;
+  bit  rr_phase_seen [PHASES];
+  bit  tb_phase_seen [PHASES];
+
+  function automatic int phase_of(real at);
+    real part;
+    part = (at - core_rise) / (2.0 * core_half);
+    part -= $floor(part);
+    return int'($floor(part * PHASES)) % PHASES;
+  endfunction
+
+  function automatic int phases_met(bit seen [PHASES]);
+    int count = 0;
+    foreach (seen[i]) count += seen[i];
+    return count;
+  endfunction
+
+  function automatic int rr_phases();
+    return phases_met(rr_phase_seen);
+  endfunction
+
+  function automatic int tb_phases();
+    return phases_met(tb_phase_seen);
+  endfunction
+
+  always @(posedge core_clk) core_rise = $realtime;
+  always @(posedge rr_clk) if (core_rise >= 0.0) rr_phase_seen[phase_of($realtime)] = 1;
+  always @(posedge tb_clk) if (core_rise >= 0.0) tb_phase_seen[phase_of($realtime)] = 1;
+
 endmodule
diff -ruN a/tb/tas_model.sv b/tb/tas_model.sv
--- a/tb/tas_model.sv
+++ b/tb/tas_model.sv
@@ -111,6 +111,8 @@
   int     max_errors = 1;
   string  test_name = "workload";
   real    core_period = 1.176;
+  real    rr_period   = 10.006;
+  real    tb_period   = 8.006;
   longint cyc = 0;
   bit     finished = 0;
 
diff -ruN a/tb/tas_tb.sv b/tb/tas_tb.sv
--- a/tb/tas_tb.sv
+++ b/tb/tas_tb.sv
@@ -950,6 +950,21 @@
     return int'($floor(real'(count) * 1000.0 / (real'(cycles) * core_period)));
   endfunction
 
+  // The ring and time-base clocks must have risen in every phase of the
+  // core period, or the crossings met too few phases to judge them
+  localparam int CLOCK_PHASES_MIN = 50;
+
+  task automatic check_clock_phases();
+    note($sformatf("clock phases: rr_clk rose in %0d and tb_clk in %0d of %0d phases of the core period",
+                   u_clocks.rr_phases(), u_clocks.tb_phases(), u_clocks.PHASES));
+    if (u_clocks.rr_phases() < CLOCK_PHASES_MIN)
+      fail($sformatf("clock phases: rr_clk rose in %0d of %0d phases of the core period, %0d at least",
+                     u_clocks.rr_phases(), u_clocks.PHASES, CLOCK_PHASES_MIN));
+    if (u_clocks.tb_phases() < CLOCK_PHASES_MIN)
+      fail($sformatf("clock phases: tb_clk rose in %0d of %0d phases of the core period, %0d at least",
+                     u_clocks.tb_phases(), u_clocks.PHASES, CLOCK_PHASES_MIN));
+  endtask
+
   real watchdog_ns = 60000.0;
 
   `include "tas_tb_tests.svh"
@@ -977,6 +992,7 @@
     note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
     power_up();
     run_test();
+    if (!finished) check_clock_phases();
     if (!finished) begin
       finished = 1;
       note($sformatf("checked %0d descriptors (%0d priority, %0d round-robin, %0d pick-slot, %0d fit), %0d DMA requests (%0d count checks), %0d register reads, %0d ring frames passed, %0d events",
diff -ruN a/tb/tas_tb_cancel.svh b/tb/tas_tb_cancel.svh
--- a/tb/tas_tb_cancel.svh
+++ b/tb/tas_tb_cancel.svh
@@ -27,7 +27,7 @@
   endfunction
 
   function automatic real rr_edge_after(real min_ns);
-    return rr_rise_at + 10.0 * $ceil(($realtime + min_ns - rr_rise_at) / 10.0);
+    return rr_rise_at + rr_period * $ceil(($realtime + min_ns - rr_rise_at) / rr_period);
   endfunction
 
   // An rr_clk edge at least min_ns from now, within 2% of a core period
@@ -46,7 +46,7 @@
       if (phase < 0.0) near = edge_phase(at) >= 0.25 && edge_phase(at) <= 0.75;
       else near = diff >= -0.02 && diff <= 0.02;
       if (near && (residue < 0 || cycle_at(at) % 8 == residue)) return at;
-      at += 10.0;
+      at += rr_period;
     end
     fail($sformatf("no rr_clk edge at phase %0.2f and residue %0d of a core period of %0.3f ns", phase, residue, core_period));
     return at;
@@ -349,7 +349,7 @@
     edge_at = rr_edge_after(10.0);
     timed_send(1, REG_SWAP_CTRL, 1, edge_at, 0, 4000, id_arm);
     for (int n = 0; n < AT_ONCE_EDGES; n++) begin
-      edge_at += n == 0 ? 10.0 : 20.0;
+      edge_at += n == 0 ? rr_period : 2.0 * rr_period;
       timed_send(1, REG_SWAP_CTRL, 0, edge_at, 1, 4000, ids[n]);
     end
     timed_answer(id_arm, got, node_busy, st, rd);
@@ -443,8 +443,8 @@
     t_send = rr_edge_like(40.0 + (k < 0 ? -k * core_period : 0.0), meet_phase, -1);
     if (meet_phase < 0.0) meet_phase = edge_phase(t_send);
     t_tick = t_send + k * core_period;
-    slip = (t_tick - r0 - 8.0) - 8.0 * $floor((t_tick - r0 - 8.0) / 8.0);
-    if (slip > 7.9995) slip = 0.0;
+    slip = (t_tick - r0 - tb_period) - tb_period * $floor((t_tick - r0 - tb_period) / tb_period);
+    if (slip > tb_period - 0.0005) slip = 0.0;
     u_clocks.tb_slip = slip;
     fork
       begin
@@ -698,7 +698,7 @@
     fork
       timed_send(1, REG_SWAP_CTRL, 0, t_send, 0, 30, id);
       begin
-        #(t_send + 10.0 * j - 5.0 - $realtime);
+        #(t_send + rr_period * j - 5.0 - $realtime);
         rr_reset_pulse(6);
         timed_send(0, REG_SWAP_CTRL, 0, rr_edge_after(6.0), 0, 4000, id_read);
       end
@@ -747,7 +747,7 @@
         t_answer = $realtime;
       end
       begin
-        #(t_send + 10.0 * j - 5.0 - $realtime);
+        #(t_send + rr_period * j - 5.0 - $realtime);
         t_fall = $realtime + core_period;
         core_reset_pulse(60);
       end
diff -ruN a/tb/tas_tb_edges.svh b/tb/tas_tb_edges.svh
--- a/tb/tas_tb_edges.svh
+++ b/tb/tas_tb_edges.svh
@@ -40,8 +40,8 @@
   function automatic real domain_period(int domain);
     case (domain)
       DOMAIN_CORE: return core_period;
-      DOMAIN_RING: return 10.0;
-      default:     return 8.0;
+      DOMAIN_RING: return rr_period;
+      default:     return tb_period;
     endcase
   endfunction
 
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
diff -ruN a/tb/tas_tb_ring_words.svh b/tb/tas_tb_ring_words.svh
--- a/tb/tas_tb_ring_words.svh
+++ b/tb/tas_tb_ring_words.svh
@@ -0,0 +1,69 @@
+// ------------------------------------------------------------------
+// tas_tb_ring_words.svh   DMA errors between register accesses, at the
+//                         end of the dma run from release 1.5
+// ------------------------------------------------------------------
+
+  // ================================================================
+  // Ring words on a DMA error
+  // ================================================================
+
+  // A DMA error changes the RING_CTRL word of its own ring alone. For
+  // each of the 64 rings in turn, the last register access before a DMA
+  // error is a write to that ring's upper base register, with data whose
+  // low five bits would enable it as class 7 with GEN set, so a word that
+  // took the access's ring and data in the error's cycle reads back
+  // changed. The words are read before and after the 64 errors. The
+  // error rings are ones that the dma run leaves untouched, and the
+  // adapter and time base still run from it.
+  localparam int RING_WORDS_ERROR = 20;
+  localparam int RING_WORDS_SPARE = 26;
+  localparam int RING_WORDS_WAIT  = 500;
+
+  task automatic ring_words();
+    int e;
+    bit [31:0] d;
+    bit [31:0] words_before[64];
+    watchdog_ns += 150000.0;
+    u_dma.latency_min = 300;
+    u_dma.latency_max = 300;
+    u_dma.ready_percent = 100;
+    u_dma.gap_percent = 0;
+    u_dma.patience = 4000;
+    issue(1);
+
+    for (int w = 0; w < 64; w++) reg_rd(ring_addr(w, RING_CTRL_OFS), words_before[w]);
+    for (int w = 0; w < 64; w++) begin
+      e = (w == RING_WORDS_ERROR) ? RING_WORDS_SPARE : RING_WORDS_ERROR;
+      u_dma.error_next[e] = 1;
+      ring_setup(e, w % num_classes, 3, ring_base_for(e), 64, 64, 2);
+      reg_wr(ring_addr(w, RING_BASE_HI), 32'h0000_001F);
+      wait_core(RING_WORDS_WAIT);
+      if (!ring_err[e]) fail($sformatf("ring_words: ring %0d took no DMA error in round %0d", e, w));
+    end
+    for (int w = 0; w < 64; w++) begin
+      if (w == RING_WORDS_ERROR || w == RING_WORDS_SPARE) continue;
+      reg_rd(ring_addr(w, RING_CTRL_OFS), d);
+      if (d[8:0] != words_before[w][8:0])
+        fail($sformatf("ring_words: ring %0d RING_CTRL reads %h after a DMA error of another ring, %h before", w, d, words_before[w]));
+    end
+    for (int k = 0; k < 2; k++) begin
+      e = k ? RING_WORDS_SPARE : RING_WORDS_ERROR;
+      reg_expect(ring_addr(e, RING_CTRL_OFS), {23'h0, 1'b1, 3'h0, ring_gen[e], 3'(ring_cls[e]), 1'b0}, 32'h0000_011F,
+                 $sformatf("ring_words: ring %0d after its DMA error", e));
+    end
+
+    issue(0);
+    wait_dma_idle(4000);
+    wait_adapter_idle(4000);
+    check_counters("ring_words");
+    note("ring_words: 64 DMA errors, each after a write to another ring's base, changed no other ring's word");
+  endtask
+
+  // The same phase alone, for the project's own mutant cases; the
+  // design's runs take it at the end of the dma run.
+  task automatic test_ring_words();
+    read_id();
+    start_adapter(16, 30);
+    u_time.start();
+    ring_words();
+  endtask
diff -ruN a/tb/tas_tb_tests.svh b/tb/tas_tb_tests.svh
--- a/tb/tas_tb_tests.svh
+++ b/tb/tas_tb_tests.svh
@@ -262,9 +262,11 @@
       "bank":     begin watchdog_ns = 60000.0; test_bank(); end
       "ring":     begin watchdog_ns = 80000.0; test_ring(); end
       "resets":   begin watchdog_ns = 90000.0; test_resets(); end
-      "dma":      begin watchdog_ns = 90000.0; test_dma(); end
+      "dma":      begin watchdog_ns = 90000.0; test_dma(); ring_words(); end
       "swap":     begin watchdog_ns = 200000.0; test_swap(); end
       "cancel":   begin watchdog_ns = 120000.0; test_cancel(); end
+      "idle":     begin watchdog_ns = 60000.0; test_idle(); end
+      "ring_words": begin watchdog_ns = 20000.0; test_ring_words(); end
       "fit":      begin watchdog_ns = 90000.0; test_fit(); end
       "shaper":   begin watchdog_ns = 120000.0; test_shaper(); end
       "arbiter":  begin watchdog_ns = 200000.0; test_arbiter(); end
@@ -1822,7 +1824,7 @@
         stale_core_ns += tick_ns;
       end
       if (moving != 0) begin
-        stale_move_due = cyc + longint'($floor(($realtime + 8.0 - core_edge_at) / core_period)) + MOVE_AFTER_EDGE;
+        stale_move_due = cyc + longint'($floor(($realtime + tb_period - core_edge_at) / core_period)) + MOVE_AFTER_EDGE;
         stale_move_cycle.push_back(stale_move_due);
         stale_move_classes.push_back(moving);
         stale_anchor = pick_parity >= 0 && int'(stale_move_due % 2) == pick_parity;
@@ -2302,3 +2304,5 @@
 
   `include "tas_tb_edges.svh"
   `include "tas_tb_cancel.svh"
+  `include "tas_tb_idle.svh"
+  `include "tas_tb_ring_words.svh"
