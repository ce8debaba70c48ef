// ------------------------------------------------------------------
// tas_regfile_counters.sv   statistics counters of the register file
// ------------------------------------------------------------------

module tas_regfile_counters (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,

  // Counted pulses
  input  logic        issue_valid,
  input  logic [15:0] issue_length,
  input  logic        done_valid,
  input  logic        fit_fail_valid,
  input  logic        stale_cpl_valid,
  input  logic        ring_error_valid,

  // Counts
  output logic [63:0] issued,
  output logic [63:0] issued_bytes,
  output logic [31:0] done_count,
  output logic [31:0] fit_fail_count,
  output logic [31:0] stale_cpl_count,
  output logic [31:0] dma_error_count
);

  // ================================================================
  // Issue intake
  // ================================================================

  // The issue pulse comes from the far end of the block, so it is
  // registered before the adders.
  logic        issue_taken;
  logic [15:0] issue_taken_length;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      issue_taken <= 1'b0;
    end else begin
      issue_taken <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_taken_length <= issue_length;
  end

  // ================================================================
  // 64-bit counters
  // ================================================================

  // Each high half takes the carry of its low half one cycle later.
  // The value at a cycle is therefore {high + carry, low}, and a reader
  // that takes the high half one cycle after the low half gets a
  // consistent pair.
  logic        issued_carry;
  logic        bytes_carry;
  logic        bytes_low_load;
  logic        bytes_low_clk;
  logic [16:0] bytes_low_sum;
  logic [15:0] bytes_middle;
  logic [32:0] bytes_sum;
  logic [31:0] issued_low;
  logic [31:0] issued_high;
  logic [31:0] bytes_low;
  logic [31:0] bytes_high;

  tas_regfile_counter u_issued_low (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (issue_taken),
    .count    (issued_low)
  );

  tas_regfile_counter u_issued_high (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (issued_carry),
    .count    (issued_high)
  );

  tas_regfile_counter u_bytes_high (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (bytes_carry),
    .count    (bytes_high)
  );

  // Byte sum, split at bit 16. Issues are at least two cycles apart, so
  // the middle half plus one, registered from the current middle half,
  // is ready whenever an issue needs it, and the 16-bit sum and the
  // 16-bit step never share a cycle.
  always_ff @(posedge core_clk) begin
    bytes_middle <= bytes_low[31:16] + 16'd1;
  end

  assign bytes_low_sum = {1'b0, bytes_low[15:0]} + {1'b0, issue_taken_length};
  assign bytes_sum     = {bytes_low_sum[16] & (&bytes_low[31:16]),
                          bytes_low_sum[16] ? bytes_middle : bytes_low[31:16],
                          bytes_low_sum[15:0]};

  assign bytes_low_load = issue_taken | reset;

  tas_clock_gate u_gate_bytes_low (
    .clk       (core_clk),
    .enable    (bytes_low_load),
    .scan_en   (scan_en),
    .gated_clk (bytes_low_clk)
  );

  always_ff @(posedge bytes_low_clk) begin
    if (reset) begin
      bytes_low <= '0;
    end else begin
      bytes_low <= bytes_sum[31:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      issued_carry <= 1'b0;
      bytes_carry  <= 1'b0;
    end else begin
      issued_carry <= issue_taken & (&issued_low);
      bytes_carry  <= issue_taken & bytes_sum[32];
    end
  end

  assign issued       = {issued_high, issued_low};
  assign issued_bytes = {bytes_high, bytes_low};

  // ================================================================
  // 32-bit counters
  // ================================================================

  tas_regfile_counter u_done (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (done_valid),
    .count    (done_count)
  );

  tas_regfile_counter u_fit_fail (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (fit_fail_valid),
    .count    (fit_fail_count)
  );

  tas_regfile_counter u_stale_cpl (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (stale_cpl_valid),
    .count    (stale_cpl_count)
  );

  tas_regfile_counter u_dma_error (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .step     (ring_error_valid),
    .count    (dma_error_count)
  );

  // ================================================================
  // Checks
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      // Two issues in a row would find bytes_middle stale
      assert (!(issue_taken && issue_valid));
    end
  end

endmodule
