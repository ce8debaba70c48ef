// ------------------------------------------------------------------
// tas_shaper_class.sv   credit-based shaper, one per class
// ------------------------------------------------------------------

module tas_shaper_class (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        time_step,
  input  logic        backlog,
  input  logic [23:0] idle,
  input  logic [31:0] high,
  input  logic [31:0] low,
  input  logic        charge_valid,
  input  logic [31:0] charge_sum,
  input  logic [31:0] charge_carry,
  output logic [31:0] credit,
  output logic        credit_ok
);

  // ================================================================
  // Order of updates
  // ================================================================

  // A charge lands a cycle after its issue. A step in that cycle came
  // after the issue, so it is held back one cycle and applied then.
  // Ticks are at least four cycles apart and charges two, so a held
  // step never meets another update.
  logic step_held;
  logic step_due;
  logic apply_step;

  assign step_due   = time_step || step_held;
  assign apply_step = step_due && !charge_valid;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      step_held <= 1'b0;
    end else begin
      step_held <= step_due && charge_valid;
    end
  end

  // ================================================================
  // Charge, floored at SHAPER_LO
  // ================================================================

  logic [33:0] credit_wide;
  logic [33:0] low_wide;
  logic [33:0] sum_wide;
  logic [33:0] carry_wide;
  logic [31:0] charged;
  logic        below_low;
  logic [31:0] charge_result;

  assign credit_wide = {{2{credit[31]}}, credit};
  assign low_wide    = {{2{low[31]}}, low};
  assign sum_wide    = {2'b00, charge_sum};
  assign carry_wide  = {2'b00, charge_carry};

  // Both sums are formed side by side, not one from the other
  assign charged       = 32'(credit_wide - sum_wide - carry_wide);
  assign below_low     = $signed(credit_wide - sum_wide - carry_wide - low_wide) < 0;
  assign charge_result = below_low ? low : charged;

  // ================================================================
  // Step, capped at SHAPER_HI
  // ================================================================

  logic [33:0] high_wide;
  logic [33:0] idle_wide;
  logic [31:0] raised;
  logic [31:0] grown;
  logic        grow;
  logic        over_high;
  logic [31:0] step_result;

  assign high_wide = {{2{high[31]}}, high};
  assign idle_wide = {10'd0, idle};

  assign raised    = credit + 32'(idle);
  assign over_high = $signed(high_wide - credit_wide - idle_wide) < 0;
  assign grown     = over_high ? high : raised;
  assign grow      = backlog || credit[31];

  // Without a backlog a credit that grows past 0 stops at 0 in the
  // same tick
  always_comb begin
    if (backlog) begin
      step_result = grown;
    end else if (!grow) begin
      step_result = '0;
    end else if (!grown[31] && (grown != '0)) begin
      step_result = '0;
    end else begin
      step_result = grown;
    end
  end

  // ================================================================
  // Credit
  // ================================================================

  logic [31:0] credit_next;
  logic        credit_clk;

  assign credit_next = charge_valid ? charge_result : step_result;

  tas_clock_gate u_credit_gate (
    .clk       (core_clk),
    .enable    (reset || charge_valid || apply_step),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (reset) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      credit_ok <= 1'b1;
    end else if (charge_valid || apply_step) begin
      credit_ok <= !credit_next[31];
    end
  end

endmodule
