// ------------------------------------------------------------------
// tas_adapter_model.sv   tunneling adapter model, credits and done
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_adapter_model (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         txd_valid,
  input  logic [5:0]   txd_ring,
  input  logic [2:0]   txd_class,
  input  logic [127:0] txd_desc,
  input  logic         txd_active,

  output logic         pkt_done_valid,
  output logic [5:0]   pkt_done_ring,
  output logic [15:0]  pkt_done_bytes,
  output logic         pkt_credit
);

  import tas_model::*;

  typedef struct {
    int     ring;
    int     bytes;
    longint due;
    bit     old;
  } entry_t;

  // Knobs, set by the tests
  int  capacity = 32;
  int  latency = 24;
  bit  transmit = 0;
  real wire_bytes_per_ns = 5.0;
  bit  finish_old = 0;
  int  credit_delay = 2;
  bit  checks_on = 0;
  int  allow = -1;
  bit  hold_credits = 1;

  entry_t entries[$];
  int     credits_left = 0;
  int     credit_wait = 0;
  bit     active_seen = 0;
  real    link_free = 0;

  // Records
  int     occupancy_max = 0;
  int     old_reports = 0;
  int     dones = 0;
  longint last_done_cycle = -1000;
  longint done_cycles[$];

  initial begin
    pkt_done_valid = 0;
    pkt_done_ring  = 0;
    pkt_done_bytes = 0;
    pkt_credit     = 0;
  end

  task automatic add_credits(int n);
    capacity += n;
    if (credits_left >= 0) credits_left += n;
  endtask

  function automatic int occupancy();
    return entries.size();
  endfunction

  always @(posedge core_clk) begin
    bit done_now, credit_now;
    entry_t e;

    if (checks_on && core_rst_n && txd_valid === 1'bx)
      fail("adapter: txd_valid unknown");

    // Core reset: earlier entries are finished later or dropped now
    if (!core_rst_n) begin
      if (!finish_old) entries = {};
      foreach (entries[i]) entries[i].old = 1;
      active_seen = 0;
      credits_left = 0;
    end

    // Descriptor intake
    if (txd_valid === 1'b1 && core_rst_n) begin
      if (!txd_active)
        fail("adapter: descriptor issued while txd_active is low");
      if (entries.size() >= capacity)
        fail($sformatf("adapter: descriptor for ring %0d with all %0d entries taken", txd_ring, capacity));
      e.ring = txd_ring;
      e.bytes = desc_length(txd_desc);
      e.old = 0;
      e.due = cyc + latency;
      if (transmit) begin
        real start, stop;
        start = ($realtime > link_free) ? $realtime : link_free;
        stop = start + e.bytes / wire_bytes_per_ns;
        link_free = stop;
        if (cyc + longint'((stop - $realtime) / core_period) + 1 > e.due)
          e.due = cyc + longint'((stop - $realtime) / core_period) + 1;
      end
      entries.push_back(e);
      if (entries.size() > occupancy_max) occupancy_max = entries.size();
    end

    // Credits once txd_active rises
    if (core_rst_n && txd_active === 1'b1 && !active_seen && !hold_credits) begin
      active_seen = 1;
      credit_wait = credit_delay;
      credits_left = -1;
    end

    done_now = 0;
    credit_now = 0;
    if (core_rst_n && active_seen) begin
      if (entries.size() > 0 && entries[0].old) begin
        // Reports for descriptors from before the reset go out first
        if (entries[0].due <= cyc) begin
          e = entries.pop_front();
          done_now = 1;
          old_reports++;
        end
      end else if (credits_left < 0) begin
        if (credit_wait > 0) credit_wait--;
        else credits_left = capacity - entries.size();
      end
      if (!done_now && credits_left > 0) begin
        credit_now = 1;
        credits_left--;
        credits_granted++;
        credit_seen = 1;
      end
      if (!done_now && allow != 0 && entries.size() > 0 && !entries[0].old && entries[0].due <= cyc) begin
        e = entries.pop_front();
        done_now = 1;
        if (allow > 0) allow--;
        if (credit_seen) begin
          dones++;
          exp_done++;
          credits_granted++;
          inflight = (inflight > e.bytes) ? inflight - e.bytes : 0;
          exp_last_done = {16'(e.bytes), 5'd0, 3'(ring_cls[e.ring]), 2'd0, 6'(e.ring)};
          last_done_cycle = cyc;
          done_cycles.push_back(cyc);
          if (done_cycles.size() > 64) void'(done_cycles.pop_front());
        end
      end
    end

    pkt_done_valid <= done_now;
    pkt_done_ring  <= done_now ? 6'(e.ring) : 6'(rnd());
    pkt_done_bytes <= done_now ? 16'(e.bytes) : 16'(rnd());
    pkt_credit     <= credit_now;
  end

endmodule
