// ------------------------------------------------------------------
// tas_lookahead.sv   byte budget of each class until its close
// ------------------------------------------------------------------

// Each lane serves four classes in turn, so every budget is computed
// again every fourth cycle, from class state sampled six cycles before
// the result shows.

module tas_lookahead #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [7:0]                   link_rate,
  input  logic [15:0]                  guard_ns,
  input  logic                         list_running,
  input  logic                         swap_armed,
  input  logic                         swap_fire,
  input  logic [31:0]                  swap_left,
  input  logic [NUM_CLASSES-1:0][31:0] class_left,
  input  logic [NUM_CLASSES-1:0][29:0] class_next_interval,
  input  logic [NUM_CLASSES-1:0]       class_next_open,
  input  logic [NUM_CLASSES-1:0]       class_cur_open,
  input  logic [NUM_CLASSES-1:0]       class_epoch,
  input  logic [NUM_CLASSES-1:0]       class_next_loaded,
  input  logic [NUM_CLASSES-1:0]       class_open,
  output logic [NUM_CLASSES-1:0][19:0] class_budget,
  output logic [NUM_CLASSES-1:0]       class_budget_unlimited,
  output logic [NUM_CLASSES-1:0]       budget_good,
  output logic [NUM_CLASSES-1:0]       budget_full
);

  localparam int NC    = NUM_CLASSES;
  localparam int LANES = (NC + 3) / 4;

  // ================================================================
  // Shared terms
  // ================================================================

  logic [1:0]  slot;
  logic [31:0] guard_less_one;
  logic [31:0] swap_delayed;
  logic [31:0] swap_guarded;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Times are kept less one, so the guard is too
  always_ff @(posedge core_clk) begin
    guard_less_one <= 32'(guard_ns) - 32'd1;
    swap_delayed   <= swap_left;
    swap_guarded   <= swap_delayed - guard_less_one;
  end

  // ================================================================
  // Lanes
  // ================================================================

  logic [LANES-1:0]        write_valid;
  logic [LANES-1:0][2:0]   write_class;
  logic [LANES-1:0][19:0]  write_budget;
  logic [LANES-1:0]        write_unlimited;
  logic [LANES-1:0]        write_good;
  logic [LANES-1:0]        write_full;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tas_lookahead_lane #(
      .NUM_CLASSES (NC),
      .LANES       (LANES),
      .LANE        (l)
    ) u_lane (
      .core_clk            (core_clk),
      .reset               (reset),
      .slot                (slot),
      .link_rate           (link_rate),
      .guard_less_one      (guard_less_one),
      .list_running        (list_running),
      .swap_armed          (swap_armed),
      .swap_fire           (swap_fire),
      .swap_delayed        (swap_delayed),
      .swap_guarded        (swap_guarded),
      .class_left          (class_left),
      .class_next_interval (class_next_interval),
      .class_next_open     (class_next_open),
      .class_cur_open      (class_cur_open),
      .class_epoch         (class_epoch),
      .class_next_loaded   (class_next_loaded),
      .write_valid         (write_valid[l]),
      .write_class         (write_class[l]),
      .write_budget        (write_budget[l]),
      .write_unlimited     (write_unlimited[l]),
      .write_good          (write_good[l]),
      .write_full          (write_full[l])
    );
  end

  // ================================================================
  // Budget registers
  // ================================================================

  // calc holds the last result, which for a closed class is already the
  // budget of its next open entry. The outputs show it while the gate
  // is open and 0 while it is closed.
  for (genvar c = 0; c < NC; c++) begin : g_class
    localparam int LANE = c % LANES;

    logic        write_hit;
    logic [19:0] calc_budget;
    logic        calc_unlimited;
    logic [19:0] calc_budget_next;
    logic        calc_unlimited_next;
    logic        calc_clk;

    assign write_hit      = write_valid[LANE] && (write_class[LANE] == 3'(c));
    assign budget_good[c] = write_good[LANE] && (write_class[LANE] == 3'(c));
    assign budget_full[c] = write_full[LANE] && (write_class[LANE] == 3'(c));

    assign calc_budget_next    = write_hit ? write_budget[LANE] : calc_budget;
    assign calc_unlimited_next = write_hit ? write_unlimited[LANE] : calc_unlimited;

    tas_clock_gate u_calc_gate (
      .clk       (core_clk),
      .enable    (reset || write_hit),
      .scan_en   (scan_en),
      .gated_clk (calc_clk)
    );

    always_ff @(posedge calc_clk) begin
      if (reset) begin
        calc_budget    <= '1;
        calc_unlimited <= 1'b1;
      end else begin
        calc_budget    <= write_budget[LANE];
        calc_unlimited <= write_unlimited[LANE];
      end
    end

    always_ff @(posedge core_clk) begin
      if (reset) begin
        class_budget[c]           <= '1;
        class_budget_unlimited[c] <= 1'b1;
      end else if (class_open[c]) begin
        class_budget[c]           <= calc_budget_next;
        class_budget_unlimited[c] <= calc_unlimited_next;
      end else begin
        class_budget[c]           <= '0;
        class_budget_unlimited[c] <= 1'b0;
      end
    end
  end

endmodule
