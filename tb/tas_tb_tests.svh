// ------------------------------------------------------------------
// tas_tb_tests.svh   testbench runs, included by tas_tb
// ------------------------------------------------------------------

  // ================================================================
  // Shared set-up
  // ================================================================

  task automatic read_id();
    bit [1:0] st;
    bit [31:0] d;
    u_ring.access(0, REG_ID, 0, st, d);
    if (st != ST_OK || d[31:8] != ID_BASE[31:8] || d[7:0] < 4 || d[7:0] > 8) begin
      fail($sformatf("ID reads %h with status %0d", d, st));
      num_classes = 8;
    end else begin
      num_classes = d[7:0];
    end
    mirror_reset();
    note($sformatf("NUM_CLASSES %0d", num_classes));
  endtask

  // Credits go out once the test has sized the adapter
  task automatic start_adapter(int capacity, int latency);
    u_adapter.capacity = capacity;
    u_adapter.latency = latency;
    u_adapter.hold_credits = 0;
    wait_core(capacity + 12);
  endtask

  task automatic enable_events(bit [5:0] tag);
    reg_wr(REG_EVENT_TAG, 32'(tag));
    reg_wr(REG_CAUSE_EN, 32'h7);
  endtask

  task automatic issue(bit on);
    reg_wr(REG_CTRL, 32'(on));
  endtask

  // No post in flight once this returns
  task automatic stop_posting();
    poster_on = 0;
    while (access_served < access_issued) @(access_event);
    wait_core(4);
  endtask

  task automatic wait_dma_idle(int limit);
    int n;
    n = 0;
    while (u_dma.outstanding_all() > 0 && n < limit) begin
      wait_core(16);
      n += 16;
    end
    wait_core(16);
  endtask

  task automatic wait_adapter_idle(int limit);
    int n;
    n = 0;
    while (u_adapter.entries.size() > 0 && n < limit) begin
      wait_core(16);
      n += 16;
    end
    wait_core(16);
  endtask

  task automatic report_prefetch(string what);
    note($sformatf("%s: %0d requests, %0d for two, %0d at a ring end, %0d descriptors, %0d completions, adapter peak %0d of %0d",
                   what, u_dma.requests, u_dma.requests_two, u_dma.requests_end, u_dma.descriptors,
                   u_dma.completions, u_adapter.occupancy_max, u_adapter.capacity));
  endtask

  // ================================================================
  // Sustained workload
  // ================================================================

  task automatic test_workload();
    longint c0, n0, count, window;
    int rate;
    read_id();
    u_dma.latency_min = 95;
    u_dma.latency_max = 105;
    u_dma.ready_percent = 90;
    start_adapter(32, 24);
    u_time.start();
    enable_events(6'h15);

    // All 64 rings, classes spread, one base near the top of memory
    for (int r = 0; r < 64; r++) begin
      bit [63:0] base;
      base = ring_base_for(r);
      if (r == 63) base = 64'hFFFF_FFFF_FFFF_FC00;
      ring_setup(r, r % num_classes, 7 + r % 3, base, 64, 1518, 100);
      keep_posted[r] = 1;
    end
    post_low = 60;
    post_batch = 40;
    poster_on = 1;

    u_sb.arb_checks = 1;
    u_sb.idle_checks = 1;
    issue(1);

    // Rate over a window after warm-up
    wait_core(1500);
    c0 = cyc;
    n0 = u_sb.txd_total;
    window = 8000;
    wait_core(window);
    count = u_sb.txd_total - n0;
    rate = floor_rate(count, cyc - c0);
    $display("FIGURE desc_rate_mps %0d", rate);
    note($sformatf("workload: %0d descriptors in %0d cycles, %0d priority and %0d round-robin checks, %0d idle checks",
                   count, cyc - c0, u_sb.priority_checked, u_sb.rr_checked, u_sb.idle_checked));
    report_prefetch("workload");
    if (count * 2 < cyc - c0 - 2)
      fail($sformatf("workload: %0d descriptors in %0d cycles, below one every second cycle (%0d M/s)",
                     count, cyc - c0, rate));

    // Stop, let the cache fill, and compare its state
    poster_on = 0;
    u_sb.idle_checks = 0;
    issue(0);
    wait_dma_idle(4000);
    wait_adapter_idle(4000);
    for (int r = 0; r < 64; r += 9) check_ring_state(r, "workload");
    check_counters("workload");
  endtask

  // ================================================================
  // One bank
  // ================================================================

  task automatic test_bank();
    longint c0, n0, count;
    int rate;
    read_id();
    u_dma.latency_min = 30;
    u_dma.latency_max = 40;
    u_dma.ready_percent = 100;
    start_adapter(32, 24);
    u_time.start();

    for (int r = 0; r < 64; r += 2) begin
      ring_setup(r, (r / 2) % num_classes, 8, ring_base_for(r), 64, 256, 200);
      keep_posted[r] = 1;
    end
    post_low = 80;
    post_batch = 64;
    poster_on = 1;
    u_sb.arb_checks = 1;
    u_sb.idle_checks = 0;
    issue(1);

    wait_core(800);
    c0 = cyc;
    n0 = u_sb.txd_total;
    wait_core(6000);
    count = u_sb.txd_total - n0;
    rate = floor_rate(count, cyc - c0);
    $display("FIGURE bank_rate_mps %0d", rate);
    note($sformatf("bank: %0d descriptors in %0d cycles with every ring even", count, cyc - c0));
    report_prefetch("bank");
    if (rate < int'(250.0 / core_period))
      fail($sformatf("bank: %0d M/s, below one descriptor in four cycles", rate));

    poster_on = 0;
    issue(0);
    wait_dma_idle(4000);
    wait_adapter_idle(4000);
    for (int r = 0; r < 64; r += 14) check_ring_state(r, "bank");
    check_counters("bank");
  endtask

  // ================================================================
  // Round robin of every class over all 64 rings
  // ================================================================

  // New class for every enabled ring, written in place with issue stopped
  task automatic move_rings(int cls);
    issue(0);
    wait_core(16);
    for (int r = 0; r < 64; r++)
      if (ring_en[r]) reg_wr(ring_addr(r, RING_CTRL_OFS), {27'h0, ring_gen[r], 3'(cls), 1'b1});
  endtask

  task automatic test_arbiter();
    longint count0[64];
    int rr0, missing, top, posted;
    int stale_rings[6];
    read_id();
    top = num_classes - 1;
    u_dma.latency_min = 30;
    u_dma.latency_max = 50;
    u_dma.ready_percent = 100;
    start_adapter(32, 24);
    u_time.start();
    enable_events(6'h19);

    // Enough posted for every phase, few enough to drain quickly
    posted = 5 * num_classes + 10;
    for (int r = 0; r < 64; r++) ring_setup(r, 0, 7, ring_base_for(r), 64, 512, posted);
    u_sb.arb_checks = 1;
    u_sb.idle_checks = 1;

    // Every class holds all 64 rings in turn, so its pointer stops at
    // every ring, every group boundary and the wrap from 63 to 0
    for (int c = 0; c < num_classes; c++) begin
      if (c > 0) move_rings(c);
      wait_dma_idle(2000);
      for (int r = 0; r < 64; r++) count0[r] = u_sb.ring_count[r];
      rr0 = u_sb.rr_checked;
      issue(1);
      wait_core(500);
      missing = 0;
      for (int r = 0; r < 64; r++) if (u_sb.ring_count[r] - count0[r] < 2) missing++;
      note($sformatf("arbiter: class %0d over 64 rings, %0d round-robin checks", c, u_sb.rr_checked - rr0));
      if (missing > 0) fail($sformatf("arbiter: class %0d left %0d rings with fewer than two picks", c, missing));
      if (u_sb.rr_checked - rr0 < 200) fail($sformatf("arbiter: class %0d had %0d round-robin checks", c, u_sb.rr_checked - rr0));
    end

    // Once all is fetched and issued, no doorbell flag may stay set
    drain(12000, "arbiter");
    wait_dma_idle(2000);
    for (int r = 0; r < 64; r++) check_fetch_state(r, "arbiter drained");

    // Rings disabled with valid slots and enabled again while issue runs.
    // Their completions are held, so nothing may leave them: the slots
    // from before the disable are void.
    stale_rings = '{3, 15, 27, 39, 51, 63};
    issue(0);
    wait_core(16);
    foreach (stale_rings[i]) post(stale_rings[i], 8);
    for (int round = 0; round < 4; round++) begin
      wait_dma_idle(2000);
      foreach (stale_rings[i]) ring_disable(stale_rings[i]);
      foreach (stale_rings[i]) u_dma.hold[stale_rings[i]] = 1;
      issue(1);
      foreach (stale_rings[i])
        reg_wr(ring_addr(stale_rings[i], RING_CTRL_OFS), {27'h0, !ring_gen_used[stale_rings[i]], 3'(top), 1'b1});
      wait_core(40);
      issue(0);
      wait_core(16);
      foreach (stale_rings[i]) u_dma.hold[stale_rings[i]] = 0;
    end
    wait_dma_idle(2000);
    foreach (stale_rings[i]) ring_disable(stale_rings[i]);

    wait_adapter_idle(4000);
    check_counters("arbiter");
  endtask

  // ================================================================
  // Dispatch
  // ================================================================

  task automatic run_test();
    case (test_name)
      "workload": begin watchdog_ns = 80000.0; test_workload(); end
      "bank":     begin watchdog_ns = 60000.0; test_bank(); end
      "ring":     begin watchdog_ns = 80000.0; test_ring(); end
      "resets":   begin watchdog_ns = 90000.0; test_resets(); end
      "dma":      begin watchdog_ns = 90000.0; test_dma(); end
      "swap":     begin watchdog_ns = 90000.0; test_swap(); end
      "fit":      begin watchdog_ns = 90000.0; test_fit(); end
      "shaper":   begin watchdog_ns = 120000.0; test_shaper(); end
      "arbiter":  begin watchdog_ns = 200000.0; test_arbiter(); end
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // ================================================================
  // Register ring and register map
  // ================================================================

  task automatic check_reset_values(string what);
    bit [31:0] d;
    reg_expect(REG_ID, ID_BASE + 32'(num_classes), 32'hFFFF_FFFF, what);
    foreach (mirror[a]) reg_expect(a, mirror[a], 32'hFFFF_FFFF, what);
    reg_expect(REG_CAUSE, 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_INFLIGHT, 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_LAST_DONE, 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_TIME_HI, 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_SWAP_CTRL, 0, 32'hFFFF_FFFF, what);
    for (bit [15:0] a = 16'h0020; a <= 16'h0027; a++) reg_expect(a, 0, 32'hFFFF_FFFF, what);
    reg_rd(REG_STATUS, d);
    if (d[3:1] != 0 || d[31:14] != 0 || d[7:6] != 0)
      fail($sformatf("%s: STATUS reads %h after reset", what, d));
    for (int c = 0; c < num_classes; c++) begin
      reg_expect(class_addr(c, CLS_CREDIT), 0, 32'hFFFF_FFFF, what);
      reg_expect(class_addr(c, CLS_GATE), 1, 32'h7D, what);
      reg_expect(class_addr(c, CLS_BUDGET), 32'h8000_0000, 32'h8000_0000, what);
    end
    for (int r = 0; r < 64; r += 21) begin
      reg_expect(ring_addr(r, RING_CTRL_OFS), 0, 32'hFFFF_FFFF, what);
      reg_expect(ring_addr(r, RING_STATE_OFS), 0, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic expect_status(bit write, bit [15:0] a, bit [31:0] d, bit [1:0] want, string what);
    bit [1:0] st;
    bit [31:0] rd;
    reg_access(write, a, d, st, rd);
    if (st != want)
      fail($sformatf("%s: %s of %h answered %0d, expected %0d", what, write ? "write" : "read", a, st, want));
  endtask

  task automatic test_ring();
    bit [31:0] d, d2;
    bit [1:0] st;
    int tag1, tag2, busy0, answers0;
    frame_t f, r1, r2;
    bit got1, got2;
    longint t0;
    read_id();
    u_dma.latency_min = 40;
    u_dma.latency_max = 60;
    start_adapter(12, 30);

    // Reset values, with the time base stopped
    wait_core(100);
    check_reset_values("reset values");

    // Unlisted addresses and read-only registers
    begin
      bit [15:0] unlisted[$];
      bit [15:0] ro[$];
      unlisted = '{16'h000B, 16'h000F, 16'h0015, 16'h001F, 16'h0028, 16'h00FF, 16'h0107, 16'h010F,
                   16'h0405, 16'h0407, 16'h05FD, 16'h0600, 16'h0FFF, 16'h1100, 16'h2000, 16'hFFFF};
      for (int c = num_classes; c < 8; c++) unlisted.push_back(class_addr(c, 0));
      foreach (unlisted[i]) begin
        expect_status(0, unlisted[i], 0, ST_ERROR, "unlisted read");
        expect_status(1, unlisted[i], 32'hFFFF_FFFF, ST_ERROR, "unlisted write");
      end
      ro = '{REG_ID, REG_STATUS, REG_INFLIGHT, REG_LAST_DONE, REG_TIME_HI, REG_ISSUED_LO, REG_ISSUED_HI,
             REG_ISSUED_BYTES_LO, REG_ISSUED_BYTES_HI, REG_DONE_COUNT, REG_FIT_FAIL_COUNT,
             REG_STALE_CPL_COUNT, REG_DMA_ERROR_COUNT, class_addr(0, CLS_CREDIT), class_addr(1, CLS_GATE),
             class_addr(num_classes - 1, CLS_BUDGET), ring_addr(5, RING_STATE_OFS)};
      foreach (ro[i]) expect_status(1, ro[i], 32'h5A5A_A5A5, ST_ERROR, "read-only write");
      for (bit [15:0] a = 16'h0020; a <= 16'h0027; a++) reg_expect(a, 0, 32'hFFFF_FFFF, "after refused writes");
      reg_expect(REG_INFLIGHT, 0, 32'hFFFF_FFFF, "after refused writes");
    end

    // Read and write back every field of the read-write registers
    begin
      bit [15:0] rw[$];
      rw = '{REG_CTRL, REG_CAUSE_EN, REG_EVENT_TAG, REG_LINK_RATE, REG_GUARD_NS, REG_SWAP_TIME_LO, REG_SWAP_TIME_HI};
      for (int c = 0; c < num_classes; c += num_classes - 1) begin
        rw.push_back(class_addr(c, CLS_IDLE));
        rw.push_back(class_addr(c, CLS_SEND));
        rw.push_back(class_addr(c, CLS_HI));
        rw.push_back(class_addr(c, CLS_LO));
      end
      foreach (rw[i]) begin
        reg_wr(rw[i], 32'hFFFF_FFFF);
        reg_rd(rw[i], d);
        reg_wr(rw[i], 32'h5A5A_A5A5 ^ 32'(i));
        reg_rd(rw[i], d);
      end
      reg_wr(REG_CTRL, 0);
      reg_wr(REG_CAUSE_EN, 0);
      reg_wr(REG_EVENT_TAG, 0);
      reg_wr(REG_LINK_RATE, 80);
      reg_wr(REG_GUARD_NS, 25);
      reg_wr(REG_SWAP_TIME_LO, 0);
      reg_wr(REG_SWAP_TIME_HI, 0);
      for (int c = 0; c < num_classes; c += num_classes - 1)
        for (int o = 0; o < 4; o++) reg_wr(class_addr(c, o), 0);
      foreach (mirror[a]) reg_expect(a, mirror[a], 32'hFFFF_FFFF, "after write-back");
    end

    // Ring context words and the shared staging register
    reg_wr(ring_addr(5, RING_BASE_LO), 32'h1111_2220);
    reg_wr(ring_addr(5, RING_BASE_HI), 32'h3333_4444);
    reg_expect(ring_addr(5, RING_BASE_LO), 32'h1111_2220, 32'hFFFF_FFFF, "word 0 of ring 5");
    reg_expect(ring_addr(5, RING_BASE_HI), 32'h3333_4444, 32'hFFFF_FFFF, "word 0 of ring 5");
    reg_wr(ring_addr(5, RING_BASE_LO), 32'h7777_8880);
    reg_expect(ring_addr(5, RING_BASE_LO), 32'h1111_2220, 32'hFFFF_FFFF, "staging write leaves word 0");
    reg_wr(ring_addr(9, RING_BASE_HI), 32'h9999_AAAA);
    reg_expect(ring_addr(9, RING_BASE_LO), 32'h7777_8880, 32'hFFFF_FFFF, "staging shared by rings");
    reg_expect(ring_addr(9, RING_BASE_HI), 32'h9999_AAAA, 32'hFFFF_FFFF, "word 0 of ring 9");
    reg_expect(ring_addr(5, RING_BASE_LO), 32'h1111_2220, 32'hFFFF_FFFF, "word 0 of ring 5 kept");
    reg_wr(ring_addr(5, RING_DOORBELL), 32'h0005_0012);
    reg_expect(ring_addr(5, RING_DOORBELL), 32'h0005_0012, 32'h000F_FFFF, "word 1 of ring 5");
    reg_expect(ring_addr(5, RING_STATE_OFS), 32'h0400_0000, 32'hFFFF_FFFF, "doorbell flag of a disabled ring");

    // Pending list, including entries of classes that do not exist
    for (int e = 0; e < 256; e += 17) reg_wr(list_addr(e), 32'h8000_0100 + 32'(e));
    reg_wr(list_addr(255), 32'hC000_0FFF);
    for (int e = 0; e < 256; e += 17) reg_rd(list_addr(e), d);
    reg_rd(list_addr(255), d);

    // Busy: a second request while the first is held
    busy0 = u_ring.busy_seen;
    u_ring.acquire();
    u_ring.send(0, REG_ID, 0, 1, tag1);
    u_ring.send(0, REG_TICK_NS, 0, 1, tag2);
    u_ring.wait_response(tag2, r2, got2);
    u_ring.wait_response(tag1, r1, got1);
    u_ring.release_lock();
    if (!got1 || r1.status != ST_OK || r1.data != ID_BASE + 32'(num_classes))
      fail($sformatf("busy: first request answered %0d with %h", r1.status, r1.data));
    if (!got2 || r2.status != ST_BUSY || u_ring.busy_seen != busy0 + 1)
      fail($sformatf("busy: second request answered %0d, busy answers %0d", r2.status, u_ring.busy_seen - busy0));

    // Second node, pass-through of every frame kind and hop count
    reg_wr(REG_EVENT_TAG, 32'h2A);
    u_ring.access_b(1, 16'h0042, 32'hCAFE_F00D, st, d);
    u_ring.access_b(0, 16'h0042, 0, st, d);
    if (st != ST_OK || d != 32'hCAFE_F00D) fail($sformatf("second node read %h status %0d", d, st));
    u_ring.access_b(0, 16'h0000, 0, st, d);
    if (d != 32'hB0DE_0000) fail($sformatf("second node read %h", d));
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 16; h += 5) begin
        f.valid = 1;
        f.kind = 2'(k);
        f.hop = 4'(h);
        f.tag = 6'(40 + h);
        f.addr = 16'h0003 + 16'(k * 16 + h);
        f.data = mix(k, h);
        f.status = (k == KIND_RESP) ? 2'(h & 3) : 2'd0;
        if ((k == KIND_READ || k == KIND_WRITE) && h < 2) f.hop = 4'(h + 2);
        u_ring.inject(f);
        u_ring.inject('0);
      end
    end
    u_ring.idle_edges(40);
    note($sformatf("ring: %0d frames passed through, %0d requests taken by the second node",
                   u_ring.passed_frames, u_ring.b_consumed));

    // Response ahead of an event when both wait for one slot
    enable_events(6'h2A);
    auto_clear = 0;
    u_ring.acquire();
    u_ring.send(0, REG_LINK_RATE, 0, 1, tag1);
    for (int i = 0; i < 80; i++) begin
      f.valid = 1;
      f.kind = KIND_EVENT;
      f.hop = 4'(i);
      f.tag = 6'(i);
      f.addr = 16'h0003;
      f.data = 32'h100 + 32'(i);
      f.status = 0;
      u_ring.inject(f);
    end
    u_ring.idle_edges(20);
    u_dma.inject_stale({1'b1, 6'd17, 2'd2});
    u_ring.wait_response(tag1, r1, got1);
    u_ring.release_lock();
    u_ring.idle_edges(20);
    if (!got1 || r1.data != 80)
      fail($sformatf("ordering: LINK_RATE read answered %0d with %h", r1.status, r1.data));
    if (!(u_ring.last_resp_edge < u_ring.last_event_edge))
      fail($sformatf("ordering: response left at edge %0d, event at edge %0d", u_ring.last_resp_edge, u_ring.last_event_edge));
    reg_expect(REG_CAUSE, 32'h4, 32'h7, "stale completion cause");
    clear_causes(3'b100);
    auto_clear = 1;
    reg_expect(REG_STALE_CPL_COUNT, 1, 32'hFFFF_FFFF, "stale completion count");

    // Paired halves of the 64-bit registers
    u_time.start();
    wait_core(400);
    reg_rd(REG_TIME_LO, d);
    wait_ns(600.0);
    reg_rd(REG_TIME_HI, d2);
    if (d2 != 0) fail($sformatf("TIME_HI reads %h after a TIME_LO read of %h", d2, d));
    read_time(t0);
    if (t0 < 400) fail($sformatf("core time %0d ns after the time base ran 1 us", t0));

    // Events: a burst of DMA errors and a swap within one ring cycle
    test_event_bursts();

    // A swap armed 2**32 ns ahead waits for its time
    read_time(t0);
    reg_wr(REG_SWAP_TIME_LO, t0[31:0]);
    reg_wr(REG_SWAP_TIME_HI, t0[63:32] + 1);
    reg_wr(REG_SWAP_CTRL, 1);
    wait_core(1500);
    reg_rd(REG_STATUS, d);
    if (!d[1] || d[2]) fail($sformatf("far swap: STATUS reads %h, armed and outside the window expected", d));
    reg_expect(REG_SWAP_CTRL, 1, 32'h1, "far swap still armed");
    reg_expect(REG_CAUSE, 0, 32'h1, "far swap not taken");

    // Short core resets around the release of a ring reset
    test_reset_overlap();

    // Core reset alone: requests answered with reset status
    answers0 = u_ring.reset_seen;
    fork
      core_reset_pulse(600);
      begin
        u_ring.idle_edges(12);
        for (int i = 0; i < 4; i++) begin
          u_ring.access(0, REG_TICK_NS, 0, st, d);
          if (st != ST_RESET) fail($sformatf("read in core reset answered %0d", st));
        end
      end
    join
    if (u_ring.reset_seen < answers0 + 4) fail("core reset: fewer reset answers than requests");
    wait_core(40);
    reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "after core reset");
    reg_expect(REG_EVENT_TAG, 0, 32'hFFFF_FFFF, "after core reset");
    reg_expect(ring_addr(5, RING_BASE_LO), 32'h1111_2220, 32'hFFFF_FFFF, "ring context kept through core reset");
    reg_expect(ring_addr(5, RING_DOORBELL), 32'h0005_0012, 32'h000F_FFFF, "ring context kept through core reset");
  endtask

  // A core reset of four cycles released every second core cycle from
  // 10 to 30 ns after rr_rst_n rises, while the ring reset passes its
  // synchronizer and tree. The event toggle stands at 1 before each
  // pair of resets, so a toggle cleared at the ring's release would show
  // as an event frame with no cause set.
  task automatic test_reset_overlap();
    bit [31:0] d;
    bit [1:0] st;
    int events0;
    auto_clear = 0;
    u_time.stop();
    for (int k = 0; k < 18; k += 2) begin
      st = ST_RESET;
      for (int i = 0; i < 40 && st != ST_OK; i++) u_ring.access(0, REG_ID, 0, st, d);
      reg_wr(REG_CAUSE_EN, 32'h4);
      events0 = u_ring.event_frames;
      u_dma.inject_stale({1'b0, 6'd44, 2'd0});
      for (int i = 0; i < 300 && u_ring.event_frames == events0; i++) @(posedge rr_clk);
      if (u_ring.event_frames != events0 + 1)
        fail($sformatf("reset overlap %0d: %0d event frames for one stale completion", k, u_ring.event_frames - events0));
      fork
        rr_reset_pulse(6);
        begin
          @(posedge rr_clk);
          #(70.0 + (k - 5) * core_period);
          core_reset_pulse(4);
        end
      join
      events0 = u_ring.event_frames;
      u_ring.idle_edges(20);
      if (u_ring.event_frames != events0)
        fail($sformatf("reset overlap %0d: event frame after a core reset released %0.1f ns after the ring reset, no cause set",
                       k, 10.0 + k * core_period));
    end
    u_time.start();
    auto_clear = 1;
  endtask

  // Bursts of DMA errors, stale completions and swaps close together
  task automatic test_event_bursts();
    longint t0;
    bit [31:0] d;
    int events0;
    enable_events(6'h2A);
    events0 = events_handled;
    u_dma.latency_min = 60;
    u_dma.latency_max = 60;
    for (int r = 10; r < 16; r++) begin
      u_dma.error_next[r] = 1;
      u_dma.hold[r] = 1;
      ring_setup(r, r % num_classes, 4, ring_base_for(r), 64, 64, 6);
    end
    wait_core(200);
    for (int r = 10; r < 16; r++) u_dma.hold[r] = 0;
    wait_core(400);
    for (int r = 10; r < 16; r++)
      reg_expect(ring_addr(r, RING_CTRL_OFS), 32'h100, 32'h101, "ring disabled by a DMA error");
    reg_expect(REG_DMA_ERROR_COUNT, 6, 32'hFFFF_FFFF, "DMA error burst");

    // A swap in the past, timed against a second burst
    for (int r = 16; r < 20; r++) begin
      u_dma.error_next[r] = 1;
      u_dma.hold[r] = 1;
      ring_setup(r, r % num_classes, 4, ring_base_for(r), 64, 64, 4);
    end
    for (int c = 0; c < num_classes; c++) reg_wr(list_addr(32 * c), 32'hC000_1000);
    wait_core(200);
    read_time(t0);
    reg_wr(REG_SWAP_TIME_LO, 32'(t0 - 100));
    reg_wr(REG_SWAP_TIME_HI, 0);
    fork
      reg_wr(REG_SWAP_CTRL, 1);
      begin
        u_ring.idle_edges(3);
        for (int r = 16; r < 20; r++) u_dma.hold[r] = 0;
      end
    join
    wait_core(600);
    reg_expect(REG_DMA_ERROR_COUNT, 10, 32'hFFFF_FFFF, "second DMA error burst");
    reg_expect(REG_SWAP_CTRL, 0, 32'h1, "swap in the past taken");
    reg_rd(REG_STATUS, d);
    if (!d[3] || d[1]) fail($sformatf("STATUS reads %h after the swap", d));
    wait_core(3000);
    if (events_handled == events0) fail("event bursts: no event frame");

    // Only STALE_CPL enabled: a DMA error sends no event, a stale completion does
    reg_wr(REG_CAUSE_EN, 32'h4);
    events0 = u_ring.event_frames;
    u_dma.error_next[20] = 1;
    ring_setup(20, 0, 4, ring_base_for(20), 64, 64, 2);
    wait_core(800);
    if (u_ring.event_frames != events0) fail("event bursts: an event for a cause that CAUSE_EN masks");
    u_dma.inject_stale({1'b1, 6'd21, 2'd1});
    wait_core(1500);
    if (u_ring.event_frames != events0 + 1) fail("event bursts: no event for the enabled stale cause");
    clear_causes(3'b111);
    reg_wr(REG_CAUSE_EN, 32'h7);
    for (int b = 0; b < 3; b++)
      if (cause_due[b] != NEVER) fail($sformatf("event bursts: cause %0d never reported", b));
    u_dma.latency_min = 40;
    u_dma.latency_max = 60;
  endtask

  // ================================================================
  // Resets of one domain
  // ================================================================

  // Make the number of accesses the core has answered odd, so that
  // both toggles of the crossing stand at 1.
  task automatic make_answers_odd();
    bit [31:0] d;
    if ((u_ring.core_answers & 1) == 0) reg_rd(REG_TICK_NS, d);
  endtask

  task automatic traffic_setup(int rings, int size_log2, int n);
    for (int r = 0; r < rings; r++) begin
      ring_setup(r, r % num_classes, size_log2, ring_base_for(r), 64, 1518, n);
      keep_posted[r] = 1;
    end
    poster_on = 1;
  endtask

  task automatic test_resets();
    bit [31:0] d;
    bit [1:0] st;
    longint t0, t1, base_ns, offset;
    int tag, events0, old0, stale0, ticks;
    frame_t f;
    bit got;
    read_id();
    u_dma.latency_min = 150;
    u_dma.latency_max = 250;
    u_dma.ready_percent = 90;
    start_adapter(8, 60);
    u_adapter.finish_old = 1;
    u_time.start();
    enable_events(6'h21);
    post_low = 24;
    post_batch = 24;
    traffic_setup(8, 6, 40);
    issue(1);
    wait_core(1500);

    // Core reset in mid-traffic, with an odd number of answers and an
    // odd number of events behind it, a ring enable as the last access,
    // descriptors in the adapter and completions in the DMA engine
    u_dma.inject_stale({1'b0, 6'd40, 2'd1});
    wait_core(1500);
    if ((events_handled & 1) == 0) begin
      u_dma.inject_stale({1'b0, 6'd41, 2'd1});
      wait_core(1500);
    end
    if ((events_handled & 1) == 0) fail("resets: could not make the event count odd");
    poster_on = 0;
    auto_clear = 0;
    wait_core(200);
    ring_setup(20, 0, 6, ring_base_for(20), 64, 64, 0);
    ring_disable(20);
    if (u_ring.core_answers & 1) reg_rd(REG_TICK_NS, d);
    reg_wr(ring_addr(20, RING_CTRL_OFS), 32'h1 | 32'(!ring_gen_used[20]) << 4);
    if ((u_ring.core_answers & 1) == 0) fail("resets: even number of answers before the core reset");
    if (u_adapter.entries.size() == 0 || u_dma.outstanding_all() == 0)
      fail($sformatf("resets: core reset with %0d adapter entries and %0d completions outstanding",
                     u_adapter.entries.size(), u_dma.outstanding_all()));
    note($sformatf("resets: core reset with %0d adapter entries, %0d completions outstanding, %0d answers, %0d events",
                   u_adapter.entries.size(), u_dma.outstanding_all(), u_ring.core_answers, events_handled));
    old0 = u_adapter.old_reports;
    stale0 = u_dma.stale_taken;
    fork
      core_reset_pulse(200);
      begin
        u_ring.idle_edges(10);
        u_ring.access(0, REG_CTRL, 0, st, d);
        if (st != ST_RESET) fail($sformatf("resets: read in core reset answered %0d", st));
      end
    join

    // First access after the reset, repeated until the core answers
    st = ST_RESET;
    for (int i = 0; i < 40 && st == ST_RESET; i++) begin
      u_ring.access(0, ring_addr(20, RING_CTRL_OFS), 0, st, d);
      if (st == ST_OK && d != 0)
        fail($sformatf("resets: RING_CTRL of ring 20 reads %h after core reset, the enable came back", d));
      if (st != ST_OK && st != ST_RESET) fail($sformatf("resets: read after core reset answered %0d", st));
    end
    wait_core(600);
    if (u_adapter.old_reports == old0) fail("resets: adapter had no report from before the reset to send");
    reg_rd(REG_STATUS, d);
    if (d[13:8] != 8 || !d[5] || !d[4])
      fail($sformatf("resets: STATUS reads %h after core reset, 8 credits and CREDIT_SEEN expected", d));
    reg_expect(REG_INFLIGHT, 0, 32'hFFFF_FFFF, "reports from before the core reset are ignored");
    reg_expect(REG_DONE_COUNT, 0, 32'hFFFF_FFFF, "reports from before the core reset are ignored");
    reg_expect(REG_LAST_DONE, 0, 32'hFFFF_FFFF, "reports from before the core reset are ignored");
    reg_expect(REG_CAUSE_EN, 0, 32'hFFFF_FFFF, "after core reset");
    auto_clear = 1;

    // Traffic again, with GEN flipped, while old completions drain as stale
    enable_events(6'h21);
    post_low = 24;
    traffic_setup(8, 6, 40);
    issue(1);
    wait_core(2000);
    if (u_dma.stale_taken == stale0) fail("resets: no completion from before the core reset came back");

    // Ring reset alone: an event pending and a request held, then an
    // access in the first cycle the node takes frames again
    auto_clear = 0;
    make_answers_odd();
    events0 = u_ring.event_frames;
    u_ring.acquire();
    u_ring.send(0, REG_ID, 0, 1, tag);
    u_ring.idle_edges(5);
    u_dma.inject_stale({1'b1, 6'd42, 2'd3});
    rr_reset_pulse(8);
    begin
      int tag2;
      frame_t f2;
      bit got2;
      u_ring.send(0, REG_EVENT_TAG, 0, 1, tag2);
      u_ring.wait_response(tag2, f2, got2);
      if (!got2 || f2.status != ST_OK || f2.data != 32'h21)
        fail($sformatf("resets: first access after the ring reset answered %0d with %h", f2.status, f2.data));
    end
    u_ring.host_wait_edges = 30;
    u_ring.wait_response(tag, f, got);
    u_ring.host_wait_edges = 4000;
    if (got) fail($sformatf("resets: request dropped by the ring reset was answered: status %0d", f.status));
    u_ring.release_lock();
    wait_core(1500);
    if (!cause_model[CAUSE_STALE_CPL]) fail("resets: stale cause not set");
    if (u_ring.event_frames == events0) fail("resets: the event of a cause set across the ring reset was lost");
    clear_causes(cause_model & cause_en);
    auto_clear = 1;

    // Ring reset with a cause set and its event long gone: one new event
    auto_clear = 0;
    u_dma.inject_stale({1'b1, 6'd43, 2'd3});
    wait_core(1500);
    events0 = u_ring.event_frames;
    u_ring.acquire();
    rr_reset_pulse(6);
    u_ring.release_lock();
    reg_rd(REG_TICK_NS, d);
    wait_core(1500);
    if (u_ring.event_frames != events0 + 1)
      fail($sformatf("resets: %0d events after a ring reset with one cause set, one expected", u_ring.event_frames - events0));
    clear_causes(cause_model & cause_en);
    auto_clear = 1;

    // Time-base reset at each Gray count value. The ticks ran across the
    // core reset, so the model may be one tick off from there on.
    u_time.stop();
    wait_core(20);
    reg_rd(REG_TIME_LO, d);
    base_ns = tick_core_ns.size() ? tick_core_ns[$] : 0;
    offset = longint'(d) - base_ns;
    if (offset < -4 * tick_ns || offset > 4 * tick_ns)
      fail($sformatf("resets: core time %0d ns, model %0d ns", d, base_ns));
    for (int v = 0; v < 16; v++) begin
      ticks = (v - u_time.tb_steps) & 15;
      if (ticks > 0) u_time.pulse(ticks);
      if ((u_time.tb_steps & 15) != v) fail($sformatf("resets: time base at step %0d, %0d wanted", u_time.tb_steps, v));
      reg_rd(REG_TIME_LO, d);
      t0 = d;
      base_ns = tick_core_ns.size() ? tick_core_ns[$] : 0;
      if (t0 != base_ns + offset) fail($sformatf("resets: core time %0d ns before time-base reset, model %0d", t0, base_ns + offset));
      fork
        tb_reset_pulse(24);
        begin
          repeat (8) @(posedge tb_clk);
          reg_rd(REG_STATUS, d);
          if (d[0]) fail($sformatf("resets: TIME_RUNNING still 1 in time-base reset at count %0d", v));
        end
      join
      repeat (12) @(posedge tb_clk);
      reg_rd(REG_TIME_LO, d);
      t1 = d;
      if (t1 != t0) fail($sformatf("resets: time-base reset at count %0d moved core time from %0d to %0d ns", v, t0, t1));
      u_time.pulse(3);
      reg_rd(REG_TIME_LO, d);
      t1 = d;
      if (t1 != t0 + 3 * tick_ns)
        fail($sformatf("resets: three ticks after a time-base reset at count %0d gave %0d ns, %0d expected",
                       v, t1 - t0, 3 * tick_ns));
    end

    // Ticks running into the end of a time-base reset
    read_time(t0);
    u_time.start();
    tb_reset_pulse(10);
    repeat (20) @(posedge tb_clk);
    u_time.stop();
    read_time(t1);
    if (t1 - t0 > 24 * tick_ns || t1 - t0 < 8 * tick_ns)
      fail($sformatf("resets: %0d ns after a time-base reset with ticks running, 8 to 24 ticks expected", t1 - t0));
    u_time.start();

    // Settle and compare the counters
    poster_on = 0;
    issue(0);
    wait_dma_idle(4000);
    wait_adapter_idle(4000);
    check_counters("resets");
  endtask

  // ================================================================
  // DMA engine cases
  // ================================================================

  task automatic wait_ring_drained(int r, int limit);
    int n;
    n = 0;
    while ((expect_q[r].size() > 0 || ring_avail(r, ring_tail[r]) > 0) && n < limit) begin
      wait_core(16);
      n += 16;
    end
  endtask

  task automatic test_dma();
    longint c0, n0, count;
    int stale0, rate, ring_a;
    int order_rings[8] = '{15, 19, 24, 33, 38, 46, 58, 62};
    real bound;
    read_id();
    u_dma.latency_min = 40;
    u_dma.latency_max = 300;
    u_dma.ready_percent = 70;
    u_dma.gap_percent = 10;
    u_dma.patience = 2000;
    start_adapter(16, 30);
    u_time.start();
    enable_events(6'h0D);

    // Small rings, so requests of one at the last index come often, and
    // completions that overtake each other
    for (int r = 0; r < 8; r++) begin
      ring_setup(r, r % num_classes, 3, ring_base_for(r), 64, 512, 6);
      keep_posted[r] = 1;
    end
    post_low = 5;
    post_batch = 5;
    poster_on = 1;
    u_sb.arb_checks = 1;
    issue(1);
    wait_core(4000);
    if (u_dma.requests_end == 0) fail("dma: no request of one at a ring end");
    report_prefetch("small rings");

    // An erroneous completion disables its ring, later ones are stale
    u_dma.error_next[3] = 1;
    wait_core(1500);
    reg_expect(ring_addr(3, RING_CTRL_OFS), 32'h100, 32'h301, "ring 3 after a DMA error");
    keep_posted[3] = 0;
    wait_core(800);
    ring_setup(3, 3 % num_classes, 3, ring_base_for(3), 64, 512, 6);
    keep_posted[3] = 1;
    wait_core(1500);

    // Stale completions of every kind: wrong GEN, disabled ring, slots
    // that are free, and a second completion for slots already valid
    stale0 = exp_stale;
    u_dma.inject_stale({!ring_gen[1], 6'd1, 2'd0});
    u_dma.inject_stale({1'b0, 6'd30, 2'd0});
    u_dma.inject_stale({1'b1, 6'd31, 2'd2});
    ring_setup(12, num_classes - 1, 4, ring_base_for(12), 64, 64, 4);
    wait_ring_drained(12, 2000);
    wait_core(100);
    for (int s = 0; s < 4; s++) u_dma.inject_stale({ring_gen[12], 6'd12, 2'(s)});
    u_dma.hold[13] = 1;
    ring_setup(13, 0, 4, ring_base_for(13), 64, 64, 2);
    issue(0);
    u_dma.hold[13] = 0;
    wait_core(600);
    u_dma.inject_stale({ring_gen[13], 6'd13, 2'd0});
    wait_core(300);
    issue(1);
    wait_core(600);
    if (exp_stale - stale0 != 8) fail($sformatf("dma: %0d stale completions in the model, 8 injected", exp_stale - stale0));
    reg_expect(REG_STALE_CPL_COUNT, 32'(exp_stale), 32'hFFFF_FFFF, "stale completions");
    reg_expect(REG_DMA_ERROR_COUNT, 32'(exp_dma_error), 32'hFFFF_FFFF, "DMA errors");

    // Doorbell in each cycle of a fetch
    stop_posting();
    for (int r = 0; r < 8; r++) begin
      keep_posted[r] = 0;
      wait_ring_drained(r, 4000);
    end
    test_doorbell_sweep();

    // Requests for two whenever two are free
    ring_a = 41;
    u_dma.latency_min = 60;
    u_dma.latency_max = 60;
    u_dma.ready_percent = 100;
    u_dma.gap_percent = 0;
    n0 = u_dma.requests_two;
    issue(0);
    ring_setup(ring_a, 0, 6, ring_base_for(ring_a), 64, 64, 20);
    wait_core(400);
    if (u_dma.requests_two - n0 != 2)
      fail($sformatf("dma: ring with 20 posted and four free slots made %0d requests for two, 2 expected",
                     u_dma.requests_two - n0));
    check_ring_state(ring_a, "prefetch of a fresh ring");
    issue(1);
    wait_ring_drained(ring_a, 4000);

    // Fetch round robin (interface, section 4.2). With the requests held,
    // rings 10 and 11 fill the fetch pipeline first, so no ring of the
    // eight below is chosen before all eight are candidates. Each stays
    // a candidate until its four slots are requested, so their 16
    // requests must go to them in turn, twice round.
    issue(0);
    u_dma.ready_percent = 0;
    u_dma.patience = 1000000;
    ring_setup(10, 0, 6, ring_base_for(10), 64, 64, 8);
    ring_setup(11, 0, 6, ring_base_for(11), 64, 64, 8);
    foreach (order_rings[i]) u_dma.order_set[order_rings[i]] = 1;
    u_dma.order_last = -1;
    u_dma.order_checked = 0;
    u_dma.order_on = 1;
    foreach (order_rings[i])
      ring_setup(order_rings[i], i % num_classes, 6, ring_base_for(order_rings[i]), 64, 64, 8);
    wait_core(200);
    u_dma.ready_percent = 100;
    wait_core(600);
    u_dma.order_on = 0;
    u_dma.patience = 2000;
    if (u_dma.order_checked != 15)
      fail($sformatf("dma: round-robin check saw %0d turns among eight rings, 15 expected", u_dma.order_checked));
    note($sformatf("dma: fetch round robin held over %0d turns among eight rings", u_dma.order_checked));
    issue(1);
    wait_ring_drained(10, 4000);
    wait_ring_drained(11, 4000);
    foreach (order_rings[i]) wait_ring_drained(order_rings[i], 4000);
    ring_disable(10);
    ring_disable(11);
    foreach (order_rings[i]) ring_disable(order_rings[i]);

    // Rate of a few rings at a fixed round trip
    u_dma.latency_min = 100;
    u_dma.latency_max = 100;
    for (int r = 50; r < 54; r++) begin
      ring_setup(r, num_classes - 1, 9, ring_base_for(r), 64, 64, 400);
    end
    wait_core(1000);
    c0 = cyc;
    n0 = u_sb.txd_total;
    wait_core(3000);
    count = u_sb.txd_total - n0;
    rate = floor_rate(count, cyc - c0);
    bound = 4.0 * 4.0 / 110.0 * real'(cyc - c0);
    note($sformatf("dma: four rings at a round trip of 100 cycles gave %0d descriptors in %0d cycles (%0d M/s), 4 x 4 / (L + 10) gives %0.0f",
                   count, cyc - c0, rate, bound));
    if (real'(count) < 0.8 * bound || real'(count) > 4.0 * 4.0 / 100.0 * real'(cyc - c0) + 16.0)
      fail($sformatf("dma: four rings gave %0d descriptors, %0.0f expected from the round trip", count, bound));
    for (int r = 50; r < 54; r++) ring_disable(r);

    issue(0);
    wait_dma_idle(4000);
    wait_adapter_idle(4000);
    check_counters("dma");
  endtask

  // The doorbell write lands before, during and after the fetch that an
  // issue starts, in steps of one core cycle. A lost doorbell leaves a
  // posted descriptor and a free slot with no request.
  task automatic test_doorbell_sweep();
    int r, tag;
    frame_t f;
    bit got;
    r = 40;
    u_dma.latency_min = 20;
    u_dma.latency_max = 20;
    u_dma.ready_percent = 100;
    u_dma.gap_percent = 0;

    // Hold every adapter entry, so that each released report is one pick:
    // sixteen descriptors fill the adapter, four the slots, one is left
    wait_adapter_idle(4000);
    u_adapter.allow = 0;
    ring_setup(r, num_classes - 1, 5, ring_base_for(r), 64, 64, 21);
    wait_core(1500);
    if (u_adapter.entries.size() != u_adapter.capacity)
      fail($sformatf("doorbell sweep: adapter holds %0d of %0d entries", u_adapter.entries.size(), u_adapter.capacity));
    for (int k = 0; k < 61; k++) begin
      if (free_slots(r) != 0 || ring_avail(r, ring_tail[r]) != 1)
        fail($sformatf("doorbell sweep: ring %0d has %0d free slots and %0d posted before step %0d",
                       r, free_slots(r), ring_avail(r, ring_tail[r]), k));
      u_ring.acquire();
      host_mem[ring_base[r] + 64'(16 * ring_tail[r])] = make_desc(r, ring_seq[r]++, 64);
      write_sent(1, ring_addr(r, RING_DOORBELL), {12'h0, 4'(ring_size_log2[r]), 16'((ring_tail[r] + 1) & 31)});
      u_ring.send(1, ring_addr(r, RING_DOORBELL), {12'h0, 4'(ring_size_log2[r]), 16'(ring_tail[r])}, 1, tag);
      wait_core(k);
      u_adapter.allow = 1;
      u_ring.wait_response(tag, f, got);
      u_ring.release_lock();
      if (!got || f.status != ST_OK) fail("doorbell sweep: doorbell write not answered");
      ring_tail_ack[r] = ring_tail[r];
      ring_db_ack[r] = cyc;
      wait_core(60);
      u_adapter.allow = 1;
      wait_core(100);
      if (ring_avail(r, ring_tail[r]) != 0)
        fail($sformatf("doorbell sweep: doorbell sent %0d cycles before the issue left %0d descriptors unfetched",
                       k, ring_avail(r, ring_tail[r])));
      post(r, 1);
    end
    u_adapter.allow = -1;
    wait_ring_drained(r, 2000);
    ring_disable(r);
  endtask

  // ================================================================
  // Gate lists and swaps
  // ================================================================

  function automatic bit [31:0] entry(bit open, bit last, int ns);
    return {open, last, 30'(ns)};
  endfunction

  task automatic wait_core_time(longint at);
    while (core_ns_late($realtime) < at && !finished) wait_core(2);
  endtask

  // Write the pending entries of one class where they differ
  task automatic write_class_list(int c, bit [31:0] e[$]);
    foreach (e[k]) begin
      if (!pend_known[32 * c + k] || pend_list[32 * c + k] != e[k]) reg_wr(list_addr(32 * c + k), e[k]);
    end
  endtask

  task automatic close_class_list(int c);
    bit [31:0] e[$];
    e = '{entry(0, 1, 1000000)};
    write_class_list(c, e);
  endtask

  task automatic arm_swap(longint at);
    reg_wr(REG_SWAP_TIME_LO, at[31:0]);
    reg_wr(REG_SWAP_TIME_HI, at[63:32]);
    reg_wr(REG_SWAP_CTRL, 1);
  endtask

  task automatic wait_swap(int limit);
    int n;
    n = 0;
    while (swap_armed && n < limit) begin
      wait_core(8);
      n += 8;
    end
    if (swap_armed) fail("swap: armed swap never took place");
  endtask

  function automatic longint swap_time_last();
    return swaps.size() ? swaps[$].start : 0;
  endfunction

  task automatic swap_after(longint delta);
    longint t;
    read_time(t);
    arm_swap(t + delta);
    wait_swap(40000);
    note($sformatf("swap at %0d ns", t + delta));
  endtask

  // Every open window of class c between two core times got an issue
  task automatic check_windows(int c, longint from, longint upto, string what);
    bit o, no;
    longint ce, ne, t;
    int idx, windows, missed;
    windows = 0;
    missed = 0;
    t = from;
    while (t < upto) begin
      gate_at(c, t, o, ce, no, ne, idx);
      if (ce < upto && o && ce - t >= 2 * tick_ns) begin
        bit seen;
        seen = 0;
        foreach (u_sb.issue_log[i])
          if (u_sb.issue_log[i].cls == c && u_sb.issue_log[i].late >= t && u_sb.issue_log[i].early < ce) seen = 1;
        windows++;
        if (!seen) begin
          missed++;
          if (missed <= 3) fail($sformatf("%s: class %0d open from %0d to %0d ns with no issue", what, c, t, ce));
        end
      end
      t = ce;
    end
    note($sformatf("%s: class %0d had %0d open windows, %0d without an issue", what, c, windows, missed));
    if (windows == 0) fail($sformatf("%s: class %0d had no open window", what, c));
  endtask

  // Intervals off the tick, no two alike, entries 2 and 5 closed
  function automatic bit [31:0] catch_up_entry(int k);
    int ns[6] = '{131, 257, 149, 343, 121, 293};
    return entry(k % 3 != 2, k == 5, ns[k]);
  endfunction

  // GATE_STATUS and BUDGET of class c against the model, exact because
  // the ticks are stopped
  task automatic check_gate_exact(int c, string what);
    bit [31:0] d;
    bit open, next_open;
    longint now, cur_end, next_end, close, budget;
    int index;
    now = core_ns_late($realtime);
    gate_at(c, now, open, cur_end, next_open, next_end, index);
    reg_rd(class_addr(c, CLS_GATE), d);
    if (d[6:2] != index || d[0] != open)
      fail($sformatf("%s: class %0d GATE_STATUS reads %h at %0d ns, entry %0d with OPEN %0d expected",
                     what, c, d, now, index, open));
    close = next_open ? next_end : cur_end;
    budget = open ? (close - now - guard_ns) * link_rate / 16 : 0;
    if (budget < 0) budget = 0;
    reg_rd(class_addr(c, CLS_BUDGET), d);
    if (d[31] || d[19:0] != budget)
      fail($sformatf("%s: class %0d BUDGET reads %h at %0d ns, %0d bytes expected for a close at %0d ns",
                     what, c, d, now, budget, close));
  endtask

  // Each class alone runs a list whose SWAP_TIME lies about four periods
  // in the past, so it moves as fast as its next entries arrive until it
  // reaches the entry of the current time. Core time stands still
  // between the counted ticks.
  task automatic catch_up_lists();
    bit [31:0] e[$];
    e = {};
    for (int k = 0; k < 6; k++) e.push_back(catch_up_entry(k));

    // Entry 6 follows LAST and never runs. A class that reaches it
    // stays closed for 1 ms.
    e.push_back(entry(0, 1, 1000000));
    u_time.stop();
    for (int c = 0; c < num_classes; c++) begin
      for (int other = 0; other < num_classes; other++) if (other != c) close_class_list(other);
      write_class_list(c, e);
      arm_swap(core_ns_late($realtime) - 5400 - 40 * c);
      wait_swap(2000);

      // Four cycles an entry, some 120 ns in all
      wait_ns(400.0);
      check_gate_exact(c, "swap in the past");
      u_time.pulse(15);
      wait_core(32);
      check_gate_exact(c, "swap in the past");
    end
    u_time.start();
    note($sformatf("swap in the past: %0d classes caught up, each checked at two core times", num_classes));
  endtask

  task automatic test_swap();
    bit [31:0] e[$];
    bit [31:0] d;
    bit [1:0] st;
    longint t, s_time, t_end;
    int busy, ok, windows, c5, r5, fit0, n0, top;
    read_id();
    top = num_classes - 1;
    c5 = (num_classes > 5) ? 5 : num_classes - 2;
    u_dma.latency_min = 40;
    u_dma.latency_max = 60;
    start_adapter(16, 12);
    for (int c = 0; c < 8; c++) class_fit_free[c] = 0;
    u_sb.gate_checks = 1;
    u_sb.log_on = 1;
    u_time.start();
    enable_events(6'h33);

    // Two rings a class with short packets
    for (int c = 0; c < num_classes; c++) begin
      for (int k = 0; k < 2; k++) begin
        ring_setup(2 * c + k, c, 8, ring_base_for(2 * c + k), 16, 16, 200);
        keep_posted[2 * c + k] = 1;
      end
    end
    post_low = 100;
    post_batch = 100;
    poster_on = 1;
    reg_wr(REG_LINK_RATE, 255);
    reg_wr(REG_GUARD_NS, 0);

    // Ticks sixteen tb_clk cycles apart, so that the three-tick swap
    // window is long enough for several register writes
    u_time.spacing = 16;

    // After two ticks with every gate closed, the classes open in turn
    // for two ticks each. Issue starts in those first two ticks.
    for (int c = 0; c < num_classes; c++) begin
      e = {};
      e.push_back(entry(0, 0, 2 * 8 * (c + 1)));
      e.push_back(entry(1, c == num_classes - 1, 2 * 8));
      if (c < num_classes - 1) e.push_back(entry(0, 1, 2 * 8 * (num_classes - 1 - c)));
      write_class_list(c, e);
    end

    // Arm, then keep writing the pending list through the swap window
    read_time(t);
    s_time = t + 8 * 24;
    arm_swap(s_time);
    reg_rd(REG_STATUS, d);
    if (!d[1] || d[3]) fail($sformatf("swap: STATUS reads %h while armed", d));
    reg_expect(REG_SWAP_CTRL, 1, 32'hFFFF_FFFF, "swap armed");
    reg_wr_st(REG_SWAP_TIME_LO, 32'(s_time + 64), st);
    if (st != ST_BUSY) fail($sformatf("swap: SWAP_TIME_LO write while armed answered %0d", st));
    reg_wr_st(REG_SWAP_CTRL, 1, st);
    if (st != ST_BUSY) fail($sformatf("swap: SWAP_CTRL write while armed answered %0d", st));
    busy = 0;
    ok = 0;
    windows = 0;
    while (swap_armed && !finished) begin
      longint sent_ns, done_ns;
      sent_ns = core_ns_at($realtime - 6.0 * core_period);
      reg_rd(REG_STATUS, d);
      done_ns = core_ns_late($realtime);
      if (swap_armed && sent_ns >= s_time - 3 * 8 && done_ns < s_time) begin
        windows++;
        if (!d[2]) fail($sformatf("swap: STATUS reads %h between %0d and %0d ns, SWAP_WINDOW expected", d, sent_ns, done_ns));
      end
      if (done_ns < s_time - 4 * 8 && d[2])
        fail($sformatf("swap: STATUS reads %h at %0d ns, before the window", d, done_ns));
      sent_ns = core_ns_early($realtime);
      reg_wr_st(list_addr(32 * top + 5), 32'h0000_0040, st);
      done_ns = core_ns_late($realtime);
      if (st == ST_BUSY) begin
        busy++;
        if (done_ns < s_time - 3 * 8)
          fail($sformatf("swap: pending write answered busy by %0d ns, the window opens at %0d ns",
                         done_ns, s_time - 3 * 8));
      end else begin
        ok++;
        if (sent_ns >= s_time - 2 * 8 && done_ns < s_time)
          fail($sformatf("swap: pending write from %0d to %0d ns answered normally, window %0d to %0d ns",
                         sent_ns, done_ns, s_time - 3 * 8, s_time));
      end
    end
    issue(1);
    if (busy == 0) fail("swap: no pending-list write was answered busy in the swap window");
    note($sformatf("swap: %0d pending writes answered busy and %0d answered normally, %0d STATUS reads in the window",
                   busy, ok, windows));
    reg_rd(REG_STATUS, d);
    if (d[1] || !d[3]) fail($sformatf("swap: STATUS reads %h after the swap", d));
    wait_ns(5000.0);
    read_time(t_end);
    for (int c = 0; c < num_classes; c++) check_windows(c, s_time, t_end - 16, "two-tick windows");
    u_time.spacing = 1;

    // A long list of intervals that do not fall on ticks
    reg_wr(REG_GUARD_NS, 25);
    e = {};
    for (int k = 0; k < 32; k++) e.push_back(entry(k % 2 == 0, k == 31, (k % 2 == 0) ? 101 + k : 99 - k));
    write_class_list(top, e);
    for (int c = 0; c < top; c++) close_class_list(c);
    read_time(t);
    s_time = t + 800;
    arm_swap(s_time);
    wait_swap(20000);
    wait_ns(2.0 * 3200.0);
    read_time(t_end);
    check_windows(top, s_time, t_end - 200, "long list");
    for (int k = 0; k < 4; k++) begin
      longint a, b;
      bit o, no;
      longint ce, ne;
      int i1, i2;
      a = core_ns_late($realtime);
      reg_rd(class_addr(top, CLS_GATE), d);
      b = core_ns_late($realtime);
      gate_at(top, a - 40, o, ce, no, ne, i1);
      gate_at(top, b, o, ce, no, ne, i2);
      if (!((i1 <= i2) ? (d[6:2] >= i1 && d[6:2] <= i2) : (d[6:2] >= i1 || d[6:2] <= i2)))
        fail($sformatf("long list: GATE_STATUS entry %0d, model entry %0d to %0d", d[6:2], i1, i2));
      if (d[0] != (d[6:2] % 2 == 0))
        fail($sformatf("long list: GATE_STATUS reads %h, entry %0d is %s", d, d[6:2], d[6:2] % 2 ? string'("closed") : string'("open")));
      a = core_ns_early($realtime);
      reg_rd(class_addr(top, CLS_BUDGET), d);
      b = budget_max(top, a, core_ns_late($realtime), swap_armed, swap_time);
      if (d[31] || (b >= 0 && d[19:0] > b))
        fail($sformatf("long list: BUDGET reads %h, at most %0d bytes expected", d, b));
    end

    // S2: a swap armed 200 ns ahead whose new list
    // closes class c5, with 10 us left in the running entry
    reg_wr(REG_LINK_RATE, 80);
    stop_posting();
    r5 = 2 * c5;
    ring_disable(r5);
    ring_disable(r5 + 1);
    e = '{entry(1, 0, 10800), entry(0, 1, 20000)};
    write_class_list(c5, e);
    for (int c = 0; c < num_classes; c++) if (c != c5) close_class_list(c);
    swap_after(800);
    e = '{entry(0, 0, 1000), entry(1, 1, 100000)};
    write_class_list(c5, e);
    u_dma.hold[r5] = 1;
    ring_setup(r5, c5, 6, ring_base_for(r5), 1500, 1500, 1);
    wait_core(200);
    reg_rd(REG_FIT_FAIL_COUNT, d);
    fit0 = d;
    n0 = u_sb.cls_count[c5];
    read_time(t);
    s_time = t + 900;
    reg_wr(REG_SWAP_TIME_LO, s_time[31:0]);
    reg_wr(REG_SWAP_TIME_HI, s_time[63:32]);
    wait_core_time(s_time - 300);
    reg_wr(REG_SWAP_CTRL, 1);
    u_dma.hold[r5] = 0;
    wait_swap(4000);
    if (u_sb.cls_count[c5] != n0) fail("S2: the 1500-byte head left before the swap");
    reg_rd(REG_FIT_FAIL_COUNT, d);
    if (d == fit0) fail("S2: no failed fit check while the swap was armed");
    wait_ns(1300.0);
    if (u_sb.cls_count[c5] != n0 + 1) fail("S2: the 1500-byte head did not leave once its class opened");
    foreach (u_sb.issue_log[i]) begin
      if (u_sb.issue_log[i].ring == r5 && u_sb.issue_log[i].bytes == 1500 && u_sb.issue_log[i].late < s_time + 1000)
        fail($sformatf("S2: the 1500-byte head was picked at %0d ns, its class opens at %0d ns",
                       u_sb.issue_log[i].late, s_time + 1000));
    end

    // O5: open 100, closed 100, open 100 ns, and a 300 ns packet
    e = '{entry(1, 0, 100), entry(0, 0, 100), entry(1, 1, 100)};
    write_class_list(c5, e);
    swap_after(800);
    reg_rd(REG_FIT_FAIL_COUNT, d);
    fit0 = d;
    n0 = u_sb.cls_count[c5];
    post_length(r5, 1500);
    wait_ns(3000.0);
    if (u_sb.cls_count[c5] != n0) fail("O5: a 300 ns packet left in a list with 200 ns open at most");
    reg_rd(REG_FIT_FAIL_COUNT, d);
    if (d - fit0 < 10) fail($sformatf("O5: %0d failed fit checks in 3 us, the blocked ring was not tested at each entry", d - fit0));

    // An always-open list of one 200 ns entry. A head that arrives late in
    // an entry does not fit, and must be tried again at the next entry.
    e = '{entry(1, 1, 200)};
    write_class_list(c5, e);
    ring_disable(r5);
    wait_core(100);
    u_dma.hold[r5] = 1;
    ring_setup(r5, c5, 6, ring_base_for(r5), 1500, 1500, 1);
    swap_after(800);
    reg_rd(REG_FIT_FAIL_COUNT, d);
    fit0 = d;
    n0 = u_sb.cls_count[c5];
    while (!(((core_ns_late($realtime) - swap_time_last()) % 200) inside {[120:150]})) wait_core(1);
    u_dma.hold[r5] = 0;
    wait_ns(700.0);
    if (u_sb.cls_count[c5] != n0 + 1) fail("O5: a blocked packet did not leave in an always-open list");
    reg_rd(REG_FIT_FAIL_COUNT, d);
    if (d == fit0) fail("O5: the late head was not blocked");
    foreach (u_sb.issue_log[i]) begin
      if (u_sb.issue_log[i].ring == r5 && u_sb.issue_log[i].cycle > cyc - 800
          && (u_sb.issue_log[i].late - swap_time_last()) % 200 > 100)
        fail($sformatf("O5: the blocked packet left %0d ns into its entry", (u_sb.issue_log[i].late - swap_time_last()) % 200));
    end

    poster_on = 0;
    issue(0);
    wait_dma_idle(4000);
    wait_adapter_idle(4000);
    check_counters("swap");
    catch_up_lists();
  endtask

  // ================================================================
  // Fit before close, packet done and adapter credits
  // ================================================================

  task automatic test_fit();
    bit [31:0] e[$];
    bit [31:0] d;
    longint t, s_time, close, n0, last_done;
    int top, fit0, lat_max, phase_seen[2], rb;
    int xr[3];
    read_id();
    top = num_classes - 1;
    u_dma.latency_min = 30;
    u_dma.latency_max = 50;
    u_time.start();
    enable_events(6'h07);
    u_sb.gate_checks = 1;
    u_sb.log_on = 1;
    u_sb.arb_checks = 1;

    // O9 and O13: one adapter credit, two rings of the top class
    start_adapter(1, 20);
    for (int r = 0; r < 2; r++) begin
      ring_setup(r, top, 6, ring_base_for(r), 64, 64, 60);
      keep_posted[r] = 1;
    end
    poster_on = 1;
    issue(1);
    wait_core(300);
    lat_max = 0;
    phase_seen = '{0, 0};
    for (int k = 0; k < 40; k++) begin
      longint done_at, txd_at;
      u_adapter.latency = 20 + k % 2;
      n0 = u_sb.txd_total;
      done_at = u_adapter.last_done_cycle;
      while (u_adapter.last_done_cycle == done_at && !finished) wait_core(1);
      done_at = u_adapter.last_done_cycle;
      while (u_sb.txd_total == n0 && !finished && cyc - done_at <= 40) wait_core(1);
      txd_at = u_sb.last_txd;
      if (u_sb.txd_total == n0 || txd_at - done_at > 10)
        fail($sformatf("O13: descriptor %0d cycles after the packet-done report that returned the only credit",
                       txd_at - done_at));
      if (txd_at - done_at > lat_max) lat_max = txd_at - done_at;
      phase_seen[(done_at - u_sb.parity) & 1]++;
    end
    note($sformatf("O13: report to descriptor at most %0d cycles, %0d and %0d reports in the two pick phases",
                   lat_max, phase_seen[0], phase_seen[1]));
    if (phase_seen[0] < 5 || phase_seen[1] < 5) fail("O13: reports did not cover both phases of the pick cadence");
    if (u_adapter.occupancy_max > 1) fail("O9: the adapter held more than its one entry");
    if (u_sb.cls_count[top] < 30) fail("O9: two eligible rings with one credit issued too little");
    stop_posting();
    keep_posted[0] = 0;
    keep_posted[1] = 0;
    wait_ring_drained(0, 4000);
    wait_ring_drained(1, 4000);
    ring_disable(0);
    ring_disable(1);
    u_adapter.add_credits(15);
    u_adapter.latency = 12;
    wait_core(100);
    for (int c = 0; c < 8; c++) class_fit_free[c] = 0;
    u_sb.arb_checks = 0;

    // S1: 5 bytes a ns, the top class closes in 400 ns,
    // three rings with 1500-byte heads, only the first may go
    u_adapter.transmit = 1;
    u_adapter.wire_bytes_per_ns = 5.0;
    e = '{entry(1, 0, 3000), entry(0, 1, 100000)};
    write_class_list(top, e);
    for (int c = 0; c < top; c++) close_class_list(c);
    for (int r = 4; r < 7; r++) begin
      u_dma.hold[r] = 1;
      ring_setup(r, top, 6, ring_base_for(r), 1500, 1500, 1);
    end
    read_time(t);
    s_time = t + 800;
    close = s_time + 3000;
    arm_swap(s_time);
    wait_swap(4000);
    reg_rd(REG_FIT_FAIL_COUNT, d);
    fit0 = d;
    n0 = u_sb.cls_count[top];
    wait_core_time(close - 400);
    for (int r = 4; r < 7; r++) u_dma.hold[r] = 0;
    wait_core_time(close + 100);
    if (u_sb.cls_count[top] != n0 + 1)
      fail($sformatf("S1: %0d of three 1500-byte heads left in the last 400 ns before the close, one expected",
                     u_sb.cls_count[top] - n0));
    reg_rd(REG_FIT_FAIL_COUNT, d);
    if (d - fit0 < 2) fail($sformatf("S1: %0d failed fit checks, at least 2 expected", d - fit0));
    note($sformatf("S1: %0d failed fit checks", d - fit0));
    for (int r = 4; r < 7; r++) ring_disable(r);

    // S3: a ring blocked by bytes in flight goes at the
    // next packet-done report. The adapter reports after a fixed latency,
    // faster than LINK_RATE, so the report frees budget.
    u_adapter.transmit = 0;
    u_adapter.latency = 300;
    e = '{entry(1, 0, 4000), entry(0, 1, 100000)};
    write_class_list(top, e);
    e = '{entry(1, 1, 1000000)};
    write_class_list(0, e);
    xr = '{8, 9, 10};
    foreach (xr[i]) begin
      u_dma.hold[xr[i]] = 1;
      ring_setup(xr[i], 0, 6, ring_base_for(xr[i]), 4500, 4500, 1);
    end
    rb = 12;
    u_dma.hold[rb] = 1;
    ring_setup(rb, top, 6, ring_base_for(rb), 1500, 1500, 1);
    read_time(t);
    s_time = t + 800;
    arm_swap(s_time);
    wait_swap(4000);
    wait_core_time(s_time + 1000);
    foreach (xr[i]) u_dma.hold[xr[i]] = 0;
    wait_core_time(s_time + 1100);
    reg_rd(REG_FIT_FAIL_COUNT, d);
    fit0 = d;
    last_done = u_adapter.last_done_cycle;
    n0 = u_sb.cls_count[top];
    u_dma.hold[rb] = 0;
    wait_core(30);
    reg_rd(ring_addr(rb, RING_CTRL_OFS), d);
    if (u_adapter.last_done_cycle == last_done && d[9] != 1)
      fail($sformatf("S3: RING_CTRL of the blocked ring reads %h, BLOCKED expected", d));
    while (u_adapter.last_done_cycle == last_done && !finished) wait_core(1);
    last_done = u_adapter.last_done_cycle;
    wait_core(40);
    if (u_sb.cls_count[top] != n0 + 1) begin
      fail("S3: the ring blocked by bytes in flight did not go at the next packet-done report");
    end else if (ring_last_txd[rb] - last_done > 10 || ring_last_txd[rb] < last_done) begin
      fail($sformatf("S3: the blocked ring went %0d cycles after the packet-done report", ring_last_txd[rb] - last_done));
    end
    reg_rd(REG_FIT_FAIL_COUNT, d);
    if (d == fit0) fail("S3: the ring was never blocked");

    // A blocked ring is tried again once for each packet-done report and
    // never in between, while the classes below it change entry every
    // 16 ns. At LINK_RATE 1 the long open entry gives a budget of about
    // 56,000 bytes, so a 65,535-byte head never fits.
    wait_adapter_idle(6000);
    u_adapter.latency = 12;
    reg_wr(REG_LINK_RATE, 1);
    e = '{entry(1, 0, 900000), entry(0, 1, 100000)};
    write_class_list(top, e);
    e = '{entry(1, 1, 1000000000)};
    write_class_list(0, e);
    e = '{entry(1, 0, 16), entry(0, 1, 16)};
    for (int c = 1; c < top; c++) write_class_list(c, e);
    read_time(t);
    arm_swap(t + 800);
    wait_swap(4000);
    u_adapter.add_credits(24);
    u_adapter.allow = 0;
    n0 = u_sb.ring_count[20];
    ring_setup(20, 0, 6, ring_base_for(20), 64, 64, 32);
    for (int i = 0; i < 300 && u_sb.ring_count[20] - n0 < 32; i++) wait_core(10);
    if (u_sb.ring_count[20] - n0 != 32)
      fail($sformatf("blocked ring: %0d of 32 descriptors of class 0 issued", u_sb.ring_count[20] - n0));
    reg_rd(REG_FIT_FAIL_COUNT, d);
    fit0 = d;
    ring_setup(21, top, 6, ring_base_for(21), 65535, 65535, 1);
    wait_core(300);
    reg_rd(REG_FIT_FAIL_COUNT, d);
    if (d - fit0 != 1) fail($sformatf("blocked ring: %0d failed fit checks with no report, one expected", d - fit0));
    fit0 = d;
    for (int k = 0; k < 32; k++) begin
      u_adapter.allow = 1;
      wait_core(40);
    end
    reg_rd(REG_FIT_FAIL_COUNT, d);
    if (d - fit0 != 32) fail($sformatf("blocked ring: %0d failed fit checks for 32 packet-done reports", d - fit0));
    reg_expect(ring_addr(21, RING_CTRL_OFS), 32'h200, 32'h200, "blocked ring");
    ring_disable(21);
    u_adapter.allow = -1;

    issue(0);
    wait_dma_idle(4000);
    wait_adapter_idle(6000);
    check_counters("fit");
  endtask

  // ================================================================
  // Shaper
  // ================================================================

  // The time base stops while the registers change, so that the model
  // takes the new values at the same tick as the core. With issue also
  // stopped the credit stands still. It must be within one tick of the
  // model's, which may have judged the backlog of one tick otherwise,
  // and the model then takes the credit read.
  task automatic set_shaper(int c, int idle, int send, int hi, int lo);
    bit [31:0] d;
    u_time.stop();
    wait_core(8);
    if (shaper_send[c] != 0) begin
      issue(0);
      wait_core(16);
      reg_rd(class_addr(c, CLS_CREDIT), d);
      if (longint'(int'(d)) > u_sb.credit[c] + shaper_idle[c] || longint'(int'(d)) < u_sb.credit[c] - shaper_idle[c])
        fail($sformatf("shaper: class %0d CREDIT reads %0d, model %0d", c, int'(d), u_sb.credit[c]));
      u_sb.credit[c] = int'(d);
      issue(1);
    end
    reg_wr(class_addr(c, CLS_IDLE), 32'(idle));
    reg_wr(class_addr(c, CLS_SEND), 32'(send));
    reg_wr(class_addr(c, CLS_HI), 32'(hi));
    reg_wr(class_addr(c, CLS_LO), 32'(lo));
    u_time.start();
  endtask

  // Bytes of each class and ticks over a window
  task automatic measure(int cycles, output longint bytes[8], output longint ticks);
    longint b0[8];
    int t0;
    for (int c = 0; c < 8; c++) b0[c] = u_sb.cls_bytes[c];
    t0 = tick_count;
    wait_core(cycles);
    for (int c = 0; c < 8; c++) bytes[c] = u_sb.cls_bytes[c] - b0[c];
    ticks = tick_count - t0;
  endtask

  // A class backlogged at every tick sends I * W bytes, give or take
  // the range its credit can move over: SHAPER_HI above, and three
  // charges of Lmax below (one, and two on a stale credit).
  task automatic check_share(int c, longint bytes, longint ticks, int idle, int send, int hi, int lmax, string what);
    real expect_bytes, bound;
    expect_bytes = real'(idle) * real'(ticks) / real'(send);
    bound = real'(hi) / real'(send) + 3.0 * lmax + 2.0 * real'(idle) / real'(send);
    note($sformatf("%s: class %0d sent %0d bytes in %0d ticks, %0.0f expected within %0.0f (share %0.1f%%)",
                   what, c, bytes, ticks, expect_bytes, bound, 100.0 * real'(bytes) / (real'(ticks) * link_rate / 16.0 * tick_ns)));
    if (real'(bytes) > expect_bytes + bound || real'(bytes) < expect_bytes - bound)
      fail($sformatf("%s: class %0d sent %0d bytes, %0.0f +- %0.0f expected", what, c, bytes, expect_bytes, bound));
  endtask

  // Every class credit against the model, with the ticks stopped
  task automatic check_credits(string what);
    bit [31:0] d;
    wait_core(16);
    for (int c = 0; c < num_classes; c++) begin
      reg_rd(class_addr(c, CLS_CREDIT), d);
      if (longint'(int'(d)) != u_sb.credit[c])
        fail($sformatf("%s: class %0d CREDIT reads %0d, expected %0d", what, c, int'(d), u_sb.credit[c]));
    end
  endtask

  // Ticks come in counted pulses and issue runs only between them, so the
  // credit of every class is known exactly at each read: growth with a
  // backlog, the high limit, charges down to the low limit, growth of a
  // negative credit with and without a backlog, and the stop at 0.
  task automatic test_credit_steps();
    int idle, len;
    issue(0);
    for (int c = 0; c < num_classes; c++) begin
      idle = 24'h01_3A5D + c * 24'h05_1C27;
      len = 700 + 90 * c;
      reg_wr(class_addr(c, CLS_IDLE), 32'(idle));
      reg_wr(class_addr(c, CLS_SEND), 32'h300 + 32'(c * 32'h45));
      reg_wr(class_addr(c, CLS_HI), 32'((2 + c % 2) * idle + 4321 * c));
      reg_wr(class_addr(c, CLS_LO), -32'(idle * (c % 3 + 1)));
      ring_setup(56 + c, c, 4, ring_base_for(56 + c), len, len, 6);
    end
    wait_dma_idle(2000);
    wait_core(40);
    u_time.pulse(3);
    check_credits("three ticks with a backlog, even classes at SHAPER_HI");
    issue(1);
    wait_core(300);
    issue(0);
    check_credits("charges down to SHAPER_LO");
    u_time.pulse(1);
    check_credits("negative credit with a backlog");
    for (int c = 0; c < num_classes; c++) ring_disable(56 + c);
    u_time.pulse(1);
    check_credits("negative credit without a backlog");
    u_time.pulse(2);
    check_credits("credit stops at 0 without a backlog");
    for (int c = 0; c < num_classes; c++) begin
      reg_wr(class_addr(c, CLS_IDLE), 0);
      reg_wr(class_addr(c, CLS_SEND), 0);
    end
  endtask

  task automatic test_shaper();
    longint bytes[8], ticks, total, per_tick, base_rate, slope_rate, clip_rate;
    int top, cls[3], share[3], idle, hi, lo;
    int warm, window;
    read_id();
    top = num_classes - 1;
    cls = '{top, top - 1, top - 2};
    share = '{10, 25, 40};
    warm = 1500;
    window = 12000;
    u_dma.latency_min = 30;
    u_dma.latency_max = 50;
    start_adapter(8, 12);
    test_credit_steps();
    u_adapter.transmit = 1;
    u_adapter.wire_bytes_per_ns = 10.0;
    u_time.start();
    enable_events(6'h09);
    reg_wr(REG_LINK_RATE, 160);
    per_tick = 160 / 16 * tick_ns;

    // Three shaped classes of 100-byte packets over a saturating class 0.
    // SHAPER_HI holds four packets, so a class that waits for an adapter
    // credit loses no accrual.
    hi = 256 * 400;
    lo = -256 * 100 * 4;
    for (int k = 0; k < 3; k++) begin
      idle = 256 * per_tick * share[k] / 100;
      set_shaper(cls[k], idle, 256, hi, lo);
      for (int j = 0; j < 3; j++) begin
        ring_setup(8 * k + j, cls[k], 8, ring_base_for(8 * k + j), 100, 100, 120);
        keep_posted[8 * k + j] = 1;
      end
    end
    for (int j = 0; j < 6; j++) begin
      ring_setup(40 + j, 0, 8, ring_base_for(40 + j), 200, 200, 120);
      keep_posted[40 + j] = 1;
    end
    post_low = 60;
    post_batch = 60;
    poster_on = 1;
    issue(1);
    wait_core(warm);
    measure(window, bytes, ticks);
    total = 0;
    for (int c = 0; c < num_classes; c++) total += bytes[c];
    for (int k = 0; k < 3; k++)
      check_share(cls[k], bytes[cls[k]], ticks, 256 * per_tick * share[k] / 100, 256, hi, 100, $sformatf("share %0d%%", share[k]));
    note($sformatf("shaper: link carried %0d bytes of %0d possible", total, ticks * per_tick));
    if (real'(total) < 0.95 * real'(ticks * per_tick))
      fail($sformatf("shaper: link not saturated, %0d of %0d bytes", total, ticks * per_tick));

    // 50% alone
    for (int k = 1; k < 3; k++) for (int j = 0; j < 3; j++) begin
      keep_posted[8 * k + j] = 0;
      ring_disable(8 * k + j);
    end
    set_shaper(cls[0], 256 * per_tick / 2, 256, hi, lo);
    wait_core(warm);
    measure(window * 2 / 3, bytes, ticks);
    check_share(cls[0], bytes[cls[0]], ticks, 256 * per_tick / 2, 256, hi, 100, "share 50%");

    // S6: the send register and the low limit each
    // change the rate
    idle = 256 * per_tick / 20;
    set_shaper(cls[0], idle, 256, hi, lo);
    wait_core(warm);
    measure(window / 2, bytes, ticks);
    check_share(cls[0], bytes[cls[0]], ticks, idle, 256, hi, 100, "S6 send 256");
    base_rate = bytes[cls[0]] * 1000 / ticks;

    set_shaper(cls[0], idle, 512, hi, lo);
    wait_core(warm);
    measure(window / 2, bytes, ticks);
    check_share(cls[0], bytes[cls[0]], ticks, idle, 512, hi, 100, "S6 send 512");
    slope_rate = bytes[cls[0]] * 1000 / ticks;

    // A low limit of a quarter packet: each charge is cut to it, so the
    // class waits ceil(6400 / IDLE) ticks for the next packet
    set_shaper(cls[0], idle, 256, hi, -6400);
    wait_core(warm);
    measure(window / 2, bytes, ticks);
    clip_rate = bytes[cls[0]] * 1000 / ticks;
    note($sformatf("S6: %0d, %0d and %0d millibytes a tick with send 256, send 512 and a low limit of -6400",
                   base_rate, slope_rate, clip_rate));
    if (slope_rate * 3 > base_rate * 2) fail("S6: doubling SHAPER_SEND did not lower the rate");
    if (clip_rate < base_rate * 3 / 2) fail("S6: a low limit above the charge did not raise the rate");
    begin
      real k, lo_rate, hi_rate;
      k = $ceil(6400.0 / real'(idle));
      lo_rate = 100000.0 / (k + 4.0);
      hi_rate = 3.0 * 100000.0 / k;
      if (real'(clip_rate) < lo_rate * 0.9 || real'(clip_rate) > hi_rate)
        fail($sformatf("S6: %0d millibytes a tick with the low limit, %0.0f to %0.0f expected", clip_rate, lo_rate, hi_rate));
    end

    poster_on = 0;
    issue(0);
    wait_dma_idle(4000);
    wait_adapter_idle(4000);
    check_counters("shaper");
  endtask
