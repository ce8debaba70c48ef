// ------------------------------------------------------------------
// tas_reset_sync.sv   reset synchronizer and first tree stage
// ------------------------------------------------------------------

module tas_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;
  logic release_n;

  // Asynchronous assertion, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Test mode takes the port directly
  assign release_n = test_mode ? rst_n : stage2_n;

  // First stage of the registered tree
  always_ff @(posedge clk) begin
    reset <= !release_n;
  end

endmodule
