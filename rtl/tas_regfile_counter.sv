// ------------------------------------------------------------------
// tas_regfile_counter.sv   32-bit event counter, split carry
// ------------------------------------------------------------------

module tas_regfile_counter (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        step,
  output logic [31:0] count
);

  logic count_load;
  logic count_clk;
  logic low_full;

  assign count_load = step | reset;

  tas_clock_gate u_gate_count (
    .clk       (core_clk),
    .enable    (count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // low_full always equals (count[15:0] == 16'hFFFF). Taking the carry
  // into the high half from this register keeps the two 16-bit
  // increments apart, which synthesis would otherwise merge into one
  // 32-bit chain.
  always_ff @(posedge count_clk) begin
    if (reset) begin
      count    <= '0;
      low_full <= 1'b0;
    end else begin
      count[15:0] <= count[15:0] + 16'd1;
      low_full    <= count[15:0] == 16'hFFFE;
      if (low_full) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
