// ------------------------------------------------------------------
// tas_gate_class.sv   gate-list entries of one class
// ------------------------------------------------------------------

// time_left is the planned end of the current entry, less one, less
// the core time of the previous cycle. It follows every step, so the
// entry has ended when it turns negative, and moving to the next entry
// adds that entry's INTERVAL to it without rounding.

module tas_gate_class (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        list_running,
  input  logic        swap_fire,
  input  logic        time_step,
  input  logic [7:0]  step_ns,
  input  logic [31:0] swap_left,
  input  logic        refill_take,
  input  logic        refill_load,
  input  logic [31:0] refill_data,
  input  logic [1:0]  shadow_load,
  input  logic [31:0] shadow_data,
  input  logic        budget_good,
  input  logic        budget_full,
  output logic        refill_need,
  output logic [4:0]  next_index,
  output logic [31:0] time_left,
  output logic [29:0] next_interval,
  output logic        next_open_loaded,
  output logic        next_loaded,
  output logic        cur_open,
  output logic        epoch,
  output logic        gate_open,
  output logic        entry_change,
  output logic [7:0]  gate_status
);

  localparam int OPEN = 31;
  localparam int LAST = 30;

  // ================================================================
  // Shadow entries 0 and 1 of the pending list
  // ================================================================

  logic [31:0] shadow0;
  logic [31:0] shadow1;
  logic        shadow0_clk;
  logic        shadow1_clk;

  tas_clock_gate u_shadow0_gate (
    .clk       (core_clk),
    .enable    (shadow_load[0]),
    .scan_en   (scan_en),
    .gated_clk (shadow0_clk)
  );

  tas_clock_gate u_shadow1_gate (
    .clk       (core_clk),
    .enable    (shadow_load[1]),
    .scan_en   (scan_en),
    .gated_clk (shadow1_clk)
  );

  always_ff @(posedge shadow0_clk) begin
    shadow0 <= shadow_data;
  end

  always_ff @(posedge shadow1_clk) begin
    shadow1 <= shadow_data;
  end

  // ================================================================
  // Entry change
  // ================================================================

  logic       cur_last;
  logic [4:0] cur_index;
  logic       next_open;
  logic       next_last;
  logic       move;

  assign move = list_running && time_left[31] && next_loaded && !time_step && !swap_fire;
  assign next_index = cur_last ? 5'd0 : cur_index + 5'd1;

  // ================================================================
  // Time left in the current entry
  // ================================================================

  logic [31:0] left_base;
  logic [31:0] left_add;
  logic        left_load;
  logic        left_clk;

  // A move waits out a step cycle, so one adder serves all three cases
  always_comb begin
    if (swap_fire) begin
      left_base = swap_left;
      left_add  = {2'b00, shadow0[29:0]};
    end else if (move) begin
      left_base = time_left;
      left_add  = {2'b00, next_interval};
    end else begin
      left_base = time_left;
      left_add  = -32'(step_ns);
    end
  end

  assign left_load = swap_fire || (list_running && (move || time_step));

  tas_clock_gate u_left_gate (
    .clk       (core_clk),
    .enable    (left_load),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    time_left <= left_base + left_add;
  end

  // ================================================================
  // Next entry
  // ================================================================

  logic [31:0] next_source;
  logic        next_load;
  logic        next_clk;
  logic        refill_busy;

  // After a swap the next entry is entry 1, or entry 0 again if 0 is LAST
  assign next_source = !swap_fire      ? refill_data :
                       shadow0[LAST]   ? shadow0 :
                                         shadow1;
  assign next_load = swap_fire || refill_load;

  tas_clock_gate u_next_gate (
    .clk       (core_clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_interval <= next_source[29:0];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      next_open <= 1'b0;
      next_last <= 1'b0;
    end else if (next_load) begin
      next_open <= next_source[OPEN];
      next_last <= next_source[LAST];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      next_loaded <= 1'b0;
    end else if (next_load) begin
      next_loaded <= 1'b1;
    end else if (move) begin
      next_loaded <= 1'b0;
    end
  end

  // A refill in flight at the swap is discarded
  always_ff @(posedge core_clk) begin
    if (reset || next_load) begin
      refill_busy <= 1'b0;
    end else if (refill_take) begin
      refill_busy <= 1'b1;
    end
  end

  assign refill_need = list_running && !next_loaded && !refill_busy;
  assign next_open_loaded = next_loaded && next_open;

  // ================================================================
  // Current entry
  // ================================================================

  logic cur_open_next;

  always_comb begin
    if (swap_fire) begin
      cur_open_next = shadow0[OPEN];
    end else if (move) begin
      cur_open_next = next_open;
    end else begin
      cur_open_next = cur_open;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cur_open  <= 1'b1;
      cur_last  <= 1'b0;
      cur_index <= 5'd0;
    end else if (swap_fire) begin
      cur_open  <= cur_open_next;
      cur_last  <= shadow0[LAST];
      cur_index <= 5'd0;
    end else if (move) begin
      cur_open  <= cur_open_next;
      cur_last  <= next_last;
      cur_index <= next_index;
    end
  end

  // Right after a move the budget still ends where the old next entry
  // ended. A ring that fails its fit on that value is released once
  // more when the budget has been worked out with the new next entry.
  logic retry_due;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      epoch        <= 1'b0;
      retry_due    <= 1'b0;
      entry_change <= 1'b0;
    end else begin
      epoch        <= epoch ^ (swap_fire || move);
      retry_due    <= (swap_fire || move) || (retry_due && !budget_full);
      entry_change <= swap_fire || move || (retry_due && budget_full);
    end
  end

  assign gate_status = {1'b0, cur_index, next_loaded, cur_open};

  // ================================================================
  // Gate towards the pick
  // ================================================================

  // An opening gate is shown to the pick only once the budget holds a
  // value for the open entry, because a pick on a stale zero budget
  // would fail its fit check and block the ring for the whole entry.
  // good marks a budget, from this entry, valid for the open entry
  // that comes next or is current.
  logic good;
  logic ready;
  logic ready_next;

  always_comb begin
    if (swap_fire) begin
      ready_next = 1'b0;
    end else if (move) begin
      ready_next = next_open && (cur_open ? ready : (good || budget_good));
    end else if (budget_good) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      good      <= 1'b0;
      ready     <= 1'b1;
      gate_open <= 1'b1;
    end else begin
      good      <= !(swap_fire || move) && (good || budget_good);
      ready     <= ready_next;
      gate_open <= cur_open_next && ready_next;
    end
  end

endmodule
