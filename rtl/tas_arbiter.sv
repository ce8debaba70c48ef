// ------------------------------------------------------------------
// tas_arbiter.sv   strict-priority, round-robin ring pick
// ------------------------------------------------------------------

module tas_arbiter
  import tas_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                             clk,
  input  logic                             reset,

  // Issue enables
  input  logic                             ctrl_issue_en,
  input  logic                             txd_active,
  input  logic [5:0]                       adapter_credits,

  // Ring and class state
  input  logic [RINGS-1:0]                 ring_enable,
  input  logic [RINGS-1:0][CLASS_BITS-1:0] ring_class,
  input  logic [RINGS-1:0]                 head_valid,
  input  logic [NUM_CLASSES-1:0]           class_open,
  input  logic [NUM_CLASSES-1:0]           class_credit_ok,

  // Blocked flag events
  input  logic                             block_valid,
  input  logic [RING_BITS-1:0]             block_ring,
  input  logic                             ring_start_valid,
  input  logic [RING_BITS-1:0]             ring_start_ring,
  input  logic [NUM_CLASSES-1:0]           class_entry_change,
  input  logic                             done_taken,

  // Pick, valid in P1
  output logic                             pick_valid,
  output logic [RING_BITS-1:0]             pick_ring,
  output logic [CLASS_BITS-1:0]            pick_class,

  // Status
  output logic [RINGS-1:0]                 ring_blocked,
  output logic [NUM_CLASSES-1:0]           class_backlog
);

  localparam int NC = NUM_CLASSES;

  // ================================================================
  // Ring classes
  // ================================================================

  logic [NC-1:0][RINGS-1:0] class_member;
  logic [RINGS-1:0]         ring_ready;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      for (int r = 0; r < RINGS; r++) begin
        class_member[c][r] = ring_class[r] == CLASS_BITS'(c);
      end
    end
  end

  assign ring_ready = ring_enable & head_valid;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      class_backlog[c] <= |(ring_ready & class_member[c]);
    end
  end

  // ================================================================
  // Blocked flags
  // ================================================================

  logic [RINGS-1:0] block_set;
  logic [RINGS-1:0] block_clear;
  logic [RINGS-1:0] blocked_next;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      block_set[r]   = block_valid && block_ring == RING_BITS'(r);
      block_clear[r] = done_taken || (ring_start_valid && ring_start_ring == RING_BITS'(r));
      for (int c = 0; c < NC; c++) begin
        block_clear[r] = block_clear[r] || (class_member[c][r] && class_entry_change[c]);
      end
    end
  end

  // A clear in the cycle of the set wins, because the failed compare
  // was made before the event that clears
  assign blocked_next = (ring_blocked | block_set) & ~block_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_blocked <= '0;
    end else begin
      ring_blocked <= blocked_next;
    end
  end

  // ================================================================
  // Round-robin pointers
  // ================================================================

  logic [NC-1:0][RING_BITS-1:0] last_ring;
  logic [RINGS-1:0]             ring_after_next;

  // Rings numbered above the given ring, split as 8 groups of 8
  function automatic logic [RINGS-1:0] rings_above(input logic [RING_BITS-1:0] ring);
    logic [7:0]       group_above;
    logic [7:0]       group_equal;
    logic [7:0]       member_above;
    logic [RINGS-1:0] above;
    for (int g = 0; g < 8; g++) begin
      group_above[g]  = 3'(g) > ring[5:3];
      group_equal[g]  = 3'(g) == ring[5:3];
      member_above[g] = 3'(g) > ring[2:0];
    end
    for (int r = 0; r < RINGS; r++) begin
      above[r] = group_above[r / 8] || (group_equal[r / 8] && member_above[r % 8]);
    end
    return above;
  endfunction

  // Each ring compared with the pointer of its own class
  always_comb begin
    ring_after_next = '0;
    for (int c = 0; c < NC; c++) begin
      ring_after_next = ring_after_next | (rings_above(last_ring[c]) & class_member[c]);
    end
  end

  // ================================================================
  // Eligibility register
  // ================================================================

  logic [RINGS-1:0]         in_flight;
  logic [RINGS-1:0]         ring_ok;
  logic [NC-1:0]            class_ok;
  logic [NC-1:0][RINGS-1:0] eligible_next;
  logic [NC-1:0][RINGS-1:0] eligible;
  logic [RINGS-1:0]         ring_after;
  logic                     issue_ok;

  // The ring in P1 stays out of the next pick until its pop lands
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      in_flight[r] = pick_valid && pick_ring == RING_BITS'(r);
    end
  end

  assign ring_ok  = ring_ready & ~blocked_next & ~in_flight;
  assign class_ok = class_open & class_credit_ok;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      eligible_next[c] = ring_ok & class_member[c] & {RINGS{class_ok[c]}};
    end
  end

  // Launched early by the clock schedule, loads every cycle
  always_ff @(posedge clk) begin
    eligible   <= eligible_next;
    ring_after <= ring_after_next;
    issue_ok   <= ctrl_issue_en && txd_active;
  end

  // ================================================================
  // Pick (P0)
  // ================================================================

  logic                         pick_phase;
  logic [NC-1:0]                class_found;
  logic [NC-1:0]                class_found_after;
  logic [NC-1:0][RING_BITS-1:0] first_after;
  logic [NC-1:0][RING_BITS-1:0] first_any;
  logic [NC-1:0][RING_BITS-1:0] class_choice;
  logic [NC-1:0]                class_top;
  logic [NC-1:0]                class_above;
  logic                         credit_free;
  logic                         pick_fire;
  logic [RING_BITS-1:0]         next_ring;
  logic [CLASS_BITS-1:0]        next_class;

  // Lowest set bit, as a tree of two-way steps
  function automatic logic [RING_BITS:0] lowest_set(input logic [RINGS-1:0] bits);
    logic [RINGS-1:0]                found;
    logic [RINGS-1:0][RING_BITS-1:0] index;
    found = bits;
    for (int r = 0; r < RINGS; r++) begin
      index[r] = RING_BITS'(r);
    end
    for (int level = 1; level <= RING_BITS; level++) begin
      for (int n = 0; n < (RINGS >> level); n++) begin
        index[n] = found[2 * n] ? index[2 * n] : index[2 * n + 1];
        found[n] = found[2 * n] || found[2 * n + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // First eligible ring after the pointer, else the first of the class
  always_comb begin
    for (int c = 0; c < NC; c++) begin
      {class_found_after[c], first_after[c]} = lowest_set(eligible[c] & ring_after);
      {class_found[c], first_any[c]}         = lowest_set(eligible[c]);
      class_choice[c] = class_found_after[c] ? first_after[c] : first_any[c];
    end
  end

  // Highest class with an eligible ring
  always_comb begin
    for (int c = 0; c < NC; c++) begin
      class_above[c] = |(class_found >> (c + 1));
      class_top[c]   = class_found[c] && !class_above[c];
    end
  end

  always_comb begin
    next_ring  = '0;
    next_class = '0;
    for (int c = 0; c < NC; c++) begin
      next_ring  = next_ring | (class_choice[c] & {RING_BITS{class_top[c]}});
      next_class = next_class | (CLASS_BITS'(c) & {CLASS_BITS{class_top[c]}});
    end
  end

  assign credit_free = |adapter_credits;
  assign pick_fire   = pick_phase && issue_ok && credit_free && |class_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_phase <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pick_phase <= !pick_phase;
      pick_valid <= pick_fire;
    end
  end

  always_ff @(posedge clk) begin
    pick_ring  <= next_ring;
    pick_class <= next_class;
  end

  // Reset to ring 63, so that ring 0 is first after a reset
  always_ff @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      if (reset) begin
        last_ring[c] <= '1;
      end else if (pick_fire && class_top[c]) begin
        last_ring[c] <= class_choice[c];
      end
    end
  end

endmodule
