// ------------------------------------------------------------------
// tas_time_base.sv   tick counter and core time in ns
// ------------------------------------------------------------------

module tas_time_base (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        tb_clk,
  input  logic        tb_reset,
  input  logic        scan_en,
  input  logic        tb_tick,
  input  logic [7:0]  tick_ns,
  output logic [63:0] core_time,
  output logic        time_running,
  output logic        time_step,
  output logic        step_next,
  output logic [7:0]  step_ns
);

  // ================================================================
  // Time-base domain
  // ================================================================

  logic       tick_q;
  logic       running;
  logic [3:0] gray;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] gray_next;

  always_ff @(posedge tb_clk) begin
    tick_q <= tb_tick;
  end

  // Gray increment
  always_comb begin
    count[3] = gray[3];
    count[2] = count[3] ^ gray[2];
    count[1] = count[2] ^ gray[1];
    count[0] = count[1] ^ gray[0];
    count_next = count + 4'd1;
    gray_next = count_next ^ (count_next >> 1);
  end

  // The flag falls at the first reset edge and the count clears one
  // edge later, so the core never samples a cleared count as running.
  always_ff @(posedge tb_clk) begin
    if (tb_reset) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge tb_clk) begin
    if (tb_reset && !running) begin
      gray <= 4'd0;
    end else if (running && !tb_reset && tick_q) begin
      gray <= gray_next;
    end
  end

  // ================================================================
  // Core domain
  // ================================================================

  logic       running_sync;
  logic [3:0] gray_sync;
  logic [3:0] count_sync;
  logic [3:0] count_last;

  tas_sync2 #(
    .WIDTH (5)
  ) u_sync (
    .clk (core_clk),
    .d   ({running, gray}),
    .q   ({running_sync, gray_sync})
  );

  // Gray to binary
  always_comb begin
    count_sync[3] = gray_sync[3];
    count_sync[2] = count_sync[3] ^ gray_sync[2];
    count_sync[1] = count_sync[2] ^ gray_sync[1];
    count_sync[0] = count_sync[1] ^ gray_sync[0];
  end

  // Step detection, baseline follows the count while stopped
  always_ff @(posedge core_clk) begin
    count_last <= count_sync;
  end

  assign step_next = running_sync && (count_sync != count_last);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      time_step    <= 1'b0;
      time_running <= 1'b0;
    end else begin
      time_step    <= step_next;
      time_running <= running_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step_next) begin
      step_ns <= tick_ns;
    end
  end

  // Core time
  logic time_clk;

  tas_clock_gate u_time_gate (
    .clk       (core_clk),
    .enable    (reset || step_next),
    .scan_en   (scan_en),
    .gated_clk (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (reset) begin
      core_time <= '0;
    end else begin
      core_time <= core_time + 64'(tick_ns);
    end
  end

endmodule
