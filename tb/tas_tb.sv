// ------------------------------------------------------------------
// tas_tb.sv   top-level self-checking testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_tb;

  import tas_model::*;

  // ================================================================
  // Clocks, resets and the block
  // ================================================================

  logic         core_clk;
  logic         rr_clk;
  logic         tb_clk;
  logic         core_rst_n;
  logic         rr_rst_n;
  logic         tb_rst_n;

  logic         dma_req_valid;
  logic         dma_req_ready;
  logic [8:0]   dma_req_tag;
  logic [63:0]  dma_req_addr;
  logic [1:0]   dma_req_count;
  logic         dma_cpl_valid;
  logic         dma_cpl_ready;
  logic [8:0]   dma_cpl_tag;
  logic [255:0] dma_cpl_data;
  logic         dma_cpl_error;

  logic         txd_valid;
  logic [5:0]   txd_ring;
  logic [2:0]   txd_class;
  logic [127:0] txd_desc;
  logic         txd_active;

  logic         pkt_done_valid;
  logic [5:0]   pkt_done_ring;
  logic [15:0]  pkt_done_bytes;
  logic         pkt_credit;

  logic         rr_in_valid;
  logic [1:0]   rr_in_kind;
  logic [3:0]   rr_in_hop;
  logic [5:0]   rr_in_tag;
  logic [15:0]  rr_in_addr;
  logic [31:0]  rr_in_data;
  logic [1:0]   rr_in_status;
  logic         rr_out_valid;
  logic [1:0]   rr_out_kind;
  logic [3:0]   rr_out_hop;
  logic [5:0]   rr_out_tag;
  logic [15:0]  rr_out_addr;
  logic [31:0]  rr_out_data;
  logic [1:0]   rr_out_status;

  logic         tb_tick;
  logic [11:0]  scan_out;

  tas_clocks u_clocks (
    .core_clk (core_clk),
    .rr_clk   (rr_clk),
    .tb_clk   (tb_clk)
  );

  massasauga_tas dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rr_clk         (rr_clk),
    .rr_rst_n       (rr_rst_n),
    .tb_clk         (tb_clk),
    .tb_rst_n       (tb_rst_n),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_tag    (dma_req_tag),
    .dma_req_addr   (dma_req_addr),
    .dma_req_count  (dma_req_count),
    .dma_cpl_valid  (dma_cpl_valid),
    .dma_cpl_ready  (dma_cpl_ready),
    .dma_cpl_tag    (dma_cpl_tag),
    .dma_cpl_data   (dma_cpl_data),
    .dma_cpl_error  (dma_cpl_error),
    .txd_valid      (txd_valid),
    .txd_ring       (txd_ring),
    .txd_class      (txd_class),
    .txd_desc       (txd_desc),
    .txd_active     (txd_active),
    .pkt_done_valid (pkt_done_valid),
    .pkt_done_ring  (pkt_done_ring),
    .pkt_done_bytes (pkt_done_bytes),
    .pkt_credit     (pkt_credit),
    .rr_in_valid    (rr_in_valid),
    .rr_in_kind     (rr_in_kind),
    .rr_in_hop      (rr_in_hop),
    .rr_in_tag      (rr_in_tag),
    .rr_in_addr     (rr_in_addr),
    .rr_in_data     (rr_in_data),
    .rr_in_status   (rr_in_status),
    .rr_out_valid   (rr_out_valid),
    .rr_out_kind    (rr_out_kind),
    .rr_out_hop     (rr_out_hop),
    .rr_out_tag     (rr_out_tag),
    .rr_out_addr    (rr_out_addr),
    .rr_out_data    (rr_out_data),
    .rr_out_status  (rr_out_status),
    .tb_tick        (tb_tick),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  tas_dma_model u_dma (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_tag   (dma_req_tag),
    .dma_req_addr  (dma_req_addr),
    .dma_req_count (dma_req_count),
    .dma_cpl_valid (dma_cpl_valid),
    .dma_cpl_ready (dma_cpl_ready),
    .dma_cpl_tag   (dma_cpl_tag),
    .dma_cpl_data  (dma_cpl_data),
    .dma_cpl_error (dma_cpl_error)
  );

  tas_adapter_model u_adapter (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .txd_valid      (txd_valid),
    .txd_ring       (txd_ring),
    .txd_class      (txd_class),
    .txd_desc       (txd_desc),
    .txd_active     (txd_active),
    .pkt_done_valid (pkt_done_valid),
    .pkt_done_ring  (pkt_done_ring),
    .pkt_done_bytes (pkt_done_bytes),
    .pkt_credit     (pkt_credit)
  );

  tas_ring_model u_ring (
    .rr_clk        (rr_clk),
    .rr_rst_n      (rr_rst_n),
    .core_rst_n    (core_rst_n),
    .rr_in_valid   (rr_in_valid),
    .rr_in_kind    (rr_in_kind),
    .rr_in_hop     (rr_in_hop),
    .rr_in_tag     (rr_in_tag),
    .rr_in_addr    (rr_in_addr),
    .rr_in_data    (rr_in_data),
    .rr_in_status  (rr_in_status),
    .rr_out_valid  (rr_out_valid),
    .rr_out_kind   (rr_out_kind),
    .rr_out_hop    (rr_out_hop),
    .rr_out_tag    (rr_out_tag),
    .rr_out_addr   (rr_out_addr),
    .rr_out_data   (rr_out_data),
    .rr_out_status (rr_out_status)
  );

  tas_time_driver u_time (
    .tb_clk     (tb_clk),
    .tb_rst_n   (tb_rst_n),
    .core_rst_n (core_rst_n),
    .tb_tick    (tb_tick)
  );

  tas_scoreboard u_sb (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .txd_valid     (txd_valid),
    .txd_ring      (txd_ring),
    .txd_class     (txd_class),
    .txd_desc      (txd_desc),
    .txd_active    (txd_active),
    .dma_req_valid (dma_req_valid),
    .dma_cpl_ready (dma_cpl_ready)
  );

  always @(posedge core_clk) cyc <= cyc + 1;

  // ================================================================
  // Register mirror
  // ================================================================

  bit [31:0] mirror[bit [15:0]];
  bit [31:0] mirror_mask[bit [15:0]];
  bit [31:0] staging = 0;
  bit        staging_known = 0;
  bit [31:0] swap_lo_written = 0;
  bit [31:0] swap_hi_written = 0;
  bit [2:0]  cause_en_before_reset = 0;
  longint    core_reset_at = -100000;
  longint    core_release_at = -100000;
  int        read_checks = 0;

  function automatic bit listed(bit [15:0] a);
    int c, o;
    if (a <= 16'h000A) return 1;
    if (a >= 16'h0010 && a <= 16'h0014) return 1;
    if (a >= 16'h0020 && a <= 16'h0027) return 1;
    if (a >= 16'h0100 && a < 16'h0180) begin
      c = (a - 16'h0100) / 16;
      o = (a - 16'h0100) % 16;
      return c < num_classes && o <= 6;
    end
    if (a >= 16'h0400 && a < 16'h0600) return ((a - 16'h0400) % 8) <= 4;
    if (a >= 16'h1000 && a < 16'h1100) return 1;
    return 0;
  endfunction

  function automatic bit read_only(bit [15:0] a);
    if (a == REG_ID || a == REG_STATUS || a == REG_INFLIGHT || a == REG_LAST_DONE) return 1;
    if (a == REG_TIME_LO || a == REG_TIME_HI) return 1;
    if (a >= 16'h0020 && a <= 16'h0027) return 1;
    if (a >= 16'h0100 && a < 16'h0180 && (a - 16'h0100) % 16 >= 4) return 1;
    if (a >= 16'h0400 && a < 16'h0600 && (a - 16'h0400) % 8 == 4) return 1;
    return 0;
  endfunction

  task automatic mirror_reset();
    mirror.delete();
    mirror_mask.delete();
    mirror[REG_CTRL] = 0;           mirror_mask[REG_CTRL] = 32'h1;
    mirror[REG_CAUSE_EN] = 0;       mirror_mask[REG_CAUSE_EN] = 32'h7;
    mirror[REG_EVENT_TAG] = 0;      mirror_mask[REG_EVENT_TAG] = 32'h3F;
    mirror[REG_TICK_NS] = 8;        mirror_mask[REG_TICK_NS] = 32'hFF;
    mirror[REG_LINK_RATE] = 80;     mirror_mask[REG_LINK_RATE] = 32'hFF;
    mirror[REG_GUARD_NS] = 25;      mirror_mask[REG_GUARD_NS] = 32'hFFFF;
    mirror[REG_SWAP_TIME_LO] = 0;   mirror_mask[REG_SWAP_TIME_LO] = 32'hFFFF_FFFF;
    mirror[REG_SWAP_TIME_HI] = 0;   mirror_mask[REG_SWAP_TIME_HI] = 32'hFFFF_FFFF;
    for (int c = 0; c < num_classes; c++) begin
      mirror[class_addr(c, CLS_IDLE)] = 0; mirror_mask[class_addr(c, CLS_IDLE)] = 32'hFF_FFFF;
      mirror[class_addr(c, CLS_SEND)] = 0; mirror_mask[class_addr(c, CLS_SEND)] = 32'hFFFF;
      mirror[class_addr(c, CLS_HI)] = 0;   mirror_mask[class_addr(c, CLS_HI)] = 32'hFFFF_FFFF;
      mirror[class_addr(c, CLS_LO)] = 0;   mirror_mask[class_addr(c, CLS_LO)] = 32'hFFFF_FFFF;
    end
  endtask

  // Expected outcome of an access, as a set of allowed status values
  function automatic bit [3:0] allowed_status(bit write, bit [15:0] a, longint sent);
    bit [3:0] s;
    longint now_ns;
    s = 0;
    if (!listed(a) || (write && read_only(a))) s[ST_ERROR] = 1;
    else s[ST_OK] = 1;
    if (!s[ST_ERROR] && write && (a == REG_SWAP_TIME_LO || a == REG_SWAP_TIME_HI || a == REG_SWAP_CTRL)
        && swap_armed) begin
      now_ns = core_ns_late($realtime);
      s[ST_BUSY] = 1;
      if (now_ns < swap_time - 64 && swap_armed_at < sent) s[ST_OK] = 0;
    end
    if (!s[ST_ERROR] && write && a >= 16'h1000 && a < 16'h1100 && swap_armed) s[ST_BUSY] = 1;
    if (!core_rst_n || cyc - core_reset_at < 400 || cyc - core_release_at < 400) s[ST_RESET] = 1;
    return s;
  endfunction

  // ================================================================
  // Register access
  // ================================================================

  // Every access goes through one server process, so that each call in
  // a test stays small after task inlining.
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
    bit [1:0]  status;
    bit [31:0] rdata;
  } access_t;

  access_t access_q[$];
  access_t access_done[int];
  int      access_issued = 0;
  int      access_served = 0;
  event    access_event;

  task automatic reg_access(input bit write, input bit [15:0] a, input bit [31:0] d,
                            output bit [1:0] st, output bit [31:0] rd);
    access_t x;
    int id;
    x.write = write;
    x.addr = a;
    x.data = d;
    access_q.push_back(x);
    access_issued++;
    id = access_issued;
    while (access_served < id) @(access_event);
    x = access_done[id];
    access_done.delete(id);
    st = x.status;
    rd = x.rdata;
  endtask

  initial begin
    access_t x;
    bit [3:0] allowed;
    longint sent;
    forever begin
      wait (access_issued > access_served);
      x = access_q.pop_front();
      sent = cyc;
      write_sent(x.write, x.addr, x.data);
      u_ring.access(x.write, x.addr, x.data, x.status, x.rdata);
      allowed = allowed_status(x.write, x.addr, sent);
      if (!allowed[x.status])
        fail($sformatf("register %s of %h answered status %0d, allowed %b",
                       x.write ? "write" : "read", x.addr, x.status, allowed));
      if (x.write) write_done(x.addr, x.data, x.status, sent);
      else read_done(x.addr, x.rdata, x.status);
      access_done[access_served + 1] = x;
      access_served++;
      -> access_event;
    end
  end

  task automatic reg_wr(bit [15:0] a, bit [31:0] d);
    bit [1:0] st;
    bit [31:0] rd;
    reg_access(1, a, d, st, rd);
  endtask

  task automatic reg_rd(input bit [15:0] a, output bit [31:0] d);
    bit [1:0] st;
    reg_access(0, a, 0, st, d);
  endtask

  task automatic reg_wr_st(input bit [15:0] a, input bit [31:0] d, output bit [1:0] st);
    bit [31:0] rd;
    reg_access(1, a, d, st, rd);
  endtask

  task automatic reg_rd_st(input bit [15:0] a, output bit [31:0] d, output bit [1:0] st);
    reg_access(0, a, 0, st, d);
  endtask

  task automatic reg_expect(bit [15:0] a, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] d;
    reg_rd(a, d);
    read_checks++;
    if ((d & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, a, d, value, mask));
  endtask

  // Model state that a write changes once it is sent
  task automatic write_sent(bit write, bit [15:0] a, bit [31:0] d);
    if (write) write_model(a, d);
  endtask

  task automatic write_model(bit [15:0] a, bit [31:0] d);
    int r, o;
    if (a == REG_CTRL) begin
      issue_en_since = NEVER;
      if (d[0]) issue_en = 1;
    end
    if (a == REG_EVENT_TAG) begin
      u_ring.event_tag_prev = event_tag;
      event_tag = d[5:0];
    end
    if (a >= 16'h0100 && a < 16'h0180 && (a - 16'h0100) % 16 == CLS_SEND && d[15:0] != 0)
      send_zero_since[(a - 16'h0100) / 16] = NEVER;
    if (a >= 16'h0400 && a < 16'h0600) begin
      r = (a - 16'h0400) / 8;
      o = (a - 16'h0400) % 8;
      if (o == RING_CTRL_OFS) begin
        ring_ctrl_pending[r] = 1;
        ring_en_since[r] = NEVER;
        if (d[0] && !ring_en[r]) begin
          ring_en[r] = 1;
          ring_err[r] = 0;
          ring_cls[r] = d[3:1];
          ring_gen[r] = d[4];
          ring_gen_used[r] = d[4];
          ring_fetch[r] = 0;
          ring_alloc[r] = 0;
          ring_alloc_free[r] = 1;
          ring_issue_index[r] = 0;
          ring_head_slot[r] = 0;
          expect_q[r] = {};
          grace_q[r] = {};
          for (int s = 0; s < 4; s++) slot_state[r][s] = SLOT_FREE;
        end else if (d[0]) begin
          ring_cls[r] = d[3:1];
        end
      end else if (o == RING_BASE_HI && staging_known) begin
        ring_base[r] = {d, staging};
      end else if (o == RING_DOORBELL) begin
        ring_tail[r] = d[15:0];
        ring_size_log2[r] = d[19:16];
        ring_flag[r] = 1;
        ring_db_sent[r] = cyc;
      end
    end
  endtask

  // Model state that a write changes once it is answered
  task automatic write_done(bit [15:0] a, bit [31:0] d, bit [1:0] st, longint sent);
    int r, o;
    if (a >= 16'h0400 && a < 16'h0600) begin
      r = (a - 16'h0400) / 8;
      o = (a - 16'h0400) % 8;
      if (o == RING_CTRL_OFS) begin
        ring_ctrl_pending[r] = 0;
        if (st == ST_OK && d[0]) ring_en_since[r] = cyc;
        if (st == ST_OK && !d[0] && ring_en[r]) begin
          ring_off_at[r] = cyc;
          ring_void(r, cyc + 8);
        end
      end
      if (o == RING_DOORBELL) begin
        ring_db_ack[r] = cyc;
        if (st == ST_OK) ring_tail_ack[r] = d[15:0];
      end
    end
    if (st == ST_OK) write_ok(a, d, sent);
  endtask

  task automatic write_ok(bit [15:0] a, bit [31:0] d, longint sent);
    int c;
    if (mirror.exists(a)) mirror[a] = d & mirror_mask[a];
    case (a)
      REG_CTRL: begin
        issue_en = d[0];
        if (d[0]) issue_en_since = cyc;
        else issue_off_at = cyc;
      end
      REG_CAUSE: begin
        for (int b = 0; b < 3; b++) begin
          if (d[b]) begin
            if (cause_set_at[b] < sent) cause_model[b] = 0;
            else cause_uncertain[b] = 1;
          end
        end
      end
      REG_CAUSE_EN:  cause_en = d[2:0];
      REG_TICK_NS:   tick_ns = d[7:0];
      REG_LINK_RATE: link_rate = d[7:0];
      REG_GUARD_NS:  guard_ns = d[15:0];
      REG_SWAP_TIME_LO: swap_lo_written = d;
      REG_SWAP_TIME_HI: swap_hi_written = d;
      REG_SWAP_CTRL: begin
        if (d[0]) begin
          swap_armed = 1;
          swap_time = longint'({swap_hi_written, swap_lo_written});
          swap_armed_at = cyc;
        end
      end
      default: ;
    endcase
    if (a >= 16'h0100 && a < 16'h0180) begin
      c = (a - 16'h0100) / 16;
      case ((a - 16'h0100) % 16)
        CLS_IDLE: shaper_idle[c] = d[23:0];
        CLS_SEND: begin
          shaper_send[c] = d[15:0];
          if (d[15:0] == 0) send_zero_since[c] = (u_sb.credit[c] >= 0) ? cyc : NEVER;
        end
        CLS_HI: shaper_hi[c] = int'(d);
        CLS_LO: shaper_lo[c] = int'(d);
        default: ;
      endcase
    end
    if (a >= 16'h0400 && a < 16'h0600 && (a - 16'h0400) % 8 == RING_BASE_LO) begin
      staging = d;
      staging_known = 1;
    end
    if (a >= 16'h1000 && a < 16'h1100) begin
      pend_list[a - 16'h1000] = d;
      pend_known[a - 16'h1000] = 1;
    end
  endtask

  task automatic read_done(bit [15:0] a, bit [31:0] d, bit [1:0] st);
    if (st == ST_OK && mirror.exists(a)) begin
      read_checks++;
      if ((d & mirror_mask[a]) != mirror[a] || (d & ~mirror_mask[a]) != 0)
        fail($sformatf("register %h reads %h, expected %h", a, d, mirror[a]));
    end
    if (st == ST_OK && a == REG_ID && d != ID_BASE + 32'(num_classes))
      fail($sformatf("ID reads %h, expected %h", d, ID_BASE + 32'(num_classes)));
    if (st == ST_OK && a >= 16'h1000 && a < 16'h1100 && pend_known[a - 16'h1000] && d != pend_list[a - 16'h1000])
      fail($sformatf("pending entry %0d reads %h, expected %h", a - 16'h1000, d, pend_list[a - 16'h1000]));
  endtask

  // ================================================================
  // Resets
  // ================================================================

  task automatic model_core_reset();
    cause_en_before_reset = cause_en;
    core_reset_at = cyc;
    for (int r = 0; r < 64; r++) begin
      if (ring_en[r]) ring_off_at[r] = cyc;
      ring_void(r, cyc + 6);
      ring_err[r] = 0;
      ring_gen[r] = 0;
      ring_flag[r] = 0;
      ring_ctrl_pending[r] = 0;
    end
    issue_en = 0;
    issue_en_since = NEVER;
    issue_off_at = cyc;
    tick_ns = 8;
    link_rate = 80;
    guard_ns = 25;
    cause_en = 0;
    event_tag = 0;
    cause_model = 0;
    cause_uncertain = 0;
    for (int b = 0; b < 3; b++) cause_due[b] = NEVER;
    for (int c = 0; c < 8; c++) begin
      shaper_idle[c] = 0;
      shaper_send[c] = 0;
      shaper_hi[c] = 0;
      shaper_lo[c] = 0;
      send_zero_since[c] = cyc;
    end
    swaps = {};
    swap_armed = 0;
    for (int e = 0; e < 256; e++) pend_known[e] = 0;
    exp_issued = 0;
    exp_issued_bytes = 0;
    exp_done = 0;
    exp_stale = 0;
    exp_dma_error = 0;
    inflight = 0;
    exp_last_done = 0;
    credits_granted = 0;
    credits_used = 0;
    credit_seen = 0;
    staging_known = 0;
    mirror_reset();
    u_sb.core_reset();
  endtask

  // The model is reset four cycles into the reset, once the block's own
  // reset has reached its registers, so that a descriptor, completion or
  // report in the cycles of the assertion is counted on both sides or on
  // neither.
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (4) @(posedge core_clk);
    model_core_reset();
    repeat (cycles - 4) @(posedge core_clk);
    u_time.core_time_clear();
    core_rst_n <= 1;
    core_release_at = cyc;
  endtask

  task automatic rr_reset_pulse(int cycles);
    @(posedge rr_clk);
    rr_rst_n <= 0;
    repeat (cycles) @(posedge rr_clk);
    rr_rst_n <= 1;
  endtask

  task automatic tb_reset_pulse(int cycles);
    @(posedge tb_clk);
    tb_rst_n <= 0;
    repeat (cycles) @(posedge tb_clk);
    tb_rst_n <= 1;
  endtask

  task automatic power_up();
    core_rst_n = 0;
    rr_rst_n = 0;
    tb_rst_n = 0;
    model_core_reset();
    #(200.0);
    @(posedge rr_clk);
    rr_rst_n <= 1;
    @(posedge tb_clk);
    tb_rst_n <= 1;
    @(posedge core_clk);
    core_rst_n <= 1;
    core_release_at = cyc;
    u_time.core_time_clear();
    repeat (12) @(posedge rr_clk);
    u_ring.checks_on = 1;
    u_dma.checks_on = 1;
    u_adapter.checks_on = 1;
    u_sb.checks_on = 1;
    wait_core(8);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ns(real t);
    #(t);
    @(posedge core_clk);
  endtask

  // ================================================================
  // Events
  // ================================================================

  bit auto_clear = 1;
  int events_handled = 0;
  longint cause_cleared_at[3] = '{default: 0};

  task automatic handle_event(frame_t f);
    bit [2:0] bits, allowed_en, allowed_set;
    bits = f.data[2:0];
    allowed_en = cause_en;
    if (cyc - core_reset_at < 600) allowed_en |= cause_en_before_reset;
    allowed_set = cause_model | cause_uncertain;
    for (int b = 0; b < 3; b++) if (cyc - cause_cleared_at[b] < 600) allowed_set[b] = 1;
    if (cyc - core_reset_at < 600) allowed_set = 3'b111;
    if (f.data == 0 || f.data[31:3] != 0)
      fail($sformatf("event carries causes %h", f.data));
    if ((bits & ~allowed_en) != 0)
      fail($sformatf("event carries causes %b, CAUSE_EN is %b", bits, cause_en));
    if ((bits & ~allowed_set) != 0)
      fail($sformatf("event carries causes %b, set causes are %b", bits, cause_model));
    for (int b = 0; b < 3; b++) if (bits[b]) cause_due[b] = NEVER;
    events_handled++;
  endtask

  // Software clears the causes an event reports, then reads what is left
  task automatic clear_causes(bit [2:0] bits);
    bit [31:0] d;
    longint sent;
    for (int i = 0; i < 4 && bits != 0; i++) begin
      reg_wr(REG_CAUSE, 32'(bits));
      for (int b = 0; b < 3; b++) if (bits[b]) cause_cleared_at[b] = cyc;
      sent = cyc;
      reg_rd(REG_CAUSE, d);
      for (int b = 0; b < 3; b++) begin
        if (cause_set_at[b] < sent) begin
          if (!cause_uncertain[b] && d[b] != cause_model[b])
            fail($sformatf("CAUSE bit %0d reads %0d, expected %0d", b, d[b], cause_model[b]));
          cause_model[b] = d[b];
          cause_uncertain[b] = 0;
        end
      end
      bits = d[2:0] & cause_en;
    end
  endtask

  initial begin
    for (int b = 0; b < 3; b++) begin
      cause_due[b] = NEVER;
      cause_cleared_at[b] = -100000;
      cause_set_at[b] = -100000;
    end
    forever begin
      @(posedge rr_clk);
      while (u_ring.event_q.size() > 0) begin
        frame_t f;
        f = u_ring.event_q.pop_front();
        handle_event(f);
        if (auto_clear && core_rst_n) clear_causes(f.data[2:0]);
      end
    end
  end

  // Causes must reach software
  always @(posedge core_clk) begin
    for (int b = 0; b < 3; b++) begin
      if (event_check_on && cause_due[b] != NEVER && cyc - cause_due[b] > 4000) begin
        fail($sformatf("cause bit %0d set at cycle %0d reached no event frame", b, cause_due[b]));
        cause_due[b] = NEVER;
      end
    end
  end

  // ================================================================
  // Swaps as the model sees them
  // ================================================================

  // The model takes the swap from the first moment the core can have
  // seen SWAP_TIME, so that gate and budget questions after it see the
  // new list. A swap armed with a time already past is taken at once.
  always @(posedge core_clk) begin
    if (swap_armed && core_ns_late($realtime) >= swap_time) apply_swap();
  end

  task automatic apply_swap();
    swap_t s;
    bit [31:0] old[256];
    bit had;
    had = swaps.size() > 0;
    if (had) old = swaps[$].entry;
    s.start = swap_time;
    s.entry = pend_list;
    swaps.push_back(s);
    if (swaps.size() > 3) void'(swaps.pop_front());
    for (int e = 0; e < 256; e++) begin
      pend_known[e] = had;
      if (had) pend_list[e] = old[e];
    end
    swap_armed = 0;
    cause_raise(CAUSE_LIST_SWAPPED, cyc);
  endtask

  // ================================================================
  // Rings and posting
  // ================================================================

  bit keep_posted[64] = '{default: 0};
  int post_batch = 32;
  int post_low = 16;
  bit poster_on = 0;

  task automatic post(int r, int n);
    int size, t;
    size = ring_size(r);
    if (n > size - 1 - ring_outstanding(r)) n = size - 1 - ring_outstanding(r);
    if (n > 0) begin
      t = ring_tail[r];
      for (int i = 0; i < n; i++) begin
        host_mem[ring_base[r] + 64'(16 * ((t + i) & (size - 1)))] =
          make_desc(r, ring_seq[r]++, rnd_range(ring_len_lo[r], ring_len_hi[r]));
      end
      reg_wr(ring_addr(r, RING_DOORBELL), {12'h0, 4'(ring_size_log2[r]), 16'((t + n) & (size - 1))});
    end
  endtask

  // Post one descriptor of a given length
  task automatic post_length(int r, int len);
    int lo, hi;
    lo = ring_len_lo[r];
    hi = ring_len_hi[r];
    ring_len_lo[r] = len;
    ring_len_hi[r] = len;
    post(r, 1);
    ring_len_lo[r] = lo;
    ring_len_hi[r] = hi;
  endtask

  task automatic ring_setup(int r, int cls, int size_log2, bit [63:0] base, int len_lo, int len_hi, int n);
    if (!staging_known || staging != base[31:0])
      reg_wr(ring_addr(r, RING_BASE_LO), base[31:0]);
    reg_wr(ring_addr(r, RING_BASE_HI), base[63:32]);
    ring_size_log2[r] = size_log2;
    ring_len_lo[r] = len_lo;
    ring_len_hi[r] = len_hi;
    ring_tail[r] = 0;
    ring_issue_index[r] = 0;
    ring_fetch[r] = 0;
    if (n > 0) begin
      for (int i = 0; i < n; i++)
        host_mem[base + 64'(16 * i)] = make_desc(r, ring_seq[r]++, rnd_range(len_lo, len_hi));
    end
    reg_wr(ring_addr(r, RING_DOORBELL), {12'h0, 4'(size_log2), 16'(n)});
    reg_wr(ring_addr(r, RING_CTRL_OFS), {27'h0, !ring_gen_used[r], 3'(cls), 1'b1});
  endtask

  task automatic ring_disable(int r);
    reg_wr(ring_addr(r, RING_CTRL_OFS), {27'h0, ring_gen[r], 3'(ring_cls[r]), 1'b0});
  endtask

  function automatic bit [63:0] ring_base_for(int r);
    return {32'h0000_1000 + 32'(r) * 32'h0001_0000, 32'h0040_0000};
  endfunction

  initial begin
    forever begin
      repeat (40) @(posedge rr_clk);
      if (poster_on) begin
        for (int r = 0; r < 64; r++) begin
          if (poster_on && keep_posted[r] && ring_en[r] && !ring_ctrl_pending[r]
              && ring_outstanding(r) < post_low) post(r, post_batch);
        end
      end
    end
  end

  // ================================================================
  // Common checks
  // ================================================================

  task automatic read_time(output longint t);
    bit [31:0] lo, hi;
    reg_rd(REG_TIME_LO, lo);
    reg_rd(REG_TIME_HI, hi);
    t = longint'({hi, lo});
  endtask

  task automatic read_counter64(bit [15:0] lo_addr, output longint v);
    bit [31:0] lo, hi;
    reg_rd(lo_addr, lo);
    reg_rd(lo_addr + 1, hi);
    v = longint'({hi, lo});
  endtask

  // Counters, once the adapter has reported everything
  task automatic check_counters(string what);
    longint v;
    bit [31:0] d;
    read_counter64(REG_ISSUED_LO, v);
    if (v != exp_issued) fail($sformatf("%s: ISSUED reads %0d, expected %0d", what, v, exp_issued));
    read_counter64(REG_ISSUED_BYTES_LO, v);
    if (v != exp_issued_bytes) fail($sformatf("%s: ISSUED_BYTES reads %0d, expected %0d", what, v, exp_issued_bytes));
    reg_rd(REG_DONE_COUNT, d);
    if (d != exp_done) fail($sformatf("%s: DONE_COUNT reads %0d, expected %0d", what, d, exp_done));
    reg_rd(REG_STALE_CPL_COUNT, d);
    if (d != exp_stale) fail($sformatf("%s: STALE_CPL_COUNT reads %0d, expected %0d", what, d, exp_stale));
    reg_rd(REG_DMA_ERROR_COUNT, d);
    if (d != exp_dma_error) fail($sformatf("%s: DMA_ERROR_COUNT reads %0d, expected %0d", what, d, exp_dma_error));
    reg_rd(REG_INFLIGHT, d);
    if (d != inflight) fail($sformatf("%s: INFLIGHT_BYTES reads %0d, expected %0d", what, d, inflight));
    reg_rd(REG_LAST_DONE, d);
    if (d != exp_last_done) fail($sformatf("%s: LAST_DONE reads %h, expected %h", what, d, exp_last_done));
    reg_rd(REG_STATUS, d);
    if (d[13:8] != credits_granted - credits_used)
      fail($sformatf("%s: STATUS.ADAPTER_CREDITS reads %0d, expected %0d", what, d[13:8], credits_granted - credits_used));
    if (d[4] != 1 || d[5] != credit_seen)
      fail($sformatf("%s: STATUS reads %h, TXD_ACTIVE 1 and CREDIT_SEEN %0d expected", what, d, credit_seen));
  endtask

  // Wait until every cached descriptor has left and the adapter is empty
  task automatic drain(int limit_cycles, string what);
    int n;
    bit busy;
    n = 0;
    do begin
      wait_core(64);
      n += 64;
      busy = u_adapter.entries.size() > 0;
      for (int r = 0; r < 64; r++) begin
        if (ring_en[r] && (expect_q[r].size() > 0 || ring_avail(r, ring_tail[r]) > 0)) busy = 1;
      end
    end while (busy && n < limit_cycles && !finished);
    if (busy) begin
      for (int r = 0; r < 64; r++) begin
        if (ring_en[r] && (expect_q[r].size() > 0 || ring_avail(r, ring_tail[r]) > 0))
          fail($sformatf("%s: ring %0d still holds %0d cached and %0d unfetched descriptors after %0d cycles",
                         what, r, expect_q[r].size(), ring_avail(r, ring_tail[r]), limit_cycles));
      end
      if (u_adapter.entries.size() > 0)
        fail($sformatf("%s: adapter still holds %0d entries", what, u_adapter.entries.size()));
    end
  endtask

  // Ring state against the model, with the ring quiet
  task automatic check_ring_state(int r, string what);
    bit [31:0] d;
    check_fetch_state(r, what);
    reg_rd(ring_addr(r, RING_CTRL_OFS), d);
    if (d[0] != ring_en[r] || d[8] != ring_err[r])
      fail($sformatf("%s: ring %0d RING_CTRL reads %h, ENABLE %0d and ERROR %0d expected", what, r, d, ring_en[r], ring_err[r]));
  endtask

  task automatic check_fetch_state(int r, string what);
    bit [31:0] d;
    int st;
    reg_rd(ring_addr(r, RING_STATE_OFS), d);
    if (d[15:0] != ring_fetch[r])
      fail($sformatf("%s: ring %0d FETCH reads %0d, expected %0d", what, r, d[15:0], ring_fetch[r]));
    for (int s = 0; s < 4; s++) begin
      st = d[16 + 2 * s +: 2];
      if (st != slot_state[r][s])
        fail($sformatf("%s: ring %0d slot %0d state %0d, expected %0d", what, r, s, st, slot_state[r][s]));
    end
    if (d[25:24] != ring_head_slot[r] || d[26] != ring_flag[r])
      fail($sformatf("%s: ring %0d HEAD %0d and doorbell flag %0d, expected %0d and %0d",
                     what, r, d[25:24], d[26], ring_head_slot[r], ring_flag[r]));
  endtask

  function automatic int floor_rate(longint count, longint cycles);
    return int'($floor(real'(count) * 1000.0 / (real'(cycles) * core_period)));
  endfunction

  real watchdog_ns = 60000.0;

  `include "tas_tb_tests.svh"

  // ================================================================
  // Run
  // ================================================================

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    rng_seed(seed);
    for (int c = 0; c < 8; c++) class_fit_free[c] = 1;
    for (int r = 0; r < 64; r++) begin
      ring_last_txd[r] = -100;
      ring_last_req[r] = -100;
      ring_idle_since[r] = NEVER;
      ring_off_at[r] = -1000;
      ring_en_since[r] = NEVER;
    end
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
    power_up();
    run_test();
    if (!finished) begin
      finished = 1;
      note($sformatf("checked %0d descriptors (%0d priority, %0d round-robin, %0d pick-slot, %0d fit), %0d DMA requests (%0d count checks), %0d register reads, %0d ring frames passed, %0d events",
                     u_sb.txd_total, u_sb.priority_checked, u_sb.rr_checked, u_sb.idle_checked, u_sb.fit_checked,
                     u_dma.requests, u_dma.count_checked, read_checks, u_ring.passed_frames, events_handled));
      $display("FIGURE cycles %0d", cyc);
      if (errors == 0) $display("BENCH PASS");
      else begin
        $display("BENCH FAIL");
        $error("%0d bench checks failed", errors);
      end
      $finish;
    end
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns) #(500.0);
    if (!finished) fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

endmodule
