# ------------------------------------------------------------------
# massasauga_tas.toml   sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/massasauga_tas.limits.toml"
design  = "design.json"

# The layout may be judged at an earlier stage with -D layout=NAME.
[vars]
layout = "final"

[files]
synth = "build/flow/1_synth/massasauga_tas.v"
def   = "build/flow/$layout.def"
gds   = "build/flow/$layout.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# The core period of releases 1.0 and 1.1, 850 MHz
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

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
