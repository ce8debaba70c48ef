# ------------------------------------------------------------------
# tb.patch   release 1.1: FIT_FAIL cause checks and their run
# ------------------------------------------------------------------

diff -ru a/tb/tas_model.sv b/tb/tas_model.sv
--- a/tb/tas_model.sv
+++ b/tb/tas_model.sv
@@ -54,6 +54,7 @@
   localparam int CAUSE_LIST_SWAPPED = 0;
   localparam int CAUSE_DMA_ERROR    = 1;
   localparam int CAUSE_STALE_CPL    = 2;
+  localparam int CAUSE_FIT_FAIL     = 3;
 
   // Frame kinds and response status
   localparam bit [1:0] KIND_READ  = 2'd0;
@@ -205,7 +206,7 @@
   int        tick_ns = 8;
   int        link_rate = 80;
   int        guard_ns = 25;
-  bit [2:0]  cause_en = 0;
+  bit [3:0]  cause_en = 0;
   bit [5:0]  event_tag = 0;
 
   // Class shaper registers
@@ -307,12 +308,20 @@
   bit     credit_seen = 0;
 
   // Causes as set by events the bench sees and cleared by software
-  bit [2:0] cause_model = 0;
-  bit [2:0] cause_uncertain = 0;
-  longint   cause_set_at[3] = '{default: 0};
-  longint   cause_due[3] = '{default: 0};
+  bit [3:0] cause_model = 0;
+  bit [3:0] cause_uncertain = 0;
+  longint   cause_set_at[4] = '{default: 0};
+  longint   cause_due[4] = '{default: 0};
+  longint   cause_w1c_sent[4] = '{default: -100000};
   bit       event_check_on = 1;
 
+  // Failed fit checks as far as the bench can tell. A fit can fail only
+  // while a list runs and a pick can be made, so outside those cycles
+  // FIT_FAIL is exact. FIT_FAIL_COUNT reads pin it down in between.
+  longint   fit_possible_at = -100000;
+  int       fit_count_seen = 0;
+  longint   fit_seen_sent = 0;
+
   function automatic void cause_raise(int b, longint now);
     if (!cause_model[b] && cause_en[b]) cause_due[b] = now;
     cause_model[b] = 1;
diff -ru a/tb/tas_tb.sv b/tb/tas_tb.sv
--- a/tb/tas_tb.sv
+++ b/tb/tas_tb.sv
@@ -192,7 +192,7 @@
   bit        staging_known = 0;
   bit [31:0] swap_lo_written = 0;
   bit [31:0] swap_hi_written = 0;
-  bit [2:0]  cause_en_before_reset = 0;
+  bit [3:0]  cause_en_before_reset = 0;
   longint    core_reset_at = -100000;
   longint    core_release_at = -100000;
   int        read_checks = 0;
@@ -225,7 +225,7 @@
     mirror.delete();
     mirror_mask.delete();
     mirror[REG_CTRL] = 0;           mirror_mask[REG_CTRL] = 32'h1;
-    mirror[REG_CAUSE_EN] = 0;       mirror_mask[REG_CAUSE_EN] = 32'h7;
+    mirror[REG_CAUSE_EN] = 0;       mirror_mask[REG_CAUSE_EN] = 32'hF;
     mirror[REG_EVENT_TAG] = 0;      mirror_mask[REG_EVENT_TAG] = 32'h3F;
     mirror[REG_TICK_NS] = 8;        mirror_mask[REG_TICK_NS] = 32'hFF;
     mirror[REG_LINK_RATE] = 80;     mirror_mask[REG_LINK_RATE] = 32'hFF;
@@ -310,7 +310,7 @@
         fail($sformatf("register %s of %h answered status %0d, allowed %b",
                        x.write ? "write" : "read", x.addr, x.status, allowed));
       if (x.write) write_done(x.addr, x.data, x.status, sent);
-      else read_done(x.addr, x.rdata, x.status);
+      else read_done(x.addr, x.rdata, x.status, sent);
       access_done[access_served + 1] = x;
       access_served++;
       -> access_event;
@@ -428,14 +428,15 @@
         else issue_off_at = cyc;
       end
       REG_CAUSE: begin
-        for (int b = 0; b < 3; b++) begin
+        for (int b = 0; b < 4; b++) begin
           if (d[b]) begin
+            cause_w1c_sent[b] = sent;
             if (cause_set_at[b] < sent) cause_model[b] = 0;
             else cause_uncertain[b] = 1;
           end
         end
       end
-      REG_CAUSE_EN:  cause_en = d[2:0];
+      REG_CAUSE_EN:  cause_en = d[3:0];
       REG_TICK_NS:   tick_ns = d[7:0];
       REG_LINK_RATE: link_rate = d[7:0];
       REG_GUARD_NS:  guard_ns = d[15:0];
@@ -473,7 +474,8 @@
     end
   endtask
 
-  task automatic read_done(bit [15:0] a, bit [31:0] d, bit [1:0] st);
+  task automatic read_done(bit [15:0] a, bit [31:0] d, bit [1:0] st, longint sent);
+    if (st == ST_OK && a == REG_FIT_FAIL_COUNT) fit_count_read(d, sent);
     if (st == ST_OK && mirror.exists(a)) begin
       read_checks++;
       if ((d & mirror_mask[a]) != mirror[a] || (d & ~mirror_mask[a]) != 0)
@@ -510,7 +512,9 @@
     event_tag = 0;
     cause_model = 0;
     cause_uncertain = 0;
-    for (int b = 0; b < 3; b++) cause_due[b] = NEVER;
+    for (int b = 0; b < 4; b++) cause_due[b] = NEVER;
+    fit_count_seen = 0;
+    fit_seen_sent = cyc;
     for (int c = 0; c < 8; c++) begin
       shaper_idle[c] = 0;
       shaper_send[c] = 0;
@@ -602,36 +606,45 @@
 
   bit auto_clear = 1;
   int events_handled = 0;
-  longint cause_cleared_at[3] = '{default: 0};
+  longint cause_cleared_at[4] = '{default: 0};
+  longint cause_event_at[4] = '{default: -100000};
+  frame_t event_log[$];
 
   task automatic handle_event(frame_t f);
-    bit [2:0] bits, allowed_en, allowed_set;
-    bits = f.data[2:0];
+    bit [3:0] bits, allowed_en, allowed_set;
+    bits = f.data[3:0];
     allowed_en = cause_en;
     if (cyc - core_reset_at < 600) allowed_en |= cause_en_before_reset;
     allowed_set = cause_model | cause_uncertain;
-    for (int b = 0; b < 3; b++) if (cyc - cause_cleared_at[b] < 600) allowed_set[b] = 1;
-    if (cyc - core_reset_at < 600) allowed_set = 3'b111;
-    if (f.data == 0 || f.data[31:3] != 0)
+    for (int b = 0; b < 4; b++) if (cyc - cause_cleared_at[b] < 600) allowed_set[b] = 1;
+    if (cyc - core_reset_at < 600) allowed_set = 4'b1111;
+    if (f.data == 0 || f.data[31:4] != 0)
       fail($sformatf("event carries causes %h", f.data));
     if ((bits & ~allowed_en) != 0)
       fail($sformatf("event carries causes %b, CAUSE_EN is %b", bits, cause_en));
     if ((bits & ~allowed_set) != 0)
       fail($sformatf("event carries causes %b, set causes are %b", bits, cause_model));
-    for (int b = 0; b < 3; b++) if (bits[b]) cause_due[b] = NEVER;
+    for (int b = 0; b < 4; b++) begin
+      if (bits[b]) begin
+        cause_due[b] = NEVER;
+        cause_event_at[b] = cyc;
+      end
+    end
+    event_log.push_back(f);
+    if (event_log.size() > 64) void'(event_log.pop_front());
     events_handled++;
   endtask
 
   // Software clears the causes an event reports, then reads what is left
-  task automatic clear_causes(bit [2:0] bits);
+  task automatic clear_causes(bit [3:0] bits);
     bit [31:0] d;
     longint sent;
     for (int i = 0; i < 4 && bits != 0; i++) begin
       reg_wr(REG_CAUSE, 32'(bits));
-      for (int b = 0; b < 3; b++) if (bits[b]) cause_cleared_at[b] = cyc;
+      for (int b = 0; b < 4; b++) if (bits[b]) cause_cleared_at[b] = cyc;
       sent = cyc;
       reg_rd(REG_CAUSE, d);
-      for (int b = 0; b < 3; b++) begin
+      for (int b = 0; b < 4; b++) begin
         if (cause_set_at[b] < sent) begin
           if (!cause_uncertain[b] && d[b] != cause_model[b])
             fail($sformatf("CAUSE bit %0d reads %0d, expected %0d", b, d[b], cause_model[b]));
@@ -639,12 +652,12 @@
           cause_uncertain[b] = 0;
         end
       end
-      bits = d[2:0] & cause_en;
+      bits = d[3:0] & cause_en;
     end
   endtask
 
   initial begin
-    for (int b = 0; b < 3; b++) begin
+    for (int b = 0; b < 4; b++) begin
       cause_due[b] = NEVER;
       cause_cleared_at[b] = -100000;
       cause_set_at[b] = -100000;
@@ -655,14 +668,14 @@
         frame_t f;
         f = u_ring.event_q.pop_front();
         handle_event(f);
-        if (auto_clear && core_rst_n) clear_causes(f.data[2:0]);
+        if (auto_clear && core_rst_n) clear_causes(f.data[3:0]);
       end
     end
   end
 
   // Causes must reach software
   always @(posedge core_clk) begin
-    for (int b = 0; b < 3; b++) begin
+    for (int b = 0; b < 4; b++) begin
       if (event_check_on && cause_due[b] != NEVER && cyc - cause_due[b] > 4000) begin
         fail($sformatf("cause bit %0d set at cycle %0d reached no event frame", b, cause_due[b]));
         cause_due[b] = NEVER;
@@ -670,6 +683,33 @@
     end
   end
 
+  // Failed fit checks
+  // A pick is possible while ISSUE_EN is 1 and for a few cycles after it
+  // falls, and a fit can fail only against the budget of a running list.
+  always @(posedge core_clk) begin
+    if (core_rst_n && swaps.size() > 0 && (issue_en || cyc - issue_off_at < 16)) begin
+      fit_possible_at = cyc;
+      cause_set_at[CAUSE_FIT_FAIL] = cyc;
+      if (!cause_model[CAUSE_FIT_FAIL]) cause_uncertain[CAUSE_FIT_FAIL] = 1;
+    end
+  end
+
+  // A count that moved since the last read means FIT_FAIL was set in
+  // between. With no clear of bit 3 since that read it must still be set.
+  task automatic fit_count_read(bit [31:0] d, longint sent);
+    if (sent <= core_release_at || core_reset_at > core_release_at) return;
+    if (d != fit_count_seen) begin
+      if (fit_possible_at < fit_seen_sent)
+        fail($sformatf("FIT_FAIL_COUNT moved from %0d to %0d with no fit check that could fail", fit_count_seen, d));
+      if (cause_w1c_sent[CAUSE_FIT_FAIL] < fit_seen_sent) begin
+        cause_model[CAUSE_FIT_FAIL] = 1;
+        cause_uncertain[CAUSE_FIT_FAIL] = 0;
+      end
+    end
+    fit_count_seen = d;
+    fit_seen_sent = sent;
+  endtask
+
   // ================================================================
   // Swaps as the model sees them
   // ================================================================
@@ -792,7 +832,7 @@
 
   // Counters, once the adapter has reported everything
   task automatic check_counters(string what);
-    longint v;
+    longint v, sent;
     bit [31:0] d;
     read_counter64(REG_ISSUED_LO, v);
     if (v != exp_issued) fail($sformatf("%s: ISSUED reads %0d, expected %0d", what, v, exp_issued));
@@ -804,6 +844,12 @@
     if (d != exp_stale) fail($sformatf("%s: STALE_CPL_COUNT reads %0d, expected %0d", what, d, exp_stale));
     reg_rd(REG_DMA_ERROR_COUNT, d);
     if (d != exp_dma_error) fail($sformatf("%s: DMA_ERROR_COUNT reads %0d, expected %0d", what, d, exp_dma_error));
+    reg_rd(REG_FIT_FAIL_COUNT, d);
+    sent = cyc;
+    reg_rd(REG_CAUSE, d);
+    if (cause_set_at[CAUSE_FIT_FAIL] < sent && !cause_uncertain[CAUSE_FIT_FAIL]
+        && d[CAUSE_FIT_FAIL] != cause_model[CAUSE_FIT_FAIL])
+      fail($sformatf("%s: CAUSE reads %h, FIT_FAIL %0d expected", what, d, cause_model[CAUSE_FIT_FAIL]));
     reg_rd(REG_INFLIGHT, d);
     if (d != inflight) fail($sformatf("%s: INFLIGHT_BYTES reads %0d, expected %0d", what, d, inflight));
     reg_rd(REG_LAST_DONE, d);
diff -ru a/tb/tas_tb_tests.svh b/tb/tas_tb_tests.svh
--- a/tb/tas_tb_tests.svh
+++ b/tb/tas_tb_tests.svh
@@ -265,6 +265,7 @@
       "fit":      begin watchdog_ns = 90000.0; test_fit(); end
       "shaper":   begin watchdog_ns = 120000.0; test_shaper(); end
       "arbiter":  begin watchdog_ns = 200000.0; test_arbiter(); end
+      "fitcause": begin watchdog_ns = 200000.0; test_fitcause(); end
       default: fail($sformatf("no test named %s", test_name));
     endcase
   endtask
@@ -1754,3 +1755,361 @@
     wait_adapter_idle(4000);
     check_counters("shaper");
   endtask
+
+  // ================================================================
+  // FIT_FAIL cause
+  // ================================================================
+
+  // Ring 21 of the top class holds a head that never fits once the list
+  // runs. Ring 20 of class 0 fills the adapter, whose reports are then
+  // released one at a time. Each report clears the blocked flag, so the
+  // top ring is tried again exactly once for it.
+  localparam int FIT_RING  = 21;
+  localparam int FILL_RING = 20;
+
+  task automatic fit_expect(int count, bit [31:0] cause, string what);
+    bit [31:0] d;
+    reg_rd(REG_FIT_FAIL_COUNT, d);
+    if (d != count) fail($sformatf("%s: FIT_FAIL_COUNT reads %0d, expected %0d", what, d, count));
+    reg_rd(REG_CAUSE, d);
+    if (d != cause) fail($sformatf("%s: CAUSE reads %h, expected %h", what, d, cause));
+  endtask
+
+  task automatic fit_report();
+    int n;
+    u_adapter.allow = 1;
+    n = 0;
+    while (u_adapter.allow != 0 && n < 400 && !finished) begin
+      wait_core(1);
+      n++;
+    end
+    if (u_adapter.allow != 0) fail("fitcause: no held report to release");
+    wait_core(40);
+  endtask
+
+  task automatic fit_refill(int low);
+    if (u_adapter.entries.size() >= low) return;
+    post(FILL_RING, 32);
+    wait_ring_drained(FILL_RING, 4000);
+    wait_core(40);
+  endtask
+
+  task automatic expect_events(int events0, int n, bit [31:0] data, string what);
+    frame_t f;
+    if (u_ring.event_frames - events0 != n) begin
+      fail($sformatf("%s: %0d event frames, %0d expected", what, u_ring.event_frames - events0, n));
+    end else if (n > 0) begin
+      f = event_log[$];
+      if (f.data != data || f.tag != 6'h2D || f.addr != REG_CAUSE || f.kind != KIND_EVENT)
+        fail($sformatf("%s: event frame tag %h addr %h data %h, tag 2d addr 0003 data %h expected",
+                       what, f.tag, f.addr, f.data, data));
+    end
+  endtask
+
+  task automatic test_fitcause();
+    bit [31:0] e[$];
+    bit [31:0] d;
+    bit [1:0] st;
+    frame_t f;
+    bit got;
+    int top, fits, events0, handled0, tag, set_steps, clear_steps, issued0;
+    longint sent;
+    read_id();
+    top = num_classes - 1;
+    u_dma.latency_min = 30;
+    u_dma.latency_max = 50;
+    start_adapter(48, 12);
+    u_time.start();
+    enable_events(6'h2D);
+
+    // No list runs, so every budget is unlimited: descriptors, reports,
+    // a DMA error and a stale completion set no FIT_FAIL
+    ring_setup(FILL_RING, 0, 6, ring_base_for(FILL_RING), 64, 1518, 24);
+    ring_setup(FIT_RING, top, 6, ring_base_for(FIT_RING), 65535, 65535, 2);
+    u_dma.error_next[22] = 1;
+    ring_setup(22, 1, 4, ring_base_for(22), 64, 64, 2);
+    issue(1);
+    wait_ring_drained(FILL_RING, 4000);
+    wait_ring_drained(FIT_RING, 4000);
+    u_dma.inject_stale({1'b1, 6'd23, 2'd0});
+    wait_core(1500);
+    reg_expect(REG_FIT_FAIL_COUNT, 0, 32'hFFFF_FFFF, "no list");
+    reg_expect(REG_CAUSE, 0, 32'hFFFF_FFF8, "no list");
+
+    // A list open everywhere, with a budget far above 65,535 bytes
+    e = '{entry(1, 1, 1000000000)};
+    for (int c = 0; c < num_classes; c++) write_class_list(c, e);
+    swap_after(800);
+    post(FILL_RING, 24);
+    post(FIT_RING, 2);
+    wait_ring_drained(FILL_RING, 4000);
+    wait_ring_drained(FIT_RING, 4000);
+    wait_core(1500);
+    reg_expect(REG_FIT_FAIL_COUNT, 0, 32'hFFFF_FFFF, "open list");
+    reg_expect(REG_CAUSE, 0, 32'hFFFF_FFF8, "open list");
+
+    // At LINK_RATE 1 the long open entry of the top class gives a budget
+    // of about 56,000 bytes, so a 65,535-byte head never fits there
+    reg_wr(REG_LINK_RATE, 1);
+    write_class_list(0, e);
+    for (int c = 1; c < top; c++) close_class_list(c);
+    e = '{entry(1, 0, 900000), entry(0, 1, 100000)};
+    write_class_list(top, e);
+    swap_after(800);
+    wait_adapter_idle(4000);
+    wait_core(1500);
+    auto_clear = 0;
+    reg_expect(REG_CAUSE, 0, 32'hFFFF_FFFF, "before the first failed fit");
+    u_adapter.allow = 0;
+    fit_refill(4);
+    ring_disable(FIT_RING);
+    issued0 = u_sb.ring_count[FIT_RING];
+
+    // CAUSE_EN[3] at 0: the bit sets and no event is sent
+    events0 = u_ring.event_frames;
+    ring_setup(FIT_RING, top, 6, ring_base_for(FIT_RING), 65535, 65535, 1);
+    wait_core(400);
+    fits = 1;
+    fit_expect(fits, 32'h8, "first failed fit, FIT_FAIL disabled");
+    expect_events(events0, 0, 0, "first failed fit, FIT_FAIL disabled");
+
+    // Writing 0, or 1 to the other bits, leaves it set
+    reg_wr(REG_CAUSE, 0);
+    reg_expect(REG_CAUSE, 32'h8, 32'hFFFF_FFFF, "CAUSE written with 0");
+    reg_wr(REG_CAUSE, 32'h7);
+    reg_expect(REG_CAUSE, 32'h8, 32'hFFFF_FFFF, "CAUSE written with 7");
+
+    // Enabled while set: not newly set, so no event, also at the next fail
+    reg_wr(REG_CAUSE_EN, 32'hF);
+    reg_expect(REG_CAUSE_EN, 32'hF, 32'hFFFF_FFFF, "CAUSE_EN with FIT_FAIL");
+    wait_core(1500);
+    expect_events(events0, 0, 0, "FIT_FAIL enabled while set");
+    fit_report();
+    fits++;
+    wait_core(1000);
+    fit_expect(fits, 32'h8, "failed fit with FIT_FAIL set");
+    expect_events(events0, 0, 0, "failed fit with FIT_FAIL set");
+
+    // Cleared, then newly set: one event carrying bit 3
+    reg_wr(REG_CAUSE, 32'h8);
+    fit_expect(fits, 0, "FIT_FAIL cleared");
+    events0 = u_ring.event_frames;
+    fit_report();
+    fits++;
+    wait_core(1500);
+    fit_expect(fits, 32'h8, "failed fit, FIT_FAIL enabled");
+    expect_events(events0, 1, 32'h8, "failed fit, FIT_FAIL enabled");
+
+    // Disabled again: set, counted, silent
+    reg_wr(REG_CAUSE_EN, 32'h7);
+    reg_wr(REG_CAUSE, 32'h8);
+    fit_expect(fits, 0, "FIT_FAIL cleared");
+    events0 = u_ring.event_frames;
+    fit_report();
+    fits++;
+    wait_core(1500);
+    fit_expect(fits, 32'h8, "failed fit, FIT_FAIL disabled");
+    expect_events(events0, 0, 0, "failed fit, FIT_FAIL disabled");
+    reg_wr(REG_CAUSE_EN, 32'hF);
+    wait_core(1500);
+    expect_events(events0, 0, 0, "FIT_FAIL enabled while set");
+
+    // Merge: frames of other nodes fill every slot, so the event of a
+    // stale completion stays outstanding while the fit fails
+    reg_wr(REG_CAUSE, 32'h8);
+    fit_expect(fits, 0, "FIT_FAIL cleared");
+    events0 = u_ring.event_frames;
+    handled0 = events_handled;
+    for (int i = 0; i < 200; i++) begin
+      f.valid = 1;
+      f.kind = KIND_EVENT;
+      f.hop = 4'(i);
+      f.tag = 6'(i);
+      f.addr = REG_CAUSE;
+      f.data = 32'h300 + 32'(i);
+      f.status = 0;
+      u_ring.inject(f);
+    end
+    u_ring.idle_edges(20);
+    u_dma.inject_stale({1'b1, 6'd24, 2'd1});
+    wait_core(200);
+    if (u_ring.event_frames != events0) fail("merge: event frame while every slot was taken");
+    fit_report();
+    fits++;
+    while (u_ring.host_q.size() > 0 && !finished) u_ring.idle_edges(1);
+    wait_core(1500);
+    if (u_ring.event_frames - events0 != 2 || events_handled - handled0 != 2) begin
+      fail($sformatf("merge: %0d event frames for a stale completion and a failed fit, 2 expected",
+                     u_ring.event_frames - events0));
+    end else begin
+      if (event_log[$ - 1].data != 32'h4)
+        fail($sformatf("merge: first event carries %h, the stale completion alone (4) expected", event_log[$ - 1].data));
+      if (event_log[$].data != 32'hC)
+        fail($sformatf("merge: second event carries %h, the merged causes (c) expected", event_log[$].data));
+    end
+    fit_expect(fits, 32'hC, "merge");
+    reg_wr(REG_CAUSE, 32'hC);
+    fit_expect(fits, 0, "merged causes cleared");
+
+    // Clear and failed fit swept against each other in steps of one
+    // core cycle. A set at or after the clear must leave the bit set and
+    // send one event, an earlier set must be cleared and send none.
+    reg_wr(REG_CAUSE_EN, 32'h8);
+    events0 = u_ring.event_frames;
+    fit_report();
+    fits++;
+    wait_core(300);
+    expect_events(events0, 1, 32'h8, "sweep start");
+    set_steps = 0;
+    clear_steps = 0;
+    for (int k = 0; k < 72 && !finished; k++) begin
+      fit_refill(4);
+      events0 = u_ring.event_frames;
+      u_ring.acquire();
+      sent = cyc;
+      u_ring.send(1, REG_CAUSE, 32'h8, 1, tag);
+      wait_core(k);
+      u_adapter.allow = 1;
+      u_ring.wait_response(tag, f, got);
+      u_ring.release_lock();
+      if (!got || f.status != ST_OK) fail($sformatf("sweep: CAUSE write answered %0d", f.status));
+      else write_done(REG_CAUSE, 32'h8, f.status, sent);
+      while (u_adapter.allow != 0 && !finished) wait_core(1);
+      wait_core(300);
+      fits++;
+      reg_rd(REG_CAUSE, d);
+      reg_expect(REG_FIT_FAIL_COUNT, fits, 32'hFFFF_FFFF, $sformatf("sweep step %0d", k));
+      if (u_ring.event_frames - events0 > 1 || u_ring.event_frames - events0 != d[3]
+          || (d & 32'hFFFF_FFF7) != 0)
+        fail($sformatf("sweep step %0d: CAUSE reads %h after the clear, with %0d event frames",
+                       k, d, u_ring.event_frames - events0));
+      if (u_ring.event_frames - events0 == 1 && event_log[$].data != 32'h8)
+        fail($sformatf("sweep step %0d: event carries %h", k, event_log[$].data));
+      if (d[3]) begin
+        set_steps++;
+      end else begin
+        clear_steps++;
+        events0 = u_ring.event_frames;
+        fit_report();
+        fits++;
+        wait_core(300);
+        expect_events(events0, 1, 32'h8, $sformatf("sweep step %0d, set again", k));
+      end
+    end
+    note($sformatf("fitcause: sweep left FIT_FAIL set in %0d steps and cleared in %0d", set_steps, clear_steps));
+    if (set_steps == 0 || clear_steps == 0) fail("sweep: the failed fit never crossed the clear");
+    fit_expect(fits, 32'h8, "after the sweep");
+    if (u_sb.ring_count[FIT_RING] != issued0) fail("fitcause: the head that never fits was issued");
+
+    // Ring reset in mid-traffic with FIT_FAIL set and reported: one new
+    // event, and the first access after it reads the cause
+    u_adapter.allow = -1;
+    post(FILL_RING, 32);
+    wait_core(200);
+    events0 = u_ring.event_frames;
+    u_ring.acquire();
+    u_ring.idle_edges(1);
+    rr_reset_pulse(6);
+    u_ring.send(0, REG_CAUSE, 0, 1, tag);
+    u_ring.wait_response(tag, f, got);
+    if (!got || f.status != ST_OK || f.data != 32'h8)
+      fail($sformatf("first access after the ring reset: CAUSE answered %0d with %h", f.status, f.data));
+    u_ring.send(0, REG_CAUSE_EN, 0, 1, tag);
+    u_ring.wait_response(tag, f, got);
+    if (!got || f.status != ST_OK || f.data != 32'h8)
+      fail($sformatf("after the ring reset: CAUSE_EN answered %0d with %h", f.status, f.data));
+    u_ring.release_lock();
+    wait_ring_drained(FILL_RING, 4000);
+    wait_core(1500);
+    expect_events(events0, 1, 32'h8, "ring reset with FIT_FAIL set");
+
+    // Ring reset right after a new failed fit: its event is sent after
+    // the reset, whether or not it left before
+    u_adapter.allow = 0;
+    fit_refill(4);
+    reg_rd(REG_FIT_FAIL_COUNT, d);
+    fits = d;
+    reg_wr(REG_CAUSE, 32'h8);
+    reg_expect(REG_CAUSE, 0, 32'hFFFF_FFFF, "FIT_FAIL cleared before the ring reset");
+    events0 = u_ring.event_frames;
+    u_ring.acquire();
+    u_adapter.allow = 1;
+    wait_core(16);
+    u_ring.idle_edges(1);
+    rr_reset_pulse(8);
+    handled0 = u_ring.event_frames;
+    u_ring.release_lock();
+    wait_core(1500);
+    fits++;
+    fit_expect(fits, 32'h8, "failed fit at a ring reset");
+    if (u_ring.event_frames == handled0 || u_ring.event_frames - events0 > 2)
+      fail($sformatf("failed fit at a ring reset: %0d event frames, %0d after the reset",
+                     u_ring.event_frames - events0, u_ring.event_frames - handled0));
+    if (event_log[$].data != 32'h8) fail($sformatf("failed fit at a ring reset: event carries %h", event_log[$].data));
+
+    // Time-base reset in mid-traffic: the cause and its enable stay, no event
+    u_adapter.allow = -1;
+    post(FILL_RING, 32);
+    u_time.stop();
+    events0 = u_ring.event_frames;
+    fork
+      tb_reset_pulse(24);
+      begin
+        repeat (8) @(posedge tb_clk);
+        reg_expect(REG_CAUSE, 32'h8, 32'hFFFF_FFFF, "in a time-base reset");
+      end
+    join
+    reg_expect(REG_CAUSE, 32'h8, 32'hFFFF_FFFF, "first access after a time-base reset");
+    reg_expect(REG_CAUSE_EN, 32'h8, 32'hFFFF_FFFF, "after a time-base reset");
+    u_time.start();
+    wait_ring_drained(FILL_RING, 4000);
+    wait_core(1000);
+    expect_events(events0, 0, 0, "time-base reset with FIT_FAIL set");
+
+    // Core reset in mid-traffic: CAUSE and CAUSE_EN return to 0, read
+    // again and again until the core answers
+    u_adapter.latency = 400;
+    post(FILL_RING, 32);
+    wait_core(300);
+    if (u_adapter.entries.size() == 0) fail("fitcause: core reset with the adapter empty");
+    fork
+      core_reset_pulse(200);
+      begin
+        u_ring.idle_edges(12);
+        st = ST_RESET;
+        for (int i = 0; i < 100 && st != ST_OK; i++) begin
+          u_ring.access(0, REG_CAUSE, 0, st, d);
+          if (st != ST_OK && st != ST_RESET) fail($sformatf("CAUSE read after core reset answered %0d", st));
+        end
+        if (st != ST_OK) fail("no answer to CAUSE reads after the core reset");
+        else if (d[3] != 0 || d[31:4] != 0 || d[1:0] != 0)
+          fail($sformatf("first access after the core reset: CAUSE reads %h", d));
+      end
+    join
+    events0 = u_ring.event_frames;
+    reg_expect(REG_CAUSE_EN, 0, 32'hFFFF_FFFF, "after core reset");
+    reg_expect(REG_FIT_FAIL_COUNT, 0, 32'hFFFF_FFFF, "after core reset");
+    reg_expect(REG_CAUSE, 0, 32'hFFFF_FFFB, "after core reset");
+    wait_core(1500);
+    expect_events(events0, 0, 0, "after core reset");
+
+    // No list runs after the core reset, so the big head fits again
+    u_adapter.allow = -1;
+    u_adapter.latency = 12;
+    reg_wr(REG_EVENT_TAG, 32'h2D);
+    reg_wr(REG_CAUSE_EN, 32'hF);
+    auto_clear = 1;
+    ring_setup(FILL_RING, 0, 6, ring_base_for(FILL_RING), 64, 512, 16);
+    ring_setup(FIT_RING, top, 6, ring_base_for(FIT_RING), 65535, 65535, 2);
+    issue(1);
+    wait_ring_drained(FILL_RING, 4000);
+    wait_ring_drained(FIT_RING, 4000);
+    wait_core(1000);
+    reg_expect(REG_FIT_FAIL_COUNT, 0, 32'hFFFF_FFFF, "after core reset, no list");
+    reg_expect(REG_CAUSE, 0, 32'hFFFF_FFF8, "after core reset, no list");
+
+    issue(0);
+    wait_dma_idle(4000);
+    wait_adapter_idle(4000);
+    check_counters("fitcause");
+  endtask
