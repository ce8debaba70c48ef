// ------------------------------------------------------------------
// clock_gates.sv   ASAP7 clock gate models for netlist simulation
// ------------------------------------------------------------------

// The cell models written from Liberty leave out the integrated clock
// gates, whose function is a state table. Each gate holds ENA | SE in
// a latch that is open while CLK is low, so SE = 1 opens it in shift.
`define ASAP7_CLOCK_GATE(name)            \
  module name (                           \
    input  wire CLK,                      \
    input  wire ENA,                      \
    input  wire SE,                       \
    output wire GCLK                      \
  );                                      \
    reg open;                             \
    always @(CLK or ENA or SE)            \
      if (!CLK) open = ENA | SE;          \
    assign GCLK = CLK & open;             \
  endmodule

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
