// ------------------------------------------------------------------
// xprop_tb.sv   control outputs after each reset, from an unknown start
// ------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  logic core_clk = 1'b0;
  logic rr_clk   = 1'b0;
  logic tb_clk   = 1'b0;

  logic core_rst_n = 1'b0;
  logic rr_rst_n   = 1'b0;
  logic tb_rst_n   = 1'b0;

  wire         dma_req_valid;
  wire [8:0]   dma_req_tag;
  wire [63:0]  dma_req_addr;
  wire [1:0]   dma_req_count;
  wire         dma_cpl_ready;
  wire         txd_valid;
  wire [5:0]   txd_ring;
  wire [2:0]   txd_class;
  wire [127:0] txd_desc;
  wire         txd_active;
  wire         rr_out_valid;
  wire [1:0]   rr_out_kind;
  wire [3:0]   rr_out_hop;
  wire [5:0]   rr_out_tag;
  wire [15:0]  rr_out_addr;
  wire [31:0]  rr_out_data;
  wire [1:0]   rr_out_status;
  wire [11:0]  scan_out;

  // Functional clocks, free-running and unrelated
  always #0.588 core_clk = ~core_clk;
  always #5.0   rr_clk   = ~rr_clk;
  always #4.0   tb_clk   = ~tb_clk;

  // Every input but the resets and clocks is held idle and known, so
  // an unknown output can only come from state that no reset reached.
  massasauga_tas dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rr_clk         (rr_clk),
    .rr_rst_n       (rr_rst_n),
    .tb_clk         (tb_clk),
    .tb_rst_n       (tb_rst_n),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (1'b0),
    .dma_req_tag    (dma_req_tag),
    .dma_req_addr   (dma_req_addr),
    .dma_req_count  (dma_req_count),
    .dma_cpl_valid  (1'b0),
    .dma_cpl_ready  (dma_cpl_ready),
    .dma_cpl_tag    ('0),
    .dma_cpl_data   ('0),
    .dma_cpl_error  (1'b0),
    .txd_valid      (txd_valid),
    .txd_ring       (txd_ring),
    .txd_class      (txd_class),
    .txd_desc       (txd_desc),
    .txd_active     (txd_active),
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
    .rr_out_valid   (rr_out_valid),
    .rr_out_kind    (rr_out_kind),
    .rr_out_hop     (rr_out_hop),
    .rr_out_tag     (rr_out_tag),
    .rr_out_addr    (rr_out_addr),
    .rr_out_data    (rr_out_data),
    .rr_out_status  (rr_out_status),
    .tb_tick        (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ================================================================
  // Sampling
  // ================================================================

  string       phase    = "power-up reset";
  bit          checking = 1'b0;
  int unsigned samples [string];
  int unsigned unknown [string];

  function automatic void sample(string port, logic unknown_now, string value);
    samples[port]++;
    if (unknown_now) begin
      if (!unknown.exists(port)) begin
        $display("XPROP UNKNOWN %s %0.3f %s %s", port, $realtime, phase, value);
      end
      unknown[port]++;
    end
  endfunction

  // Control outputs, every output but the payloads beside a valid, at
  // every falling core_clk edge once the first reset has acted
  always @(negedge core_clk) begin
    if (checking) begin
      sample("dma_req_valid", $isunknown(dma_req_valid), $sformatf("%b", dma_req_valid));
      sample("dma_cpl_ready", $isunknown(dma_cpl_ready), $sformatf("%b", dma_cpl_ready));
      sample("txd_valid",     $isunknown(txd_valid),     $sformatf("%b", txd_valid));
      sample("txd_active",    $isunknown(txd_active),    $sformatf("%b", txd_active));
      sample("rr_out_valid",  $isunknown(rr_out_valid),  $sformatf("%b", rr_out_valid));
      sample("rr_out_kind",   $isunknown(rr_out_kind),   $sformatf("%b", rr_out_kind));
      sample("rr_out_hop",    $isunknown(rr_out_hop),    $sformatf("%b", rr_out_hop));
      sample("rr_out_tag",    $isunknown(rr_out_tag),    $sformatf("%b", rr_out_tag));
      sample("rr_out_addr",   $isunknown(rr_out_addr),   $sformatf("%b", rr_out_addr));
      sample("rr_out_status", $isunknown(rr_out_status), $sformatf("%b", rr_out_status));
      sample("scan_out",      $isunknown(scan_out),      $sformatf("%b", scan_out));
    end
  end

  // ================================================================
  // Resets
  // ================================================================

  // The three resets start asserted together, as at power-up, and each
  // later reset is held for 20 cycles of its own clock. The outputs are
  // judged from 16 cycles of the slowest clock into the first reset,
  // by which time every registered reset tree has acted.
  task automatic pulse(string name, ref logic reset_n, input realtime hold);
    phase = {name, " reset"};
    $display("XPROP PHASE %s %0.3f", phase, $realtime);
    reset_n = 1'b0;
    #(hold);
    reset_n = 1'b1;
    phase = {"after ", name, " reset"};
    $display("XPROP PHASE %s %0.3f", phase, $realtime);
    #400;
  endtask

  initial begin
    phase = "power-up reset";
    $display("XPROP PHASE %s %0.3f", phase, $realtime);
    #160;
    checking = 1'b1;
    #40;
    core_rst_n = 1'b1;
    rr_rst_n   = 1'b1;
    tb_rst_n   = 1'b1;
    phase = "after power-up reset";
    $display("XPROP PHASE %s %0.3f", phase, $realtime);
    #400;

    pulse("core", core_rst_n, 23.52);
    pulse("ring", rr_rst_n, 200.0);
    pulse("time-base", tb_rst_n, 160.0);

    foreach (samples[port]) begin
      $display("XPROP PORT %s %0d %0d", port, samples[port], unknown.exists(port) ? unknown[port] : 0);
    end
    $display("XPROP DONE %0.3f", $realtime);
    $finish;
  end

endmodule
