// ------------------------------------------------------------------
// netlist.v   synthesized netlist of the bad floorplan case
// ------------------------------------------------------------------
module massasauga_tas (core_clk, txd_valid);
  input core_clk;
  output txd_valid;
  DFFHQNx1_ASAP7_75t_L stray_cell (.CLK(core_clk), .D(txd_valid), .QN(txd_valid));
endmodule
