# ------------------------------------------------------------------
# swap_cancel.edits   release 1.4 cancel of an armed swap
# ------------------------------------------------------------------

# Every edit joins a spare of an island next to its logic. Long nets of
# release 1.3 keep their pins, so that their routes stay as they are:
# the new terms enter at the register inputs and at local nets.

# The register file forms the cancel as NAND3(stage_execute,
# write_swap_ctrl, ~access_data[0]), active low, from the nets that
# already carry those terms to the arming gate. A BUFx4 of the island
# drives it east, and a second one in the gate control's island drives
# the register inputs there, since the NAND3 alone left a 0.40 ns slew.
group cancel
join        spare_west_0_0_nand3_0    A   u_regfile._06513_    B
join        spare_west_0_0_nand3_0    B   u_regfile._06513_    D
join        spare_west_0_0_nand3_0    C   u_regfile._06501_    C
cut         spare_west_0_0_nand3_0    Y   eco_swap_cancel_nand
connect     spare_west_0_0_buf4_0     A   eco_swap_cancel_nand
cut         spare_west_0_0_buf4_0     Y   eco_swap_cancel_n_west
connect     spare_gates_1_2_buf4_0    A   eco_swap_cancel_n_west
cut         spare_gates_1_2_buf4_0    Y   eco_swap_cancel_n

# While armed, a cancel commits: the commit term of the swap writes
# becomes AOI21(write_swap_ctrl, ~access_data[0], ~(three swap writes)).
group commit
join        spare_west_0_0_aoi21s_0   A1  u_regfile._06513_    D
join        spare_west_0_0_aoi21s_0   A2  u_regfile._06501_    C
join        spare_west_0_0_aoi21s_0   B   u_regfile._03582_    A
cut         spare_west_0_0_aoi21s_0   Y   eco_swap_write
connect     u_regfile._03583_         A2  eco_swap_write

# A cancel in the cycle of the swap is answered busy. swap_fire is
# buffered next to its register and brought to the register file, where
# the busy term of the answer becomes NAND3(~write_swap_high,
# ~write_swap_low, OAI21(access_data[0], swap_fire, write_swap_ctrl)),
# with access_data[0] from a spare inverter of the island. The 1.3
# term's inverter is left driving nothing.
group status
connect     spare_gates_2_1_buf4_0    A   net37330
cut         spare_gates_2_1_buf4_0    Y   eco_swap_fire
join        spare_west_0_0_inv_0      A   u_regfile._06501_    C
cut         spare_west_0_0_inv_0      Y   eco_access_data_0
connect     spare_west_0_0_oai21_0    A1  eco_access_data_0
connect     spare_west_0_0_oai21_0    A2  eco_swap_fire
join        spare_west_0_0_oai21_0    B   u_regfile._06513_    D
cut         spare_west_0_0_oai21_0    Y   eco_swap_ctrl_busy_n
join        spare_west_1_0_nand3_0    A   u_regfile._03581_    B
join        spare_west_1_0_nand3_0    B   u_regfile._03581_    C
connect     spare_west_1_0_nand3_0    C   eco_swap_ctrl_busy_n
cut         spare_west_1_0_nand3_0    Y   eco_swap_status_write
connect     u_regfile._03674_         C   eco_swap_status_write
disconnect  u_regfile._03582_         Y

# The next state of swap_armed, which also serves the window's set term
# and the shadow read request, is gated ahead of its buffer.
group armed
join        spare_gates_0_0_and2_0    A   rebuffer33836        A
connect     spare_gates_0_0_and2_0    B   eco_swap_cancel_n_west
cut         spare_gates_0_0_and2_0    Y   eco_swap_armed_d
connect     rebuffer33836             A   eco_swap_armed_d

# swap_window takes its 1.3 next state AND the inactive cancel, so a
# cancel clears the window.
group window
join        spare_gates_1_2_and2_0    A   u_schedule.u_gate_control.swap_window$_DFFE_PP_  D
connect     spare_gates_1_2_and2_0    B   eco_swap_cancel_n
cut         spare_gates_1_2_and2_0    Y   eco_swap_window_d
connect     u_schedule.u_gate_control.swap_window$_DFFE_PP_  D  eco_swap_window_d

# The swap is held off through the term of fire_ready that waits for the
# last shadow, gated by the AO22 spare with B1 and B2 left tied, since
# swap_fire's own input net runs on M5 and M6.
group fire
join        spare_gates_2_2_mux2_0    A1  u_schedule.u_gate_control._1400_  E
connect     spare_gates_2_2_mux2_0    A2  eco_swap_cancel_n
cut         spare_gates_2_2_mux2_0    Y   eco_swap_fire_ready
connect     u_schedule.u_gate_control._1400_  E  eco_swap_fire_ready

# The shadow count clears at a cancel. Bit 0 takes the AO22 spare with
# B1 and B2 left on their tie net, bits 1 to 3 a NAND2 and an inverter
# each, and bit 4 the AND2 of the next island.
group shadows
join        spare_gates_1_2_mux2_0    A1  u_schedule.u_gate_control.shadow_count\[0\]$_DFFE_PP_  D
connect     spare_gates_1_2_mux2_0    A2  eco_swap_cancel_n
cut         spare_gates_1_2_mux2_0    Y   eco_shadow_count_0_d
connect     u_schedule.u_gate_control.shadow_count\[0\]$_DFFE_PP_  D  eco_shadow_count_0_d
join        spare_gates_1_2_nand2_0   A   u_schedule.u_gate_control.shadow_count\[1\]$_DFFE_PP_  D
connect     spare_gates_1_2_nand2_0   B   eco_swap_cancel_n
cut         spare_gates_1_2_nand2_0   Y   eco_shadow_count_1_n
connect     spare_gates_1_2_inv_0     A   eco_shadow_count_1_n
cut         spare_gates_1_2_inv_0     Y   eco_shadow_count_1_d
connect     u_schedule.u_gate_control.shadow_count\[1\]$_DFFE_PP_  D  eco_shadow_count_1_d
join        spare_gates_1_2_nand2_1   A   u_schedule.u_gate_control.shadow_count\[2\]$_DFFE_PP_  D
connect     spare_gates_1_2_nand2_1   B   eco_swap_cancel_n
cut         spare_gates_1_2_nand2_1   Y   eco_shadow_count_2_n
connect     spare_gates_1_2_inv_1     A   eco_shadow_count_2_n
cut         spare_gates_1_2_inv_1     Y   eco_shadow_count_2_d
connect     u_schedule.u_gate_control.shadow_count\[2\]$_DFFE_PP_  D  eco_shadow_count_2_d
join        spare_gates_1_2_nand2s_0  A   u_schedule.u_gate_control.shadow_count\[3\]$_DFFE_PP_  D
connect     spare_gates_1_2_nand2s_0  B   eco_swap_cancel_n
cut         spare_gates_1_2_nand2s_0  Y   eco_shadow_count_3_n
connect     spare_gates_1_2_invs_0    A   eco_shadow_count_3_n
cut         spare_gates_1_2_invs_0    Y   eco_shadow_count_3_d
connect     u_schedule.u_gate_control.shadow_count\[3\]$_DFFE_PP_  D  eco_shadow_count_3_d
join        spare_gates_2_2_and2_0    A   u_schedule.u_gate_control.shadow_count\[4\]$_DFFE_PP_  D
connect     spare_gates_2_2_and2_0    B   eco_swap_cancel_n
cut         spare_gates_2_2_and2_0    Y   eco_shadow_count_4_d
connect     u_schedule.u_gate_control.shadow_count\[4\]$_DFFE_PP_  D  eco_shadow_count_4_d
