# ------------------------------------------------------------------
# shift.sdc   scan shift mode, every clock at 100 MHz
# ------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 Liberty.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester drives all three clock ports in phase, so paths between
# them are timed as synchronous and the lockup latches take the skew.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rr_clk   -period 10000 [get_ports rr_clk]
create_clock -name tb_clk   -period 10000 [get_ports tb_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed by their reset ports.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its delays carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival rr_clk]
set tick [at_mean_arrival tb_clk]

# ------------------------------------------------------------------
# core_clk: scan chains and core ports
# ------------------------------------------------------------------

# The tester drives and samples every port while shifting, so every
# port takes the scan budget against the clock of its own domain.
set core_inputs  [get_ports {scan_in[*] core_rst_n dma_req_ready dma_cpl_valid dma_cpl_tag[*] dma_cpl_data[*] dma_cpl_error
                             pkt_done_valid pkt_done_ring[*] pkt_done_bytes[*] pkt_credit}]
set core_outputs [get_ports {scan_out[*] dma_req_valid dma_req_tag[*] dma_req_addr[*] dma_req_count[*] dma_cpl_ready
                             txd_valid txd_ring[*] txd_class[*] txd_desc[*] txd_active}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------
# rr_clk: register ring
# ------------------------------------------------------------------

set ring_inputs  [get_ports {rr_rst_n rr_in_valid rr_in_kind[*] rr_in_hop[*] rr_in_tag[*] rr_in_addr[*] rr_in_data[*] rr_in_status[*]}]
set ring_outputs [get_ports {rr_out_valid rr_out_kind[*] rr_out_hop[*] rr_out_tag[*] rr_out_addr[*] rr_out_data[*] rr_out_status[*]}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ------------------------------------------------------------------
# tb_clk: time base
# ------------------------------------------------------------------

set_input_delay {*}$tick -max 4000 [get_ports {tb_rst_n tb_tick}]
set_input_delay {*}$tick -min 0    [get_ports {tb_rst_n tb_tick}]
