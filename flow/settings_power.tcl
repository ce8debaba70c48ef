# ------------------------------------------------------------------
# settings_power.tcl   layout settings of release 1.5
# ------------------------------------------------------------------

# Release 1.5 is laid out as release 1.3 was, spare islands included,
# so this file takes the 1.3 settings and holds only what differs.
source [file join [file dirname [info script]] settings_spares.tcl]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The first 1.5 placement left a ring output register 37 to 39 um from
# the island of its band, which sat at the mean of registers crowded at
# the band's lower end. Domain islands go to the middle of the span.
set spare_domain_middle span

# With the ring control words gated, the placement left no room for the
# island of tile gates_1_0 within 10 um of its centre or of the register
# nearest it, beside the gate-list macros and their routing band.
set spare_search 14.0

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Each SRAM macro is clocked through a clock gate of its own. The gate
# stands in its macro's place in the schedule: its branch is hung from
# the tree so that the macro behind it keeps the offset of its group.
# The gate adds about 35 ps at SS, so the cache banks and the context
# memory are planned 20 ps later than in release 1.3 (the skew
# schedule, section 10).
set gated_offsets {S1 {-80 -44} S2 {-60 -33}}
set gated_groups {}
foreach {group offsets patterns} $skew_groups {
    if {[dict exists $gated_offsets $group]} { set offsets [dict get $gated_offsets $group] }
    lappend gated_groups $group $offsets [lmap pattern $patterns { regsub {\.u_macro$} $pattern .u_gate.u_cell }]
}
set skew_groups $gated_groups

# The smallest gate, which synthesis takes from the RTL, drives the
# macro's clock pin with a slew of 456 ps at SS.
set macro_gate_master ICGx8DC_ASAP7_75t_R


# The first 1.5 placement spread two capture registers of entry gate 1
# 110 um west of the gate's other registers, and the tree behind that
# gate reached the latest of S5's registers 21.6 ps after plan. A
# register behind a scheduled gate is kept within 60 um (Manhattan) of
# the median of its gate's registers; the 266 registers of each entry
# gate span about 58 by 33 um.
set gate_stray_um 60.0

# ------------------------------------------------------------------
# Repair on the routed layout
# ------------------------------------------------------------------

# The sign-off of the first 1.5 layout with the stray registers moved
# back found 12 pins of the scan enable tree over the slew limit at SS,
# which the timer holds constant in both modes (flow/eco.tcl). That tree
# is repaired on the extracted wires with its case lifted.
set eco_case_ports {scan_en}
