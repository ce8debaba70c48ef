// ------------------------------------------------------------------
// tas_prefetch.sv   descriptor fetch requests
// ------------------------------------------------------------------

module tas_prefetch (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             scan_en,

  // DMA request
  output logic             dma_req_valid,
  input  logic             dma_req_ready,
  output logic [8:0]       dma_req_tag,
  output logic [63:0]      dma_req_addr,
  output logic [1:0]       dma_req_count,

  // Ring configuration
  input  logic [63:0]      ring_enable,
  input  logic [63:0]      ring_gen,
  input  logic             ring_start_valid,
  input  logic [5:0]       ring_start_ring,

  // Ring-context memory access
  input  logic             ctx_req_valid,
  input  logic             ctx_req_write,
  input  logic [6:0]       ctx_req_addr,
  input  logic [63:0]      ctx_req_wdata,
  output logic             ctx_rsp_valid,
  output logic [63:0]      ctx_rsp_rdata,
  input  logic             doorbell_valid,
  input  logic [5:0]       doorbell_ring,

  // Ring status
  input  logic [5:0]       ring_sel,
  output logic [15:0]      ring_fetch_index,
  output logic             ring_doorbell,

  // Cache slots
  input  logic [63:0]      slot_free_one,
  input  logic [63:0]      slot_free_two,
  input  logic [63:0][1:0] slot_alloc,
  output logic             alloc_valid,
  output logic [5:0]       alloc_ring,
  output logic [1:0]       alloc_slot,
  output logic             alloc_two
);

  // Lowest set bit of a 64-bit vector, as {found, index}, in two
  // levels of eight to keep the depth near that of an 8:1 mux.
  function automatic logic [6:0] first_set(input logic [63:0] request);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic [2:0]      group;
    begin
      group = 3'd0;
      for (int g = 7; g >= 0; g--) begin
        group_any[g]   = |request[8*g +: 8];
        group_first[g] = 3'd0;
        for (int b = 7; b >= 0; b--) begin
          if (request[8*g + b]) begin
            group_first[g] = 3'(b);
          end
        end
        if (group_any[g]) begin
          group = 3'(g);
        end
      end
      first_set = {|group_any, group, group_first[group]};
    end
  endfunction

  // ================================================================
  // Declarations
  // ================================================================

  // Per-ring state. SIZE_LOG2 is at most 15, so a fetch index has 15
  // bits and FETCH[15] reads 0.
  logic [14:0] fetch_index [64];
  logic [63:0] fetch_zero;
  logic [63:0] doorbell;
  logic [63:0] candidate;
  logic [63:0] above_last;

  // Choice
  logic [5:0]  last_ring;
  logic [6:0]  first_above;
  logic [6:0]  first_any;
  logic        chosen_valid;
  logic [5:0]  chosen_ring;

  // Context reads
  logic        select_valid;
  logic [5:0]  select_ring;
  logic        select_word0;
  logic        select_alive;
  logic        select_start;
  logic        select_free;
  logic        room;
  logic        read_word1;
  logic        read_word0;
  logic        context_enable;
  logic        context_write;
  logic [6:0]  context_address;
  logic [63:0] context_data;

  // Word 1 and fetch index
  logic        word1_back;
  logic        current_gated_clk;
  logic [14:0] fetch_current;
  logic [14:0] fetch_plus_one;
  logic [14:0] fetch_plus_two;
  logic [14:0] tail;
  logic [14:0] size_mask;
  logic        tail_at_index;
  logic        tail_at_next;
  logic        tail_at_second;
  logic        next_gated_clk;
  logic [14:0] next_one;
  logic [14:0] next_two;
  logic        available_one;
  logic        available_two;
  logic        available_three;
  logic        fetch_last;

  // Commit
  logic        commit_valid;
  logic [5:0]  commit_ring;
  logic        commit_alive;
  logic [1:0]  commit_slot;
  logic        commit_room_two;
  logic        commit_start;
  logic        commit;
  logic        commit_two;
  logic        commit_more;
  logic [14:0] fetch_next;

  // Address
  logic [15:0] low_sum;
  logic        low_carry;
  logic        address_gated_clk;
  logic        address_valid;
  logic        address_move;
  logic [8:0]  address_tag;
  logic        address_two;
  logic [19:0] address_low;
  logic        address_carry;
  logic [43:0] address_high;
  logic        request_gated_clk;

  // ================================================================
  // Per-ring fetch index and doorbell flag
  // ================================================================

  for (genvar ring = 0; ring < 64; ring++) begin : g_ring
    logic        start;
    logic        clear;
    logic        advance;
    logic        rung;
    logic        again;
    logic        taken;
    logic        gated_clk;
    logic [14:0] index;
    logic        zero;
    logic        flag;

    assign start   = ring_start_valid && ring_start_ring == 6'(ring);
    assign clear   = reset || start;
    assign advance = commit && commit_ring == 6'(ring);
    assign rung    = doorbell_valid && doorbell_ring == 6'(ring);
    assign again   = commit && commit_more && commit_ring == 6'(ring);
    assign taken   = read_word1 && select_ring == 6'(ring) && select_alive && ring_enable[ring] && !start;

    // Fetch index, loaded only at a commit
    tas_clock_gate u_fetch_gate (
      .clk       (core_clk),
      .enable    (advance),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      index <= fetch_next;
    end

    // A clear marks the index as zero instead of writing it, so the
    // index flops need no clear gate of their own.
    always_ff @(posedge core_clk) begin
      if (clear) begin
        zero <= 1'b1;
      end else if (advance) begin
        zero <= 1'b0;
      end
    end

    // A set wins over the clear at the word-1 read. An enable keeps the
    // flag, because a doorbell may be written before the ring is enabled,
    // and a read for a ring that is off or restarted leaves it set.
    always_ff @(posedge core_clk) begin
      if (reset) begin
        flag <= 1'b0;
      end else if (rung || again) begin
        flag <= 1'b1;
      end else if (taken) begin
        flag <= 1'b0;
      end
    end

    assign fetch_index[ring] = index;
    assign fetch_zero[ring]  = zero;
    assign doorbell[ring]    = flag;

    // Candidates
    assign candidate[ring] = ring_enable[ring]
                          && flag
                          && slot_free_one[ring]
                          && !(select_valid && select_ring == 6'(ring))
                          && !(commit_valid && commit_ring == 6'(ring));
  end

  // Ring status
  assign ring_fetch_index = {1'b0, fetch_zero[ring_sel] ? 15'd0 : fetch_index[ring_sel]};
  assign ring_doorbell    = doorbell[ring_sel];

  // ================================================================
  // Round-robin choice
  // ================================================================

  assign above_last   = (64'hFFFF_FFFF_FFFF_FFFF << last_ring) << 1;
  assign first_above  = first_set(candidate & above_last);
  assign first_any    = first_set(candidate);
  assign chosen_valid = first_any[6];
  assign chosen_ring  = first_above[6] ? first_above[5:0] : first_any[5:0];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      last_ring <= 6'd63;
    end else if (select_free && chosen_valid) begin
      last_ring <= chosen_ring;
    end
  end

  // ================================================================
  // Context reads, word 1 then word 0
  // ================================================================

  // A restart after the choice voids the reads, since the fetch index and
  // word 1 may then be older than the restart. A restart in the cycle of
  // the choice is harmless, as nothing has been read yet.
  assign select_start = ring_start_valid && ring_start_ring == select_ring;
  assign select_free  = !select_valid || read_word0;

  // Word 0 is read only while at most one request is held in the commit,
  // address and output stages, so the address stage is free at the commit
  // whatever the ready does.
  assign room = !(commit_valid && address_valid)
             && !(commit_valid && dma_req_valid)
             && !(address_valid && dma_req_valid);

  // The register file takes the macro first
  assign read_word1 = select_valid && !select_word0 && !ctx_req_valid;
  assign read_word0 = select_valid && select_word0 && !ctx_req_valid && room;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (select_free) begin
      select_valid <= chosen_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_free) begin
      select_ring  <= chosen_ring;
      select_word0 <= 1'b0;
      select_alive <= 1'b1;
    end else begin
      select_word0 <= select_word0 || read_word1;
      select_alive <= select_alive && !select_start;
    end
  end

  // Ring-context macro
  assign context_enable  = ctx_req_valid || read_word1 || read_word0;
  assign context_write   = ctx_req_valid && ctx_req_write;
  assign context_address = ctx_req_valid ? ctx_req_addr : {select_ring, !select_word0};

  tas_sram_128x64 u_ctx_ram (
    .clk          (core_clk),
    .chip_enable  (context_enable),
    .write_enable (context_write),
    .address      (context_address),
    .write_data   (ctx_req_wdata),
    .read_data    (context_data)
  );

  always_ff @(posedge core_clk) begin
    ctx_rsp_valid <= !reset && ctx_req_valid;
  end

  assign ctx_rsp_rdata = context_data;

  // ================================================================
  // Word 1: available descriptors and ring end
  // ================================================================

  always_ff @(posedge core_clk) begin
    word1_back <= !reset && read_word1;
  end

  // Fetch index of the ring under read
  tas_clock_gate u_current_gate (
    .clk       (core_clk),
    .enable    (read_word1),
    .scan_en   (scan_en),
    .gated_clk (current_gated_clk)
  );

  always_ff @(posedge current_gated_clk) begin
    fetch_current <= fetch_zero[select_ring] ? 15'd0 : fetch_index[select_ring];
  end

  assign fetch_plus_one = fetch_current + 15'd1;
  assign fetch_plus_two = fetch_current + 15'd2;
  assign tail           = context_data[14:0];
  assign size_mask      = ~(15'h7FFF << context_data[19:16]);

  // The tail is 0, 1 or 2 descriptors ahead exactly when it equals the
  // fetch index plus that much, modulo the ring size. Equality compares
  // are shallower than the subtraction after the macro output.
  assign tail_at_index  = ((tail ^ fetch_current) & size_mask) == 15'd0;
  assign tail_at_next   = ((tail ^ fetch_plus_one) & size_mask) == 15'd0;
  assign tail_at_second = ((tail ^ fetch_plus_two) & size_mask) == 15'd0;

  always_ff @(posedge core_clk) begin
    if (word1_back) begin
      available_one   <= !tail_at_index;
      available_two   <= !tail_at_index && !tail_at_next;
      available_three <= !tail_at_index && !tail_at_next && !tail_at_second;
      fetch_last      <= (fetch_plus_one & size_mask) == 15'd0;
    end
  end

  // Both successors of the fetch index, ready before the commit
  tas_clock_gate u_next_gate (
    .clk       (core_clk),
    .enable    (word1_back),
    .scan_en   (scan_en),
    .gated_clk (next_gated_clk)
  );

  always_ff @(posedge next_gated_clk) begin
    next_one <= fetch_plus_one & size_mask;
    next_two <= fetch_plus_two & size_mask;
  end

  // ================================================================
  // Commit: count, slots, fetch index, doorbell flag
  // ================================================================

  always_ff @(posedge core_clk) begin
    commit_valid <= !reset && read_word0;
  end

  always_ff @(posedge core_clk) begin
    if (read_word0) begin
      commit_ring     <= select_ring;
      commit_alive    <= select_alive && ring_enable[select_ring] && !select_start;
      commit_slot     <= slot_alloc[select_ring];
      commit_room_two <= slot_free_two[select_ring];
    end
  end

  assign commit_start = ring_start_valid && ring_start_ring == commit_ring;
  assign commit       = commit_valid && commit_alive && !commit_start && available_one;
  assign commit_two   = available_two && commit_room_two && !fetch_last;
  assign commit_more  = commit_two ? available_three : available_two;
  assign fetch_next   = commit_two ? next_two : next_one;

  assign alloc_valid = commit;
  assign alloc_ring  = commit_ring;
  assign alloc_slot  = commit_slot;
  assign alloc_two   = commit_two;

  // ================================================================
  // Address: low 20 bits at the commit, carry into the high bits next
  // ================================================================

  // Word 0 is on the macro output in the commit cycle
  assign {low_carry, low_sum} = {1'b0, context_data[19:4]} + {2'b0, fetch_current};

  assign address_move = address_valid && (!dma_req_valid || dma_req_ready);

  always_ff @(posedge core_clk) begin
    address_valid <= !reset && (commit || (address_valid && !address_move));
  end

  tas_clock_gate u_address_gate (
    .clk       (core_clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (address_gated_clk)
  );

  always_ff @(posedge address_gated_clk) begin
    address_tag   <= {ring_gen[commit_ring], commit_ring, commit_slot};
    address_two   <= commit_two;
    address_low   <= {low_sum, context_data[3:0]};
    address_carry <= low_carry;
    address_high  <= context_data[63:20];
  end

  // ================================================================
  // DMA request register
  // ================================================================

  always_ff @(posedge core_clk) begin
    dma_req_valid <= !reset && (address_move || (dma_req_valid && !dma_req_ready));
  end

  tas_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (address_move),
    .scan_en   (scan_en),
    .gated_clk (request_gated_clk)
  );

  always_ff @(posedge request_gated_clk) begin
    dma_req_tag   <= address_tag;
    dma_req_count <= address_two ? 2'd2 : 2'd1;
    dma_req_addr  <= {address_high + 44'(address_carry), address_low};
  end

  // ================================================================
  // Checks
  // ================================================================

  // The room rule keeps the address stage free for every commit
  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(commit && address_valid && !address_move));
    end
  end

endmodule
