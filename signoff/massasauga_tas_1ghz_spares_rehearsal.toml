# ------------------------------------------------------------------
# massasauga_tas_1ghz_spares_rehearsal.toml   metal-only ECO rehearsal
# ------------------------------------------------------------------

include = "signoff/massasauga_tas_1ghz.limits.toml"
design  = "eco/design_1ghz_spares.json"

# A scratch copy of the release 1.3 layout after the rehearsal's edit
# list. The function is unchanged, so the release's netlist stands.
[files]
synth = "build/spares/1_synth/massasauga_tas.v"
def   = "build/rehearsal/final.def"
gds   = "build/rehearsal/final.gds"

# ------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------

# The rehearsal must leave every cell, fill included, where release 1.3
# placed it. No routing layer is held, because every joined pin lies on
# M1 and takes a new V1 via (the M1 layer check fails on them).
[frozen]
start  = "build/spares/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only change joins a placed spare through the routing layers alone, so the cells, fill, clock trees and the block's pins stay as in release 1.3, while the netlist and the wires and pin vias of the joined nets change"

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
