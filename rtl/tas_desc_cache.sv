// ------------------------------------------------------------------
// tas_desc_cache.sv   descriptor slots, completions and cache banks
// ------------------------------------------------------------------

module tas_desc_cache (
  input  logic              core_clk,
  input  logic              reset,
  input  logic              scan_en,

  // DMA completion
  input  logic              dma_cpl_valid,
  output logic              dma_cpl_ready,
  input  logic [8:0]        dma_cpl_tag,
  input  logic [255:0]      dma_cpl_data,
  input  logic              dma_cpl_error,

  // Ring configuration
  input  logic [63:0]       ring_enable,
  input  logic [63:0]       ring_gen,
  input  logic              ring_start_valid,
  input  logic [5:0]        ring_start_ring,

  // Ring status
  input  logic [5:0]        ring_sel,
  output logic [7:0]        ring_slot_state,
  output logic [1:0]        ring_head,

  // Events
  output logic              ring_error_valid,
  output logic [5:0]        ring_error_ring,
  output logic              stale_cpl_valid,

  // Issue pipeline
  output logic [63:0]       head_valid,
  input  logic              pick_valid,
  input  logic [5:0]        pick_ring,
  output logic [127:0]      cache_read_desc,
  input  logic              cache_pop_valid,
  input  logic [5:0]        cache_pop_ring,

  // Slot allocation
  output logic [63:0]       slot_free_one,
  output logic [63:0]       slot_free_two,
  output logic [63:0][1:0]  slot_alloc,
  input  logic              alloc_valid,
  input  logic [5:0]        alloc_ring,
  input  logic [1:0]        alloc_slot,
  input  logic              alloc_two
);

  // Slot states. The second slot of a two-descriptor request has a code
  // of its own, so a completion that names it is stale and the count of
  // every request is kept without further flops.
  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_REQUESTED = 2'd1;
  localparam logic [1:0] SLOT_VALID     = 2'd2;
  localparam logic [1:0] SLOT_SECOND    = 2'd3;

  // ================================================================
  // Declarations
  // ================================================================

  // Slot state of every ring
  logic [3:0][1:0] slot_state [64];
  logic [1:0]      slot_head  [64];
  logic [3:0][1:0] status_state;

  // Allocation masks
  logic [3:0]      alloc_first_mask;
  logic [3:0]      alloc_second_mask;
  logic [3:0]      alloc_mask;
  logic [1:0]      alloc_after;

  // Completion buffer
  logic            take;
  logic            release_entry;
  logic [1:0]      buffer_count;
  logic [1:0]      buffer_count_next;
  logic            write_pointer;
  logic            read_pointer;
  logic [8:0]      entry_tag   [2];
  logic            entry_error [2];
  logic [255:0]    entry_data  [2];

  // Judge
  logic            judge;
  logic [8:0]      judge_tag;
  logic            judge_error;
  logic [5:0]      judge_ring;
  logic [1:0]      judge_slot;
  logic [1:0]      judge_slot_next;
  logic [3:0][1:0] judge_state;
  logic            judge_start;
  logic            judge_match;
  logic            judge_two;

  // Completion write
  logic            write_busy;
  logic [5:0]      write_ring;
  logic [1:0]      write_slot;
  logic            write_two;
  logic            write_upper;
  logic            write_stop;
  logic            write_fire;
  logic            write_done;
  logic [3:0]      write_mask;
  logic [127:0]    write_desc;
  logic [6:0]      write_row;

  // Issue read and banks
  logic [6:0]      read_row;
  logic            read_even;
  logic            read_odd;
  logic            write_even;
  logic            write_odd;
  logic [6:0]      even_row;
  logic [6:0]      odd_row;
  logic            read_bank;
  logic [63:0]     even_low;
  logic [63:0]     even_high;
  logic [63:0]     odd_low;
  logic [63:0]     odd_high;

  // ================================================================
  // Slot state per ring
  // ================================================================

  assign alloc_first_mask  = 4'b0001 << alloc_slot;
  assign alloc_second_mask = alloc_two ? 4'b0001 << (alloc_slot + 2'd1) : 4'b0000;
  assign alloc_mask        = alloc_first_mask | alloc_second_mask;
  assign alloc_after       = alloc_slot + (alloc_two ? 2'd2 : 2'd1);
  assign write_mask        = 4'b0001 << write_slot;

  for (genvar ring = 0; ring < 64; ring++) begin : g_ring
    logic            clear;
    logic            allocate;
    logic            write;
    logic            pop;
    logic            update;
    logic            gated_clk;
    logic [3:0]      alloc_slots;
    logic [3:0]      write_slots;
    logic [3:0]      pop_slots;
    logic [3:0][1:0] state;
    logic [3:0][1:0] state_next;
    logic [3:0]      valid;
    logic [3:0]      free;
    logic [1:0]      head;
    logic [1:0]      alloc;
    logic [1:0]      head_next;
    logic [1:0]      alloc_next;
    logic [1:0]      head_after;
    logic            ready_now;
    logic            ready_after;
    logic            head_ready;

    // Events of this ring
    assign clear    = reset || (ring_start_valid && ring_start_ring == 6'(ring));
    assign allocate = alloc_valid && alloc_ring == 6'(ring);
    assign write    = write_fire && write_ring == 6'(ring);
    assign update   = clear || allocate || write || pop;

    // The pop arrives late in the cycle, so it is the last term of every
    // expression that uses it.
    assign pop = cache_pop_ring == 6'(ring) && cache_pop_valid;

    assign alloc_slots = allocate ? alloc_mask : 4'b0000;
    assign write_slots = write ? write_mask : 4'b0000;
    assign pop_slots   = pop ? 4'b0001 << head : 4'b0000;

    // A slot goes free, requested, valid and free again, so the three
    // events of one cycle never touch the same slot. The low bit of a
    // state is set while the slot is requested. A pop meets only a valid
    // slot and clears just the high bit, as the last term.
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign valid[slot] = state[slot] == SLOT_VALID;
      assign free[slot]  = state[slot] == SLOT_FREE;

      assign state_next[slot][0] = !clear
                                && (alloc_slots[slot] || (state[slot][0] && !write_slots[slot]));
      assign state_next[slot][1] = !clear
                                && (alloc_slots[slot] ? alloc_second_mask[slot] : write_slots[slot] || state[slot][1])
                                && !pop_slots[slot];
    end

    assign head_after = head + 2'd1;
    assign head_next  = clear ? 2'd0 : (pop ? head_after : head);
    assign alloc_next = clear ? 2'd0 : (allocate ? alloc_after : alloc);

    tas_clock_gate u_state_gate (
      .clk       (core_clk),
      .enable    (update),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      state <= state_next;
      head  <= head_next;
      alloc <= alloc_next;
    end

    // Taken from the next state, so a pop shows in the next cycle
    assign ready_now   = valid[head] || write_slots[head];
    assign ready_after = valid[head_after] || write_slots[head_after];

    always_ff @(posedge core_clk) begin
      head_ready <= ring_enable[ring] && !clear && (pop ? ready_after : ready_now);
    end

    assign head_valid[ring] = head_ready;
    assign slot_state[ring] = state;
    assign slot_head[ring]  = head;
    assign slot_alloc[ring] = alloc;

    // Free slots from the allocation pointer on
    assign slot_free_one[ring] = free[alloc];
    assign slot_free_two[ring] = free[alloc] && free[alloc + 2'd1];
  end

  // Ring status, the second slot of a request shown as requested
  assign status_state = slot_state[ring_sel];

  for (genvar slot = 0; slot < 4; slot++) begin : g_status
    assign ring_slot_state[2*slot +: 2] = status_state[slot] == SLOT_SECOND ? SLOT_REQUESTED : status_state[slot];
  end

  assign ring_head = slot_head[ring_sel];

  // ================================================================
  // Completion buffer
  // ================================================================

  assign take              = dma_cpl_valid && dma_cpl_ready;
  assign buffer_count_next = buffer_count + {1'b0, take} - {1'b0, release_entry};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      buffer_count  <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      dma_cpl_ready <= 1'b0;
    end else begin
      buffer_count  <= buffer_count_next;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ release_entry;
      dma_cpl_ready <= buffer_count_next != 2'd2;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         gated_clk;
    logic [8:0]   tag;
    logic         error;
    logic [255:0] data;

    tas_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (take && write_pointer == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag   <= dma_cpl_tag;
      error <= dma_cpl_error;
      data  <= dma_cpl_data;
    end

    assign entry_tag[entry]   = tag;
    assign entry_error[entry] = error;
    assign entry_data[entry]  = data;
  end

  // ================================================================
  // Judge: match, stale or error
  // ================================================================

  // One entry at a time, after the writes of the one before have
  // updated the slot state, so a repeated tag is seen as stale.
  assign judge           = buffer_count != 2'd0 && !write_busy;
  assign judge_tag       = entry_tag[read_pointer];
  assign judge_error     = entry_error[read_pointer];
  assign judge_ring      = judge_tag[7:2];
  assign judge_slot      = judge_tag[1:0];
  assign judge_slot_next = judge_slot + 2'd1;
  assign judge_state     = slot_state[judge_ring];

  // A ring enabled in this cycle has cleared slots
  assign judge_start = ring_start_valid && ring_start_ring == judge_ring;

  assign judge_match = judge_state[judge_slot] == SLOT_REQUESTED
                    && ring_enable[judge_ring]
                    && ring_gen[judge_ring] == judge_tag[8]
                    && !judge_start;

  assign judge_two = judge_state[judge_slot_next] == SLOT_SECOND;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stale_cpl_valid  <= 1'b0;
      ring_error_valid <= 1'b0;
    end else begin
      stale_cpl_valid  <= judge && !judge_match;
      ring_error_valid <= judge && judge_match && judge_error;
    end
  end

  always_ff @(posedge core_clk) begin
    ring_error_ring <= judge_ring;
  end

  // ================================================================
  // Completion write, one descriptor a cycle
  // ================================================================

  // The issue read takes the bank first
  assign write_fire = write_busy && !(pick_valid && pick_ring[0] == write_ring[0]);
  assign write_stop = ring_start_valid && ring_start_ring == write_ring;
  assign write_done = write_busy && (write_stop || (write_fire && (!write_two || write_upper)));

  assign release_entry = (judge && !(judge_match && !judge_error)) || write_done;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_busy  <= 1'b0;
      write_upper <= 1'b0;
    end else if (judge) begin
      write_busy  <= judge_match && !judge_error;
      write_upper <= 1'b0;
    end else begin
      write_busy  <= write_busy && !write_done;
      write_upper <= write_upper || write_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    if (judge) begin
      write_ring <= judge_ring;
      write_slot <= judge_slot;
      write_two  <= judge_two;
    end else if (write_fire && !write_upper) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  assign write_desc = write_upper ? entry_data[read_pointer][255:128] : entry_data[read_pointer][127:0];
  assign write_row  = {write_ring[5:1], write_slot};

  // ================================================================
  // Cache banks, even and odd rings
  // ================================================================

  assign read_row   = {pick_ring[5:1], slot_head[pick_ring]};
  assign read_even  = pick_valid && !pick_ring[0];
  assign read_odd   = pick_valid && pick_ring[0];
  assign write_even = write_fire && !write_ring[0];
  assign write_odd  = write_fire && write_ring[0];
  assign even_row   = read_even ? read_row : write_row;
  assign odd_row    = read_odd ? read_row : write_row;

  tas_sram_128x64 u_bank_even_lo (
    .clk          (core_clk),
    .chip_enable  (read_even || write_even),
    .write_enable (write_even),
    .address      (even_row),
    .write_data   (write_desc[63:0]),
    .read_data    (even_low)
  );

  tas_sram_128x64 u_bank_even_hi (
    .clk          (core_clk),
    .chip_enable  (read_even || write_even),
    .write_enable (write_even),
    .address      (even_row),
    .write_data   (write_desc[127:64]),
    .read_data    (even_high)
  );

  tas_sram_128x64 u_bank_odd_lo (
    .clk          (core_clk),
    .chip_enable  (read_odd || write_odd),
    .write_enable (write_odd),
    .address      (odd_row),
    .write_data   (write_desc[63:0]),
    .read_data    (odd_low)
  );

  tas_sram_128x64 u_bank_odd_hi (
    .clk          (core_clk),
    .chip_enable  (read_odd || write_odd),
    .write_enable (write_odd),
    .address      (odd_row),
    .write_data   (write_desc[127:64]),
    .read_data    (odd_high)
  );

  // Bank mux in P2
  always_ff @(posedge core_clk) begin
    read_bank <= pick_ring[0];
  end

  assign cache_read_desc = read_bank ? {odd_high, odd_low} : {even_high, even_low};

  // ================================================================
  // Checks
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      // No completion is taken while the buffer is full
      assert (!(take && buffer_count == 2'd2));
      // The issue path reads and pops only a valid head slot
      assert (!pick_valid || slot_state[pick_ring][slot_head[pick_ring]] == SLOT_VALID);
      assert (!cache_pop_valid || slot_state[cache_pop_ring][slot_head[cache_pop_ring]] == SLOT_VALID);
    end
  end

endmodule
