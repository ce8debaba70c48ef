// ------------------------------------------------------------------
// tas_time_driver.sv   time-base tick driver and tick record
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_time_driver (
  input  logic tb_clk,
  input  logic tb_rst_n,
  input  logic core_rst_n,
  output logic tb_tick
);

  import tas_model::*;

  // Tick control, set by the tests
  bit  run = 0;
  int  pulses = 0;
  int  spacing = 1;

  int  tb_up_cycles = 0;
  int  tb_steps = 0;
  int  gap = 0;
  real core_up_time = 0;
  bit  core_up = 0;

  initial begin
    tb_tick = 0;
    core_up = 0;
  end

  always @(negedge core_rst_n) begin
    core_up = 0;
  end

  always @(posedge core_rst_n) begin
    core_up = 1;
    core_up_time = $realtime;
  end

  // Tick record
  // A tick counts for the core when both domains are well out of reset.
  // The tests stop the ticks around every reset edge, so no tick falls
  // into the uncertain cycles of a synchronizer.
  always @(posedge tb_clk) begin
    if (!tb_rst_n) begin
      tb_up_cycles <= 0;
      tb_steps <= 0;
    end else begin
      tb_up_cycles <= tb_up_cycles + 1;
      if (tb_tick === 1'b1 && tb_up_cycles >= 4) tb_steps <= tb_steps + 1;
    end
    if (tb_tick === 1'b1 && tb_rst_n && tb_up_cycles >= 8 && core_up
        && $realtime > core_up_time + 12.0 * core_period) begin
      tick_count++;
      tick_time.push_back($realtime);
      tick_core_ns.push_back((tick_core_ns.size() ? tick_core_ns[$] : core_ns_base) + tick_ns);
    end
  end

  // Tick drive
  always @(posedge tb_clk) begin
    bit next;
    next = 0;
    if (gap > 0) begin
      gap <= gap - 1;
    end else if (run || pulses > 0) begin
      next = 1;
      if (pulses > 0) pulses <= pulses - 1;
      gap <= spacing - 1;
    end
    tb_tick <= next;
  end

  // Core reset clears core time
  task automatic core_time_clear();
    tick_time = {};
    tick_core_ns = {};
    core_ns_base = 0;
  endtask

  task automatic stop();
    run = 0;
    pulses = 0;
    repeat (3) @(posedge tb_clk);
  endtask

  task automatic start();
    run = 1;
  endtask

  task automatic pulse(int n);
    pulses = n;
    wait (pulses == 0);
    repeat (3) @(posedge tb_clk);
  endtask

endmodule
