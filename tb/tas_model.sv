// ------------------------------------------------------------------
// tas_model.sv   reference model and shared testbench state
// ------------------------------------------------------------------

`timescale 1ns/1ps

package tas_model;

  // ================================================================
  // Register map
  // ================================================================

  localparam bit [15:0] REG_ID              = 16'h0000;
  localparam bit [15:0] REG_CTRL            = 16'h0001;
  localparam bit [15:0] REG_STATUS          = 16'h0002;
  localparam bit [15:0] REG_CAUSE           = 16'h0003;
  localparam bit [15:0] REG_CAUSE_EN        = 16'h0004;
  localparam bit [15:0] REG_EVENT_TAG       = 16'h0005;
  localparam bit [15:0] REG_TICK_NS         = 16'h0006;
  localparam bit [15:0] REG_LINK_RATE       = 16'h0007;
  localparam bit [15:0] REG_GUARD_NS        = 16'h0008;
  localparam bit [15:0] REG_INFLIGHT        = 16'h0009;
  localparam bit [15:0] REG_LAST_DONE       = 16'h000A;
  localparam bit [15:0] REG_TIME_LO         = 16'h0010;
  localparam bit [15:0] REG_TIME_HI         = 16'h0011;
  localparam bit [15:0] REG_SWAP_TIME_LO    = 16'h0012;
  localparam bit [15:0] REG_SWAP_TIME_HI    = 16'h0013;
  localparam bit [15:0] REG_SWAP_CTRL       = 16'h0014;
  localparam bit [15:0] REG_ISSUED_LO       = 16'h0020;
  localparam bit [15:0] REG_ISSUED_HI       = 16'h0021;
  localparam bit [15:0] REG_ISSUED_BYTES_LO = 16'h0022;
  localparam bit [15:0] REG_ISSUED_BYTES_HI = 16'h0023;
  localparam bit [15:0] REG_DONE_COUNT      = 16'h0024;
  localparam bit [15:0] REG_FIT_FAIL_COUNT  = 16'h0025;
  localparam bit [15:0] REG_STALE_CPL_COUNT = 16'h0026;
  localparam bit [15:0] REG_DMA_ERROR_COUNT = 16'h0027;

  localparam int CLS_IDLE   = 0;
  localparam int CLS_SEND   = 1;
  localparam int CLS_HI     = 2;
  localparam int CLS_LO     = 3;
  localparam int CLS_CREDIT = 4;
  localparam int CLS_GATE   = 5;
  localparam int CLS_BUDGET = 6;

  localparam int RING_CTRL_OFS  = 0;
  localparam int RING_BASE_LO   = 1;
  localparam int RING_BASE_HI   = 2;
  localparam int RING_DOORBELL  = 3;
  localparam int RING_STATE_OFS = 4;

  localparam bit [31:0] ID_BASE = 32'h4D54_4100;

  localparam int CAUSE_LIST_SWAPPED = 0;
  localparam int CAUSE_DMA_ERROR    = 1;
  localparam int CAUSE_STALE_CPL    = 2;

  // Frame kinds and response status
  localparam bit [1:0] KIND_READ  = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_RESP  = 2'd2;
  localparam bit [1:0] KIND_EVENT = 2'd3;

  localparam bit [1:0] ST_OK    = 2'd0;
  localparam bit [1:0] ST_BUSY  = 2'd1;
  localparam bit [1:0] ST_ERROR = 2'd2;
  localparam bit [1:0] ST_RESET = 2'd3;

  // Slot states
  localparam int SLOT_FREE = 0;
  localparam int SLOT_REQ  = 1;
  localparam int SLOT_VALID = 2;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [3:0]  hop;
    logic [5:0]  tag;
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0]  status;
  } frame_t;

  typedef struct {
    bit [127:0] desc;
    int         slot;
    int         index;
    longint     cpl_cycle;
  } expect_t;

  function automatic bit [15:0] class_addr(int c, int ofs);
    return 16'h0100 + 16'(16 * c + ofs);
  endfunction

  function automatic bit [15:0] ring_addr(int r, int ofs);
    return 16'h0400 + 16'(8 * r + ofs);
  endfunction

  function automatic bit [15:0] list_addr(int e);
    return 16'h1000 + 16'(e);
  endfunction

  // ================================================================
  // Run control and reporting
  // ================================================================

  int     errors = 0;
  int     max_errors = 1;
  string  test_name = "workload";
  real    core_period = 1.176;
  longint cyc = 0;
  bit     finished = 0;

  function automatic void fail(string msg);
    errors++;
    $display("[%0t] ERROR %s", $time, msg);
    if (errors >= max_errors && !finished) begin
      finished = 1;
      $display("BENCH FAIL");
      $error("bench check failed: %s", msg);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0t] %s", $time, msg);
  endfunction

  // ================================================================
  // Random numbers
  // ================================================================

  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // ================================================================
  // Descriptors
  // ================================================================

  function automatic bit [31:0] mix(bit [31:0] a, bit [31:0] b);
    bit [31:0] x;
    x = a * 32'h85EB_CA6B ^ b * 32'hC2B2_AE35;
    x ^= x >> 15;
    x *= 32'h27D4_EB2F;
    x ^= x >> 13;
    return x;
  endfunction

  function automatic bit [127:0] make_desc(int ring, int seq, int length);
    bit [127:0] d;
    d[5:0]     = 6'(ring);
    d[7:6]     = 2'b01;
    d[31:8]    = 24'(seq);
    d[63:32]   = mix(ring, seq);
    d[79:64]   = 16'(length);
    d[111:80]  = mix(seq, ring + 77);
    d[127:112] = 16'hD5C0 ^ 16'(ring);
    return d;
  endfunction

  function automatic bit [127:0] poison_desc(int ring, int n);
    bit [127:0] d;
    d[63:0]   = {mix(ring, n + 9000), 32'hBAD0_0000 | 32'(n)};
    d[79:64]  = 16'd64;
    d[127:80] = {16'hDEAD, mix(n, 5)};
    return d;
  endfunction

  function automatic int desc_length(bit [127:0] d);
    return int'(d[79:64]);
  endfunction

  // ================================================================
  // Design configuration seen by the bench
  // ================================================================

  int num_classes = 8;

  // Global registers as last written
  bit        issue_en = 0;
  longint    issue_en_since = NEVER;
  longint    issue_off_at = -1000;
  int        tick_ns = 8;
  int        link_rate = 80;
  int        guard_ns = 25;
  bit [2:0]  cause_en = 0;
  bit [5:0]  event_tag = 0;

  // Class shaper registers
  int        shaper_idle[8] = '{default: 0};
  int        shaper_send[8] = '{default: 0};
  int        shaper_hi[8] = '{default: 0};
  int        shaper_lo[8] = '{default: 0};
  longint    send_zero_since[8] = '{default: 0};

  // Class rules for the arbitration checks, set by the tests
  bit        class_fit_free[8] = '{default: 0};

  // ================================================================
  // Rings and the descriptor cache
  // ================================================================

  bit        ring_en[64] = '{default: 0};
  longint    ring_en_since[64] = '{default: 0};
  longint    ring_off_at[64] = '{default: 0};
  bit        ring_err[64] = '{default: 0};
  int        ring_cls[64] = '{default: 0};
  bit        ring_gen[64] = '{default: 0};
  bit        ring_gen_used[64] = '{default: 0};
  bit [63:0] ring_base[64] = '{default: 0};
  int        ring_size_log2[64] = '{default: 0};
  int        ring_tail[64] = '{default: 0};
  int        ring_tail_ack[64] = '{default: 0};
  longint    ring_db_sent[64] = '{default: 0};
  longint    ring_db_ack[64] = '{default: 0};
  int        ring_fetch[64] = '{default: 0};
  int        ring_issue_index[64] = '{default: 0};
  int        ring_alloc[64] = '{default: 0};
  bit        ring_alloc_free[64] = '{default: 0};
  int        ring_head_slot[64] = '{default: 0};
  int        slot_state[64][4] = '{default: '{default: 0}};
  int        ring_seq[64] = '{default: 0};
  bit        ring_ctrl_pending[64] = '{default: 0};
  bit        ring_flag[64] = '{default: 0};
  int        ring_req_count[64][4] = '{default: '{default: 0}};
  longint    ring_last_txd[64] = '{default: 0};
  longint    ring_last_req[64] = '{default: 0};
  longint    ring_idle_since[64] = '{default: 0};
  int        ring_len_lo[64] = '{default: 0};
  int        ring_len_hi[64] = '{default: 0};

  expect_t   expect_q[64][$];
  expect_t   grace_q[64][$];
  longint    grace_until[64] = '{default: 0};

  // Host memory, by byte address of a descriptor
  bit [127:0] host_mem[bit [63:0]];

  function automatic int ring_size(int r);
    return 1 << ring_size_log2[r];
  endfunction

  function automatic int ring_avail(int r, int tail);
    return (tail - ring_fetch[r]) & (ring_size(r) - 1);
  endfunction

  function automatic int ring_outstanding(int r);
    return (ring_tail[r] - ring_issue_index[r]) & (ring_size(r) - 1);
  endfunction

  function automatic int free_slots(int r);
    int n = 0;
    for (int s = 0; s < 4; s++) if (slot_state[r][s] == SLOT_FREE) n++;
    return n;
  endfunction

  // A ring disabled by a write or an error loses its slots. A pick
  // already made may still complete within a few cycles.
  function automatic void ring_void(int r, longint grace_end);
    grace_q[r] = {};
    for (int i = 0; i < expect_q[r].size(); i++)
      if (expect_q[r][i].cpl_cycle != NEVER) grace_q[r].push_back(expect_q[r][i]);
    expect_q[r] = {};
    grace_until[r] = grace_end;
    for (int s = 0; s < 4; s++) slot_state[r][s] = SLOT_FREE;
    ring_en[r] = 0;
    ring_en_since[r] = NEVER;
  endfunction

  // ================================================================
  // Counters and causes
  // ================================================================

  longint exp_issued = 0;
  longint exp_issued_bytes = 0;
  int     exp_done = 0;
  int     exp_stale = 0;
  int     exp_dma_error = 0;
  int     inflight = 0;
  bit [31:0] exp_last_done = 0;

  // Adapter credits as the core counts them
  int     credits_granted = 0;
  int     credits_used = 0;
  bit     credit_seen = 0;

  // Causes as set by events the bench sees and cleared by software
  bit [2:0] cause_model = 0;
  bit [2:0] cause_uncertain = 0;
  longint   cause_set_at[3] = '{default: 0};
  longint   cause_due[3] = '{default: 0};
  bit       event_check_on = 1;

  function automatic void cause_raise(int b, longint now);
    if (!cause_model[b] && cause_en[b]) cause_due[b] = now;
    cause_model[b] = 1;
    cause_set_at[b] = now;
  endfunction

  // ================================================================
  // Time base as the core sees it
  // ================================================================

  // Each tick is kept with the time of its tb_clk edge and the core time
  // it completes, so the gate and budget models can be asked for the
  // earliest and latest core time at any moment.
  real    tick_time[$];
  longint tick_core_ns[$];
  longint core_ns_base = 0;
  int     tick_count = 0;

  function automatic longint core_ns_at(real t);
    int lo, hi, mid;
    if (tick_time.size() == 0 || tick_time[0] > t) return core_ns_base;
    lo = 0;
    hi = tick_time.size() - 1;
    while (lo < hi) begin
      mid = (lo + hi + 1) / 2;
      if (tick_time[mid] <= t) lo = mid; else hi = mid - 1;
    end
    return tick_core_ns[lo];
  endfunction

  // Core time lags the tick edge by the synchronizer and the count
  // register, and the budget may use a core time ten cycles older, so
  // every question is asked with a window.
  function automatic longint core_ns_early(real t);
    return core_ns_at(t - 20.0 * core_period);
  endfunction

  function automatic longint core_ns_late(real t);
    return core_ns_at(t - 1.0 * core_period);
  endfunction

  // ================================================================
  // Gate lists
  // ================================================================

  bit [31:0] pend_list[256] = '{default: 0};
  bit        pend_known[256] = '{default: 0};

  typedef struct {
    longint    start;
    bit [31:0] entry[256];
  } swap_t;

  swap_t  swaps[$];
  bit     swap_armed = 0;
  longint swap_time = 0;
  longint swap_armed_at = 0;

  function automatic bit list_running_at(longint t);
    return swaps.size() > 0 && swaps[0].start <= t;
  endfunction

  // Gate state of class c at core time t: open, end of the current entry,
  // whether the next is open, and its end.
  function automatic void gate_at(int c, longint t, output bit open, output longint cur_end,
                                  output bit next_open, output longint next_end, output int index);
    int     k, n;
    longint s, period, phase, acc;
    int     last;
    open = 1;
    next_open = 1;
    cur_end = NEVER;
    next_end = NEVER;
    index = 0;
    k = -1;
    for (int i = swaps.size() - 1; i >= 0; i--) begin
      if (k < 0 && swaps[i].start <= t) k = i;
    end
    if (k >= 0) begin
      s = swaps[k].start;
      period = 0;
      last = 31;
      for (int e = 0; e < 32; e++) begin
        if (last == 31 && !(e > 0 && swaps[k].entry[32 * c + e - 1][30])) begin
          period += swaps[k].entry[32 * c + e][29:0];
          if (swaps[k].entry[32 * c + e][30]) last = e;
        end
      end
      if (period != 0) begin
        phase = (t - s) % period;
        acc = 0;
        n = -1;
        for (int e = 0; e <= last; e++) begin
          if (n < 0) begin
            acc += swaps[k].entry[32 * c + e][29:0];
            if (phase < acc) n = e;
          end
        end
        index = n;
        open = swaps[k].entry[32 * c + n][31];
        cur_end = t - phase + acc;
        n = (n == last) ? 0 : n + 1;
        next_open = swaps[k].entry[32 * c + n][31];
        next_end = cur_end + swaps[k].entry[32 * c + n][29:0];
      end
    end
  endfunction

  function automatic bit gate_open_at(int c, longint t);
    bit o, no;
    longint ce, ne;
    int idx;
    gate_at(c, t, o, ce, no, ne, idx);
    return o;
  endfunction

  // Gate state over a window of core time, at every value core time takes
  function automatic int first_tick_at_or_above(longint lo);
    int a, b, m;
    a = 0;
    b = tick_core_ns.size();
    while (a < b) begin
      m = (a + b) / 2;
      if (tick_core_ns[m] < lo) a = m + 1; else b = m;
    end
    return a;
  endfunction

  function automatic bit gate_open_any(int c, longint lo, longint hi);
    if (gate_open_at(c, lo)) return 1;
    for (int i = first_tick_at_or_above(lo); i < tick_core_ns.size() && tick_core_ns[i] <= hi; i++)
      if (gate_open_at(c, tick_core_ns[i])) return 1;
    return 0;
  endfunction

  function automatic bit gate_open_all(int c, longint lo, longint hi);
    if (!gate_open_at(c, lo)) return 0;
    for (int i = first_tick_at_or_above(lo); i < tick_core_ns.size() && tick_core_ns[i] <= hi; i++)
      if (!gate_open_at(c, tick_core_ns[i])) return 0;
    return 1;
  endfunction

  // Largest budget at a pick. The close comes from the entry the class is
  // in at some core time of the window, and the budget may be computed
  // from a core time as old as the start of the window, so the two are
  // taken apart. -1 stands for unlimited.
  function automatic longint close_at(int c, longint t, bit armed, longint armed_time, output bit open);
    bit no;
    longint ce, ne, close;
    int idx;
    gate_at(c, t, open, ce, no, ne, idx);
    close = no ? ne : ce;
    if (armed && armed_time < close) close = armed_time;
    return close;
  endfunction

  function automatic longint budget_max(int c, longint lo, longint hi, bit armed, longint armed_time);
    longint close, b, m;
    bit open;
    if (!list_running_at(hi)) return -1;
    m = 0;
    close = close_at(c, lo, armed, armed_time, open);
    if (open && list_running_at(lo)) m = close;
    if (!list_running_at(lo)) m = NEVER;
    for (int i = first_tick_at_or_above(lo); i < tick_core_ns.size() && tick_core_ns[i] <= hi; i++) begin
      close = close_at(c, tick_core_ns[i], armed, armed_time, open);
      if (open && close > m) m = close;
    end
    if (m == 0) return 0;
    if (m == NEVER) return -1;
    b = (m - lo - guard_ns) * link_rate / 16;
    if (b < 0) b = 0;
    if (b >= 65536) return -1;
    return b;
  endfunction

endpackage
