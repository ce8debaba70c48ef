# ------------------------------------------------------------------
# swap_cancel_spares.tcl   spares joined by the release 1.4 change
# ------------------------------------------------------------------

# The spares that eco/swap_cancel.edits joins, by island. The spare check
# reads this after the release 1.3 plan.
set spare_used {
    spare_west_0_0_nand3_0 spare_west_0_0_buf4_0 spare_west_0_0_aoi21s_0 spare_west_0_0_inv_0
    spare_west_0_0_oai21_0
    spare_west_1_0_nand3_0
    spare_gates_0_0_and2_0
    spare_gates_1_2_buf4_0 spare_gates_1_2_and2_0 spare_gates_1_2_mux2_0 spare_gates_1_2_nand2_0 spare_gates_1_2_inv_0
    spare_gates_1_2_nand2_1 spare_gates_1_2_inv_1 spare_gates_1_2_nand2s_0 spare_gates_1_2_invs_0
    spare_gates_2_1_buf4_0
    spare_gates_2_2_mux2_0 spare_gates_2_2_and2_0
}
