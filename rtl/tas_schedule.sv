// ------------------------------------------------------------------
// tas_schedule.sv   time base, gate lists, budgets and shapers
// ------------------------------------------------------------------

module tas_schedule #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         tb_clk,
  input  logic                         tb_reset,
  input  logic                         scan_en,

  // Time base and configuration
  input  logic                         tb_tick,
  input  logic [7:0]                   tick_ns,
  input  logic [7:0]                   link_rate,
  input  logic [15:0]                  guard_ns,
  input  logic [NUM_CLASSES-1:0][23:0] shaper_idle,
  input  logic [NUM_CLASSES-1:0][15:0] shaper_send,
  input  logic [NUM_CLASSES-1:0][31:0] shaper_hi,
  input  logic [NUM_CLASSES-1:0][31:0] shaper_lo,
  input  logic [63:0]                  swap_time,
  input  logic                         swap_arm,

  // Pending list access
  input  logic                         list_req_valid,
  input  logic                         list_req_write,
  input  logic [7:0]                   list_req_row,
  input  logic [31:0]                  list_req_wdata,
  output logic                         list_rsp_valid,
  output logic                         list_rsp_busy,
  output logic [31:0]                  list_rsp_rdata,

  // Issue path
  input  logic                         issue_valid,
  input  logic [2:0]                   issue_class,
  input  logic [15:0]                  issue_length,
  input  logic [NUM_CLASSES-1:0]       class_backlog,

  // Status
  output logic [63:0]                  core_time,
  output logic                         time_running,
  output logic                         swap_armed,
  output logic                         swap_window,
  output logic                         list_running,
  output logic                         swap_done,

  // Per class
  output logic [NUM_CLASSES-1:0]       class_open,
  output logic [NUM_CLASSES-1:0]       class_entry_change,
  output logic [NUM_CLASSES-1:0][7:0]  class_gate_status,
  output logic [NUM_CLASSES-1:0][19:0] class_budget,
  output logic [NUM_CLASSES-1:0]       class_budget_unlimited,
  output logic [NUM_CLASSES-1:0][31:0] class_credit,
  output logic [NUM_CLASSES-1:0]       class_credit_ok
);

  localparam int NC = NUM_CLASSES;

  // ================================================================
  // Resets, second tree stage
  // ================================================================

  logic reset;
  logic tb_reset_q;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge tb_clk) begin
    tb_reset_q <= tb_reset;
  end

  // ================================================================
  // Time base
  // ================================================================

  logic       time_step;
  logic       step_next;
  logic [7:0] step_ns;

  tas_time_base u_time_base (
    .core_clk     (core_clk),
    .reset        (reset),
    .tb_clk       (tb_clk),
    .tb_reset     (tb_reset_q),
    .scan_en      (scan_en),
    .tb_tick      (tb_tick),
    .tick_ns      (tick_ns),
    .core_time    (core_time),
    .time_running (time_running),
    .time_step    (time_step),
    .step_next    (step_next),
    .step_ns      (step_ns)
  );

  // ================================================================
  // Gate control
  // ================================================================

  logic                 swap_fire;
  logic [31:0]          swap_left;
  logic [NC-1:0]        budget_good;
  logic [NC-1:0]        budget_full;
  logic [NC-1:0][31:0]  class_left;
  logic [NC-1:0][29:0]  class_next_interval;
  logic [NC-1:0]        class_next_open;
  logic [NC-1:0]        class_next_loaded;
  logic [NC-1:0]        class_cur_open;
  logic [NC-1:0]        class_epoch;

  tas_gate_control #(
    .NUM_CLASSES (NC)
  ) u_gate_control (
    .core_clk            (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .core_time           (core_time),
    .time_step           (time_step),
    .step_next           (step_next),
    .step_ns             (step_ns),
    .tick_ns             (tick_ns),
    .swap_time           (swap_time),
    .swap_arm            (swap_arm),
    .swap_armed          (swap_armed),
    .swap_window         (swap_window),
    .swap_fire           (swap_fire),
    .swap_done           (swap_done),
    .list_running        (list_running),
    .swap_left           (swap_left),
    .list_req_valid      (list_req_valid),
    .list_req_write      (list_req_write),
    .list_req_row        (list_req_row),
    .list_req_wdata      (list_req_wdata),
    .list_rsp_valid      (list_rsp_valid),
    .list_rsp_busy       (list_rsp_busy),
    .list_rsp_rdata      (list_rsp_rdata),
    .budget_good         (budget_good),
    .budget_full         (budget_full),
    .class_open          (class_open),
    .class_entry_change  (class_entry_change),
    .class_gate_status   (class_gate_status),
    .class_left          (class_left),
    .class_next_interval (class_next_interval),
    .class_next_open     (class_next_open),
    .class_next_loaded   (class_next_loaded),
    .class_cur_open      (class_cur_open),
    .class_epoch         (class_epoch)
  );

  // ================================================================
  // Lookahead
  // ================================================================

  tas_lookahead #(
    .NUM_CLASSES (NC)
  ) u_lookahead (
    .core_clk               (core_clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .link_rate              (link_rate),
    .guard_ns               (guard_ns),
    .list_running           (list_running),
    .swap_armed             (swap_armed),
    .swap_fire              (swap_fire),
    .swap_left              (swap_left),
    .class_left             (class_left),
    .class_next_interval    (class_next_interval),
    .class_next_open        (class_next_open),
    .class_cur_open         (class_cur_open),
    .class_epoch            (class_epoch),
    .class_next_loaded      (class_next_loaded),
    .class_open             (class_open),
    .class_budget           (class_budget),
    .class_budget_unlimited (class_budget_unlimited),
    .budget_good            (budget_good),
    .budget_full            (budget_full)
  );

  // ================================================================
  // Shapers
  // ================================================================

  tas_shaper #(
    .NUM_CLASSES (NC)
  ) u_shaper (
    .core_clk        (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .time_step       (time_step),
    .shaper_idle     (shaper_idle),
    .shaper_send     (shaper_send),
    .shaper_hi       (shaper_hi),
    .shaper_lo       (shaper_lo),
    .issue_valid     (issue_valid),
    .issue_class     (issue_class),
    .issue_length    (issue_length),
    .class_backlog   (class_backlog),
    .class_credit    (class_credit),
    .class_credit_ok (class_credit_ok)
  );

endmodule
