// ------------------------------------------------------------------
// tas_scoreboard.sv   descriptor, arbitration and shaper checks
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_scoreboard (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         txd_valid,
  input  logic [5:0]   txd_ring,
  input  logic [2:0]   txd_class,
  input  logic [127:0] txd_desc,
  input  logic         txd_active,
  input  logic         dma_req_valid,
  input  logic         dma_cpl_ready
);

  import tas_model::*;

  // Cycles a state must have held before the bench calls a ring surely
  // eligible: the slowest path of the latency table plus the write of
  // a completion delayed behind issue reads.
  localparam int MARGIN = 12;

  // Checks enabled by the tests
  bit     checks_on = 0;
  bit     arb_checks = 0;
  bit     idle_checks = 0;
  bit     gate_checks = 0;

  // Issue record
  longint txd_total = 0;
  longint last_txd = -100;
  int     parity = -1;
  longint cum_txd[64] = '{default: 0};
  longint cum_granted[64] = '{default: 0};
  longint cls_count[8] = '{default: 0};
  longint cls_bytes[8] = '{default: 0};
  longint ring_count[64] = '{default: 0};
  int     rr_last[8] = '{default: 0};
  bit     rr_known[8] = '{default: 0};
  int     priority_checked = 0;
  int     rr_checked = 0;
  int     idle_checked = 0;
  int     fit_checked = 0;

  // Issues with the core time of their pick, for the gate tests
  typedef struct {
    int     cls;
    int     ring;
    int     bytes;
    longint early;
    longint late;
    longint cycle;
  } issue_t;
  issue_t issue_log[$];
  bit     log_on = 0;

  // Shaper model
  longint credit[8] = '{default: 0};
  int     stale_picks[8] = '{default: 0};
  int     tick_index = 0;

  // Reset record
  int     rst_low_cycles = 0;
  int     rst_high_cycles = 0;
  bit     last_low_long = 0;
  longint last_reset_release = -1000;

  // ================================================================
  // Helpers
  // ================================================================

  function automatic bit class_backlogged(int c);
    for (int r = 0; r < 64; r++) begin
      if (ring_en[r] && ring_cls[r] == c && expect_q[r].size() > 0 && expect_q[r][0].cpl_cycle <= cyc - 4)
        return 1;
    end
    return 0;
  endfunction

  // Ring r surely eligible at the pick that leads to a txd seen at f
  function automatic bit surely_eligible(int r, longint f);
    longint p;
    int c;
    real t_pick;
    p = f - 4;
    c = ring_cls[r];
    if (!ring_en[r] || c >= num_classes) return 0;
    if (ring_en_since[r] > p - MARGIN) return 0;
    if (!class_fit_free[c]) return 0;
    if (send_zero_since[c] > p - MARGIN) return 0;
    if (expect_q[r].size() == 0) return 0;
    if (expect_q[r][0].cpl_cycle > p - MARGIN) return 0;
    if (ring_last_txd[r] > f - 6) return 0;
    if (gate_checks) begin
      t_pick = $realtime - 4.0 * core_period;
      if (!gate_open_all(c, core_ns_early(t_pick - 8.0 * core_period), core_ns_late(t_pick))) return 0;
    end
    return 1;
  endfunction

  function automatic string desc_owner(bit [127:0] d);
    for (int r = 0; r < 64; r++) begin
      for (int i = 0; i < expect_q[r].size(); i++) if (expect_q[r][i].desc == d)
        return $sformatf("ring %0d entry %0d of %0d", r, i, expect_q[r].size());
    end
    if (d[127:112] == 16'hDEAD) return "poison data that no request asked for";
    return "no cached descriptor";
  endfunction

  // ================================================================
  // Descriptor issue
  // ================================================================

  task automatic take_txd();
    int r, c, len;
    expect_t e;
    longint f;
    real t_pick;
    bit from_grace;
    f = cyc;
    r = txd_ring;
    c = txd_class;
    len = desc_length(txd_desc);
    from_grace = 0;

    if (!txd_active)
      fail("scoreboard: txd_valid with txd_active low");
    if (f - last_txd < 2)
      fail($sformatf("scoreboard: descriptors %0d cycles apart", f - last_txd));
    if (f - ring_last_txd[r] < 4)
      fail($sformatf("scoreboard: ring %0d issued %0d cycles after its previous descriptor", r, f - ring_last_txd[r]));
    if (c != ring_cls[r] || c >= num_classes)
      fail($sformatf("scoreboard: ring %0d issued with class %0d, its class is %0d", r, c, ring_cls[r]));
    if (!issue_en && f > issue_off_at + 8)
      fail($sformatf("scoreboard: ring %0d issued with CTRL.ISSUE_EN 0", r));

    // Content, order, losses and duplicates
    if (expect_q[r].size() > 0) begin
      e = expect_q[r][0];
      if (e.desc != txd_desc) begin
        fail($sformatf("scoreboard: ring %0d issued %h (%s), expected index %0d %h",
                       r, txd_desc, desc_owner(txd_desc), e.index, e.desc));
      end else if (e.cpl_cycle > f - 4) begin
        fail($sformatf("scoreboard: ring %0d issued index %0d %0d cycles after its completion",
                       r, e.index, f - e.cpl_cycle));
      end
      void'(expect_q[r].pop_front());
      slot_state[r][e.slot] = SLOT_FREE;
      ring_head_slot[r] = (e.slot + 1) & 3;
      ring_issue_index[r] = (ring_issue_index[r] + 1) & (ring_size(r) - 1);
    end else if (grace_q[r].size() > 0 && f <= grace_until[r]) begin
      e = grace_q[r].pop_front();
      from_grace = 1;
      grace_q[r] = {};
      if (e.desc != txd_desc)
        fail($sformatf("scoreboard: disabled ring %0d issued %h (%s), its head was %h",
                       r, txd_desc, desc_owner(txd_desc), e.desc));
    end else begin
      fail($sformatf("scoreboard: ring %0d issued %h (%s) with nothing cached",
                     r, txd_desc, desc_owner(txd_desc)));
    end

    // Gate and fit at the pick
    t_pick = $realtime - 4.0 * core_period;
    if (gate_checks && c < num_classes) begin
      longint lo, hi, b;
      lo = core_ns_early(t_pick - 4.0 * core_period);
      hi = core_ns_late(t_pick);
      if (!gate_open_any(c, lo, hi))
        fail($sformatf("scoreboard: class %0d issued ring %0d with its gate closed (core time %0d to %0d ns)",
                       c, r, lo, hi));
      b = budget_max(c, lo, core_ns_late(t_pick + 2.0 * core_period), swap_armed, swap_time);
      fit_checked++;
      if (b >= 0 && len > b - inflight)
        fail($sformatf("scoreboard: class %0d ring %0d issued %0d bytes, budget at most %0d with %0d in flight",
                       c, r, len, b, inflight));
    end

    if (log_on) begin
      issue_t x;
      x.cls = c;
      x.ring = r;
      x.bytes = len;
      x.early = core_ns_early(t_pick - 4.0 * core_period);
      x.late = core_ns_late(t_pick);
      x.cycle = f;
      issue_log.push_back(x);
    end

    // Arbitration at the pick
    if (arb_checks && !from_grace) begin
      int found;
      found = -1;
      for (int k = 0; k < 64; k++) begin
        if (found < 0 && k != r && ring_cls[k] > c && surely_eligible(k, f)) found = k;
      end
      if (found >= 0)
        fail($sformatf("scoreboard: class %0d ring %0d picked while class %0d ring %0d was eligible",
                       c, r, ring_cls[found], found));
      priority_checked++;
      if (rr_known[c] && class_fit_free[c]) begin
        int span;
        found = -1;
        span = (r - rr_last[c]) & 63;
        if (span == 0) span = 64;
        for (int i = 1; i < span; i++) begin
          int k;
          k = (rr_last[c] + i) & 63;
          if (found < 0 && ring_cls[k] == c && surely_eligible(k, f)) found = k;
        end
        if (found >= 0)
          fail($sformatf("scoreboard: class %0d picked ring %0d after ring %0d, ring %0d was eligible first",
                         c, r, rr_last[c], found));
        rr_checked++;
      end
    end
    rr_last[c] = r;
    rr_known[c] = 1;

    // Shaper
    if (shaper_send[c] != 0) begin
      if (credit[c] < -2 * longint'(shaper_idle[c]) - 256) begin
        stale_picks[c]++;
        if (stale_picks[c] > 2)
          fail($sformatf("scoreboard: class %0d picked %0d descriptors after its credit went negative (credit %0d)",
                         c, stale_picks[c], credit[c]));
      end
      credit[c] -= longint'(len) * shaper_send[c];
      if (credit[c] < shaper_lo[c]) credit[c] = shaper_lo[c];
    end

    // Counters
    inflight += len;
    exp_issued++;
    exp_issued_bytes += len;
    credits_used++;
    cls_count[c]++;
    cls_bytes[c] += len;
    ring_count[r]++;
    txd_total++;
    last_txd = f;
    ring_last_txd[r] = f;
    parity = f & 1;
  endtask

  // ================================================================
  // Per-cycle process
  // ================================================================

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      rst_high_cycles++;
      rst_low_cycles = 0;
    end else begin
      rst_low_cycles++;
      rst_high_cycles = 0;
    end

    if (!core_rst_n && rst_low_cycles >= 8) last_low_long = 1;
    if (core_rst_n && rst_high_cycles > 2) last_low_long = 0;
    if (core_rst_n && rst_high_cycles == 1) last_reset_release = cyc;

    // Outputs held low in reset and in the synchronizer cycles after it
    if (checks_on && (rst_low_cycles >= 8 || core_rst_n && last_low_long)) begin
      if (txd_valid !== 1'b0 || txd_active !== 1'b0 || dma_req_valid !== 1'b0 || dma_cpl_ready !== 1'b0)
        fail($sformatf("scoreboard: in core reset txd_valid %b txd_active %b dma_req_valid %b dma_cpl_ready %b",
                       txd_valid, txd_active, dma_req_valid, dma_cpl_ready));
    end

    if (checks_on && core_rst_n && rst_high_cycles > 2) begin
      if (txd_valid === 1'bx || txd_active === 1'bx)
        fail("scoreboard: txd_valid or txd_active unknown");
      if (txd_valid === 1'b1) take_txd();
    end

    // Lost pick slots
    if (checks_on && idle_checks && core_rst_n && parity >= 0 && (cyc & 1) == parity
        && txd_valid !== 1'b1 && cyc > last_txd) begin
      longint p;
      p = cyc - 4;
      if (issue_en && issue_en_since <= p - MARGIN
          && cum_granted[(p - 8) & 63] - cum_txd[(cyc - 2) & 63] >= 1 && cyc - 8 > last_reset_release) begin
        int found;
        found = -1;
        for (int k = 0; k < 64; k++) begin
          if (found < 0 && surely_eligible(k, cyc)) found = k;
        end
        if (found >= 0)
          fail($sformatf("scoreboard: pick slot lost while ring %0d (class %0d) was eligible", found, ring_cls[found]));
        idle_checked++;
      end
    end

    cum_txd[cyc & 63] = txd_total;
    cum_granted[cyc & 63] = credits_granted;

    // Shaper ticks, applied when the core has seen them
    if (tick_index > tick_time.size()) tick_index = tick_time.size();
    while (tick_index < tick_time.size() && tick_time[tick_index] + 3.0 * core_period <= $realtime) begin
      for (int c = 0; c < num_classes; c++) begin
        bit backlog;
        backlog = class_backlogged(c);
        if (backlog || credit[c] < 0) begin
          credit[c] += shaper_idle[c];
          if (credit[c] > shaper_hi[c]) credit[c] = shaper_hi[c];
        end
        if (!backlog && credit[c] > 0) credit[c] = 0;
        if (credit[c] >= 0) stale_picks[c] = 0;
      end
      tick_index++;
    end
  end

  // Core reset clears the issue record
  task automatic core_reset();
    for (int c = 0; c < 8; c++) begin
      rr_known[c] = 0;
      credit[c] = 0;
      stale_picks[c] = 0;
    end
    parity = -1;
    tick_index = 0;
  endtask

endmodule
