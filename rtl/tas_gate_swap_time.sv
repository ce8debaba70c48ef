// ------------------------------------------------------------------
// tas_gate_swap_time.sv   time left until the swap, saturated
// ------------------------------------------------------------------

// swap_left is SWAP_TIME - 1 minus the core time of the previous
// cycle, the time reference of the gate lists, so it is negative once
// that time has reached SWAP_TIME. It is held in -2**30 to 2**31 - 1.

module tas_gate_swap_time (
  input  logic        core_clk,
  input  logic        reset,
  input  logic [63:0] core_time,
  input  logic [63:0] swap_time,
  input  logic        time_step,
  input  logic [7:0]  step_ns,
  output logic [31:0] swap_left
);

  localparam logic [31:0] LEFT_MAX = 32'h7FFF_FFFF;
  localparam logic [31:0] LEFT_MIN = 32'hC000_0000;

  // ================================================================
  // Difference in two halves
  // ================================================================

  logic [32:0] low_sum;
  logic [31:0] core_high;
  logic [31:0] diff_low;
  logic [31:0] diff_high;

  // SWAP_TIME - core_time - 1 is SWAP_TIME + ~core_time
  always_ff @(posedge core_clk) begin
    low_sum   <= {1'b0, swap_time[31:0]} + {1'b0, ~core_time[31:0]};
    core_high <= core_time[63:32];
  end

  always_ff @(posedge core_clk) begin
    diff_low  <= low_sum[31:0];
    diff_high <= swap_time[63:32] + ~core_high + 32'(low_sum[32]);
  end

  // ================================================================
  // Saturation
  // ================================================================

  logic        fits_positive;
  logic        fits_negative;
  logic [31:0] swap_sat;

  assign fits_positive = (diff_high == '0) && !diff_low[31];
  assign fits_negative = (diff_high == '1) && diff_low[31] && diff_low[30];

  always_ff @(posedge core_clk) begin
    if (fits_positive || fits_negative) begin
      swap_sat <= diff_low;
    end else if (diff_high[31]) begin
      swap_sat <= LEFT_MIN;
    end else begin
      swap_sat <= LEFT_MAX;
    end
  end

  // ================================================================
  // Steps taken since the sample
  // ================================================================

  // swap_sat lags core_time by three cycles. Ticks are at least four
  // cycles apart, so at most one step fell in that time, and it was
  // the last one, of step_ns.
  logic [1:0] step_history;
  logic       step_since;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      step_history <= '0;
    end else begin
      step_history <= {step_history[0], time_step};
    end
  end

  assign step_since = time_step || (step_history != '0);

  always_ff @(posedge core_clk) begin
    if (step_since) begin
      swap_left <= swap_sat - 32'(step_ns);
    end else begin
      swap_left <= swap_sat;
    end
  end

endmodule
