// ------------------------------------------------------------------
// tas_clocks.sv   three asynchronous testbench clocks
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_clocks (
  output logic core_clk,
  output logic rr_clk,
  output logic tb_clk
);

  real core_half;

  // Core clock from +period_ns
  initial begin
    real period;
    period = 1.176;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period <= 0.0) period = 1.176;
    end
    tas_model::core_period = period;
    core_half = period / 2.0;
    core_clk = 0;
    forever #(core_half) core_clk = ~core_clk;
  end

  // Ring and time-base clocks start at odd offsets, so that their edges
  // wander across the core period through the run.
  initial begin
    rr_clk = 0;
    #(3.137);
    forever #(5.0) rr_clk = ~rr_clk;
  end

  initial begin
    tb_clk = 0;
    #(1.713);
    forever #(4.0) tb_clk = ~tb_clk;
  end

endmodule
