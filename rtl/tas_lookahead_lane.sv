// ------------------------------------------------------------------
// tas_lookahead_lane.sv   budget pipeline shared by up to four classes
// ------------------------------------------------------------------

module tas_lookahead_lane #(
  parameter int NUM_CLASSES = 8,
  parameter int LANES       = 2,
  parameter int LANE        = 0
) (
  input  logic                         core_clk,
  input  logic                         reset,
  input  logic [1:0]                   slot,
  input  logic [7:0]                   link_rate,
  input  logic [31:0]                  guard_less_one,
  input  logic                         list_running,
  input  logic                         swap_armed,
  input  logic                         swap_fire,
  input  logic [31:0]                  swap_delayed,
  input  logic [31:0]                  swap_guarded,
  input  logic [NUM_CLASSES-1:0][31:0] class_left,
  input  logic [NUM_CLASSES-1:0][29:0] class_next_interval,
  input  logic [NUM_CLASSES-1:0]       class_next_open,
  input  logic [NUM_CLASSES-1:0]       class_cur_open,
  input  logic [NUM_CLASSES-1:0]       class_epoch,
  input  logic [NUM_CLASSES-1:0]       class_next_loaded,
  output logic                         write_valid,
  output logic [2:0]                   write_class,
  output logic [19:0]                  write_budget,
  output logic                         write_unlimited,
  output logic                         write_good,
  output logic                         write_full
);

  localparam int NC         = NUM_CLASSES;
  localparam int INDEX_BITS = $clog2(NC);

  localparam logic [31:0] CLOSE_NEVER = 32'h7FFF_FFFF;
  localparam logic [20:0] DIFF_MAX    = '1;

  typedef logic [INDEX_BITS-1:0] class_index_t;

  // ================================================================
  // A: class select, close relative to now
  // ================================================================

  int unsigned  select;
  logic         select_valid;
  class_index_t index;
  logic [31:0]  left_term;
  logic [31:0]  next_term;

  assign select       = 32'(slot) * LANES + LANE;
  assign select_valid = select < NC;
  assign index        = select_valid ? INDEX_BITS'(select) : '0;

  // Without a running list the gate never closes
  assign left_term = list_running ? class_left[index] : CLOSE_NEVER;
  assign next_term = (list_running && class_next_open[index]) ? {2'b00, class_next_interval[index]} : '0;

  logic         a_valid;
  class_index_t a_class;
  logic [31:0]  a_close;
  logic         a_armed;
  logic         a_free;
  logic         a_epoch;
  logic         a_open_ahead;
  logic         a_loaded;

  always_ff @(posedge core_clk) begin
    if (reset || swap_fire) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    a_class      <= index;
    a_close      <= left_term + next_term;
    a_armed      <= swap_armed;
    a_free       <= !list_running;
    a_epoch      <= class_epoch[index];
    a_open_ahead <= class_cur_open[index] || class_next_open[index];
    a_loaded     <= class_next_loaded[index];
  end

  // ================================================================
  // B: guard, compare with the swap
  // ================================================================

  logic         b_valid;
  class_index_t b_class;
  logic [31:0]  b_time;
  logic         b_capped;
  logic         b_free;
  logic         b_epoch;
  logic         b_open_ahead;
  logic         b_loaded;

  always_ff @(posedge core_clk) begin
    if (reset || swap_fire) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b_class      <= a_class;
    b_time       <= a_close - guard_less_one;
    b_capped     <= a_armed && ($signed(swap_delayed) < $signed(a_close));
    b_free       <= a_free;
    b_epoch      <= a_epoch;
    b_open_ahead <= a_open_ahead;
    b_loaded     <= a_loaded;
  end

  // ================================================================
  // C: earlier close, saturate to 21 bits
  // ================================================================

  // 21 bits reach 65,536 bytes at the lowest LINK_RATE of 1
  logic [31:0]  c_time;

  assign c_time = b_capped ? swap_guarded : b_time;

  logic         c_valid;
  class_index_t c_class;
  logic [20:0]  c_diff;
  logic         c_free;
  logic         c_epoch;
  logic         c_open_ahead;
  logic         c_loaded;

  always_ff @(posedge core_clk) begin
    if (reset || swap_fire) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    c_class      <= b_class;
    c_free       <= b_free;
    c_epoch      <= b_epoch;
    c_open_ahead <= b_open_ahead;
    c_loaded     <= b_loaded;
    if (c_time[31]) begin
      c_diff <= '0;
    end else if (c_time[30:21] != '0) begin
      c_diff <= DIFF_MAX;
    end else begin
      c_diff <= c_time[20:0];
    end
  end

  // ================================================================
  // D, E: multiply by LINK_RATE in two nibbles, drop 1/16 byte
  // ================================================================

  logic         d_valid;
  class_index_t d_class;
  logic [20:0]  d_low;
  logic [24:0]  d_high;
  logic         d_free;
  logic         d_epoch;
  logic         d_open_ahead;
  logic         d_loaded;

  always_ff @(posedge core_clk) begin
    if (reset || swap_fire) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d_class      <= c_class;
    d_low        <= 21'((25'(c_diff) * 25'(link_rate[3:0])) >> 4);
    d_high       <= c_diff * link_rate[7:4];
    d_free       <= c_free;
    d_epoch      <= c_epoch;
    d_open_ahead <= c_open_ahead;
    d_loaded     <= c_loaded;
  end

  logic         e_valid;
  class_index_t e_class;
  logic [24:0]  e_bytes;
  logic         e_free;
  logic         e_epoch;
  logic         e_open_ahead;
  logic         e_loaded;

  always_ff @(posedge core_clk) begin
    if (reset || swap_fire) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    e_class      <= d_class;
    e_bytes      <= {4'd0, d_low} + d_high;
    e_free       <= d_free;
    e_epoch      <= d_epoch;
    e_open_ahead <= d_open_ahead;
    e_loaded     <= d_loaded;
  end

  // ================================================================
  // Result in bytes
  // ================================================================

  // A sample is good for the gate when it was taken in the current
  // entry of the class, and that entry or the loaded next one is open.
  // It is full when the next entry was loaded, so that the close is final.
  assign write_valid     = e_valid;
  assign write_class     = 3'(e_class);
  assign write_unlimited = e_free || (e_bytes[24:16] != '0);
  assign write_budget    = write_unlimited ? '1 : {4'd0, e_bytes[15:0]};
  assign write_good      = e_valid && (e_epoch == class_epoch[e_class]) && e_open_ahead;
  assign write_full      = e_valid && (e_epoch == class_epoch[e_class]) && e_loaded;

endmodule
