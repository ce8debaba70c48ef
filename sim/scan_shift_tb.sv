// ------------------------------------------------------------------
// scan_shift_tb.sv   shift bench for the stitched netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic [31:0]         pattern [CHAINS];
  int                  cycles = 0;

  // Tester clock, every clock port in phase at 100 MHz
  always #5 clock = ~clock;

  massasauga_tas dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .rr_clk         (clock),
    .rr_rst_n       (1'b1),
    .tb_clk         (clock),
    .tb_rst_n       (1'b1),
    .dma_req_valid  (),
    .dma_req_ready  (1'b0),
    .dma_req_tag    (),
    .dma_req_addr   (),
    .dma_req_count  (),
    .dma_cpl_valid  (1'b0),
    .dma_cpl_ready  (),
    .dma_cpl_tag    ('0),
    .dma_cpl_data   ('0),
    .dma_cpl_error  (1'b0),
    .txd_valid      (),
    .txd_ring       (),
    .txd_class      (),
    .txd_desc       (),
    .txd_active     (),
    .pkt_done_valid (1'b0),
    .pkt_done_ring  ('0),
    .pkt_done_bytes ('0),
    .pkt_credit     (1'b0),
    .rr_in_valid    (1'b0),
    .rr_in_kind     ('0),
    .rr_in_hop      ('0),
    .rr_in_tag      ('0),
    .rr_in_addr     ('0),
    .rr_in_data     ('0),
    .rr_in_status   ('0),
    .rr_out_valid   (),
    .rr_out_kind    (),
    .rr_out_hop     (),
    .rr_out_tag     (),
    .rr_out_addr    (),
    .rr_out_data    (),
    .rr_out_status  (),
    .tb_tick        (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift
  // Each falling edge records the chain outputs, which the last rising
  // edge set, and then drives the next input bit. Every chain gets its
  // own maximal-length sequence, so no two chains carry the same bits.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5679 + chain * 32'h9e37_79b9;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0],
                          pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
