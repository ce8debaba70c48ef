// ------------------------------------------------------------------
// tas_issue.sv   fit check and descriptor output registers
// ------------------------------------------------------------------

module tas_issue
  import tas_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Pick, valid in P1
  input  logic                              pick_valid,
  input  logic [RING_BITS-1:0]              pick_ring,
  input  logic [CLASS_BITS-1:0]             pick_class,

  // Class budgets
  input  logic [NUM_CLASSES-1:0][19:0]      class_budget,
  input  logic [NUM_CLASSES-1:0]            class_budget_unlimited,
  input  logic [NUM_CLASSES-1:0]            class_entry_change,

  // Bytes in flight
  input  logic [21:0]                       inflight,
  input  logic                              done_taken,

  // Descriptor cache, read data valid in P2
  input  logic [127:0]                      cache_read_desc,
  output logic                              cache_pop_valid,
  output logic [RING_BITS-1:0]              cache_pop_ring,

  // Descriptor out
  output logic                              txd_valid,
  output logic [RING_BITS-1:0]              txd_ring,
  output logic [CLASS_BITS-1:0]             txd_class,
  output logic [127:0]                      txd_desc,

  // Issue events
  output logic                              issue_valid,
  output logic [CLASS_BITS-1:0]             issue_class,
  output logic [15:0]                       issue_length,
  output logic                              fit_fail_valid,
  output logic                              block_valid,
  output logic [RING_BITS-1:0]              block_ring
);

  localparam int NC = NUM_CLASSES;

  // ================================================================
  // P1: room left in the class budget
  // ================================================================

  logic [19:0] budget;
  logic        unlimited;
  logic        clear_pick;
  logic [23:0] room;
  logic        room_short;
  logic [15:0] limit_next;

  always_comb begin
    budget     = '0;
    unlimited  = 1'b0;
    clear_pick = done_taken;
    for (int c = 0; c < NC; c++) begin
      if (pick_class == CLASS_BITS'(c)) begin
        budget     = budget | class_budget[c];
        unlimited  = unlimited | class_budget_unlimited[c];
        clear_pick = clear_pick | class_entry_change[c];
      end
    end
  end

  // The descriptor issued by the previous P2 is not yet in the count
  assign room       = 24'(budget) - 24'(inflight) - 24'(issue_valid ? issue_length : 16'd0);
  assign room_short = room[23] && !unlimited;
  assign limit_next = (unlimited || room[22:16] != '0) ? '1 : room[15:0];

  // ================================================================
  // P2 stage registers
  // ================================================================

  logic                  p2_valid;
  logic                  p2_clock;
  logic [RING_BITS-1:0]  p2_ring;
  logic [CLASS_BITS-1:0] p2_class;
  logic [15:0]           p2_limit;
  logic                  p2_short;

  tas_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_ring  <= pick_ring;
    p2_class <= pick_class;
    p2_limit <= limit_next;
    p2_short <= room_short;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= pick_valid;
    end
  end

  // ================================================================
  // P2: fit compare and pop
  // ================================================================

  logic [15:0] desc_length;
  logic        fit;
  logic        issue_take;

  assign desc_length     = cache_read_desc[LENGTH_MSB:LENGTH_LSB];
  assign fit             = !p2_short && desc_length <= p2_limit;
  assign issue_take      = p2_valid && fit;
  assign cache_pop_valid = issue_take;
  assign cache_pop_ring  = p2_ring;

  // ================================================================
  // Descriptor out (P3)
  // ================================================================

  logic txd_clock;

  tas_clock_gate u_txd_gate (
    .clk       (clk),
    .enable    (issue_take),
    .scan_en   (scan_en),
    .gated_clk (txd_clock)
  );

  always_ff @(posedge txd_clock) begin
    txd_desc  <= cache_read_desc;
    txd_ring  <= p2_ring;
    txd_class <= p2_class;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      txd_valid      <= 1'b0;
      fit_fail_valid <= 1'b0;
    end else begin
      txd_valid      <= issue_take;
      fit_fail_valid <= p2_valid && !fit;
    end
  end

  // Issue events share the descriptor registers
  assign issue_valid  = txd_valid;
  assign issue_class  = txd_class;
  assign issue_length = txd_desc[LENGTH_MSB:LENGTH_LSB];

  // ================================================================
  // Blocking after a failed fit
  // ================================================================

  logic clear_p2;
  logic fail_stale;

  always_comb begin
    clear_p2 = done_taken;
    for (int c = 0; c < NC; c++) begin
      if (p2_class == CLASS_BITS'(c)) begin
        clear_p2 = clear_p2 | class_entry_change[c];
      end
    end
  end

  // A blocked-flag clear between the P1 sample of the bytes in flight
  // and the flag set leaves the ring unblocked, so it is tried again
  // against the changed count or budget.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      fail_stale <= clear_pick;
    end else if (p2_valid) begin
      fail_stale <= fail_stale | clear_p2;
    end
  end

  // The P2 bank still holds the failed pick, since the next pick loads
  // it only at the end of its own P1
  assign block_valid = fit_fail_valid && !fail_stale;
  assign block_ring  = p2_ring;

endmodule
