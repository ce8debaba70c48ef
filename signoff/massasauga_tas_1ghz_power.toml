# ------------------------------------------------------------------
# massasauga_tas_1ghz_power.toml   sign-off of release 1.5
# ------------------------------------------------------------------

include = "signoff/massasauga_tas_1ghz.limits.toml"
design  = "eco/design_1ghz_power.json"

# The layout may be judged at an earlier stage with -D layout=NAME.
[vars]
layout = "final"

[files]
synth = "build/power/1_synth/massasauga_tas.v"
def   = "build/power/$layout.def"
gds   = "build/power/$layout.gds"

# ------------------------------------------------------------------
# Place in the chip
# ------------------------------------------------------------------

# Release 1.5 replaces the 850 MHz part in the same place, so its pins
# and outline are held to the release 1.0 layout, as make signoff
# rebuilds it.
[frozen]
start  = "build/flow/final.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = "release 1.5 is the 1 GHz grade synthesized and laid out again from the release 1.4 RTL with the SRAM macro clocks gated, so the netlist, placement and trees are new. Outline, pins, pin order and ports are held here, and the macro places by the project's floorplan check against the release 1.0 floorplan"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The specification's power goal of release 1.5 (section 16), at TT on
# the workload run, 10% below release 1.4
[[goal]]
figure = "power_mw"
max    = 38.0

# ------------------------------------------------------------------
# Further benches
# ------------------------------------------------------------------

# The design lists twelve runs at 1.000 ns, the sign-off's most, so the
# same twelve at 1.176 ns, the reset-edge run, the cancel run and the
# unit testbenches of the cause logic and of the cancel stand here.
[[extra_bench]]
top       = "tas_tb"
files     = ["sim/fakeram7_128x64.sv", "sim/fakeram7_256x32.sv", "build/power/src/tb/tas_model.sv",
             "build/power/src/tb/tas_clocks.sv", "build/power/src/tb/tas_time_driver.sv",
             "build/power/src/tb/tas_ring_model.sv", "build/power/src/tb/tas_dma_model.sv",
             "build/power/src/tb/tas_adapter_model.sv", "build/power/src/tb/tas_scoreboard.sv",
             "build/power/src/tb/tas_tb.sv"]
inc       = ["build/power/src/tb"]
plusargs  = ["+test=workload +period_ns=1.176", "+test=bank +period_ns=1.176", "+test=resets +period_ns=1.176",
             "+test=swap +period_ns=1.176", "+test=shaper +period_ns=1.176", "+test=fit +period_ns=1.176",
             "+test=ring +period_ns=1.176", "+test=arbiter +period_ns=1.176", "+test=dma +period_ns=1.176",
             "+test=dma +seed=2 +period_ns=1.176", "+test=resets +seed=2 +period_ns=1.176",
             "+test=fitcause +period_ns=1.176"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "tas_tb"
files     = ["sim/fakeram7_128x64.sv", "sim/fakeram7_256x32.sv", "build/power/src/tb/tas_model.sv",
             "build/power/src/tb/tas_clocks.sv", "build/power/src/tb/tas_time_driver.sv",
             "build/power/src/tb/tas_ring_model.sv", "build/power/src/tb/tas_dma_model.sv",
             "build/power/src/tb/tas_adapter_model.sv", "build/power/src/tb/tas_scoreboard.sv",
             "build/power/src/tb/tas_tb.sv"]
inc       = ["build/power/src/tb"]
plusargs  = ["+test=resetedges +period_ns=1.0", "+test=resetedges +period_ns=1.176", "+test=cancel +period_ns=1.176"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "tas_cause_tb"
files     = ["build/power/src/tb/tas_cause_tb.sv"]
plusargs  = ["+period_ns=1.0", "+period_ns=1.176"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "tas_cancel_tb"
files     = ["sim/fakeram7_256x32.sv", "build/power/src/tb/tas_cancel_tb.sv"]
plusargs  = ["+period_ns=1.0", "+period_ns=1.176"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# The core period of the 1 GHz grade
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Ports beyond the locked interfaces
# ------------------------------------------------------------------

# Clocks, resets and the scan ports in func
[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

# Every port is a tester port while shifting
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, lockup latches and the chains are added by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme  = "reset"
modes   = ["func"]
from    = ["core_rst_n", "rr_rst_n", "tb_rst_n"]
stages  = 3
gated_by = ["test_mode"]
reason  = "each reset is asserted asynchronously and released through its domain's two-flop synchronizer and first tree register; test_mode selects the bypass"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_ring_node.event_ack", "u_regfile.ack_toggle", "u_regfile.event_toggle"]
reason = "request, acknowledge and event toggles of the register crossing (Clock-Domain Crossing, Pulse Crossing)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_schedule.u_time_base.gray", "u_schedule.u_time_base.running"]
reason = "Gray tick count and its running flag (AXI Across Clock Domains, section 4)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_core.reset", "u_reset_rr.reset"]
reason = "reset state of each side, seen by the other side of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_wdata"]
reason = "held request, taken after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.core_rsp_status", "u_regfile.core_rsp_rdata"]
reason = "held response, taken after the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.core_evt_tag", "u_regfile.event_causes"]
reason = "held event tag and causes, taken after the synchronized event toggle changes"
