// ------------------------------------------------------------------
// tas_catchup_tb.sv   gate-list catch-up after a late swap
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tas_catchup_tb;

  localparam int NC          = 8;
  localparam int ENTRIES     = 6;
  localparam int STEP_NS     = 8;
  localparam int START_NS    = 2000;
  localparam int SWAP_NS     = 50;
  localparam int RUN_CYCLES  = 4000;
  localparam int LONG_NS     = 1 << 29;

  // ================================================================
  // Clock and stimulus
  // ================================================================

  logic        core_clk = 1'b0;
  logic        reset    = 1'b1;
  logic [63:0] core_time = 64'(START_NS);
  logic        time_step = 1'b0;
  logic        step_next = 1'b0;
  logic        swap_arm  = 1'b0;
  logic        list_req_valid = 1'b0;
  logic        list_req_write = 1'b0;
  logic [7:0]  list_req_row   = '0;
  logic [31:0] list_req_wdata = '0;

  always #0.588 core_clk = !core_clk;

  logic                  swap_armed;
  logic                  swap_window;
  logic                  swap_fire;
  logic                  swap_done;
  logic                  list_running;
  logic [31:0]           swap_left;
  logic                  list_rsp_valid;
  logic                  list_rsp_busy;
  logic [31:0]           list_rsp_rdata;
  logic [NC-1:0]         class_open;
  logic [NC-1:0]         class_entry_change;
  logic [NC-1:0][7:0]    class_gate_status;
  logic [NC-1:0][31:0]   class_left;
  logic [NC-1:0][29:0]   class_next_interval;
  logic [NC-1:0]         class_next_open;
  logic [NC-1:0]         class_next_loaded;
  logic [NC-1:0]         class_cur_open;
  logic [NC-1:0]         class_epoch;

  tas_gate_control #(.NUM_CLASSES(NC)) u_dut (
    .core_clk            (core_clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .core_time           (core_time),
    .time_step           (time_step),
    .step_next           (step_next),
    .step_ns             (8'(STEP_NS)),
    .tick_ns             (8'(STEP_NS)),
    .swap_time           (64'(SWAP_NS)),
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
    .budget_good         ('1),
    .budget_full         ('1),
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
  // Lists
  // ================================================================

  int  behind_all;
  int  tick_cycles;
  bit  ticking;

  function automatic bit is_behind(int class_index);
    return behind_all != 0 || class_index == 0;
  endfunction

  function automatic int interval_ns(int class_index, int entry);
    return 20 + class_index + entry;
  endfunction

  function automatic bit entry_open(int entry);
    return entry % 2 == 0;
  endfunction

  task automatic write_row(input int row, input logic [31:0] data);
    @(negedge core_clk);
    list_req_valid = 1'b1;
    list_req_write = 1'b1;
    list_req_row   = 8'(row);
    list_req_wdata = data;
    @(negedge core_clk);
    list_req_valid = 1'b0;
    list_req_write = 1'b0;
    while (!list_rsp_valid) @(negedge core_clk);
  endtask

  // ================================================================
  // Time steps
  // ================================================================

  int phase = 0;
  int steps = 0;

  // A step already announced completes after the ticks stop, so that
  // core time and the classes' time left stay in step.
  always @(posedge core_clk) begin
    time_step <= step_next;
    if (step_next) begin
      core_time <= core_time + 64'(STEP_NS);
    end
    if (time_step) begin
      steps <= steps + 1;
    end
    if (ticking && tick_cycles > 0) begin
      phase     <= (phase + 1) % tick_cycles;
      step_next <= (phase == tick_cycles - 2);
    end else begin
      step_next <= 1'b0;
    end
  end

  // ================================================================
  // Moves during the catch-up
  // ================================================================

  // A move toggles the class's epoch one cycle later. A class has
  // caught up once its time left is no longer negative. The limits are
  // those of the interface specification, section 4.7.
  int cycle = 0;
  int fire_cycle = -1;
  int last_move [NC];
  int last_steps [NC];
  int moves [NC];
  int gap_worst [NC];
  int done_cycle [NC];
  int done_steps [NC];
  int fire_steps;
  logic [NC-1:0] epoch_seen;
  bit failed = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    epoch_seen <= class_epoch;
    if (swap_done) begin
      fire_cycle <= cycle;
      fire_steps <= steps;
      for (int c = 0; c < NC; c++) begin
        last_move[c]  <= cycle;
        last_steps[c] <= steps;
      end
    end else if (fire_cycle >= 0) begin
      for (int c = 0; c < NC; c++) begin
        if (done_cycle[c] == 0 && class_epoch[c] != epoch_seen[c]) begin
          int gap;
          int limit;
          gap   = cycle - last_move[c];
          limit = (behind_all != 0 ? 12 : 4) + (steps - last_steps[c]);
          if (gap > gap_worst[c]) gap_worst[c] <= gap;
          if (gap > limit) begin
            $error("class %0d: %0d cycles between moves, limit %0d", c, gap, limit);
            failed = 1;
          end
          last_move[c]  <= cycle;
          last_steps[c] <= steps;
          moves[c]      <= moves[c] + 1;
        end
        if (done_cycle[c] == 0 && !class_left[c][31]) begin
          done_cycle[c] <= cycle;
          done_steps[c] <= steps;
        end
      end
    end
  end

  // ================================================================
  // Entry that holds core time
  // ================================================================

  // The class's time reference is the core time of the previous cycle,
  // so the entry k in force has planned_end(k - 1) <= time < planned_end(k),
  // and time_left = planned_end(k) - 1 - time.
  task automatic check_entry(int class_index);
    longint now;
    longint planned_end;
    int     entry;
    int     expected_left;
    now = longint'(core_time);
    if (is_behind(class_index)) begin
      planned_end = SWAP_NS;
      entry = -1;
      while (planned_end <= now) begin
        entry = (entry + 1) % ENTRIES;
        planned_end += interval_ns(class_index, entry);
      end
    end else begin
      entry = 0;
      planned_end = SWAP_NS + LONG_NS;
    end
    expected_left = int'(planned_end - 1 - now);
    if (class_gate_status[class_index][6:2] != 5'(entry)) begin
      $error("class %0d: entry %0d, expected %0d", class_index, class_gate_status[class_index][6:2], entry);
      failed = 1;
    end
    if (class_cur_open[class_index] != (is_behind(class_index) ? entry_open(entry) : 1'b1)) begin
      $error("class %0d: gate open %0b in entry %0d", class_index, class_cur_open[class_index], entry);
      failed = 1;
    end
    if ($signed(class_left[class_index]) != expected_left) begin
      $error("class %0d: time left %0d, expected %0d", class_index, $signed(class_left[class_index]), expected_left);
      failed = 1;
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    // Class 0 alone behind, or all; time held, or stepped every N cycles
    behind_all  = 0;
    tick_cycles = 0;
    if ($test$plusargs("behind=all")) behind_all = 1;
    void'($value$plusargs("tick_cycles=%d", tick_cycles));
    if (tick_cycles != 0 && tick_cycles < 5) begin
      $error("tick_cycles must be 0 or at least 5");
      $finish;
    end

    repeat (8) @(negedge core_clk);
    reset = 1'b0;

    // Pending list of every class
    for (int c = 0; c < NC; c++) begin
      if (is_behind(c)) begin
        for (int k = 0; k < ENTRIES; k++) begin
          write_row(32 * c + k, {entry_open(k), k == ENTRIES - 1, 30'(interval_ns(c, k))});
        end
      end else begin
        write_row(32 * c, {1'b1, 1'b1, 30'(LONG_NS)});
      end
    end

    // Late swap
    @(negedge core_clk);
    swap_arm = 1'b1;
    @(negedge core_clk);
    swap_arm = 1'b0;
    ticking = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);

    // Catch-up figures, with the ticks stopped for the entry check
    ticking = 1'b0;
    repeat (16) @(negedge core_clk);
    if (fire_cycle < 0) begin
      $error("the swap never took place");
      failed = 1;
    end
    for (int c = 0; c < NC; c++) begin
      if (is_behind(c)) begin
        if (done_cycle[c] == 0) begin
          $error("class %0d never caught up", c);
          failed = 1;
        end else if (moves[c] < ENTRIES) begin
          $error("class %0d caught up after %0d moves, too few to judge", c, moves[c]);
          failed = 1;
        end else if (done_cycle[c] - fire_cycle > moves[c] * (behind_all != 0 ? 8 : 4) + done_steps[c] - fire_steps + 4) begin
          $error("class %0d took %0d cycles for %0d moves", c, done_cycle[c] - fire_cycle, moves[c]);
          failed = 1;
        end
        $display("FIGURE class %0d moves %0d worst_gap %0d cycles %0d", c, moves[c], gap_worst[c], done_cycle[c] - fire_cycle);
      end
      check_entry(c);
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
