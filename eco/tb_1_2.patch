# ------------------------------------------------------------------
# tb_1_2.patch   release 1.2: reset edges, cause unit bench, stale block
# ------------------------------------------------------------------

diff -ruN a/tb/tas_adapter_model.sv b/tb/tas_adapter_model.sv
--- a/tb/tas_adapter_model.sv
+++ b/tb/tas_adapter_model.sv
@@ -39,6 +39,7 @@
   bit  checks_on = 0;
   int  allow = -1;
   bit  hold_credits = 1;
+  bit  credit_pulse = 0;
 
   entry_t entries[$];
   int     credits_left = 0;
@@ -153,7 +154,7 @@
     pkt_done_valid <= done_now;
     pkt_done_ring  <= done_now ? 6'(e.ring) : 6'(rnd());
     pkt_done_bytes <= done_now ? 16'(e.bytes) : 16'(rnd());
-    pkt_credit     <= credit_now;
+    pkt_credit     <= credit_now | credit_pulse;
   end
 
 endmodule
diff -ruN a/tb/tas_cause_tb.sv b/tb/tas_cause_tb.sv
--- a/tb/tas_cause_tb.sv
+++ b/tb/tas_cause_tb.sv
@@ -0,0 +1,366 @@
+// ------------------------------------------------------------------
+// tas_cause_tb.sv   cause register clear against set, unit level
+// ------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module tas_cause_tb;
+
+  import tas_pkg::*;
+
+  localparam bit [15:0] REG_CTRL     = 16'h0001;
+  localparam bit [15:0] REG_CAUSE    = 16'h0003;
+  localparam bit [15:0] REG_CAUSE_EN = 16'h0004;
+
+  // Edges from the request toggle to a commit are searched up to here
+  localparam int COMMIT_LIMIT = 16;
+
+  // Cycles between two trials, so that every event is acknowledged
+  localparam int SETTLE = 40;
+
+  // ================================================================
+  // Clock, resets and the register file
+  // ================================================================
+
+  logic        core_clk = 0;
+  logic        core_reset = 1;
+  logic        rr_reset = 1;
+  real         period = 1.176;
+
+  logic        rr_req_toggle = 0;
+  logic        rr_req_write = 0;
+  logic [15:0] rr_req_addr = 0;
+  logic [31:0] rr_req_wdata = 0;
+  logic        rr_evt_ack_toggle = 0;
+  logic        core_ack_toggle;
+  logic [1:0]  core_rsp_status;
+  logic [31:0] core_rsp_rdata;
+  logic        core_evt_toggle;
+  logic [31:0] core_evt_data;
+  logic [5:0]  core_evt_tag;
+
+  logic        swap_done = 0;
+  logic        ring_error_valid = 0;
+  logic        stale_cpl_valid = 0;
+  logic        fit_fail_valid = 0;
+  logic        ctrl_issue_en;
+
+  initial begin
+    if ($value$plusargs("period_ns=%f", period)) begin
+      if (period <= 0.0) period = 1.176;
+    end
+    forever #(period / 2.0) core_clk = ~core_clk;
+  end
+
+  tas_regfile u_regfile (
+    .core_clk               (core_clk),
+    .core_reset             (core_reset),
+    .scan_en                (1'b0),
+    .rr_reset               (rr_reset),
+    .rr_req_toggle          (rr_req_toggle),
+    .rr_req_write           (rr_req_write),
+    .rr_req_addr            (rr_req_addr),
+    .rr_req_wdata           (rr_req_wdata),
+    .rr_evt_ack_toggle      (rr_evt_ack_toggle),
+    .core_ack_toggle        (core_ack_toggle),
+    .core_rsp_status        (core_rsp_status),
+    .core_rsp_rdata         (core_rsp_rdata),
+    .core_evt_toggle        (core_evt_toggle),
+    .core_evt_data          (core_evt_data),
+    .core_evt_tag           (core_evt_tag),
+    .ctrl_issue_en          (ctrl_issue_en),
+    .ring_enable            (),
+    .ring_class             (),
+    .ring_gen               (),
+    .ring_start_valid       (),
+    .ring_start_ring        (),
+    .tick_ns                (),
+    .link_rate              (),
+    .guard_ns               (),
+    .shaper_idle            (),
+    .shaper_send            (),
+    .shaper_hi              (),
+    .shaper_lo              (),
+    .swap_time              (),
+    .swap_arm               (),
+    .ctx_req_valid          (),
+    .ctx_req_write          (),
+    .ctx_req_addr           (),
+    .ctx_req_wdata          (),
+    .ctx_rsp_valid          (1'b0),
+    .ctx_rsp_rdata          (64'd0),
+    .doorbell_valid         (),
+    .doorbell_ring          (),
+    .list_req_valid         (),
+    .list_req_write         (),
+    .list_req_row           (),
+    .list_req_wdata         (),
+    .list_rsp_valid         (1'b0),
+    .list_rsp_busy          (1'b0),
+    .list_rsp_rdata         (32'd0),
+    .ring_sel               (),
+    .ring_fetch_index       (16'd0),
+    .ring_doorbell          (1'b0),
+    .ring_slot_state        (8'd0),
+    .ring_head              (2'd0),
+    .ring_blocked           (64'd0),
+    .ring_error_valid       (ring_error_valid),
+    .ring_error_ring        (6'd0),
+    .stale_cpl_valid        (stale_cpl_valid),
+    .issue_valid            (1'b0),
+    .issue_length           (16'd0),
+    .done_valid             (1'b0),
+    .fit_fail_valid         (fit_fail_valid),
+    .swap_done              (swap_done),
+    .core_time              (64'd0),
+    .time_running           (1'b0),
+    .swap_armed             (1'b0),
+    .swap_window            (1'b0),
+    .list_running           (1'b0),
+    .txd_active             (1'b1),
+    .credit_seen            (1'b0),
+    .adapter_credits        (6'd0),
+    .inflight_bytes         (20'd0),
+    .last_done              (32'd0),
+    .class_credit           ('0),
+    .class_gate_status      ('0),
+    .class_budget           ('0),
+    .class_budget_unlimited ('0)
+  );
+
+  // ================================================================
+  // Reporting
+  // ================================================================
+
+  int errors = 0;
+  int max_errors = 1;
+  bit finished = 0;
+
+  function automatic void fail(string msg);
+    errors++;
+    $display("[%0t] ERROR %s", $time, msg);
+    if (errors >= max_errors && !finished) begin
+      finished = 1;
+      $display("BENCH FAIL");
+      $error("bench check failed: %s", msg);
+      $finish;
+    end
+  endfunction
+
+  // ================================================================
+  // Reference of CAUSE and its events
+  // ================================================================
+
+  // Inputs change half a cycle after an edge, so every edge takes the
+  // values that the bench set just before it.
+  longint    edge_count = 0;
+  bit [3:0]  ref_cause = 0;
+  bit [3:0]  ref_enable = 0;
+  longint    clear_edge = -1;
+  bit [3:0]  clear_bits = 0;
+  longint    enable_edge = -1;
+  bit [3:0]  enable_bits = 0;
+  int        events_due = 0;
+  bit [3:0]  event_data_due = 0;
+
+  always @(posedge core_clk) begin
+    bit [3:0] set, clear, rise;
+    edge_count <= edge_count + 1;
+    set   = {fit_fail_valid, stale_cpl_valid, ring_error_valid, swap_done};
+    clear = (edge_count + 1 == clear_edge) ? clear_bits : 4'd0;
+    rise  = set & ref_enable & (~ref_cause | clear);
+    ref_cause = (ref_cause & ~clear) | set;
+    if (rise != 0) begin
+      events_due++;
+      event_data_due = ref_cause & ref_enable;
+    end
+    if (edge_count + 1 == enable_edge) ref_enable = enable_bits;
+  end
+
+  // ================================================================
+  // Ring side of the crossing
+  // ================================================================
+
+  int       events_seen = 0;
+  bit [3:0] event_data_seen = 0;
+  int       commit_latency = -1;
+
+  // The node takes an event frame a few cycles after the toggle
+  always @(negedge core_clk) begin
+    if (!core_reset && core_evt_toggle !== rr_evt_ack_toggle) begin
+      events_seen++;
+      event_data_seen = core_evt_data[3:0];
+      repeat (4) @(negedge core_clk);
+      rr_evt_ack_toggle = core_evt_toggle;
+    end
+  end
+
+  task automatic cycles(int n);
+    repeat (n) @(negedge core_clk);
+  endtask
+
+  // Request toggle at a negedge. The edge count of that moment is given
+  // back, so the commit edge is that count plus the commit latency.
+  task automatic send(bit write, bit [15:0] addr, bit [31:0] data, output longint sent);
+    @(negedge core_clk);
+    rr_req_write  = write;
+    rr_req_addr   = addr;
+    rr_req_wdata  = data;
+    rr_req_toggle = ~rr_req_toggle;
+    sent = edge_count;
+  endtask
+
+  task automatic wait_answer(output bit [1:0] status, output bit [31:0] rdata);
+    int n;
+    n = 0;
+    while (core_ack_toggle !== rr_req_toggle && n < 200) begin
+      @(negedge core_clk);
+      n++;
+    end
+    if (core_ack_toggle !== rr_req_toggle) fail($sformatf("no answer to the access of %h", rr_req_addr));
+    status = core_rsp_status;
+    rdata  = core_rsp_rdata;
+  endtask
+
+  task automatic access(bit write, bit [15:0] addr, bit [31:0] data, output bit [31:0] rdata);
+    longint sent;
+    bit [1:0] status;
+    send(write, addr, data, sent);
+    if (write && addr == REG_CAUSE) begin
+      clear_edge = sent + commit_latency;
+      clear_bits = data[3:0];
+    end
+    if (write && addr == REG_CAUSE_EN) begin
+      enable_edge = sent + commit_latency;
+      enable_bits = data[3:0];
+    end
+    wait_answer(status, rdata);
+    if (status != STATUS_OK) fail($sformatf("access of %h answered status %0d", addr, status));
+  endtask
+
+  // ================================================================
+  // Commit latency
+  // ================================================================
+
+  // Every global write takes effect in the same pipeline stage, so the
+  // edge at which CTRL.ISSUE_EN follows a write gives the edge of a
+  // CAUSE clear.
+  task automatic find_commit(bit value);
+    longint sent;
+    bit [1:0] status;
+    bit [31:0] rdata;
+    int found;
+    found = -1;
+    send(1, REG_CTRL, {31'd0, value}, sent);
+    for (int n = 1; n <= COMMIT_LIMIT && found < 0; n++) begin
+      @(negedge core_clk);
+      if (ctrl_issue_en === value) found = int'(edge_count - sent);
+    end
+    wait_answer(status, rdata);
+    if (found < 0) begin
+      fail($sformatf("CTRL.ISSUE_EN did not follow a write of %0d within %0d edges", value, COMMIT_LIMIT));
+    end else if (commit_latency >= 0 && found != commit_latency) begin
+      fail($sformatf("CTRL write committed %0d edges after its toggle, %0d before", found, commit_latency));
+    end else begin
+      commit_latency = found;
+    end
+  endtask
+
+  // ================================================================
+  // Trials
+  // ================================================================
+
+  int trials = 0;
+
+  task automatic pulse_set(bit [3:0] bits);
+    {fit_fail_valid, stale_cpl_valid, ring_error_valid, swap_done} = bits;
+    @(negedge core_clk);
+    {fit_fail_valid, stale_cpl_valid, ring_error_valid, swap_done} = 4'd0;
+  endtask
+
+  task automatic check_state(string what);
+    bit [31:0] d;
+    access(0, REG_CAUSE, 0, d);
+    if (d[3:0] != ref_cause || d[31:4] != 0)
+      fail($sformatf("%s: CAUSE reads %h, expected %h", what, d, ref_cause));
+    if (events_seen != events_due)
+      fail($sformatf("%s: %0d events, %0d expected", what, events_seen, events_due));
+    else if (events_due > 0 && event_data_seen != event_data_due)
+      fail($sformatf("%s: event carries %h, expected %h", what, event_data_seen, event_data_due));
+  endtask
+
+  // FIT_FAIL, with a companion cause beside it, is set OFFSET edges
+  // after the edge at which a write of 1 clears both
+  task automatic trial(bit set_before, bit [3:0] enable, bit [3:0] companion, int offset);
+    bit [31:0] d;
+    bit [3:0] bits;
+    bit [1:0] status;
+    longint sent;
+    string what;
+    bits = 4'h8 | companion;
+    what = $sformatf("%0s before, CAUSE_EN %h, causes %h set %0d edges after the clear",
+                     set_before ? "set" : "clear", enable, bits, offset);
+
+    access(1, REG_CAUSE_EN, {28'd0, enable}, d);
+    access(1, REG_CAUSE, 32'hF, d);
+    cycles(SETTLE);
+    if (set_before) begin
+      pulse_set(bits);
+      cycles(SETTLE);
+    end
+    check_state({what, ", before the trial"});
+
+    // Clear and set on exact edges
+    send(1, REG_CAUSE, {28'd0, bits}, sent);
+    clear_edge = sent + commit_latency;
+    clear_bits = bits;
+    while (edge_count < clear_edge + offset - 1) @(negedge core_clk);
+    pulse_set(bits);
+    wait_answer(status, d);
+    if (status != STATUS_OK) fail($sformatf("%s: CAUSE write answered status %0d", what, status));
+    cycles(SETTLE);
+    check_state(what);
+    trials++;
+  endtask
+
+  initial begin
+    void'($value$plusargs("max_errors=%d", max_errors));
+
+    // Both sides in reset, so the ring-down hold loads
+    cycles(20);
+    core_reset = 0;
+    rr_reset = 0;
+    cycles(40);
+
+    find_commit(1);
+    find_commit(0);
+    find_commit(1);
+    if (commit_latency < 4) fail($sformatf("commit latency %0d, the trials need 4 or more", commit_latency));
+    $display("[%0t] commit %0d edges after the request toggle", $time, commit_latency);
+
+    for (int first = 0; first < 2 && !finished; first++)
+      for (int e = 0; e < 2 && !finished; e++)
+        for (int c = 0; c < 3 && !finished; c++)
+          for (int offset = -3; offset <= 3 && !finished; offset++)
+            trial(first[0], e ? 4'hF : 4'h0, c == 0 ? 4'h0 : (c == 1 ? 4'h1 : 4'h4), offset);
+
+    if (!finished) begin
+      finished = 1;
+      $display("[%0t] %0d trials of clear against set", $time, trials);
+      if (trials != 84) fail($sformatf("%0d trials run, 84 expected", trials));
+      if (errors == 0) $display("BENCH PASS");
+      else begin
+        $display("BENCH FAIL");
+        $error("%0d bench checks failed", errors);
+      end
+      $finish;
+    end
+  end
+
+  // Watchdog
+  initial begin
+    #(200000.0);
+    if (!finished) fail("watchdog: the trials are still going");
+  end
+
+endmodule
diff -ruN a/tb/tas_clocks.sv b/tb/tas_clocks.sv
--- a/tb/tas_clocks.sv
+++ b/tb/tas_clocks.sv
@@ -33,10 +33,24 @@
     forever #(5.0) rr_clk = ~rr_clk;
   end
 
+  // The time-base clock runs free of the core clock, so in the chip
+  // their phase drifts. At a core period that divides 8 ns it would not
+  // here: a test may set tb_slip to hold the next high phase that much
+  // longer, which moves every later time-base edge against the core
+  // clock, as a drift would.
+  real tb_slip = 0.0;
+
   initial begin
     tb_clk = 0;
     #(1.713);
-    forever #(4.0) tb_clk = ~tb_clk;
+    forever begin
+      #(4.0);
+      if (tb_clk && tb_slip > 0.0) begin
+        #(tb_slip);
+        tb_slip = 0.0;
+      end
+      tb_clk = ~tb_clk;
+    end
   end
 
 endmodule
diff -ruN a/tb/tas_ring_model.sv b/tb/tas_ring_model.sv
--- a/tb/tas_ring_model.sv
+++ b/tb/tas_ring_model.sv
@@ -42,6 +42,8 @@
 
   bit      checks_on = 0;
   int      edge_no = 0;
+  real     fall_at = -1.0;
+  bit      stream = 0;
   int      rr_up = 0;
   int      low_run = 0;
   int      core_low_edges = 0;
@@ -281,7 +283,14 @@
 
     edge_no++;
     rr_up = rr_rst_n ? rr_up + 1 : 0;
-    low_run = rr_rst_n ? 0 : low_run + 1;
+
+    // Low edges count from the fall of rr_rst_n, as the block counts
+    // them. A fall driven in the time step of an edge is seen at that
+    // edge by some simulators, while the block's tree register takes
+    // the synchronizer output of before the edge, so that edge is never
+    // counted. Counting every low sample checked one edge early there.
+    if (rr_rst_n) low_run = 0;
+    else if ($realtime > fall_at) low_run++;
     if (core_rst_n) begin
       core_high_edges++;
       core_low_edges = 0;
@@ -331,6 +340,17 @@
     b_pipe[0] = h;
     if (!rr_rst_n) d = '0;
 
+    // A frame in every slot, whatever the reset, numbered by its edge
+    if (stream) begin
+      d.valid  = 1;
+      d.kind   = KIND_EVENT;
+      d.hop    = 4'(edge_no);
+      d.tag    = 6'h3E;
+      d.addr   = 16'h0003;
+      d.data   = 32'(edge_no);
+      d.status = 0;
+    end
+
     slot = edge_no & 7;
     in_hist[slot] = d;
     in_sure[slot] = rr_up >= RESET_EDGES;
diff -ruN a/tb/tas_tb.sv b/tb/tas_tb.sv
--- a/tb/tas_tb.sv
+++ b/tb/tas_tb.sv
@@ -557,6 +557,7 @@
 
   task automatic rr_reset_pulse(int cycles);
     @(posedge rr_clk);
+    u_ring.fall_at = $realtime;
     rr_rst_n <= 0;
     repeat (cycles) @(posedge rr_clk);
     rr_rst_n <= 1;
@@ -571,6 +572,7 @@
 
   task automatic power_up();
     core_rst_n = 0;
+    u_ring.fall_at = $realtime;
     rr_rst_n = 0;
     tb_rst_n = 0;
     model_core_reset();
diff -ruN a/tb/tas_tb_edges.svh b/tb/tas_tb_edges.svh
--- a/tb/tas_tb_edges.svh
+++ b/tb/tas_tb_edges.svh
@@ -0,0 +1,295 @@
+// ------------------------------------------------------------------
+// tas_tb_edges.svh   reset assertion and release edges of every domain
+// ------------------------------------------------------------------
+
+  // ================================================================
+  // Edge figures
+  // ================================================================
+
+  // Edges of the own clock after the reset input changes (Massasauga-TAS
+  // interface, section 2.2)
+  localparam int RING_IN_IGNORED = 2;
+  localparam int RING_OUT_RESET  = 3;
+  localparam int RING_IN_TAKEN   = 5;
+  localparam int RING_OUT_FREE   = 6;
+  localparam int CORE_OUT_RESET  = 3;
+  localparam int CORE_OUT_FREE   = 5;
+  localparam int CORE_IN_TAKEN   = 6;
+  localparam int TIME_IN_IGNORED = 2;
+  localparam int TIME_IN_TAKEN   = 5;
+
+  localparam int DOMAIN_CORE = 0;
+  localparam int DOMAIN_RING = 1;
+  localparam int DOMAIN_TIME = 2;
+
+  localparam int LOW_EDGES = 6;
+  localparam int PHASES    = 5;
+
+  int edge_checks = 0;
+
+  function automatic string phase_name(int phase);
+    case (phase)
+      0:       return "just after an edge";
+      1:       return "mid-cycle";
+      2:       return "just before an edge";
+      3:       return "on an edge, in its time step";
+      default: return "on an edge, one period after the last";
+    endcase
+  endfunction
+
+  function automatic real domain_period(int domain);
+    case (domain)
+      DOMAIN_CORE: return core_period;
+      DOMAIN_RING: return 10.0;
+      default:     return 8.0;
+    endcase
+  endfunction
+
+  task automatic domain_edge(int domain);
+    case (domain)
+      DOMAIN_CORE: @(posedge core_clk);
+      DOMAIN_RING: @(posedge rr_clk);
+      default:     @(posedge tb_clk);
+    endcase
+  endtask
+
+  // ================================================================
+  // Reset placement and sampling
+  // ================================================================
+
+  // Phase 3 is a nonblocking change in the time step of the edge, as
+  // the other runs drive their resets. Phase 4 is a blocking change one
+  // period after an edge, so it meets the next edge in one time step
+  // and the simulator picks their order. With TICK set, one time-base
+  // tick is placed on the last edge before the change, so that edge 1
+  // of the change takes it.
+  task automatic change_reset(int domain, int phase, logic value, bit tick, output real at);
+    real period;
+    period = domain_period(domain);
+    if (tick && phase != 4) u_time.pulses = 1;
+    domain_edge(domain);
+    if (tick && phase == 4) u_time.pulses = 1;
+    case (phase)
+      0:       #(0.05 * period);
+      1:       #(0.5 * period);
+      2:       #(0.95 * period);
+      4:       #(period);
+      default: ;
+    endcase
+    at = $realtime;
+    if (domain == DOMAIN_RING && !value) u_ring.fall_at = at;
+    case (domain)
+      DOMAIN_CORE: if (phase == 3) core_rst_n <= value; else core_rst_n = value;
+      DOMAIN_RING: if (phase == 3) rr_rst_n <= value; else rr_rst_n = value;
+      default:     if (phase == 3) tb_rst_n <= value; else tb_rst_n = value;
+    endcase
+  endtask
+
+  // A quarter cycle after the next edge later than AT, so edge n of the
+  // change is the n-th call
+  task automatic after_edge(int domain, real at);
+    do domain_edge(domain); while ($realtime <= at);
+    #(0.25 * domain_period(domain));
+  endtask
+
+  // A release on an edge may be taken by that edge, and every release
+  // figure then comes one edge early. Any other release is exact.
+  function automatic int release_shift(int phase, bit early);
+    return (phase >= 3 && early) ? 1 : 0;
+  endfunction
+
+  function automatic void edge_check(bit ok, string what);
+    edge_checks++;
+    if (!ok) fail(what);
+  endfunction
+
+  // ================================================================
+  // Register ring
+  // ================================================================
+
+  // The ring carries a frame in every slot, numbered by the ring
+  // model's edge. The exit after edge n carries the frame driven two
+  // edges earlier, or is empty with every field at 0.
+  task automatic ring_edges(int fall_phase, int rise_phase);
+    frame_t seen[1:10];
+    int     edge_seen[1:10];
+    real    at;
+    int     shift;
+    string  what;
+    frame_t o;
+    what = $sformatf("ring reset falling %s, rising %s", phase_name(fall_phase), phase_name(rise_phase));
+
+    // Assertion
+    change_reset(DOMAIN_RING, fall_phase, 0, 0, at);
+    for (int n = 1; n <= LOW_EDGES; n++) begin
+      after_edge(DOMAIN_RING, at);
+      seen[n] = {rr_out_valid, rr_out_kind, rr_out_hop, rr_out_tag, rr_out_addr, rr_out_data, rr_out_status};
+      edge_seen[n] = u_ring.edge_no;
+    end
+    for (int n = 1; n <= LOW_EDGES; n++) begin
+      o = seen[n];
+      if (n < RING_OUT_RESET)
+        edge_check(o.valid === 1'b1 && o.data == 32'(edge_seen[n] - 2),
+                   $sformatf("%s: edge %0d of the fall shows %s, the frame of edge %0d expected",
+                             what, n, u_ring.fstr(o), n - 1));
+      else
+        edge_check(o === '0, $sformatf("%s: edge %0d of the fall shows %h, an empty slot of zeros expected",
+                                       what, n, o));
+    end
+
+    // Release
+    change_reset(DOMAIN_RING, rise_phase, 1, 0, at);
+    for (int n = 1; n <= 10; n++) begin
+      after_edge(DOMAIN_RING, at);
+      seen[n] = {rr_out_valid, rr_out_kind, rr_out_hop, rr_out_tag, rr_out_addr, rr_out_data, rr_out_status};
+      edge_seen[n] = u_ring.edge_no;
+    end
+    shift = release_shift(rise_phase, seen[RING_OUT_FREE - 1].valid === 1'b1);
+    for (int n = 1; n <= 10; n++) begin
+      o = seen[n];
+      if (n < RING_OUT_FREE - shift)
+        edge_check(o === '0, $sformatf("%s: edge %0d of the rise shows %h, an empty slot of zeros expected",
+                                       what, n, o));
+      else
+        edge_check(o.valid === 1'b1 && o.data == 32'(edge_seen[n] - 2),
+                   $sformatf("%s: edge %0d of the rise shows %s, the frame of edge %0d expected",
+                             what, n, u_ring.fstr(o), n - 1));
+    end
+    if (shift) note($sformatf("%s: release taken at the edge itself", what));
+    u_ring.idle_edges(4);
+  endtask
+
+  // ================================================================
+  // Core
+  // ================================================================
+
+  // With the core idle, txd_active and dma_cpl_ready are 1 outside
+  // the reset, txd_valid and dma_req_valid 0. One adapter credit lands
+  // on edge CREDIT_EDGE of the release and counts only from edge 6.
+  task automatic core_edges(int fall_phase, int rise_phase, int credit_edge);
+    bit [3:0] seen[1:10];
+    real      at;
+    int       shift;
+    bit       counted;
+    bit [31:0] d;
+    string    what;
+    what = $sformatf("core reset falling %s, rising %s", phase_name(fall_phase), phase_name(rise_phase));
+
+    // Assertion
+    change_reset(DOMAIN_CORE, fall_phase, 0, 0, at);
+    for (int n = 1; n <= LOW_EDGES; n++) begin
+      after_edge(DOMAIN_CORE, at);
+      seen[n] = {txd_active, dma_cpl_ready, txd_valid, dma_req_valid};
+    end
+    model_core_reset();
+    for (int n = 1; n <= LOW_EDGES; n++)
+      edge_check(seen[n] === (n < CORE_OUT_RESET ? 4'b1100 : 4'b0000),
+                 $sformatf("%s: edge %0d of the fall shows txd_active, dma_cpl_ready, txd_valid, dma_req_valid %b",
+                           what, n, seen[n]));
+
+    // Release, with one credit placed on its edge
+    u_time.core_time_clear();
+    change_reset(DOMAIN_CORE, rise_phase, 1, 0, at);
+    core_release_at = cyc;
+    for (int n = 1; n <= 10; n++) begin
+      after_edge(DOMAIN_CORE, at);
+      seen[n] = {txd_active, dma_cpl_ready, txd_valid, dma_req_valid};
+      if (n == credit_edge - 2) u_adapter.credit_pulse = 1;
+      if (n == credit_edge - 1) u_adapter.credit_pulse = 0;
+    end
+    shift = release_shift(rise_phase, seen[CORE_OUT_FREE - 1] === 4'b1100);
+    for (int n = 1; n <= 10; n++)
+      edge_check(seen[n] === (n < CORE_OUT_FREE - shift ? 4'b0000 : 4'b1100),
+                 $sformatf("%s: edge %0d of the rise shows txd_active, dma_cpl_ready, txd_valid, dma_req_valid %b",
+                           what, n, seen[n]));
+    if (shift) note($sformatf("%s: release taken at the edge itself", what));
+
+    // The credit of the release, read once the ring answers again
+    counted = credit_edge >= CORE_IN_TAKEN - shift;
+    wait_core(500);
+    reg_rd(REG_STATUS, d);
+    edge_check(d[13:8] == (counted ? 6'd1 : 6'd0) && d[5] == counted,
+               $sformatf("%s: credit on edge %0d, STATUS reads %h, %0s expected", what, credit_edge, d,
+                         counted ? "ADAPTER_CREDITS 1 and CREDIT_SEEN" : "no credit"));
+  endtask
+
+  // ================================================================
+  // Time base
+  // ================================================================
+
+  // With the ticks stopped, one tick is placed on an edge of the fall
+  // and one on an edge of the release. Only the ticks that the time base
+  // takes move core time, by TICK_NS each.
+  task automatic time_edges(int fall_phase, int rise_phase, int fall_tick, int rise_tick);
+    real       at;
+    bit [31:0] time_start, time_end;
+    int        taken;
+    string     what;
+    what = $sformatf("time-base reset falling %s, rising %s, ticks on edges %0d and %0d",
+                     phase_name(fall_phase), phase_name(rise_phase), fall_tick, rise_tick);
+    reg_rd(REG_TIME_LO, time_start);
+
+    // A tick for edge 2 is placed before edge 1, clear of edge 0
+    change_reset(DOMAIN_TIME, fall_phase, 0, fall_tick == 1, at);
+    if (fall_tick == 2) begin
+      if (fall_phase >= 3) #(0.25 * domain_period(DOMAIN_TIME));
+      u_time.pulses = 1;
+    end
+    for (int n = 1; n <= LOW_EDGES; n++) after_edge(DOMAIN_TIME, at);
+
+    change_reset(DOMAIN_TIME, rise_phase, 1, 0, at);
+    for (int n = 1; n <= 10; n++) begin
+      after_edge(DOMAIN_TIME, at);
+      if (n == rise_tick - 2) u_time.pulses = 1;
+    end
+    repeat (8) @(posedge tb_clk);
+    wait_core(40);
+
+    reg_rd(REG_TIME_LO, time_end);
+    taken = (fall_tick < TIME_IN_IGNORED) + (rise_tick >= TIME_IN_TAKEN);
+    edge_check(time_end - time_start == 32'(8 * taken),
+               $sformatf("%s: core time moved by %0d ns, %0d expected", what, time_end - time_start, 8 * taken));
+  endtask
+
+  // ================================================================
+  // The run
+  // ================================================================
+
+  task automatic test_resetedges();
+    int k;
+    read_id();
+    issue(0);
+    u_time.stop();
+    u_ring.checks_on = 0;
+    u_sb.checks_on = 0;
+
+    // Register ring, every fall phase against every rise phase
+    u_ring.acquire();
+    u_ring.stream = 1;
+    u_ring.idle_edges(8);
+    for (int f = 0; f < PHASES; f++)
+      for (int r = 0; r < PHASES; r++)
+        ring_edges(f, r);
+    u_ring.stream = 0;
+    u_ring.idle_edges(16);
+    u_ring.release_lock();
+    u_ring.checks_on = 1;
+
+    // Core, credits on edges 5 and 6 of the release by turns
+    for (int f = 0; f < PHASES; f++)
+      for (int r = 0; r < PHASES; r++)
+        core_edges(f, r, ((f + r) % 2) ? CORE_IN_TAKEN : CORE_IN_TAKEN - 1);
+    u_sb.checks_on = 1;
+
+    // Time base. A release on an edge may count one edge early, so its
+    // ignored tick goes on edge 3 rather than 4.
+    k = 0;
+    for (int f = 0; f < PHASES; f++)
+      for (int r = 0; r < PHASES; r++) begin
+        time_edges(f, r, TIME_IN_IGNORED - 1 + (k % 2), (k % 2) ? TIME_IN_TAKEN - 1 - (r >= 3) : TIME_IN_TAKEN);
+        k++;
+      end
+
+    note($sformatf("resetedges: %0d edge checks", edge_checks));
+    if (edge_checks != 25 * 16 + 25 * 17 + 25) fail($sformatf("resetedges: %0d edge checks, %0d expected", edge_checks, 25 * 16 + 25 * 17 + 25));
+  endtask
diff -ruN a/tb/tas_tb_tests.svh b/tb/tas_tb_tests.svh
--- a/tb/tas_tb_tests.svh
+++ b/tb/tas_tb_tests.svh
@@ -266,6 +266,7 @@
       "shaper":   begin watchdog_ns = 120000.0; test_shaper(); end
       "arbiter":  begin watchdog_ns = 200000.0; test_arbiter(); end
       "fitcause": begin watchdog_ns = 200000.0; test_fitcause(); end
+      "resetedges": begin watchdog_ns = 300000.0; test_resetedges(); end
       default: fail($sformatf("no test named %s", test_name));
     endcase
   endtask
@@ -2001,6 +2002,59 @@
     fit_expect(fits, 32'h8, "after the sweep");
     if (u_sb.ring_count[FIT_RING] != issued0) fail("fitcause: the head that never fits was issued");
 
+    // Stale block: the classes below the top class change entry every
+    // 16 ns while the top ring keeps failing. A move of another class
+    // must not keep the failed ring unblocked, so each report gives
+    // exactly one more failed fit. The wait after a time-base edge
+    // steps the report through the phases of the moves, which follow
+    // the ticks. Picks come every second core cycle from the core reset,
+    // so at a core period that divides 8 ns a class moves on one parity
+    // of the pick cadence only. Halfway, with the ticks stopped, the
+    // time-base clock slips by one core period, so that the second half
+    // meets the moves of every class on the other parity.
+    e = '{entry(1, 1, 1000000000)};
+    write_class_list(0, e);
+    e = '{entry(1, 0, 16), entry(0, 1, 16)};
+    for (int c = 1; c < top; c++) write_class_list(c, e);
+    e = '{entry(1, 0, 900000), entry(0, 1, 100000)};
+    write_class_list(top, e);
+    swap_after(800);
+    wait_core(400);
+    reg_wr(REG_CAUSE, 32'h1);
+    reg_rd(REG_FIT_FAIL_COUNT, d);
+    fits = d;
+    for (int k = 0; k < 64 && !finished; k++) begin
+      if (k == 32) begin
+        u_time.stop();
+        u_clocks.tb_slip = core_period;
+        repeat (4) @(posedge tb_clk);
+        u_time.start();
+        wait_core(400);
+      end
+      fit_refill(4);
+      @(posedge tb_clk);
+      wait_core(k % 16);
+      fit_report();
+      fits++;
+      reg_rd(REG_FIT_FAIL_COUNT, d);
+      if (d != fits) begin
+        fail($sformatf("stale block step %0d: FIT_FAIL_COUNT reads %0d after one report, %0d expected", k, d, fits));
+        fits = d;
+      end
+    end
+    reg_expect(ring_addr(FIT_RING, RING_CTRL_OFS), 32'h200, 32'h200, "stale block");
+
+    // Back to closed gates below the top class
+    e = '{entry(1, 1, 1000000000)};
+    write_class_list(0, e);
+    for (int c = 1; c < top; c++) close_class_list(c);
+    e = '{entry(1, 0, 900000), entry(0, 1, 100000)};
+    write_class_list(top, e);
+    swap_after(800);
+    wait_core(400);
+    reg_wr(REG_CAUSE, 32'h1);
+    reg_expect(REG_CAUSE, 32'h8, 32'hFFFF_FFFF, "stale block, lists restored");
+
     // Ring reset in mid-traffic with FIT_FAIL set and reported: one new
     // event, and the first access after it reads the cause
     u_adapter.allow = -1;
@@ -2008,7 +2062,6 @@
     wait_core(200);
     events0 = u_ring.event_frames;
     u_ring.acquire();
-    u_ring.idle_edges(1);
     rr_reset_pulse(6);
     u_ring.send(0, REG_CAUSE, 0, 1, tag);
     u_ring.wait_response(tag, f, got);
@@ -2035,7 +2088,6 @@
     u_ring.acquire();
     u_adapter.allow = 1;
     wait_core(16);
-    u_ring.idle_edges(1);
     rr_reset_pulse(8);
     handled0 = u_ring.event_frames;
     u_ring.release_lock();
@@ -2113,3 +2165,5 @@
     wait_adapter_idle(4000);
     check_counters("fitcause");
   endtask
+
+  `include "tas_tb_edges.svh"
