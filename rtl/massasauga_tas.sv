// ------------------------------------------------------------------
// massasauga_tas.sv   transmit arbiter top level
// ------------------------------------------------------------------

module massasauga_tas #(
  parameter int NUM_CLASSES = 8
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rr_clk,
  input  logic         rr_rst_n,
  input  logic         tb_clk,
  input  logic         tb_rst_n,

  // DMA request
  output logic         dma_req_valid,
  input  logic         dma_req_ready,
  output logic [8:0]   dma_req_tag,
  output logic [63:0]  dma_req_addr,
  output logic [1:0]   dma_req_count,

  // DMA completion
  input  logic         dma_cpl_valid,
  output logic         dma_cpl_ready,
  input  logic [8:0]   dma_cpl_tag,
  input  logic [255:0] dma_cpl_data,
  input  logic         dma_cpl_error,

  // Descriptor out
  output logic         txd_valid,
  output logic [5:0]   txd_ring,
  output logic [2:0]   txd_class,
  output logic [127:0] txd_desc,
  output logic         txd_active,

  // Packet done
  input  logic         pkt_done_valid,
  input  logic [5:0]   pkt_done_ring,
  input  logic [15:0]  pkt_done_bytes,
  input  logic         pkt_credit,

  // Register ring in
  input  logic         rr_in_valid,
  input  logic [1:0]   rr_in_kind,
  input  logic [3:0]   rr_in_hop,
  input  logic [5:0]   rr_in_tag,
  input  logic [15:0]  rr_in_addr,
  input  logic [31:0]  rr_in_data,
  input  logic [1:0]   rr_in_status,

  // Register ring out
  output logic         rr_out_valid,
  output logic [1:0]   rr_out_kind,
  output logic [3:0]   rr_out_hop,
  output logic [5:0]   rr_out_tag,
  output logic [15:0]  rr_out_addr,
  output logic [31:0]  rr_out_data,
  output logic [1:0]   rr_out_status,

  // Time base
  input  logic         tb_tick,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int NC = NUM_CLASSES;

  // ================================================================
  // Resets
  // ================================================================

  logic core_reset;
  logic rr_reset;
  logic tb_reset;

  tas_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  tas_reset_sync u_reset_rr (
    .clk       (rr_clk),
    .rst_n     (rr_rst_n),
    .test_mode (test_mode),
    .reset     (rr_reset)
  );

  tas_reset_sync u_reset_tb (
    .clk       (tb_clk),
    .rst_n     (tb_rst_n),
    .test_mode (test_mode),
    .reset     (tb_reset)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ================================================================
  // Ring node and register crossing
  // ================================================================

  logic               rr_req_toggle;
  logic               rr_req_write;
  logic [15:0]        rr_req_addr;
  logic [31:0]        rr_req_wdata;
  logic               rr_evt_ack_toggle;
  logic               core_ack_toggle;
  logic [1:0]         core_rsp_status;
  logic [31:0]        core_rsp_rdata;
  logic               core_evt_toggle;
  logic [31:0]        core_evt_data;
  logic [5:0]         core_evt_tag;

  tas_ring_node u_ring_node (
    .rr_clk            (rr_clk),
    .rr_reset          (rr_reset),
    .scan_en           (scan_en),
    .rr_in_valid       (rr_in_valid),
    .rr_in_kind        (rr_in_kind),
    .rr_in_hop         (rr_in_hop),
    .rr_in_tag         (rr_in_tag),
    .rr_in_addr        (rr_in_addr),
    .rr_in_data        (rr_in_data),
    .rr_in_status      (rr_in_status),
    .rr_out_valid      (rr_out_valid),
    .rr_out_kind       (rr_out_kind),
    .rr_out_hop        (rr_out_hop),
    .rr_out_tag        (rr_out_tag),
    .rr_out_addr       (rr_out_addr),
    .rr_out_data       (rr_out_data),
    .rr_out_status     (rr_out_status),
    .core_reset        (core_reset),
    .rr_req_toggle     (rr_req_toggle),
    .rr_req_write      (rr_req_write),
    .rr_req_addr       (rr_req_addr),
    .rr_req_wdata      (rr_req_wdata),
    .core_ack_toggle   (core_ack_toggle),
    .core_rsp_status   (core_rsp_status),
    .core_rsp_rdata    (core_rsp_rdata),
    .core_evt_toggle   (core_evt_toggle),
    .core_evt_data     (core_evt_data),
    .core_evt_tag      (core_evt_tag),
    .rr_evt_ack_toggle (rr_evt_ack_toggle)
  );

  // ================================================================
  // Register file
  // ================================================================

  // Configuration
  logic                   ctrl_issue_en;
  logic [63:0]            ring_enable;
  logic [63:0][2:0]       ring_class;
  logic [63:0]            ring_gen;
  logic                   ring_start_valid;
  logic [5:0]             ring_start_ring;
  logic [7:0]             tick_ns;
  logic [7:0]             link_rate;
  logic [15:0]            guard_ns;
  logic [NC-1:0][23:0]    shaper_idle;
  logic [NC-1:0][15:0]    shaper_send;
  logic [NC-1:0][31:0]    shaper_hi;
  logic [NC-1:0][31:0]    shaper_lo;
  logic [63:0]            swap_time;
  logic                   swap_arm;

  // Ring-context memory access
  logic                   ctx_req_valid;
  logic                   ctx_req_write;
  logic [6:0]             ctx_req_addr;
  logic [63:0]            ctx_req_wdata;
  logic                   ctx_rsp_valid;
  logic [63:0]            ctx_rsp_rdata;
  logic                   doorbell_valid;
  logic [5:0]             doorbell_ring;

  // Pending list access
  logic                   list_req_valid;
  logic                   list_req_write;
  logic [7:0]             list_req_row;
  logic [31:0]            list_req_wdata;
  logic                   list_rsp_valid;
  logic                   list_rsp_busy;
  logic [31:0]            list_rsp_rdata;

  // Ring status
  logic [5:0]             ring_sel;
  logic [15:0]            ring_fetch_index;
  logic                   ring_doorbell;
  logic [7:0]             ring_slot_state;
  logic [1:0]             ring_head;
  logic [63:0]            ring_blocked;

  // Events
  logic                   ring_error_valid;
  logic [5:0]             ring_error_ring;
  logic                   stale_cpl_valid;
  logic                   issue_valid;
  logic [2:0]             issue_class;
  logic [15:0]            issue_length;
  logic                   done_valid;
  logic                   fit_fail_valid;
  logic                   swap_done;

  // Status
  logic [63:0]            core_time;
  logic                   time_running;
  logic                   swap_armed;
  logic                   swap_window;
  logic                   list_running;
  logic                   credit_seen;
  logic [5:0]             adapter_credits;
  logic [19:0]            inflight_bytes;
  logic [31:0]            last_done;
  logic [NC-1:0][31:0]    class_credit;
  logic [NC-1:0][7:0]     class_gate_status;
  logic [NC-1:0][19:0]    class_budget;
  logic [NC-1:0]          class_budget_unlimited;

  tas_regfile #(
    .NUM_CLASSES (NC)
  ) u_regfile (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .rr_reset               (rr_reset),
    .rr_req_toggle          (rr_req_toggle),
    .rr_req_write           (rr_req_write),
    .rr_req_addr            (rr_req_addr),
    .rr_req_wdata           (rr_req_wdata),
    .rr_evt_ack_toggle      (rr_evt_ack_toggle),
    .core_ack_toggle        (core_ack_toggle),
    .core_rsp_status        (core_rsp_status),
    .core_rsp_rdata         (core_rsp_rdata),
    .core_evt_toggle        (core_evt_toggle),
    .core_evt_data          (core_evt_data),
    .core_evt_tag           (core_evt_tag),
    .ctrl_issue_en          (ctrl_issue_en),
    .ring_enable            (ring_enable),
    .ring_class             (ring_class),
    .ring_gen               (ring_gen),
    .ring_start_valid       (ring_start_valid),
    .ring_start_ring        (ring_start_ring),
    .tick_ns                (tick_ns),
    .link_rate              (link_rate),
    .guard_ns               (guard_ns),
    .shaper_idle            (shaper_idle),
    .shaper_send            (shaper_send),
    .shaper_hi              (shaper_hi),
    .shaper_lo              (shaper_lo),
    .swap_time              (swap_time),
    .swap_arm               (swap_arm),
    .ctx_req_valid          (ctx_req_valid),
    .ctx_req_write          (ctx_req_write),
    .ctx_req_addr           (ctx_req_addr),
    .ctx_req_wdata          (ctx_req_wdata),
    .ctx_rsp_valid          (ctx_rsp_valid),
    .ctx_rsp_rdata          (ctx_rsp_rdata),
    .doorbell_valid         (doorbell_valid),
    .doorbell_ring          (doorbell_ring),
    .list_req_valid         (list_req_valid),
    .list_req_write         (list_req_write),
    .list_req_row           (list_req_row),
    .list_req_wdata         (list_req_wdata),
    .list_rsp_valid         (list_rsp_valid),
    .list_rsp_busy          (list_rsp_busy),
    .list_rsp_rdata         (list_rsp_rdata),
    .ring_sel               (ring_sel),
    .ring_fetch_index       (ring_fetch_index),
    .ring_doorbell          (ring_doorbell),
    .ring_slot_state        (ring_slot_state),
    .ring_head              (ring_head),
    .ring_blocked           (ring_blocked),
    .ring_error_valid       (ring_error_valid),
    .ring_error_ring        (ring_error_ring),
    .stale_cpl_valid        (stale_cpl_valid),
    .issue_valid            (issue_valid),
    .issue_length           (issue_length),
    .done_valid             (done_valid),
    .fit_fail_valid         (fit_fail_valid),
    .swap_done              (swap_done),
    .core_time              (core_time),
    .time_running           (time_running),
    .swap_armed             (swap_armed),
    .swap_window            (swap_window),
    .list_running           (list_running),
    .txd_active             (txd_active),
    .credit_seen            (credit_seen),
    .adapter_credits        (adapter_credits),
    .inflight_bytes         (inflight_bytes),
    .last_done              (last_done),
    .class_credit           (class_credit),
    .class_gate_status      (class_gate_status),
    .class_budget           (class_budget),
    .class_budget_unlimited (class_budget_unlimited)
  );

  // ================================================================
  // Schedule: time base, gate lists, lookahead, shapers
  // ================================================================

  logic [NC-1:0]          class_open;
  logic [NC-1:0]          class_entry_change;
  logic [NC-1:0]          class_credit_ok;
  logic [NC-1:0]          class_backlog;

  tas_schedule #(
    .NUM_CLASSES (NC)
  ) u_schedule (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .tb_clk                 (tb_clk),
    .tb_reset               (tb_reset),
    .scan_en                (scan_en),
    .tb_tick                (tb_tick),
    .tick_ns                (tick_ns),
    .link_rate              (link_rate),
    .guard_ns               (guard_ns),
    .shaper_idle            (shaper_idle),
    .shaper_send            (shaper_send),
    .shaper_hi              (shaper_hi),
    .shaper_lo              (shaper_lo),
    .swap_time              (swap_time),
    .swap_arm               (swap_arm),
    .list_req_valid         (list_req_valid),
    .list_req_write         (list_req_write),
    .list_req_row           (list_req_row),
    .list_req_wdata         (list_req_wdata),
    .list_rsp_valid         (list_rsp_valid),
    .list_rsp_busy          (list_rsp_busy),
    .list_rsp_rdata         (list_rsp_rdata),
    .issue_valid            (issue_valid),
    .issue_class            (issue_class),
    .issue_length           (issue_length),
    .class_backlog          (class_backlog),
    .core_time              (core_time),
    .time_running           (time_running),
    .swap_armed             (swap_armed),
    .swap_window            (swap_window),
    .list_running           (list_running),
    .swap_done              (swap_done),
    .class_open             (class_open),
    .class_entry_change     (class_entry_change),
    .class_gate_status      (class_gate_status),
    .class_budget           (class_budget),
    .class_budget_unlimited (class_budget_unlimited),
    .class_credit           (class_credit),
    .class_credit_ok        (class_credit_ok)
  );

  // ================================================================
  // Fetch path: prefetch, ring context, descriptor cache
  // ================================================================

  logic [63:0]            head_valid;
  logic                   pick_valid;
  logic [5:0]             pick_ring;
  logic [127:0]           cache_read_desc;
  logic                   cache_pop_valid;
  logic [5:0]             cache_pop_ring;

  tas_fetch_path u_fetch_path (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .dma_req_valid    (dma_req_valid),
    .dma_req_ready    (dma_req_ready),
    .dma_req_tag      (dma_req_tag),
    .dma_req_addr     (dma_req_addr),
    .dma_req_count    (dma_req_count),
    .dma_cpl_valid    (dma_cpl_valid),
    .dma_cpl_ready    (dma_cpl_ready),
    .dma_cpl_tag      (dma_cpl_tag),
    .dma_cpl_data     (dma_cpl_data),
    .dma_cpl_error    (dma_cpl_error),
    .ring_enable      (ring_enable),
    .ring_gen         (ring_gen),
    .ring_start_valid (ring_start_valid),
    .ring_start_ring  (ring_start_ring),
    .ctx_req_valid    (ctx_req_valid),
    .ctx_req_write    (ctx_req_write),
    .ctx_req_addr     (ctx_req_addr),
    .ctx_req_wdata    (ctx_req_wdata),
    .ctx_rsp_valid    (ctx_rsp_valid),
    .ctx_rsp_rdata    (ctx_rsp_rdata),
    .doorbell_valid   (doorbell_valid),
    .doorbell_ring    (doorbell_ring),
    .ring_sel         (ring_sel),
    .ring_fetch_index (ring_fetch_index),
    .ring_doorbell    (ring_doorbell),
    .ring_slot_state  (ring_slot_state),
    .ring_head        (ring_head),
    .ring_error_valid (ring_error_valid),
    .ring_error_ring  (ring_error_ring),
    .stale_cpl_valid  (stale_cpl_valid),
    .head_valid       (head_valid),
    .pick_valid       (pick_valid),
    .pick_ring        (pick_ring),
    .cache_read_desc  (cache_read_desc),
    .cache_pop_valid  (cache_pop_valid),
    .cache_pop_ring   (cache_pop_ring)
  );

  // ================================================================
  // Issue path: eligibility, pick, fit, descriptor out, packet done
  // ================================================================

  tas_issue_path #(
    .NUM_CLASSES (NC)
  ) u_issue_path (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .txd_valid              (txd_valid),
    .txd_ring               (txd_ring),
    .txd_class              (txd_class),
    .txd_desc               (txd_desc),
    .txd_active             (txd_active),
    .pkt_done_valid         (pkt_done_valid),
    .pkt_done_ring          (pkt_done_ring),
    .pkt_done_bytes         (pkt_done_bytes),
    .pkt_credit             (pkt_credit),
    .ctrl_issue_en          (ctrl_issue_en),
    .ring_enable            (ring_enable),
    .ring_class             (ring_class),
    .ring_start_valid       (ring_start_valid),
    .ring_start_ring        (ring_start_ring),
    .class_open             (class_open),
    .class_entry_change     (class_entry_change),
    .class_credit_ok        (class_credit_ok),
    .class_budget           (class_budget),
    .class_budget_unlimited (class_budget_unlimited),
    .class_backlog          (class_backlog),
    .head_valid             (head_valid),
    .pick_valid             (pick_valid),
    .pick_ring              (pick_ring),
    .cache_read_desc        (cache_read_desc),
    .cache_pop_valid        (cache_pop_valid),
    .cache_pop_ring         (cache_pop_ring),
    .issue_valid            (issue_valid),
    .issue_class            (issue_class),
    .issue_length           (issue_length),
    .fit_fail_valid         (fit_fail_valid),
    .done_valid             (done_valid),
    .ring_blocked           (ring_blocked),
    .credit_seen            (credit_seen),
    .adapter_credits        (adapter_credits),
    .inflight_bytes         (inflight_bytes),
    .last_done              (last_done)
  );

endmodule
