# ------------------------------------------------------------------
# massasauga_tas_1ghz.limits.toml   1 GHz speed grade limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling of twice the planned 50,000 cells, because synthesis
# settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each SRAM is taken at 2 mW for static drop.
[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeram7_256x32 = 2.0 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The core clock of the grade runs at 1 GHz. The ring and time base
# keep their clocks.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "rr_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "tb_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.035]

# Scan shift runs every clock port at 100 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# North edge, DMA engine
[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# South edge, descriptor output
[[timing.port]]
name      = "txd_*"
modes     = ["func"]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# South edge, packet done
[[timing.port]]
name      = "pkt_*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Register ring, west in and east out
[[timing.port]]
name      = "rr_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rr_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Time base
[[timing.port]]
name      = "tb_tick"
modes     = ["func"]
input_ns  = [0.0, 3.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan chains in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Sustained workload at a 1.000 ns core period, from the bench line
# "FIGURE desc_rate_mps N": one descriptor every two cycles.
[[goal]]
figure = "bench_desc_rate_mps"
min    = 500

# The outline of release 1.0 (265.46 x 60.75 um), so that the grade
# takes the same place in the chip, with a few um2 for row and site
# rounding.
[[goal]]
figure = "die_area_um2"
max    = 16130
