// ------------------------------------------------------------------
// tas_gate_control.sv   gate lists, refill and list swap
// ------------------------------------------------------------------

module tas_gate_control #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // Time
  input  logic [63:0]                  core_time,
  input  logic                         time_step,
  input  logic                         step_next,
  input  logic [7:0]                   step_ns,
  input  logic [7:0]                   tick_ns,

  // Swap control
  input  logic [63:0]                  swap_time,
  input  logic                         swap_arm,
  output logic                         swap_armed,
  output logic                         swap_window,
  output logic                         swap_fire,
  output logic                         swap_done,
  output logic                         list_running,
  output logic [31:0]                  swap_left,

  // Pending list access
  input  logic                         list_req_valid,
  input  logic                         list_req_write,
  input  logic [7:0]                   list_req_row,
  input  logic [31:0]                  list_req_wdata,
  output logic                         list_rsp_valid,
  output logic                         list_rsp_busy,
  output logic [31:0]                  list_rsp_rdata,

  // Classes
  input  logic [NUM_CLASSES-1:0]       budget_good,
  input  logic [NUM_CLASSES-1:0]       budget_full,
  output logic [NUM_CLASSES-1:0]       class_open,
  output logic [NUM_CLASSES-1:0]       class_entry_change,
  output logic [NUM_CLASSES-1:0][7:0]  class_gate_status,
  output logic [NUM_CLASSES-1:0][31:0] class_left,
  output logic [NUM_CLASSES-1:0][29:0] class_next_interval,
  output logic [NUM_CLASSES-1:0]       class_next_open,
  output logic [NUM_CLASSES-1:0]       class_next_loaded,
  output logic [NUM_CLASSES-1:0]       class_cur_open,
  output logic [NUM_CLASSES-1:0]       class_epoch
);

  localparam int NC      = NUM_CLASSES;
  localparam int SHADOWS = 2 * NC;

  // ================================================================
  // Swap timing
  // ================================================================

  logic [9:0] tick3;
  logic       window_reached;
  logic       oper_b;

  tas_gate_swap_time u_swap_time (
    .core_clk  (core_clk),
    .reset     (reset),
    .core_time (core_time),
    .swap_time (swap_time),
    .time_step (time_step),
    .step_ns   (step_ns),
    .swap_left (swap_left)
  );

  always_ff @(posedge core_clk) begin
    tick3 <= {2'b00, tick_ns} + {1'b0, tick_ns, 1'b0};
  end

  // Window at three ticks before SWAP_TIME
  assign window_reached = swap_left[31] || ((swap_left[30:10] == '0) && (swap_left[9:0] < tick3));

  // ================================================================
  // Pending list access
  // ================================================================

  logic        write_busy;
  logic        reg_issue;
  logic [4:0]  shadow_count;
  logic        seq_issue;
  logic [7:0]  seq_row;
  logic        pend_issue;
  logic        pend_write;
  logic [7:0]  pend_row;
  logic [31:0] write_data;
  logic        write_clk;

  assign write_busy = list_req_valid && list_req_write && swap_window;
  assign reg_issue  = list_req_valid && !write_busy;

  // Shadow reads start at arming, after any register access
  assign seq_issue = (swap_armed || swap_arm) && !swap_fire && (shadow_count != 5'(SHADOWS)) && !reg_issue;
  assign seq_row   = {shadow_count[3:1], 4'd0, shadow_count[0]};

  assign pend_issue = reg_issue || seq_issue;
  assign pend_write = reg_issue && list_req_write;
  assign pend_row   = reg_issue ? list_req_row : seq_row;

  always_ff @(posedge core_clk) begin
    if (reset || swap_fire) begin
      shadow_count <= '0;
    end else if (seq_issue) begin
      shadow_count <= shadow_count + 5'd1;
    end
  end

  tas_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (reg_issue && list_req_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= list_req_wdata;
  end

  // Access pipeline: macro cycle, then read data
  logic       pend1_valid;
  logic       pend1_reg;
  logic       pend1_write;
  logic [7:0] pend1_row;
  logic       pend1_b;
  logic       pend2_valid;
  logic       pend2_reg;
  logic       pend2_write;
  logic [7:0] pend2_row;
  logic       pend2_b;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pend1_valid <= 1'b0;
      pend2_valid <= 1'b0;
    end else begin
      pend1_valid <= pend_issue;
      pend2_valid <= pend1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pend1_reg   <= reg_issue;
    pend1_write <= pend_write;
    pend1_row   <= pend_row;
    pend1_b     <= !oper_b;
    pend2_reg   <= pend1_reg;
    pend2_write <= pend1_write;
    pend2_row   <= pend1_row;
    pend2_b     <= pend1_b;
  end

  // ================================================================
  // Refill of next entries
  // ================================================================

  logic [NC-1:0]        refill_need;
  logic [NC-1:0][4:0]   next_index;
  logic [2:0]           refill_last;
  logic                 refill_any;
  logic [2:0]           refill_class;
  logic                 refill_issue;
  logic [7:0]           refill_row;
  logic                 fill1_valid;
  logic [2:0]           fill1_class;
  logic                 fill2_valid;
  logic [2:0]           fill2_class;

  // Round robin, first class after the last one served
  always_comb begin
    refill_any   = 1'b0;
    refill_class = '0;
    for (int c = NC - 1; c >= 0; c--) begin
      if (refill_need[c]) begin
        refill_any   = 1'b1;
        refill_class = 3'(c);
      end
    end
    for (int c = NC - 1; c >= 0; c--) begin
      if (refill_need[c] && (3'(c) > refill_last)) begin
        refill_class = 3'(c);
      end
    end
  end

  assign refill_issue = refill_any && !swap_fire;
  assign refill_row   = {refill_class, next_index[refill_class]};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      refill_last <= '0;
    end else if (refill_issue) begin
      refill_last <= refill_class;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || swap_fire) begin
      fill1_valid <= 1'b0;
      fill2_valid <= 1'b0;
    end else begin
      fill1_valid <= refill_issue;
      fill2_valid <= fill1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fill1_class <= refill_class;
    fill2_class <= fill1_class;
  end

  // ================================================================
  // List macros
  // ================================================================

  logic        list_a_enable;
  logic        list_a_write;
  logic [7:0]  list_a_row;
  logic [31:0] list_a_data;
  logic        list_b_enable;
  logic        list_b_write;
  logic [7:0]  list_b_row;
  logic [31:0] list_b_data;
  logic [31:0] oper_data;
  logic [31:0] pend_data;

  // Macro inputs come straight from flops, since the macros are
  // clocked early
  always_ff @(posedge core_clk) begin
    if (reset) begin
      list_a_enable <= 1'b0;
      list_b_enable <= 1'b0;
    end else begin
      list_a_enable <= oper_b ? pend_issue : refill_issue;
      list_b_enable <= oper_b ? refill_issue : pend_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    list_a_write <= oper_b && pend_write;
    list_b_write <= !oper_b && pend_write;
    list_a_row   <= oper_b ? pend_row : refill_row;
    list_b_row   <= oper_b ? refill_row : pend_row;
  end

  tas_sram_256x32 u_list_a (
    .clk          (core_clk),
    .chip_enable  (list_a_enable),
    .write_enable (list_a_write),
    .address      (list_a_row),
    .write_data   (write_data),
    .read_data    (list_a_data)
  );

  tas_sram_256x32 u_list_b (
    .clk          (core_clk),
    .chip_enable  (list_b_enable),
    .write_enable (list_b_write),
    .address      (list_b_row),
    .write_data   (write_data),
    .read_data    (list_b_data)
  );

  assign oper_data = oper_b ? list_b_data : list_a_data;
  assign pend_data = pend2_b ? list_b_data : list_a_data;

  // ================================================================
  // Register responses
  // ================================================================

  logic reg_done;
  logic read_done;
  logic read_clk;

  assign reg_done  = pend2_valid && pend2_reg;
  assign read_done = reg_done && !pend2_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      list_rsp_valid <= 1'b0;
      list_rsp_busy  <= 1'b0;
    end else begin
      list_rsp_valid <= write_busy || reg_done;
      list_rsp_busy  <= write_busy;
    end
  end

  // Writes and busy answers carry 0
  tas_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (write_busy || reg_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    list_rsp_rdata <= read_done ? pend_data : '0;
  end

  // ================================================================
  // Shadow loads
  // ================================================================

  // Register writes to entries 0 and 1 land in the shadows too, in
  // macro order, so shadows read early still match the pending list.
  logic        shadow_hit;
  logic [31:0] shadow_data;

  assign shadow_hit  = pend2_valid && (pend2_row[4:1] == 4'd0) && (!pend2_reg || pend2_write);
  assign shadow_data = pend2_write ? write_data : pend_data;

  // ================================================================
  // Swap
  // ================================================================

  logic shadows_ready;
  logic fire_ready;

  // The last shadow may still be arriving, since it lands a cycle
  // ahead of the swap
  assign shadows_ready = (shadow_count == 5'(SHADOWS)) && !(pend1_valid && (!pend1_reg || pend1_write));

  // No swap in a step cycle, so swap_left is exact when it is copied
  assign fire_ready = swap_armed && swap_window && swap_left[31] && shadows_ready && !step_next && !swap_fire;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      swap_armed   <= 1'b0;
      swap_window  <= 1'b0;
      swap_fire    <= 1'b0;
      swap_done    <= 1'b0;
      list_running <= 1'b0;
      oper_b       <= 1'b0;
    end else begin
      swap_fire <= fire_ready;
      swap_done <= swap_fire;
      if (swap_fire) begin
        swap_armed   <= 1'b0;
        swap_window  <= 1'b0;
        list_running <= 1'b1;
        oper_b       <= !oper_b;
      end else begin
        if (swap_arm) begin
          swap_armed <= 1'b1;
        end
        if ((swap_armed || swap_arm) && window_reached) begin
          swap_window <= 1'b1;
        end
      end
    end
  end

  // ================================================================
  // Classes
  // ================================================================

  for (genvar c = 0; c < NC; c++) begin : g_class
    logic       refill_take;
    logic       refill_load;
    logic [1:0] shadow_load;

    assign refill_take = refill_issue && (refill_class == 3'(c));
    assign refill_load = fill2_valid && (fill2_class == 3'(c));
    assign shadow_load[0] = shadow_hit && (pend2_row[7:5] == 3'(c)) && !pend2_row[0];
    assign shadow_load[1] = shadow_hit && (pend2_row[7:5] == 3'(c)) && pend2_row[0];

    tas_gate_class u_class (
      .core_clk         (core_clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .list_running     (list_running),
      .swap_fire        (swap_fire),
      .time_step        (time_step),
      .step_ns          (step_ns),
      .swap_left        (swap_left),
      .refill_take      (refill_take),
      .refill_load      (refill_load),
      .refill_data      (oper_data),
      .shadow_load      (shadow_load),
      .shadow_data      (shadow_data),
      .budget_good      (budget_good[c]),
      .budget_full      (budget_full[c]),
      .refill_need      (refill_need[c]),
      .next_index       (next_index[c]),
      .time_left        (class_left[c]),
      .next_interval    (class_next_interval[c]),
      .next_open_loaded (class_next_open[c]),
      .next_loaded      (class_next_loaded[c]),
      .cur_open         (class_cur_open[c]),
      .epoch            (class_epoch[c]),
      .gate_open        (class_open[c]),
      .entry_change     (class_entry_change[c]),
      .gate_status      (class_gate_status[c])
    );
  end

endmodule
