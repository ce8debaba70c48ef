// ------------------------------------------------------------------
// tas_ring_model.sv   register ring with host and second node
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_ring_model (
  input  logic        rr_clk,
  input  logic        rr_rst_n,
  input  logic        core_rst_n,

  output logic        rr_in_valid,
  output logic [1:0]  rr_in_kind,
  output logic [3:0]  rr_in_hop,
  output logic [5:0]  rr_in_tag,
  output logic [15:0] rr_in_addr,
  output logic [31:0] rr_in_data,
  output logic [1:0]  rr_in_status,

  input  logic        rr_out_valid,
  input  logic [1:0]  rr_out_kind,
  input  logic [3:0]  rr_out_hop,
  input  logic [5:0]  rr_out_tag,
  input  logic [15:0] rr_out_addr,
  input  logic [31:0] rr_out_data,
  input  logic [1:0]  rr_out_status
);

  import tas_model::*;

  // Edges from a frame driven into the node to its sample at the exit:
  // input stage, output stage, then the bench samples one edge later.
  localparam int PASS_EDGES = 3;

  // Edges after the reset input rises until the node takes frames: two
  // synchronizer flops and the two registers of the reset tree.
  localparam int RESET_EDGES = 4;

  // ================================================================
  // State
  // ================================================================

  bit      checks_on = 0;
  int      edge_no = 0;
  int      rr_up = 0;
  int      low_run = 0;
  int      core_low_edges = 0;
  int      core_high_edges = 0;

  frame_t  in_hist[8];
  bit      in_sure[8] = '{default: 0};
  bit      in_core_reset[8] = '{default: 0};
  bit      in_core_maybe[8] = '{default: 0};

  // Node model
  bit      held = 0;
  frame_t  held_frame;
  bit      held_core_reset = 0;
  bit      held_dropped = 0;

  // Host
  frame_t  host_q[$];
  bit      lock = 0;
  int      next_tag = 0;
  frame_t  resp_by_tag[int];
  int      resp_edge[int];
  frame_t  event_q[$];
  int      event_frames = 0;
  int      host_wait_edges = 4000;
  bit [5:0] event_tag_prev = 0;

  // Fields of empty exit slots
  bit      fields_known = 0;
  frame_t  fields_last;

  // Second node
  frame_t  b_pipe[2];
  bit      b_held = 0;
  frame_t  b_req;
  int      b_ready_edge = 0;
  bit [31:0] b_regs[int];
  int      b_delay = 5;
  int      b_consumed = 0;
  int      b_busy_sent = 0;

  // Pass-through and insertion counts, for the report
  int      passed_frames = 0;
  int      inserted_resp = 0;
  int      busy_seen = 0;
  int      reset_seen = 0;
  int      core_answers = 0;
  int      last_resp_edge = 0;
  int      last_event_edge = 0;

  initial begin
    rr_in_valid  = 0;
    rr_in_kind   = 0;
    rr_in_hop    = 0;
    rr_in_tag    = 0;
    rr_in_addr   = 0;
    rr_in_data   = 0;
    rr_in_status = 0;
    for (int i = 0; i < 8; i++) in_hist[i] = '0;
    b_pipe[0] = '0;
    b_pipe[1] = '0;
  end

  function automatic string fstr(frame_t f);
    if (!f.valid) return "empty";
    return $sformatf("kind %0d hop %0d tag %0d addr %h data %h status %0d",
                     f.kind, f.hop, f.tag, f.addr, f.data, f.status);
  endfunction

  function automatic bit is_request(frame_t f);
    return f.valid && (f.kind == KIND_READ || f.kind == KIND_WRITE);
  endfunction

  function automatic frame_t response_of(frame_t req, bit [1:0] st, bit [31:0] data);
    frame_t r;
    r.valid  = 1;
    r.kind   = KIND_RESP;
    r.hop    = 0;
    r.tag    = req.tag;
    r.addr   = req.addr;
    r.data   = data;
    r.status = st;
    return r;
  endfunction

  // ================================================================
  // Second node
  // ================================================================

  function automatic frame_t node_b(frame_t x);
    frame_t o;
    bit free;
    o = x;
    free = !x.valid;
    if (is_request(x)) begin
      if (x.hop != 0) begin
        o.hop = x.hop - 1;
      end else if (b_held) begin
        o = response_of(x, ST_BUSY, 0);
        b_busy_sent++;
      end else begin
        b_held = 1;
        b_req = x;
        b_ready_edge = edge_no + b_delay;
        b_consumed++;
        o = '0;
        free = 1;
      end
    end
    if (free && b_held && edge_no >= b_ready_edge) begin
      bit [31:0] d;
      d = 0;
      if (b_req.kind == KIND_WRITE) begin
        b_regs[b_req.addr] = b_req.data;
      end else begin
        d = b_regs.exists(b_req.addr) ? b_regs[b_req.addr] : {16'hB0DE, b_req.addr};
      end
      o = response_of(b_req, ST_OK, d);
      b_held = 0;
    end
    return o;
  endfunction

  // ================================================================
  // Exit check of the node under test
  // ================================================================

  function automatic void take_response(frame_t f);
    resp_by_tag[f.tag] = f;
    resp_edge[f.tag] = edge_no;
  endfunction

  function automatic void check_event(frame_t o);
    if (o.hop != 0 || o.addr != 16'h0003 || o.status != 0)
      fail($sformatf("ring: event frame malformed: %s", fstr(o)));
    if (o.tag != event_tag && o.tag != event_tag_prev)
      fail($sformatf("ring: event tag %0d, EVENT_TAG is %0d", o.tag, event_tag));
    event_q.push_back(o);
    event_frames++;
    last_event_edge = edge_no;
  endfunction

  // A frame the node inserted into a free slot
  function automatic void check_inserted(frame_t o);
    if (o.valid && o.kind == KIND_EVENT) begin
      check_event(o);
    end else if (o.valid && o.kind == KIND_RESP) begin
      if (!held) begin
        fail($sformatf("ring: response with no request held: %s", fstr(o)));
      end else if (o.tag != held_frame.tag || o.addr != held_frame.addr || o.hop != 0) begin
        fail($sformatf("ring: response %s does not echo the held request %s", fstr(o), fstr(held_frame)));
      end else if (o.status == ST_RESET && !held_core_reset) begin
        fail($sformatf("ring: reset status for a request held while the core ran: %s", fstr(o)));
      end else begin
        if (held_frame.kind == KIND_WRITE && o.data != 0)
          fail($sformatf("ring: write response carries data: %s", fstr(o)));
        inserted_resp++;
        core_answers++;
        last_resp_edge = edge_no;
        take_response(o);
        held = 0;
      end
    end else if (o.valid) begin
      fail($sformatf("ring: node inserted a request: %s", fstr(o)));
    end
  endfunction

  // Request for this node arriving in a slot
  function automatic void check_consumed(frame_t in, bit core_reset_sure, bit core_maybe, frame_t o);
    if (held) begin
      if (!(o.valid && o.kind == KIND_RESP && o.tag == in.tag && o.status == ST_BUSY
            && o.addr == in.addr && o.hop == 0)) begin
        fail($sformatf("ring: request %s while one is held, expected busy in its slot, saw %s",
                       fstr(in), fstr(o)));
      end else begin
        busy_seen++;
        take_response(o);
      end
    end else if (o.valid && o.kind == KIND_RESP && o.tag == in.tag && o.status == ST_RESET) begin
      if (!core_reset_sure && !core_maybe)
        fail($sformatf("ring: reset answer to %s while the core runs", fstr(in)));
      reset_seen++;
      take_response(o);
    end else if (core_reset_sure) begin
      fail($sformatf("ring: request %s during core reset, expected reset status, saw %s",
                     fstr(in), fstr(o)));
    end else begin
      held = 1;
      held_frame = in;
      held_core_reset = core_maybe || core_reset_sure;
      if (o.valid && o.kind == KIND_EVENT) begin
        check_event(o);
      end else if (o.valid) begin
        fail($sformatf("ring: slot of a consumed request %s carries %s", fstr(in), fstr(o)));
      end
    end
  endfunction

  function automatic void check_exit(frame_t in, bit sure, bit core_reset_sure, bit core_maybe, frame_t o);
    frame_t e;
    if (!sure) begin
      // Slot around a ring reset: either ignored or handled normally
      if (o.valid && in.valid && !is_request(in) && o != in)
        fail($sformatf("ring: frame %s changed around a reset into %s", fstr(in), fstr(o)));
      if (o.valid && o.kind == KIND_RESP) take_response(o);
      if (o.valid && o.kind == KIND_EVENT) check_event(o);
    end else if (in.valid && !(is_request(in) && in.hop == 0)) begin
      e = in;
      if (is_request(in)) e.hop = in.hop - 1;
      if (o != e)
        fail($sformatf("ring: pass-through of %s came out as %s", fstr(in), fstr(o)));
      else if (in.kind == KIND_RESP && !resp_by_tag.exists(in.tag))
        take_response(in);
      passed_frames++;
    end else if (in.valid) begin
      check_consumed(in, core_reset_sure, core_maybe, o);
    end else begin
      check_inserted(o);
    end
  endfunction

  // ================================================================
  // Per-edge process
  // ================================================================

  always @(posedge rr_clk) begin
    frame_t o, h, d;
    int slot;

    o.valid  = rr_out_valid;
    o.kind   = rr_out_kind;
    o.hop    = rr_out_hop;
    o.tag    = rr_out_tag;
    o.addr   = rr_out_addr;
    o.data   = rr_out_data;
    o.status = rr_out_status;

    edge_no++;
    rr_up = rr_rst_n ? rr_up + 1 : 0;
    low_run = rr_rst_n ? 0 : low_run + 1;
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end

    // Node held request is dropped in a ring reset
    if (!rr_rst_n) begin
      held = 0;
    end

    if (held && !core_rst_n) held_core_reset = 1;

    if (checks_on) begin
      if (!rr_rst_n && low_run >= 4 && rr_out_valid !== 1'b0)
        fail($sformatf("ring: rr_out_valid is %b in ring reset", rr_out_valid));
      if (rr_out_valid === 1'bx)
        fail("ring: rr_out_valid unknown");
      if (!o.valid && fields_known && o !== fields_last)
        fail($sformatf("ring: empty slot changed its fields to %h, held %h",
                       o[$bits(frame_t)-2:0], fields_last[$bits(frame_t)-2:0]));
      slot = (edge_no - PASS_EDGES) & 7;
      if (rr_rst_n)
        check_exit(in_hist[slot], in_sure[slot] && rr_up >= PASS_EDGES + RESET_EDGES,
                   in_core_reset[slot], in_core_maybe[slot], o);
    end

    // An empty slot keeps the fields of the last frame, or 0 after a ring
    // reset. A short reset pulse may clear them late, so they are known
    // again only with a frame after the reset tree has settled.
    if (!rr_rst_n) begin
      fields_known = low_run >= 4;
      fields_last  = '0;
    end else if (o.valid) begin
      fields_known = fields_known || rr_up >= RESET_EDGES + PASS_EDGES;
      fields_last  = o;
      fields_last.valid = 1'b0;
    end

    // Host frame and the second node
    h = '0;
    if (rr_up >= RESET_EDGES && host_q.size() > 0) h = host_q.pop_front();
    d = node_b(b_pipe[1]);
    b_pipe[1] = b_pipe[0];
    b_pipe[0] = h;
    if (!rr_rst_n) d = '0;

    slot = edge_no & 7;
    in_hist[slot] = d;
    in_sure[slot] = rr_up >= RESET_EDGES;
    in_core_reset[slot] = core_low_edges >= 6;
    in_core_maybe[slot] = !(core_high_edges >= 12) && !(core_low_edges >= 6);

    rr_in_valid  <= d.valid;
    rr_in_kind   <= d.kind;
    rr_in_hop    <= d.hop;
    rr_in_tag    <= d.tag;
    rr_in_addr   <= d.addr;
    rr_in_data   <= d.data;
    rr_in_status <= d.status;
  end

  // ================================================================
  // Host access
  // ================================================================

  task automatic acquire();
    while (lock) @(posedge rr_clk);
    lock = 1;
  endtask

  task automatic release_lock();
    lock = 0;
  endtask

  function automatic int new_tag();
    next_tag = (next_tag + 1) & 63;
    resp_by_tag.delete(next_tag);
    return next_tag;
  endfunction

  // The host sends hop 1 for the node under test, because the second
  // node sits before it
  task automatic send(input bit write, input bit [15:0] addr, input bit [31:0] data,
                      input int hop, output int tag);
    frame_t f;
    tag = new_tag();
    f.valid  = 1;
    f.kind   = write ? KIND_WRITE : KIND_READ;
    f.hop    = 4'(hop);
    f.tag    = 6'(tag);
    f.addr   = addr;
    f.data   = write ? data : 0;
    f.status = 0;
    host_q.push_back(f);
  endtask

  task automatic wait_response(input int tag, output frame_t r, output bit got);
    int n;
    got = 0;
    n = 0;
    while (!resp_by_tag.exists(tag) && n < host_wait_edges && !finished) begin
      @(posedge rr_clk);
      n++;
    end
    if (resp_by_tag.exists(tag)) begin
      r = resp_by_tag[tag];
      resp_by_tag.delete(tag);
      got = 1;
    end
  endtask

  task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] data,
                        output bit [1:0] status, output bit [31:0] rdata);
    int tag;
    frame_t r;
    bit got;
    acquire();
    send(write, addr, data, 1, tag);
    wait_response(tag, r, got);
    release_lock();
    if (!got) begin
      fail($sformatf("ring: no response to %s of %h", write ? "write" : "read", addr));
      status = ST_ERROR;
      rdata = 0;
    end else begin
      status = r.status;
      rdata = r.data;
    end
  endtask

  task automatic access_b(input bit write, input bit [15:0] addr, input bit [31:0] data,
                          output bit [1:0] status, output bit [31:0] rdata);
    int tag;
    frame_t r;
    bit got;
    acquire();
    send(write, addr, data, 0, tag);
    wait_response(tag, r, got);
    release_lock();
    if (!got) fail($sformatf("ring: second node gave no response to %h", addr));
    status = r.status;
    rdata = r.data;
  endtask

  task automatic inject(frame_t f);
    host_q.push_back(f);
  endtask

  task automatic idle_edges(int n);
    repeat (n) @(posedge rr_clk);
  endtask

endmodule
