// ------------------------------------------------------------------
// tas_regfile.sv   register file and core end of the ring crossing
// ------------------------------------------------------------------

module tas_regfile
  import tas_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  // Crossing from the ring node
  input  logic                          rr_reset,
  input  logic                          rr_req_toggle,
  input  logic                          rr_req_write,
  input  logic [15:0]                   rr_req_addr,
  input  logic [31:0]                   rr_req_wdata,
  input  logic                          rr_evt_ack_toggle,
  output logic                          core_ack_toggle,
  output logic [1:0]                    core_rsp_status,
  output logic [31:0]                   core_rsp_rdata,
  output logic                          core_evt_toggle,
  output logic [31:0]                   core_evt_data,
  output logic [5:0]                    core_evt_tag,

  // Configuration
  output logic                          ctrl_issue_en,
  output logic [63:0]                   ring_enable,
  output logic [63:0][2:0]              ring_class,
  output logic [63:0]                   ring_gen,
  output logic                          ring_start_valid,
  output logic [5:0]                    ring_start_ring,
  output logic [7:0]                    tick_ns,
  output logic [7:0]                    link_rate,
  output logic [15:0]                   guard_ns,
  output logic [NUM_CLASSES-1:0][23:0]  shaper_idle,
  output logic [NUM_CLASSES-1:0][15:0]  shaper_send,
  output logic [NUM_CLASSES-1:0][31:0]  shaper_hi,
  output logic [NUM_CLASSES-1:0][31:0]  shaper_lo,
  output logic [63:0]                   swap_time,
  output logic                          swap_arm,

  // Ring-context memory
  output logic                          ctx_req_valid,
  output logic                          ctx_req_write,
  output logic [6:0]                    ctx_req_addr,
  output logic [63:0]                   ctx_req_wdata,
  input  logic                          ctx_rsp_valid,
  input  logic [63:0]                   ctx_rsp_rdata,
  output logic                          doorbell_valid,
  output logic [5:0]                    doorbell_ring,

  // Pending gate list
  output logic                          list_req_valid,
  output logic                          list_req_write,
  output logic [7:0]                    list_req_row,
  output logic [31:0]                   list_req_wdata,
  input  logic                          list_rsp_valid,
  input  logic                          list_rsp_busy,
  input  logic [31:0]                   list_rsp_rdata,

  // Ring status
  output logic [5:0]                    ring_sel,
  input  logic [15:0]                   ring_fetch_index,
  input  logic                          ring_doorbell,
  input  logic [7:0]                    ring_slot_state,
  input  logic [1:0]                    ring_head,
  input  logic [63:0]                   ring_blocked,

  // Events
  input  logic                          ring_error_valid,
  input  logic [5:0]                    ring_error_ring,
  input  logic                          stale_cpl_valid,
  input  logic                          issue_valid,
  input  logic [15:0]                   issue_length,
  input  logic                          done_valid,
  input  logic                          fit_fail_valid,
  input  logic                          swap_done,

  // Status
  input  logic [63:0]                   core_time,
  input  logic                          time_running,
  input  logic                          swap_armed,
  input  logic                          swap_window,
  input  logic                          list_running,
  input  logic                          txd_active,
  input  logic                          credit_seen,
  input  logic [5:0]                    adapter_credits,
  input  logic [19:0]                   inflight_bytes,
  input  logic [31:0]                   last_done,
  input  logic [NUM_CLASSES-1:0][31:0]  class_credit,
  input  logic [NUM_CLASSES-1:0][7:0]   class_gate_status,
  input  logic [NUM_CLASSES-1:0][19:0]  class_budget,
  input  logic [NUM_CLASSES-1:0]        class_budget_unlimited
);

  localparam int          NC          = NUM_CLASSES;
  localparam logic [31:0] IDENTITY    = 32'h4D54_4100 + 32'(NC);
  localparam logic [3:0]  RING_HOLD   = 4'd14;

  // ================================================================
  // Reset and synchronizers
  // ================================================================

  logic       reset;
  logic       request_sync;
  logic       event_ack_sync;
  logic       ring_reset_seen;
  logic [3:0] ring_hold;
  logic       ring_down;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  tas_sync2 u_sync_request (
    .clk (core_clk),
    .d   (rr_req_toggle),
    .q   (request_sync)
  );

  tas_sync2 u_sync_event_ack (
    .clk (core_clk),
    .d   (rr_evt_ack_toggle),
    .q   (event_ack_sync)
  );

  tas_sync2 u_sync_ring_reset (
    .clk (core_clk),
    .d   (rr_reset),
    .q   (ring_reset_seen)
  );

  // The node runs on a copy of rr_reset one rr_clk cycle later than the
  // one seen here, and can clear its request toggle in that cycle. The
  // ring is therefore taken as down for 14 more core cycles, which
  // covers that cycle and the synchronizer, and ends well before the
  // node can pass its first request.
  always_ff @(posedge core_clk) begin
    if (ring_reset_seen) begin
      ring_hold <= RING_HOLD;
    end else if (ring_hold != 4'd0) begin
      ring_hold <= ring_hold - 4'd1;
    end
  end

  assign ring_down = ring_reset_seen | (ring_hold != 4'd0);

  // ================================================================
  // Request handshake
  // ================================================================

  logic request_seen;
  logic ack_toggle;
  logic active;
  logic request_new;
  logic answer_owed;
  logic take;
  logic orphan;
  logic answer;

  // The acknowledge toggle is set equal to the copy of the request
  // toggle. A request that arrived during a reset of either side is
  // loaded into the copy without being performed, and is then answered
  // with status reset, so the node never waits on a lost request and
  // nothing is replayed.
  assign request_new = request_sync ^ request_seen;
  assign answer_owed = ack_toggle ^ request_seen;
  assign take        = ~reset & ~ring_down & ~active & ~answer_owed & request_new;
  assign orphan      = ~reset & ~active & answer_owed;

  always_ff @(posedge core_clk) begin
    if (reset | ring_down | take) begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      if (ring_reset_seen) begin
        ack_toggle <= 1'b0;
      end
    end else if (orphan | answer) begin
      ack_toggle <= request_seen;
    end
  end

  assign core_ack_toggle = ack_toggle;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (answer) begin
      active <= 1'b0;
    end
  end

  // ================================================================
  // Access registers
  // ================================================================

  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_clk;

  // Loaded behind the synchronized request edge
  tas_clock_gate u_gate_access (
    .clk       (core_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= rr_req_write;
    access_address <= rr_req_addr;
    access_data    <= rr_req_wdata;
  end

  assign ring_sel       = access_address[8:3];
  assign list_req_write = access_write;
  assign list_req_row   = access_address[7:0];
  assign list_req_wdata = access_data;

  // ================================================================
  // Decode
  // ================================================================

  logic       global_space;
  logic       class_space;
  logic       ring_space;
  logic       list_space;
  logic       global_hit;
  logic       global_read_only;
  logic       class_hit;
  logic       ring_hit;
  logic [2:0] ring_offset;
  logic       hit;
  logic       read_only;
  logic       write_ok;
  logic       read_ok;

  assign global_space = access_address[15:8] == 8'h00;
  assign class_space  = access_address[15:7] == 9'h002;
  assign ring_space   = access_address[15:9] == 7'h02;
  assign list_space   = access_address[15:8] == 8'h10;

  always_comb begin
    global_hit       = 1'b0;
    global_read_only = 1'b0;
    case (access_address[7:0])
      8'h00, 8'h02, 8'h09, 8'h0A, 8'h10, 8'h11,
      8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27: begin
        global_hit       = global_space;
        global_read_only = 1'b1;
      end
      8'h01, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08,
      8'h12, 8'h13, 8'h14: begin
        global_hit       = global_space;
      end
      default: begin
        global_hit       = 1'b0;
      end
    endcase
  end

  assign class_hit   = class_space & (32'(access_address[6:4]) < NC) & (access_address[3:0] <= 4'd6);
  assign ring_offset = access_address[2:0];
  assign ring_hit    = ring_space & (ring_offset <= 3'd4);
  assign hit         = global_hit | class_hit | ring_hit | list_space;

  // Class offsets 4 to 6 and ring offset 4 are status registers
  assign read_only = (global_hit & global_read_only) | (class_hit & access_address[2]) | (ring_hit & (ring_offset == 3'd4));
  assign write_ok  = access_write & hit & ~read_only;
  assign read_ok   = ~access_write & hit;

  logic decode_error;
  logic write_ctrl;
  logic write_cause;
  logic write_cause_enable;
  logic write_event_tag;
  logic write_tick;
  logic write_rate;
  logic write_guard;
  logic write_swap_low;
  logic write_swap_high;
  logic write_swap_ctrl;
  logic write_shaper;
  logic write_ring_ctrl;
  logic write_base_low;
  logic context_access;
  logic context_word;
  logic list_access;
  logic read_global;
  logic read_class;
  logic read_ring_ctrl;
  logic read_ring_state;
  logic capture_time;
  logic capture_issued;
  logic capture_bytes;

  // Registered every cycle, used in the execute stage
  always_ff @(posedge core_clk) begin
    decode_error       <= ~hit | (access_write & read_only);
    write_ctrl         <= write_ok & global_space & (access_address[7:0] == 8'h01);
    write_cause        <= write_ok & global_space & (access_address[7:0] == 8'h03);
    write_cause_enable <= write_ok & global_space & (access_address[7:0] == 8'h04);
    write_event_tag    <= write_ok & global_space & (access_address[7:0] == 8'h05);
    write_tick         <= write_ok & global_space & (access_address[7:0] == 8'h06);
    write_rate         <= write_ok & global_space & (access_address[7:0] == 8'h07);
    write_guard        <= write_ok & global_space & (access_address[7:0] == 8'h08);
    write_swap_low     <= write_ok & global_space & (access_address[7:0] == 8'h12);
    write_swap_high    <= write_ok & global_space & (access_address[7:0] == 8'h13);
    write_swap_ctrl    <= write_ok & global_space & (access_address[7:0] == 8'h14);
    write_shaper       <= write_ok & class_hit;
    write_ring_ctrl    <= write_ok & ring_hit & (ring_offset == 3'd0);
    write_base_low     <= write_ok & ring_hit & (ring_offset == 3'd1);
    context_access     <= ring_hit & ((ring_offset == 3'd2) | (ring_offset == 3'd3) | ((ring_offset == 3'd1) & ~access_write));
    context_word       <= ring_offset == 3'd3;
    list_access        <= list_space;
    read_global        <= read_ok & global_hit;
    read_class         <= read_ok & class_hit;
    read_ring_ctrl     <= read_ok & ring_hit & (ring_offset == 3'd0);
    read_ring_state    <= read_ok & ring_hit & (ring_offset == 3'd4);
    capture_time       <= read_ok & global_space & (access_address[7:0] == 8'h10);
    capture_issued     <= read_ok & global_space & (access_address[7:0] == 8'h20);
    capture_bytes      <= read_ok & global_space & (access_address[7:0] == 8'h22);
  end

  // ================================================================
  // Access pipeline
  // ================================================================

  logic stage_decode;
  logic stage_execute;
  logic stage_answer;
  logic wait_context;
  logic wait_list;
  logic swap_write;
  logic swap_busy;
  logic commit;

  // Stages: take, decode, execute, answer. Context and list accesses
  // answer when their response arrives instead.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage_decode  <= 1'b0;
      stage_execute <= 1'b0;
      stage_answer  <= 1'b0;
      wait_context  <= 1'b0;
      wait_list     <= 1'b0;
    end else begin
      stage_decode  <= take;
      stage_execute <= stage_decode;
      stage_answer  <= stage_execute & ~context_access & ~list_access;
      wait_context  <= (stage_execute & context_access) | (wait_context & ~ctx_rsp_valid);
      wait_list     <= (stage_execute & list_access) | (wait_list & ~list_rsp_valid);
    end
  end

  assign swap_write = write_swap_low | write_swap_high | write_swap_ctrl;
  assign swap_busy  = swap_write & swap_armed;
  assign commit     = stage_execute & ~swap_busy;

  assign answer = stage_answer | (wait_context & ctx_rsp_valid) | (wait_list & list_rsp_valid);

  // ================================================================
  // Global registers
  // ================================================================

  logic [2:0]  cause;
  logic [2:0]  cause_enable;
  logic [5:0]  event_tag;
  logic [2:0]  cause_set;
  logic [2:0]  cause_clear;
  logic [31:0] base_staging;
  logic        guard_load;
  logic        guard_clk;
  logic        swap_low_load;
  logic        swap_low_clk;
  logic        swap_high_load;
  logic        swap_high_clk;
  logic        staging_load;
  logic        staging_clk;
  logic [31:0] swap_low;
  logic [31:0] swap_high;

  assign cause_set   = {stale_cpl_valid, ring_error_valid, swap_done};
  assign cause_clear = (commit & write_cause) ? access_data[2:0] : 3'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ctrl_issue_en <= 1'b0;
      cause         <= '0;
      cause_enable  <= '0;
      event_tag     <= '0;
      tick_ns       <= 8'd8;
      link_rate     <= 8'd80;
    end else begin
      if (commit & write_ctrl) begin
        ctrl_issue_en <= access_data[0];
      end

      cause <= (cause & ~cause_clear) | cause_set;

      if (commit & write_cause_enable) begin
        cause_enable <= access_data[2:0];
      end

      if (commit & write_event_tag) begin
        event_tag <= access_data[5:0];
      end

      if (commit & write_tick) begin
        tick_ns <= access_data[7:0];
      end

      if (commit & write_rate) begin
        link_rate <= access_data[7:0];
      end
    end
  end

  // GUARD_NS
  assign guard_load = reset | (commit & write_guard);

  tas_clock_gate u_gate_guard (
    .clk       (core_clk),
    .enable    (guard_load),
    .scan_en   (scan_en),
    .gated_clk (guard_clk)
  );

  always_ff @(posedge guard_clk) begin
    if (reset) begin
      guard_ns <= 16'd25;
    end else begin
      guard_ns <= access_data[15:0];
    end
  end

  // SWAP_TIME
  assign swap_low_load  = reset | (commit & write_swap_low);
  assign swap_high_load = reset | (commit & write_swap_high);

  tas_clock_gate u_gate_swap_low (
    .clk       (core_clk),
    .enable    (swap_low_load),
    .scan_en   (scan_en),
    .gated_clk (swap_low_clk)
  );

  tas_clock_gate u_gate_swap_high (
    .clk       (core_clk),
    .enable    (swap_high_load),
    .scan_en   (scan_en),
    .gated_clk (swap_high_clk)
  );

  always_ff @(posedge swap_low_clk) begin
    if (reset) begin
      swap_low <= '0;
    end else begin
      swap_low <= access_data;
    end
  end

  always_ff @(posedge swap_high_clk) begin
    if (reset) begin
      swap_high <= '0;
    end else begin
      swap_high <= access_data;
    end
  end

  assign swap_time = {swap_high, swap_low};

  // SWAP_CTRL
  always_ff @(posedge core_clk) begin
    if (reset) begin
      swap_arm <= 1'b0;
    end else begin
      swap_arm <= commit & write_swap_ctrl & access_data[0];
    end
  end

  // Base staging, shared by all rings
  assign staging_load = commit & write_base_low;

  tas_clock_gate u_gate_staging (
    .clk       (core_clk),
    .enable    (staging_load),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    base_staging <= access_data;
  end

  // ================================================================
  // Counters, rings and classes
  // ================================================================

  logic [63:0] issued;
  logic [63:0] issued_bytes;
  logic [31:0] done_count;
  logic [31:0] fit_fail_count;
  logic [31:0] stale_cpl_count;
  logic [31:0] dma_error_count;
  logic [9:0]  ring_value;
  logic [31:0] class_value;

  tas_regfile_counters u_counters (
    .core_clk         (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_length     (issue_length),
    .done_valid       (done_valid),
    .fit_fail_valid   (fit_fail_valid),
    .stale_cpl_valid  (stale_cpl_valid),
    .ring_error_valid (ring_error_valid),
    .issued           (issued),
    .issued_bytes     (issued_bytes),
    .done_count       (done_count),
    .fit_fail_count   (fit_fail_count),
    .stale_cpl_count  (stale_cpl_count),
    .dma_error_count  (dma_error_count)
  );

  tas_regfile_rings u_rings (
    .core_clk         (core_clk),
    .reset            (reset),
    .write_valid      (commit & write_ring_ctrl),
    .write_ring       (access_address[8:3]),
    .write_data       (access_data[4:0]),
    .ring_error_valid (ring_error_valid),
    .ring_error_ring  (ring_error_ring),
    .read_ring        (access_address[8:3]),
    .ring_blocked     (ring_blocked),
    .read_data        (ring_value),
    .ring_enable      (ring_enable),
    .ring_class       (ring_class),
    .ring_gen         (ring_gen),
    .ring_start_valid (ring_start_valid),
    .ring_start_ring  (ring_start_ring)
  );

  tas_regfile_classes #(
    .NUM_CLASSES (NC)
  ) u_classes (
    .core_clk               (core_clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .write_valid            (commit & write_shaper),
    .write_class            (access_address[6:4]),
    .write_offset           (access_address[1:0]),
    .write_data             (access_data),
    .read_class             (access_address[6:4]),
    .read_offset            (access_address[2:0]),
    .read_data              (class_value),
    .class_credit           (class_credit),
    .class_gate_status      (class_gate_status),
    .class_budget           (class_budget),
    .class_budget_unlimited (class_budget_unlimited),
    .shaper_idle            (shaper_idle),
    .shaper_send            (shaper_send),
    .shaper_hi              (shaper_hi),
    .shaper_lo              (shaper_lo)
  );

  // ================================================================
  // High-half captures
  // ================================================================

  logic [31:0] time_high_hold;
  logic [31:0] issued_high_hold;
  logic [31:0] bytes_high_hold;
  logic        time_hold_load;
  logic        time_hold_clk;
  logic        issued_hold_load;
  logic        issued_hold_clk;
  logic        bytes_hold_load;
  logic        bytes_hold_clk;

  // Time is sampled whole with its low half. The counters carry into
  // their high half one cycle late, so their high half is sampled in
  // the answer stage, one cycle after the low half.
  assign time_hold_load   = reset | (stage_execute & capture_time);
  assign issued_hold_load = reset | (stage_answer & capture_issued);
  assign bytes_hold_load  = reset | (stage_answer & capture_bytes);

  tas_clock_gate u_gate_time_hold (
    .clk       (core_clk),
    .enable    (time_hold_load),
    .scan_en   (scan_en),
    .gated_clk (time_hold_clk)
  );

  tas_clock_gate u_gate_issued_hold (
    .clk       (core_clk),
    .enable    (issued_hold_load),
    .scan_en   (scan_en),
    .gated_clk (issued_hold_clk)
  );

  tas_clock_gate u_gate_bytes_hold (
    .clk       (core_clk),
    .enable    (bytes_hold_load),
    .scan_en   (scan_en),
    .gated_clk (bytes_hold_clk)
  );

  always_ff @(posedge time_hold_clk) begin
    if (reset) begin
      time_high_hold <= '0;
    end else begin
      time_high_hold <= core_time[63:32];
    end
  end

  always_ff @(posedge issued_hold_clk) begin
    if (reset) begin
      issued_high_hold <= '0;
    end else begin
      issued_high_hold <= issued[63:32];
    end
  end

  always_ff @(posedge bytes_hold_clk) begin
    if (reset) begin
      bytes_high_hold <= '0;
    end else begin
      bytes_high_hold <= issued_bytes[63:32];
    end
  end

  // ================================================================
  // Read
  // ================================================================

  logic [31:0] status_word;
  logic [31:0] global_value;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_clk;
  logic [1:0]  read_status;

  assign status_word = {18'd0, adapter_credits, 2'd0, credit_seen, txd_active,
                        list_running, swap_window, swap_armed, time_running};

  always_comb begin
    case (access_address[5:0])
      6'h00:   global_value = IDENTITY;
      6'h01:   global_value = {31'd0, ctrl_issue_en};
      6'h02:   global_value = status_word;
      6'h03:   global_value = {29'd0, cause};
      6'h04:   global_value = {29'd0, cause_enable};
      6'h05:   global_value = {26'd0, event_tag};
      6'h06:   global_value = {24'd0, tick_ns};
      6'h07:   global_value = {24'd0, link_rate};
      6'h08:   global_value = {16'd0, guard_ns};
      6'h09:   global_value = {12'd0, inflight_bytes};
      6'h0A:   global_value = last_done;
      6'h10:   global_value = core_time[31:0];
      6'h11:   global_value = time_high_hold;
      6'h12:   global_value = swap_time[31:0];
      6'h13:   global_value = swap_time[63:32];
      6'h14:   global_value = {31'd0, swap_armed};
      6'h20:   global_value = issued[31:0];
      6'h21:   global_value = issued_high_hold;
      6'h22:   global_value = issued_bytes[31:0];
      6'h23:   global_value = bytes_high_hold;
      6'h24:   global_value = done_count;
      6'h25:   global_value = fit_fail_count;
      6'h26:   global_value = stale_cpl_count;
      6'h27:   global_value = dma_error_count;
      default: global_value = '0;
    endcase
  end

  // ring_sel has been stable since the take, two cycles before this sample
  assign read_value = ({32{read_global}}     & global_value)
                    | ({32{read_class}}      & class_value)
                    | ({32{read_ring_ctrl}}  & {22'd0, ring_value})
                    | ({32{read_ring_state}} & {5'd0, ring_doorbell, ring_head, ring_slot_state, ring_fetch_index});

  tas_clock_gate u_gate_read (
    .clk       (core_clk),
    .enable    (stage_execute),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
    if (decode_error) begin
      read_status <= STATUS_ERROR;
    end else if (swap_busy) begin
      read_status <= STATUS_BUSY;
    end else begin
      read_status <= STATUS_OK;
    end
  end

  // ================================================================
  // Ring-context and list requests
  // ================================================================

  logic        context_load;
  logic        context_clk;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ctx_req_valid  <= 1'b0;
      doorbell_valid <= 1'b0;
      list_req_valid <= 1'b0;
    end else begin
      ctx_req_valid  <= stage_execute & context_access;
      doorbell_valid <= stage_execute & context_access & access_write & context_word;
      list_req_valid <= stage_execute & list_access;
    end
  end

  // BASE_HI writes word 0 with the staging register below, DOORBELL writes word 1 zero-extended
  assign context_load = stage_execute & context_access;

  tas_clock_gate u_gate_context (
    .clk       (core_clk),
    .enable    (context_load),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    ctx_req_write <= access_write;
    ctx_req_addr  <= {access_address[8:3], context_word};
    if (context_word) begin
      ctx_req_wdata <= {32'd0, access_data};
    end else begin
      ctx_req_wdata <= {access_data, base_staging};
    end
  end

  assign doorbell_ring = ctx_req_addr[6:1];

  // ================================================================
  // Answer
  // ================================================================

  logic        response_load;
  logic        response_clk;
  logic        context_high;

  // BASE_HI reads the upper half of word 0
  assign context_high  = ~access_address[0];
  assign response_load = answer | orphan;

  tas_clock_gate u_gate_response (
    .clk       (core_clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (orphan) begin
      core_rsp_status <= STATUS_RESET;
      core_rsp_rdata  <= '0;
    end else if (stage_answer) begin
      core_rsp_status <= read_status;
      core_rsp_rdata  <= read_data;
    end else if (wait_context) begin
      core_rsp_status <= STATUS_OK;
      if (access_write) begin
        core_rsp_rdata <= '0;
      end else if (context_high) begin
        core_rsp_rdata <= ctx_rsp_rdata[63:32];
      end else begin
        core_rsp_rdata <= ctx_rsp_rdata[31:0];
      end
    end else begin
      core_rsp_status <= list_rsp_busy ? STATUS_BUSY : STATUS_OK;
      core_rsp_rdata  <= access_write ? 32'd0 : list_rsp_rdata;
    end
  end

  // ================================================================
  // Events
  // ================================================================

  logic       event_toggle;
  logic       event_pending;
  logic [2:0] event_causes;
  logic event_idle;
  logic event_send;
  logic cause_rise;
  logic event_clk;

  // A cause counts as newly set when it was clear or is cleared in the same cycle
  assign cause_rise = |(cause_set & cause_enable & (~cause | cause_clear));

  // The node acknowledges by copying the event toggle
  assign event_idle = ~(event_toggle ^ event_ack_sync);
  assign event_send = ~reset & ~ring_down & event_pending & event_idle;

  // While the ring is down the flag follows the enabled causes, so an
  // event lost in a ring reset is sent again when the ring comes back.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      event_pending <= 1'b0;
    end else if (ring_down) begin
      event_pending <= (|(cause & cause_enable)) | cause_rise;
    end else begin
      event_pending <= (event_pending & ~event_send) | cause_rise;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      if (ring_reset_seen) begin
        event_toggle <= 1'b0;
      end
    end else if (event_send) begin
      event_toggle <= ~event_toggle;
    end
  end

  assign core_evt_toggle = event_toggle;

  tas_clock_gate u_gate_event (
    .clk       (core_clk),
    .enable    (event_send),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_causes <= cause & cause_enable;
    core_evt_tag <= event_tag;
  end

  assign core_evt_data = {29'd0, event_causes};

endmodule
