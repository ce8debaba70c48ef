// ------------------------------------------------------------------
// tas_fetch_path.sv   prefetch, ring context and descriptor cache
// ------------------------------------------------------------------

module tas_fetch_path (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // DMA request
  output logic             dma_req_valid,
  input  logic             dma_req_ready,
  output logic [8:0]       dma_req_tag,
  output logic [63:0]      dma_req_addr,
  output logic [1:0]       dma_req_count,

  // DMA completion
  input  logic             dma_cpl_valid,
  output logic             dma_cpl_ready,
  input  logic [8:0]       dma_cpl_tag,
  input  logic [255:0]     dma_cpl_data,
  input  logic             dma_cpl_error,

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
  output logic [7:0]       ring_slot_state,
  output logic [1:0]       ring_head,

  // Events
  output logic             ring_error_valid,
  output logic [5:0]       ring_error_ring,
  output logic             stale_cpl_valid,

  // Issue pipeline
  output logic [63:0]      head_valid,
  input  logic             pick_valid,
  input  logic [5:0]       pick_ring,
  output logic [127:0]     cache_read_desc,
  input  logic             cache_pop_valid,
  input  logic [5:0]       cache_pop_ring
);

  logic             reset;
  logic [63:0]      slot_free_one;
  logic [63:0]      slot_free_two;
  logic [63:0][1:0] slot_alloc;
  logic             alloc_valid;
  logic [5:0]       alloc_ring;
  logic [1:0]       alloc_slot;
  logic             alloc_two;

  // Second stage of the reset tree
  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // ================================================================
  // Prefetch and ring context
  // ================================================================

  tas_prefetch u_prefetch (
    .core_clk         (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .dma_req_valid    (dma_req_valid),
    .dma_req_ready    (dma_req_ready),
    .dma_req_tag      (dma_req_tag),
    .dma_req_addr     (dma_req_addr),
    .dma_req_count    (dma_req_count),
    .ring_enable      (ring_enable),
    .ring_gen         (ring_gen),
    .ring_start_valid (ring_start_valid),
    .ring_start_ring  (ring_start_ring),
    .ctx_req_valid    (ctx_req_valid),
    .ctx_req_write    (ctx_req_write),
    .ctx_req_addr     (ctx_req_addr),
    .ctx_req_wdata    (ctx_req_wdata),
    .ctx_rsp_valid    (ctx_rsp_valid),
    .ctx_rsp_rdata    (ctx_rsp_rdata),
    .doorbell_valid   (doorbell_valid),
    .doorbell_ring    (doorbell_ring),
    .ring_sel         (ring_sel),
    .ring_fetch_index (ring_fetch_index),
    .ring_doorbell    (ring_doorbell),
    .slot_free_one    (slot_free_one),
    .slot_free_two    (slot_free_two),
    .slot_alloc       (slot_alloc),
    .alloc_valid      (alloc_valid),
    .alloc_ring       (alloc_ring),
    .alloc_slot       (alloc_slot),
    .alloc_two        (alloc_two)
  );

  // ================================================================
  // Descriptor cache
  // ================================================================

  tas_desc_cache u_desc_cache (
    .core_clk         (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .dma_cpl_valid    (dma_cpl_valid),
    .dma_cpl_ready    (dma_cpl_ready),
    .dma_cpl_tag      (dma_cpl_tag),
    .dma_cpl_data     (dma_cpl_data),
    .dma_cpl_error    (dma_cpl_error),
    .ring_enable      (ring_enable),
    .ring_gen         (ring_gen),
    .ring_start_valid (ring_start_valid),
    .ring_start_ring  (ring_start_ring),
    .ring_sel         (ring_sel),
    .ring_slot_state  (ring_slot_state),
    .ring_head        (ring_head),
    .ring_error_valid (ring_error_valid),
    .ring_error_ring  (ring_error_ring),
    .stale_cpl_valid  (stale_cpl_valid),
    .head_valid       (head_valid),
    .pick_valid       (pick_valid),
    .pick_ring        (pick_ring),
    .cache_read_desc  (cache_read_desc),
    .cache_pop_valid  (cache_pop_valid),
    .cache_pop_ring   (cache_pop_ring),
    .slot_free_one    (slot_free_one),
    .slot_free_two    (slot_free_two),
    .slot_alloc       (slot_alloc),
    .alloc_valid      (alloc_valid),
    .alloc_ring       (alloc_ring),
    .alloc_slot       (alloc_slot),
    .alloc_two        (alloc_two)
  );

endmodule
