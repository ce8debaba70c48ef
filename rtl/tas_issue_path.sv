// ------------------------------------------------------------------
// tas_issue_path.sv   eligibility, pick, fit, issue and packet done
// ------------------------------------------------------------------

module tas_issue_path
  import tas_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                             core_clk,
  input  logic                             core_reset,
  input  logic                             scan_en,

  // Descriptor out
  output logic                             txd_valid,
  output logic [RING_BITS-1:0]             txd_ring,
  output logic [CLASS_BITS-1:0]            txd_class,
  output logic [127:0]                     txd_desc,
  output logic                             txd_active,

  // Packet done
  input  logic                             pkt_done_valid,
  input  logic [RING_BITS-1:0]             pkt_done_ring,
  input  logic [15:0]                      pkt_done_bytes,
  input  logic                             pkt_credit,

  // Register file
  input  logic                             ctrl_issue_en,
  input  logic [RINGS-1:0]                 ring_enable,
  input  logic [RINGS-1:0][CLASS_BITS-1:0] ring_class,
  input  logic                             ring_start_valid,
  input  logic [RING_BITS-1:0]             ring_start_ring,

  // Schedule
  input  logic [NUM_CLASSES-1:0]           class_open,
  input  logic [NUM_CLASSES-1:0]           class_entry_change,
  input  logic [NUM_CLASSES-1:0]           class_credit_ok,
  input  logic [NUM_CLASSES-1:0][19:0]     class_budget,
  input  logic [NUM_CLASSES-1:0]           class_budget_unlimited,
  output logic [NUM_CLASSES-1:0]           class_backlog,

  // Fetch path
  input  logic [RINGS-1:0]                 head_valid,
  output logic                             pick_valid,
  output logic [RING_BITS-1:0]             pick_ring,
  input  logic [127:0]                     cache_read_desc,
  output logic                             cache_pop_valid,
  output logic [RING_BITS-1:0]             cache_pop_ring,

  // Issue and done events
  output logic                             issue_valid,
  output logic [CLASS_BITS-1:0]            issue_class,
  output logic [15:0]                      issue_length,
  output logic                             fit_fail_valid,
  output logic                             done_valid,

  // Status
  output logic [RINGS-1:0]                 ring_blocked,
  output logic                             credit_seen,
  output logic [5:0]                       adapter_credits,
  output logic [19:0]                      inflight_bytes,
  output logic [31:0]                      last_done
);

  // ================================================================
  // Reset tree, second stage
  // ================================================================

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // ================================================================
  // Arbiter: eligibility, pick and P1
  // ================================================================

  logic [CLASS_BITS-1:0] pick_class;
  logic                  block_valid;
  logic [RING_BITS-1:0]  block_ring;
  logic                  done_taken;
  logic [21:0]           inflight;

  tas_arbiter #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_arbiter (
    .clk                (core_clk),
    .reset              (reset),
    .ctrl_issue_en      (ctrl_issue_en),
    .txd_active         (txd_active),
    .adapter_credits    (adapter_credits),
    .ring_enable        (ring_enable),
    .ring_class         (ring_class),
    .head_valid         (head_valid),
    .class_open         (class_open),
    .class_credit_ok    (class_credit_ok),
    .block_valid        (block_valid),
    .block_ring         (block_ring),
    .ring_start_valid   (ring_start_valid),
    .ring_start_ring    (ring_start_ring),
    .class_entry_change (class_entry_change),
    .done_taken         (done_taken),
    .pick_valid         (pick_valid),
    .pick_ring          (pick_ring),
    .pick_class         (pick_class),
    .ring_blocked       (ring_blocked),
    .class_backlog      (class_backlog)
  );

  // ================================================================
  // Issue: fit check and descriptor out (P2, P3)
  // ================================================================

  tas_issue #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_issue (
    .clk                    (core_clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .pick_valid             (pick_valid),
    .pick_ring              (pick_ring),
    .pick_class             (pick_class),
    .class_budget           (class_budget),
    .class_budget_unlimited (class_budget_unlimited),
    .class_entry_change     (class_entry_change),
    .inflight               (inflight),
    .done_taken             (done_taken),
    .cache_read_desc        (cache_read_desc),
    .cache_pop_valid        (cache_pop_valid),
    .cache_pop_ring         (cache_pop_ring),
    .txd_valid              (txd_valid),
    .txd_ring               (txd_ring),
    .txd_class              (txd_class),
    .txd_desc               (txd_desc),
    .issue_valid            (issue_valid),
    .issue_class            (issue_class),
    .issue_length           (issue_length),
    .fit_fail_valid         (fit_fail_valid),
    .block_valid            (block_valid),
    .block_ring             (block_ring)
  );

  // ================================================================
  // Done: packet-done reports and counts
  // ================================================================

  tas_done u_done (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pkt_done_valid  (pkt_done_valid),
    .pkt_done_ring   (pkt_done_ring),
    .pkt_done_bytes  (pkt_done_bytes),
    .pkt_credit      (pkt_credit),
    .txd_active      (txd_active),
    .ring_class      (ring_class),
    .pick_valid      (pick_valid),
    .fit_fail_valid  (fit_fail_valid),
    .issue_valid     (issue_valid),
    .issue_length    (issue_length),
    .done_taken      (done_taken),
    .done_valid      (done_valid),
    .last_done       (last_done),
    .credit_seen     (credit_seen),
    .adapter_credits (adapter_credits),
    .inflight        (inflight),
    .inflight_bytes  (inflight_bytes)
  );

endmodule
