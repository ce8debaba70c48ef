// ------------------------------------------------------------------
// tas_shaper.sv   issue charge and the per-class shapers
// ------------------------------------------------------------------

module tas_shaper #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         time_step,
  input  logic [NUM_CLASSES-1:0][23:0] shaper_idle,
  input  logic [NUM_CLASSES-1:0][15:0] shaper_send,
  input  logic [NUM_CLASSES-1:0][31:0] shaper_hi,
  input  logic [NUM_CLASSES-1:0][31:0] shaper_lo,
  input  logic                         issue_valid,
  input  logic [2:0]                   issue_class,
  input  logic [15:0]                  issue_length,
  input  logic [NUM_CLASSES-1:0]       class_backlog,
  output logic [NUM_CLASSES-1:0][31:0] class_credit,
  output logic [NUM_CLASSES-1:0]       class_credit_ok
);

  localparam int NC = NUM_CLASSES;

  // ================================================================
  // Charge LENGTH * SHAPER_SEND, left in carry-save form
  // ================================================================

  // The final add is merged into the credit update of the next cycle,
  // so the charge reaches class_credit_ok two cycles after the issue.
  localparam int LEVELS = 6;
  localparam int ROWS [LEVELS + 1] = '{16, 11, 8, 6, 4, 3, 2};

  logic        issue_known;
  logic [15:0] send;
  logic [31:0] tree [LEVELS + 1][16];

  assign issue_known = 32'(issue_class) < NC;
  assign send        = issue_known ? shaper_send[issue_class] : '0;

  // Partial products, then rows of full adders down to two
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < 16; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int row = 0; row < 16; row++) begin
      tree[0][row] = issue_length[row] ? (32'(send) << row) : '0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS[level] / 3; group++) begin
        tree[level + 1][2 * group]     = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
        tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                        | (tree[level][3 * group] & tree[level][3 * group + 2])
                                        | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < ROWS[level] % 3; rest++) begin
        tree[level + 1][2 * (ROWS[level] / 3) + rest] = tree[level][3 * (ROWS[level] / 3) + rest];
      end
    end
  end

  logic        charge_valid;
  logic [2:0]  charge_class;
  logic [31:0] charge_sum;
  logic [31:0] charge_carry;
  logic        charge_clk;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= issue_valid && issue_known;
    end
  end

  always_ff @(posedge core_clk) begin
    charge_class <= issue_class;
  end

  tas_clock_gate u_charge_gate (
    .clk       (core_clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (charge_clk)
  );

  always_ff @(posedge charge_clk) begin
    charge_sum   <= tree[LEVELS][0];
    charge_carry <= tree[LEVELS][1];
  end

  // ================================================================
  // Classes
  // ================================================================

  for (genvar c = 0; c < NC; c++) begin : g_class
    tas_shaper_class u_class (
      .core_clk     (core_clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .time_step    (time_step),
      .backlog      (class_backlog[c]),
      .idle         (shaper_idle[c]),
      .high         (shaper_hi[c]),
      .low          (shaper_lo[c]),
      .charge_valid (charge_valid && (charge_class == 3'(c))),
      .charge_sum   (charge_sum),
      .charge_carry (charge_carry),
      .credit       (class_credit[c]),
      .credit_ok    (class_credit_ok[c])
    );
  end

endmodule
