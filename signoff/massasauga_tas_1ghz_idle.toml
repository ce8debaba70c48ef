# ------------------------------------------------------------------
# massasauga_tas_1ghz_idle.toml   idle power of releases 1.4 and 1.5
# ------------------------------------------------------------------

include = "signoff/massasauga_tas_1ghz.limits.toml"
design  = "eco/design_1ghz_power.json"

# The power check alone runs on this configuration, on the final layout
# of release 1.5, or of release 1.4 with -D release=metal_eco. Both
# functions are equal, so the 1.5 testbench runs on either netlist.
[vars]
release = "power"

[files]
synth = "build/$release/1_synth/massasauga_tas.v"
def   = "build/$release/final.def"
gds   = "build/$release/final.gds"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The window of the idle run in which every ring is stopped, the
# register ring is quiet, the time base ticks and the gate lists run
# through their entries
[power]
workload = "+test=idle +period_ns=1.0"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"


# ------------------------------------------------------------------
# Further benches
# ------------------------------------------------------------------

# The design lists twelve runs, so the reset-edge run, the cancel run and
# the unit testbenches of the cause logic and of the cancel stand here.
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
