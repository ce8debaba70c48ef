# ------------------------------------------------------------------
# func.sdc   bad constraints case for the flow's own checks
# ------------------------------------------------------------------

# txd_valid has no output delay, and one port name is misspelt.

create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name rr_clk   -period 10000 [get_ports rr_clk]
create_clock -name tb_clk   -period 8000  [get_ports tb_clk]

# Test controls tied off, as in the real mode.
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]

set_input_delay  -clock core_clk 530 [get_ports {dma_req_ready dma_cpl_* pkt_* core_rst_n}]
set_output_delay -clock core_clk 530 [get_ports {dma_req_valid dma_req_tag[*] dma_req_addr[*] dma_req_count[*] dma_cpl_ready}]
set_output_delay -clock core_clk 590 [get_ports {txd_ring[*] txd_class[*] txd_desc[*] txd_active scan_out[*]}]
set_input_delay  -clock rr_clk 4000 [get_ports {rr_in_* rr_rst_n}]
set_output_delay -clock rr_clk 4000 [get_ports {rr_out_*}]
set_input_delay  -clock tb_clk 3200 [get_ports {tb_tick tb_rst_n}]
set_output_delay -clock core_clk 590 [get_ports txd_vald]
