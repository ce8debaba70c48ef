// ------------------------------------------------------------------
// tas_regfile_classes.sv   shaper registers and class status read
// ------------------------------------------------------------------

module tas_regfile_classes #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                          core_clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Register write
  input  logic                          write_valid,
  input  logic [2:0]                    write_class,
  input  logic [1:0]                    write_offset,
  input  logic [31:0]                   write_data,

  // Register read
  input  logic [2:0]                    read_class,
  input  logic [2:0]                    read_offset,
  output logic [31:0]                   read_data,

  // Class status
  input  logic [NUM_CLASSES-1:0][31:0]  class_credit,
  // Bit 7 of the gate status is not a register field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_CLASSES-1:0][7:0]   class_gate_status,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_CLASSES-1:0][19:0]  class_budget,
  input  logic [NUM_CLASSES-1:0]        class_budget_unlimited,

  // Shaper configuration
  output logic [NUM_CLASSES-1:0][23:0]  shaper_idle,
  output logic [NUM_CLASSES-1:0][15:0]  shaper_send,
  output logic [NUM_CLASSES-1:0][31:0]  shaper_hi,
  output logic [NUM_CLASSES-1:0][31:0]  shaper_lo
);

  localparam int NC = NUM_CLASSES;

  // ================================================================
  // Shaper registers
  // ================================================================

  // One data word serves every bank, zero while in reset
  logic [31:0] bank_data;

  assign bank_data = reset ? 32'd0 : write_data;

  for (genvar class_index = 0; class_index < NC; class_index++) begin : g_class
    logic [3:0]  bank_load;
    logic [3:0]  bank_clk;
    logic [23:0] idle;
    logic [15:0] send;
    logic [31:0] high;
    logic [31:0] low;

    for (genvar offset = 0; offset < 4; offset++) begin : g_bank
      assign bank_load[offset] = reset | (write_valid & (write_class == 3'(class_index)) & (write_offset == 2'(offset)));

      tas_clock_gate u_gate_bank (
        .clk       (core_clk),
        .enable    (bank_load[offset]),
        .scan_en   (scan_en),
        .gated_clk (bank_clk[offset])
      );
    end

    always_ff @(posedge bank_clk[0]) begin
      idle <= bank_data[23:0];
    end

    always_ff @(posedge bank_clk[1]) begin
      send <= bank_data[15:0];
    end

    always_ff @(posedge bank_clk[2]) begin
      high <= bank_data;
    end

    always_ff @(posedge bank_clk[3]) begin
      low <= bank_data;
    end

    assign shaper_idle[class_index] = idle;
    assign shaper_send[class_index] = send;
    assign shaper_hi[class_index]   = high;
    assign shaper_lo[class_index]   = low;
  end

  // ================================================================
  // Read
  // ================================================================

  // The address is stable from the take on, so the selects are decoded
  // into registers one cycle ahead of the read.
  logic [NC-1:0] class_select;
  logic [6:0]    offset_select;

  always_ff @(posedge core_clk) begin
    for (int class_index = 0; class_index < NC; class_index++) begin
      class_select[class_index] <= read_class == 3'(class_index);
    end
    for (int offset = 0; offset < 7; offset++) begin
      offset_select[offset] <= read_offset == 3'(offset);
    end
  end

  always_comb begin
    read_data = '0;
    for (int class_index = 0; class_index < NC; class_index++) begin
      if (class_select[class_index]) begin
        read_data = read_data
                  | ({32{offset_select[0]}} & {8'd0, shaper_idle[class_index]})
                  | ({32{offset_select[1]}} & {16'd0, shaper_send[class_index]})
                  | ({32{offset_select[2]}} & shaper_hi[class_index])
                  | ({32{offset_select[3]}} & shaper_lo[class_index])
                  | ({32{offset_select[4]}} & class_credit[class_index])
                  | ({32{offset_select[5]}} & {25'd0, class_gate_status[class_index][6:0]})
                  | ({32{offset_select[6]}} & {class_budget_unlimited[class_index], 11'd0, class_budget[class_index]});
      end
    end
  end

endmodule
