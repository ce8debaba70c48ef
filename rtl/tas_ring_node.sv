// ------------------------------------------------------------------
// tas_ring_node.sv   register-ring node, rr_clk domain
// ------------------------------------------------------------------

module tas_ring_node
  import tas_pkg::*;
(
  input  logic        rr_clk,
  input  logic        rr_reset,
  input  logic        scan_en,

  // Ring in
  input  logic        rr_in_valid,
  input  logic [1:0]  rr_in_kind,
  input  logic [3:0]  rr_in_hop,
  input  logic [5:0]  rr_in_tag,
  input  logic [15:0] rr_in_addr,
  input  logic [31:0] rr_in_data,
  input  logic [1:0]  rr_in_status,

  // Ring out
  output logic        rr_out_valid,
  output logic [1:0]  rr_out_kind,
  output logic [3:0]  rr_out_hop,
  output logic [5:0]  rr_out_tag,
  output logic [15:0] rr_out_addr,
  output logic [31:0] rr_out_data,
  output logic [1:0]  rr_out_status,

  // Crossing to the register file
  input  logic        core_reset,
  output logic        rr_req_toggle,
  output logic        rr_req_write,
  output logic [15:0] rr_req_addr,
  output logic [31:0] rr_req_wdata,
  input  logic        core_ack_toggle,
  input  logic [1:0]  core_rsp_status,
  input  logic [31:0] core_rsp_rdata,
  input  logic        core_evt_toggle,
  input  logic [31:0] core_evt_data,
  input  logic [5:0]  core_evt_tag,
  output logic        rr_evt_ack_toggle
);

  localparam logic [15:0] CAUSE_ADDRESS = 16'h0003;

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    HELD     = 2'd1,
    PASSED   = 2'd2,
    ANSWERED = 2'd3
  } request_state_t;

  // ================================================================
  // Reset and synchronizers
  // ================================================================

  logic       reset;
  logic [1:0] reset_after;
  logic       core_reset_seen;
  logic       event_hold;
  logic       ack_sync;
  logic       event_sync;

  always_ff @(posedge rr_clk) begin
    reset       <= rr_reset;
    reset_after <= {reset_after[0], reset};
  end

  tas_sync2 u_sync_core_reset (
    .clk (rr_clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  tas_sync2 u_sync_ack (
    .clk (rr_clk),
    .d   (core_ack_toggle),
    .q   (ack_sync)
  );

  tas_sync2 u_sync_event (
    .clk (rr_clk),
    .d   (core_evt_toggle),
    .q   (event_sync)
  );

  // The core can clear its event toggle in the last cycle in which it
  // still sees this node in reset. Through the synchronizer that edge
  // is seen up to two cycles after the node has left reset, so the
  // event copy loads for two more cycles.
  assign event_hold = reset | (|reset_after) | core_reset_seen;

  // ================================================================
  // Input stage
  // ================================================================

  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [3:0]  slot_hop;
  logic [5:0]  slot_tag;
  logic [15:0] slot_addr;
  logic [31:0] slot_data;
  logic [1:0]  slot_status;
  logic        slot_load;
  logic        slot_clk;

  always_ff @(posedge rr_clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= rr_in_valid;
    end
  end

  assign slot_load = rr_in_valid & ~reset;

  tas_clock_gate u_gate_slot (
    .clk       (rr_clk),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_kind   <= rr_in_kind;
    slot_hop    <= rr_in_hop;
    slot_tag    <= rr_in_tag;
    slot_addr   <= rr_in_addr;
    slot_data   <= rr_in_data;
    slot_status <= rr_in_status;
  end

  // ================================================================
  // Slot use
  // ================================================================

  request_state_t state;
  logic           event_ready;
  logic           slot_request;
  logic           slot_local;
  logic           take_request;
  logic           refuse_request;
  logic           slot_free;
  logic           send_response;
  logic           send_event;

  // Only requests are matched, so responses and events with hop 0 pass
  assign slot_request   = slot_valid & ~slot_kind[1];
  assign slot_local     = slot_request & (slot_hop == 4'd0);
  assign take_request   = slot_local & ~reset & ~core_reset_seen & (state == IDLE);
  assign refuse_request = slot_local & ~take_request;

  // Response first, then event
  assign slot_free     = ~slot_valid | take_request;
  assign send_response = slot_free & (state == ANSWERED);
  assign send_event    = slot_free & (state != ANSWERED) & event_ready;

  // ================================================================
  // Held request and its answer
  // ================================================================

  logic        request_toggle;
  logic        answer_due;
  logic        pass_request;
  logic        answer_arrived;
  logic        drop_request;
  logic        held_write;
  logic [5:0]  held_tag;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_clk;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        response_load;
  logic        response_clk;

  // The core acknowledges by copying the request toggle, so a
  // difference means that an answer is still on its way. A request
  // taken in that state waits in HELD, because the next acknowledge
  // belongs to a request dropped by a ring reset.
  assign answer_due = ack_sync ^ request_toggle;

  // A passed request is always answered by the core, with status reset
  // when a core reset kept it from being performed, so only a request
  // not yet passed is dropped here. A core reset too short to be seen
  // here then still ends the wait.
  assign pass_request   = ~answer_due & (((state == IDLE) & take_request) | ((state == HELD) & ~core_reset_seen));
  assign answer_arrived = (state == PASSED) & ~answer_due;
  assign drop_request   = (state == HELD) & core_reset_seen;

  always_ff @(posedge rr_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (take_request) begin
            state <= answer_due ? HELD : PASSED;
          end
        end
        HELD: begin
          if (drop_request) begin
            state <= ANSWERED;
          end else if (pass_request) begin
            state <= PASSED;
          end
        end
        PASSED: begin
          if (answer_arrived) begin
            state <= ANSWERED;
          end
        end
        ANSWERED: begin
          if (send_response) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request toggle, cleared only while both sides are in reset
  always_ff @(posedge rr_clk) begin
    if (reset) begin
      if (core_reset_seen) begin
        request_toggle <= 1'b0;
      end
    end else if (pass_request) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Held request
  tas_clock_gate u_gate_held (
    .clk       (rr_clk),
    .enable    (take_request),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= slot_kind[0];
    held_tag   <= slot_tag;
    held_addr  <= slot_addr;
    held_wdata <= slot_data;
  end

  assign rr_req_toggle = request_toggle;
  assign rr_req_write  = held_write;
  assign rr_req_addr   = held_addr;
  assign rr_req_wdata  = held_wdata;

  // Response waiting for a free slot
  assign response_load = answer_arrived | drop_request;

  tas_clock_gate u_gate_response (
    .clk       (rr_clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (drop_request) begin
      response_status <= STATUS_RESET;
      response_data   <= '0;
    end else begin
      response_status <= core_rsp_status;
      response_data   <= core_rsp_rdata;
    end
  end

  // ================================================================
  // Events
  // ================================================================

  logic        event_seen;
  logic        event_edge;
  logic        event_load;
  logic        event_clk;
  logic        event_ack;
  logic [31:0] event_data;
  logic [5:0]  event_tag;

  assign event_edge = event_sync ^ event_seen;
  assign event_load = event_edge & ~event_hold;

  always_ff @(posedge rr_clk) begin
    if (event_hold) begin
      event_seen  <= event_sync;
      event_ready <= 1'b0;
    end else if (event_edge) begin
      event_seen  <= event_sync;
      event_ready <= 1'b1;
    end else if (send_event) begin
      event_ready <= 1'b0;
    end
  end

  tas_clock_gate u_gate_event (
    .clk       (rr_clk),
    .enable    (event_load),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= core_evt_data;
    event_tag  <= core_evt_tag;
  end

  // The acknowledge copies the last event toggle taken once nothing is
  // waiting, which covers a frame that has left and an event dropped in
  // a reset alike.
  always_ff @(posedge rr_clk) begin
    if (reset) begin
      if (core_reset_seen) begin
        event_ack <= 1'b0;
      end
    end else if (~event_ready & (event_ack ^ event_seen)) begin
      event_ack <= event_seen;
    end
  end

  assign rr_evt_ack_toggle = event_ack;

  // ================================================================
  // Next frame
  // ================================================================

  logic        next_valid;
  logic [1:0]  next_kind;
  logic [3:0]  next_hop;
  logic [5:0]  next_tag;
  logic [15:0] next_addr;
  logic [31:0] next_data;
  logic [1:0]  next_status;

  always_comb begin
    next_valid  = slot_valid;
    next_kind   = slot_kind;
    next_hop    = slot_hop;
    next_tag    = slot_tag;
    next_addr   = slot_addr;
    next_data   = slot_data;
    next_status = slot_status;

    if (refuse_request) begin
      next_kind   = KIND_RESPONSE;
      next_data   = '0;
      next_status = core_reset_seen ? STATUS_RESET : STATUS_BUSY;
    end else if (send_response) begin
      next_valid  = 1'b1;
      next_kind   = KIND_RESPONSE;
      next_hop    = '0;
      next_tag    = held_tag;
      next_addr   = held_addr;
      next_data   = response_data;
      next_status = response_status;
    end else if (send_event) begin
      next_valid  = 1'b1;
      next_kind   = KIND_EVENT;
      next_hop    = '0;
      next_tag    = event_tag;
      next_addr   = CAUSE_ADDRESS;
      next_data   = event_data;
      next_status = STATUS_OK;
    end else if (take_request) begin
      next_valid  = 1'b0;
    end else if (slot_request) begin
      next_hop    = slot_hop - 4'd1;
    end
  end

  // ================================================================
  // Output stage
  // ================================================================

  tas_ring_output u_output (
    .rr_clk        (rr_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .next_valid    (next_valid),
    .next_kind     (next_kind),
    .next_hop      (next_hop),
    .next_tag      (next_tag),
    .next_addr     (next_addr),
    .next_data     (next_data),
    .next_status   (next_status),
    .rr_out_valid  (rr_out_valid),
    .rr_out_kind   (rr_out_kind),
    .rr_out_hop    (rr_out_hop),
    .rr_out_tag    (rr_out_tag),
    .rr_out_addr   (rr_out_addr),
    .rr_out_data   (rr_out_data),
    .rr_out_status (rr_out_status)
  );

endmodule
