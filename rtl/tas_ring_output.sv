// ------------------------------------------------------------------
// tas_ring_output.sv   register-ring output stage, east edge
// ------------------------------------------------------------------

module tas_ring_output (
  input  logic        rr_clk,
  input  logic        reset,
  input  logic        scan_en,

  // Frame from the node
  input  logic        next_valid,
  input  logic [1:0]  next_kind,
  input  logic [3:0]  next_hop,
  input  logic [5:0]  next_tag,
  input  logic [15:0] next_addr,
  input  logic [31:0] next_data,
  input  logic [1:0]  next_status,

  // Ring out
  output logic        rr_out_valid,
  output logic [1:0]  rr_out_kind,
  output logic [3:0]  rr_out_hop,
  output logic [5:0]  rr_out_tag,
  output logic [15:0] rr_out_addr,
  output logic [31:0] rr_out_data,
  output logic [1:0]  rr_out_status
);

  logic payload_load;
  logic payload_clk;

  // Slot valid
  always_ff @(posedge rr_clk) begin
    if (reset) begin
      rr_out_valid <= 1'b0;
    end else begin
      rr_out_valid <= next_valid;
    end
  end

  // Payload, loaded for full slots only
  assign payload_load = next_valid | reset;

  tas_clock_gate u_gate_payload (
    .clk       (rr_clk),
    .enable    (payload_load),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (reset) begin
      rr_out_kind   <= '0;
      rr_out_hop    <= '0;
      rr_out_tag    <= '0;
      rr_out_addr   <= '0;
      rr_out_data   <= '0;
      rr_out_status <= '0;
    end else begin
      rr_out_kind   <= next_kind;
      rr_out_hop    <= next_hop;
      rr_out_tag    <= next_tag;
      rr_out_addr   <= next_addr;
      rr_out_data   <= next_data;
      rr_out_status <= next_status;
    end
  end

endmodule
