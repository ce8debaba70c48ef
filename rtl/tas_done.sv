// ------------------------------------------------------------------
// tas_done.sv   packet-done intake, adapter credits, bytes in flight
// ------------------------------------------------------------------

module tas_done
  import tas_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // Adapter
  input  logic                             pkt_done_valid,
  input  logic [RING_BITS-1:0]             pkt_done_ring,
  input  logic [15:0]                      pkt_done_bytes,
  input  logic                             pkt_credit,
  output logic                             txd_active,

  // Ring classes, for the report
  input  logic [RINGS-1:0][CLASS_BITS-1:0] ring_class,

  // Credit take and return, bytes issued
  input  logic                             pick_valid,
  input  logic                             fit_fail_valid,
  input  logic                             issue_valid,
  input  logic [15:0]                      issue_length,

  // Reports taken
  output logic                             done_taken,
  output logic                             done_valid,
  output logic [31:0]                      last_done,

  // Counts
  output logic                             credit_seen,
  output logic [5:0]                       adapter_credits,
  output logic [21:0]                      inflight,
  output logic [19:0]                      inflight_bytes
);

  // ================================================================
  // Port registers (D0)
  // ================================================================

  logic                 port_done;
  logic                 port_credit;
  logic [RING_BITS-1:0] port_ring;
  logic [15:0]          port_bytes;

  always_ff @(posedge clk) begin
    txd_active <= !reset;
  end

  // Inputs are ignored until txd_active is high
  always_ff @(posedge clk) begin
    port_done   <= pkt_done_valid && txd_active;
    port_credit <= pkt_credit && txd_active;
    port_ring   <= pkt_done_ring;
    port_bytes  <= pkt_done_bytes;
  end

  // ================================================================
  // Report intake (D1)
  // ================================================================

  // Reports that arrive before the first credit after a reset belong
  // to descriptors issued before it, so they are dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_seen <= 1'b0;
    end else if (port_credit) begin
      credit_seen <= 1'b1;
    end
  end

  assign done_taken = port_done && credit_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_taken;
    end
  end

  // ================================================================
  // Adapter credits
  // ================================================================

  logic [6:0] credit_total;

  // A pick needs a free credit, so the count never goes below zero
  assign credit_total = 7'(adapter_credits)
                      + 7'(port_credit)
                      + 7'(done_taken)
                      + 7'(fit_fail_valid)
                      - 7'(pick_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      adapter_credits <= '0;
    end else if (credit_total[6]) begin
      adapter_credits <= '1;
    end else begin
      adapter_credits <= credit_total[5:0];
    end
  end

  // ================================================================
  // Bytes in flight
  // ================================================================

  logic [22:0] inflight_total;
  logic        inflight_load;
  logic        inflight_clock;

  // 22 bits hold 64 descriptors of 65,535 bytes, which the 63 adapter
  // credits and one issue cannot exceed, so only the floor is needed
  assign inflight_total = 23'(inflight)
                        + 23'(issue_valid ? issue_length : 16'd0)
                        - 23'(done_taken ? port_bytes : 16'd0);
  assign inflight_load  = reset || issue_valid || done_taken;

  tas_clock_gate u_inflight_gate (
    .clk       (clk),
    .enable    (inflight_load),
    .scan_en   (scan_en),
    .gated_clk (inflight_clock)
  );

  always_ff @(posedge inflight_clock) begin
    if (reset || inflight_total[22]) begin
      inflight <= '0;
    end else begin
      inflight <= inflight_total[21:0];
    end
  end

  // Status field saturates at 20 bits
  assign inflight_bytes = (inflight[21:20] != '0) ? '1 : inflight[19:0];

  // ================================================================
  // Last report
  // ================================================================

  logic                  last_load;
  logic                  last_clock;
  logic [15:0]           last_bytes;
  logic [CLASS_BITS-1:0] last_class;
  logic [RING_BITS-1:0]  last_ring;

  assign last_load = reset || done_taken;

  tas_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (last_load),
    .scan_en   (scan_en),
    .gated_clk (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (reset) begin
      last_bytes <= '0;
      last_class <= '0;
      last_ring  <= '0;
    end else begin
      last_bytes <= port_bytes;
      last_class <= ring_class[port_ring];
      last_ring  <= port_ring;
    end
  end

  assign last_done = {last_bytes, 5'b0, last_class, 2'b0, last_ring};

endmodule
