# ------------------------------------------------------------------
# func.sdc   functional mode, three asynchronous clocks
# ------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 Liberty.

# The core period serves every grade: 1176 ps for releases 1.0 and 1.1
# (850 MHz), 1000 ps for the 1 GHz grade. The mode's vars in each
# sign-off configuration, and make for the flow, set CORE_PERIOD_PS;
# the hand-off views write the value in its place.
set core_period $::env(CORE_PERIOD_PS)

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rr_clk   -period 10000 [get_ports rr_clk]
create_clock -name tb_clk   -period 8000  [get_ports tb_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan and test controls are tied off by the system in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The chain inputs are tied off by the system with the scan controls.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The reset synchronizers are in use, not their test bypass.
set_case_analysis 0 [get_ports test_mode]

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

# ------------------------------------------------------------------
# core_clk: DMA request and completion, north edge
# ------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set dma_inputs  [get_ports {dma_req_ready dma_cpl_valid dma_cpl_tag[*] dma_cpl_data[*] dma_cpl_error}]
set dma_outputs [get_ports {dma_req_valid dma_req_tag[*] dma_req_addr[*] dma_req_count[*] dma_cpl_ready}]
set_input_delay  {*}$core -max 530 $dma_inputs
set_input_delay  {*}$core -min 0   $dma_inputs
set_output_delay {*}$core -max 530 $dma_outputs
set_output_delay {*}$core -min 0   $dma_outputs

# ------------------------------------------------------------------
# core_clk: descriptor output and packet done, south edge
# ------------------------------------------------------------------

set txd_outputs [get_ports {txd_valid txd_ring[*] txd_class[*] txd_desc[*] txd_active}]
set_output_delay {*}$core -max 590 $txd_outputs
set_output_delay {*}$core -min 0   $txd_outputs

set pkt_inputs [get_ports {pkt_done_valid pkt_done_ring[*] pkt_done_bytes[*] pkt_credit}]
set_input_delay {*}$core -max 640 $pkt_inputs
set_input_delay {*}$core -min 0   $pkt_inputs

# ------------------------------------------------------------------
# rr_clk: register ring, west in and east out
# ------------------------------------------------------------------

set ring [at_mean_arrival rr_clk]

set ring_inputs  [get_ports {rr_in_valid rr_in_kind[*] rr_in_hop[*] rr_in_tag[*] rr_in_addr[*] rr_in_data[*] rr_in_status[*]}]
set ring_outputs [get_ports {rr_out_valid rr_out_kind[*] rr_out_hop[*] rr_out_tag[*] rr_out_addr[*] rr_out_data[*] rr_out_status[*]}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ------------------------------------------------------------------
# tb_clk: time base tick, west edge
# ------------------------------------------------------------------

set tick [at_mean_arrival tb_clk]

set_input_delay {*}$tick -max 3200 [get_ports tb_tick]
set_input_delay {*}$tick -min 0    [get_ports tb_tick]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its
# domain's two-flop synchronizer, so it is bounded to one period of
# that domain and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Bounded to one rr_clk period, as above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rr_rst_n]
set_false_path -hold -from [get_ports rr_rst_n]
# Bounded to one tb_clk period, as above.
set_max_delay 8000 -ignore_clock_latency -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]

# ------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------

# The chain outputs show functional flops that nothing samples in this
# mode, so they are bounded to one core_clk period without a hold check.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Request toggle and held request data, ring node to register file.
# They reach two-flop synchronizers or registers loaded behind them,
# so the bound is one core_clk period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks core_clk]
# Acknowledge toggle, event toggle and held read data, register file
# to ring node, with the same synchronizer scheme and bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rr_clk]
# Gray tick count and running flag, time base to core. The bits must
# arrive within one core_clk period of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks core_clk]
# Scan chains enter the time base flops from core_clk lockup latches.
# scan_en holds those paths still in this mode, so they get the same
# bound as the crossings above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tb_clk]
