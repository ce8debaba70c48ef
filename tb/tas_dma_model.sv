// ------------------------------------------------------------------
// tas_dma_model.sv   DMA engine and host memory model
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_dma_model (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic [8:0]   dma_req_tag,
  input  logic [63:0]  dma_req_addr,
  input  logic [1:0]   dma_req_count,

  output logic         dma_cpl_valid,
  input  logic         dma_cpl_ready,
  output logic [8:0]   dma_cpl_tag,
  output logic [255:0] dma_cpl_data,
  output logic         dma_cpl_error
);

  import tas_model::*;

  typedef struct {
    bit [8:0]   tag;
    bit [255:0] data;
    bit         error;
    longint     due;
    int         ring;
  } completion_t;

  // Knobs, set by the tests
  int  latency_min = 100;
  int  latency_max = 100;
  int  ready_percent = 100;
  int  gap_percent = 0;
  bit  hold[64] = '{default: 0};
  bit  error_next[64] = '{default: 0};
  int  patience = 800;
  bit  checks_on = 0;

  // Round-robin order of fetch requests (interface, section 4.2). While
  // order_on, every ring of order_set that has a free slot is a
  // candidate, so each request of the set must go to the first such ring
  // above the previous request of the set, cyclically. Requests of other
  // rings are not judged.
  bit  order_on = 0;
  bit  order_set[64] = '{default: 0};
  int  order_last = -1;
  int  order_checked = 0;

  // Cycles before a request in which its ring must have been quiet for
  // the count rule to be judged
  localparam int QUIET = 24;

  completion_t pending[$];
  completion_t current;
  bit          current_valid = 0;

  bit          stall_seen = 0;
  bit [8:0]    stall_tag = 0;
  bit [63:0]   stall_addr = 0;
  bit [1:0]    stall_count = 0;
  longint      first_valid = 0;

  // Statistics
  int  requests = 0;
  int  requests_two = 0;
  int  requests_end = 0;
  int  count_checked = 0;
  int  descriptors = 0;
  int  completions = 0;
  int  stale_taken = 0;
  int  ready_low_cycles = 0;
  longint ring_requests[64] = '{default: 0};

  initial begin
    dma_req_ready = 0;
    dma_cpl_valid = 0;
    dma_cpl_tag   = 0;
    dma_cpl_data  = 0;
    dma_cpl_error = 0;
    current_valid = 0;
  end

  // ================================================================
  // Request check
  // ================================================================

  task automatic take_request(bit [8:0] tag, bit [63:0] addr, int count);
    int r, s, g;
    completion_t c;
    r = tag[7:2];
    s = tag[1:0];
    g = tag[8];
    requests++;
    ring_requests[r]++;
    if (order_on) check_order(r);
    if (count == 2) requests_two++;
    descriptors += count;

    if (!ring_en[r]) begin
      if (cyc > ring_off_at[r] + 16)
        fail($sformatf("dma: request for disabled ring %0d, tag %h", r, tag));
      // A request from before the disable: its completion will be stale
      c.tag = tag;
      c.data = {poison_desc(r, 2), poison_desc(r, 1)};
      c.error = 0;
      c.due = cyc + rnd_range(latency_min, latency_max);
      c.ring = r;
      pending.push_back(c);
    end else begin
      take_enabled(r, s, g, tag, addr, count);
    end
  endtask

  task automatic check_order(int r);
    int next;
    if (!order_set[r]) return;
    if (order_last >= 0) begin
      next = order_last;
      do next = (next + 1) % 64; while (!(order_set[next] && free_slots(next) > 0) && next != order_last);
      if (r != next)
        fail($sformatf("dma: fetch round robin served ring %0d after ring %0d, ring %0d is next in turn",
                       r, order_last, next));
      order_checked++;
    end
    order_last = r;
  endtask

  task automatic take_enabled(int r, int s, int g, bit [8:0] tag, bit [63:0] addr, int count);
    int size, avail, last;
    bit [63:0] expect_addr;
    completion_t c;
    expect_t e;
    if (g != ring_gen[r])
      fail($sformatf("dma: ring %0d request GEN %0d, ring GEN is %0d", r, g, ring_gen[r]));
    if (s != ring_alloc[r]) begin
      if (ring_alloc_free[r]) ring_alloc[r] = s;
      else fail($sformatf("dma: ring %0d request slot %0d, next slot in order is %0d", r, s, ring_alloc[r]));
    end
    ring_alloc_free[r] = 0;
    size = ring_size(r);
    last = ring_fetch[r] == size - 1;
    expect_addr = ring_base[r] + 64'(16 * ring_fetch[r]);
    avail = ring_avail(r, ring_tail[r]);
    if (count != 1 && count != 2)
      fail($sformatf("dma: ring %0d request count %0d", r, count));
    if (addr != expect_addr)
      fail($sformatf("dma: ring %0d request address %h, fetch index %0d gives %h",
                     r, addr, ring_fetch[r], expect_addr));
    if (avail == 0)
      fail($sformatf("dma: ring %0d request with no descriptor posted (fetch %0d, tail %0d)",
                     r, ring_fetch[r], ring_tail[r]));
    if (count > avail)
      fail($sformatf("dma: ring %0d requests %0d with %0d posted", r, count, avail));
    if (count == 2 && last)
      fail($sformatf("dma: ring %0d requests two at its last index", r));

    // A request for one is judged only when no doorbell or issue of the
    // ring fell in the cycles before it, because the block takes the
    // count at its word-1 read and the model sees the ring later.
    if (ring_db_ack[r] >= ring_db_sent[r] && ring_db_ack[r] < first_valid - QUIET
        && ring_last_txd[r] < first_valid - QUIET) begin
      count_checked++;
      if (count == 1 && avail >= 2 && !last && free_slots(r) >= 2)
        fail($sformatf("dma: ring %0d requests one with %0d posted, %0d slots free and fetch index %0d of %0d",
                       r, avail, free_slots(r), ring_fetch[r], size));
    end
    if (last) requests_end++;
    for (int i = 0; i < count; i++) begin
      if (slot_state[r][(s + i) & 3] != SLOT_FREE)
        fail($sformatf("dma: ring %0d requests slot %0d, which is not free", r, (s + i) & 3));
    end

    c.tag = tag;
    c.error = error_next[r];
    error_next[r] = 0;
    c.due = cyc + rnd_range(latency_min, latency_max);
    c.ring = r;
    for (int i = 0; i < 2; i++) begin
      bit [63:0] a;
      bit [127:0] d;
      a = addr + 64'(16 * i);
      if (i < count) d = host_mem.exists(a) ? host_mem[a] : poison_desc(r, 7);
      else d = poison_desc(r, 3);
      c.data[128 * i +: 128] = d;
      if (i < count) begin
        e.desc = d;
        e.slot = (s + i) & 3;
        e.index = (ring_fetch[r] + i) & (size - 1);
        e.cpl_cycle = NEVER;
        expect_q[r].push_back(e);
        slot_state[r][(s + i) & 3] = SLOT_REQ;
      end
    end
    ring_req_count[r][s] = count;
    ring_fetch[r] = (ring_fetch[r] + count) & (size - 1);
    ring_alloc[r] = (s + count) & 3;
    if (ring_avail(r, ring_tail[r]) == 0) ring_flag[r] = 0;
    ring_last_req[r] = cyc;
    pending.push_back(c);
  endtask

  // ================================================================
  // Completion taken by the block
  // ================================================================

  task automatic take_completion(completion_t c);
    int r, s, n;
    bit match;
    r = c.tag[7:2];
    s = c.tag[1:0];
    completions++;
    match = ring_en[r] && c.tag[8] == ring_gen[r] && slot_state[r][s] == SLOT_REQ;
    if (!match) begin
      exp_stale++;
      stale_taken++;
      cause_raise(CAUSE_STALE_CPL, cyc);
    end else if (c.error) begin
      exp_dma_error++;
      ring_err[r] = 1;
      ring_off_at[r] = cyc;
      ring_void(r, cyc + 8);
      cause_raise(CAUSE_DMA_ERROR, cyc);
    end else begin
      n = ring_req_count[r][s];
      for (int i = 0; i < n; i++) begin
        int t;
        bit found;
        t = (s + i) & 3;
        slot_state[r][t] = SLOT_VALID;
        found = 0;
        for (int k = 0; k < expect_q[r].size(); k++) begin
          if (!found && expect_q[r][k].slot == t && expect_q[r][k].cpl_cycle == NEVER) begin
            expect_q[r][k].cpl_cycle = cyc;
            found = 1;
          end
        end
      end
    end
  endtask

  // ================================================================
  // Per-cycle process
  // ================================================================

  always @(posedge core_clk) begin
    // Completion handshake
    if (current_valid && dma_cpl_ready === 1'b1 && core_rst_n) begin
      take_completion(current);
      current_valid = 0;
    end
    if (checks_on && dma_cpl_ready === 1'bx)
      fail("dma: dma_cpl_ready unknown");

    // Request handshake and hold rule
    if (checks_on && dma_req_valid === 1'bx)
      fail("dma: dma_req_valid unknown");
    if (dma_req_valid === 1'b1 && core_rst_n) begin
      if (stall_seen && (dma_req_tag != stall_tag || dma_req_addr != stall_addr || dma_req_count != stall_count))
        fail($sformatf("dma: request changed while stalled: tag %h addr %h count %0d, was tag %h addr %h count %0d",
                       dma_req_tag, dma_req_addr, dma_req_count, stall_tag, stall_addr, stall_count));
      if (!stall_seen) first_valid = cyc;
      if (dma_req_ready) begin
        take_request(dma_req_tag, dma_req_addr, dma_req_count);
        stall_seen = 0;
      end else begin
        stall_seen = 1;
        stall_tag = dma_req_tag;
        stall_addr = dma_req_addr;
        stall_count = dma_req_count;
      end
    end else begin
      stall_seen = 0;
    end
    if (!core_rst_n) stall_seen = 0;

    // Fetch liveness
    if (checks_on && core_rst_n) begin
      for (int r = 0; r < 64; r++) begin
        if (ring_en[r] && ring_flag[r] && !ring_ctrl_pending[r] && free_slots(r) > 0
            && ring_avail(r, ring_tail_ack[r]) > 0) begin
          if (ring_idle_since[r] == NEVER || ring_last_req[r] > ring_idle_since[r]) ring_idle_since[r] = cyc;
          else if (cyc - ring_idle_since[r] > patience) begin
            fail($sformatf("dma: ring %0d has %0d posted and %0d free slots, no request for %0d cycles",
                           r, ring_avail(r, ring_tail_ack[r]), free_slots(r), patience));
            ring_idle_since[r] = cyc;
          end
        end else begin
          ring_idle_since[r] = NEVER;
        end
      end
    end

    // Next ready
    dma_req_ready <= chance(ready_percent);
    if (!dma_req_ready) ready_low_cycles++;

    // Next completion
    if (!current_valid && !chance(gap_percent)) begin
      int cand[$];
      cand = {};
      foreach (pending[i]) begin
        if (pending[i].due <= cyc && !hold[pending[i].ring] && !ring_ctrl_pending[pending[i].ring])
          cand.push_back(i);
      end
      if (cand.size() > 0) begin
        int k;
        k = cand[rnd() % cand.size()];
        current = pending[k];
        pending.delete(k);
        current_valid = 1;
      end
    end
    dma_cpl_valid <= current_valid;
    if (current_valid) begin
      dma_cpl_tag   <= current.tag;
      dma_cpl_data  <= current.data;
      dma_cpl_error <= current.error;
    end else begin
      dma_cpl_tag   <= 9'(rnd());
      dma_cpl_data  <= {8{rnd()}};
      dma_cpl_error <= rnd() & 1;
    end
  end

  // ================================================================
  // Test access
  // ================================================================

  // A completion that matches no request of the block
  task automatic inject_stale(bit [8:0] tag);
    completion_t c;
    c.tag = tag;
    c.data = {poison_desc(tag[7:2], 5), poison_desc(tag[7:2], 4)};
    c.error = 0;
    c.due = cyc;
    c.ring = tag[7:2];
    pending.push_back(c);
  endtask

  function automatic int outstanding(int r);
    int n = 0;
    foreach (pending[i]) if (pending[i].ring == r) n++;
    if (current_valid && current.ring == r) n++;
    return n;
  endfunction

  function automatic int outstanding_all();
    return pending.size() + current_valid;
  endfunction

endmodule
