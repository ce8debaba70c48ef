# ------------------------------------------------------------------
# cts_hold.tcl   hold repair behind the tree, in its own session
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set out $::env(FLOW_OUT)

# The clock tree stage repairs hold itself unless the settings ask for
# this session.
if {!$hold_own_session} { exit }

read_db $out/5_cts_tree.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

foreach inst [$block getInsts] {
    if {[string match skew_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
if {$budgets_after_parasitics} {
    read_budgets
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp

source [file join [file dirname [info script]] cts_finish.tcl]
