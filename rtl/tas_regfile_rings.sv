// ------------------------------------------------------------------
// tas_regfile_rings.sv   RING_CTRL registers of the 64 rings
// ------------------------------------------------------------------

module tas_regfile_rings (
  input  logic             core_clk,
  input  logic             reset,

  // Register write
  input  logic             write_valid,
  input  logic [5:0]       write_ring,
  input  logic [4:0]       write_data,

  // DMA error of a ring
  input  logic             ring_error_valid,
  input  logic [5:0]       ring_error_ring,

  // Register read
  input  logic [5:0]       read_ring,
  input  logic [63:0]      ring_blocked,
  output logic [9:0]       read_data,

  // Ring configuration
  output logic [63:0]      ring_enable,
  output logic [63:0][2:0] ring_class,
  output logic [63:0]      ring_gen,
  output logic             ring_start_valid,
  output logic [5:0]       ring_start_ring
);

  logic [63:0] ring_error;
  logic [63:0] write_hit;
  logic [63:0] error_hit;
  logic        error_on_write;
  logic        start;

  // ================================================================
  // Ring decode
  // ================================================================

  always_comb begin
    for (int ring = 0; ring < 64; ring++) begin
      write_hit[ring] = write_valid & (write_ring == 6'(ring));
      error_hit[ring] = ring_error_valid & (ring_error_ring == 6'(ring));
    end
  end

  // ================================================================
  // Control words
  // ================================================================

  // The write is applied first and a DMA error of the same cycle then
  // disables the ring, so the error assignments come last.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      ring_enable <= '0;
      ring_class  <= '0;
      ring_gen    <= '0;
      ring_error  <= '0;
    end else begin
      for (int ring = 0; ring < 64; ring++) begin
        if (write_hit[ring]) begin
          ring_enable[ring] <= write_data[0];
          ring_class[ring]  <= write_data[3:1];
          ring_gen[ring]    <= write_data[4];
        end

        if (write_hit[ring] & write_data[0] & ~ring_enable[ring]) begin
          ring_error[ring] <= 1'b0;
        end

        if (error_hit[ring]) begin
          ring_enable[ring] <= 1'b0;
          ring_error[ring]  <= 1'b1;
        end
      end
    end
  end

  // ================================================================
  // Start pulse
  // ================================================================

  // No start is given when the same cycle's error keeps the ring off
  assign error_on_write = ring_error_valid & (ring_error_ring == write_ring);
  assign start          = write_valid & write_data[0] & ~ring_enable[write_ring] & ~error_on_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ring_start_valid <= 1'b0;
    end else begin
      ring_start_valid <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      ring_start_ring <= write_ring;
    end
  end

  // ================================================================
  // Read
  // ================================================================

  assign read_data = {ring_blocked[read_ring],
                      ring_error[read_ring],
                      3'b000,
                      ring_gen[read_ring],
                      ring_class[read_ring],
                      ring_enable[read_ring]};

endmodule
