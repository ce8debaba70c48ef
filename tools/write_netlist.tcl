# ------------------------------------------------------------------
# write_netlist.tcl   netlist of a layout database for simulation
# ------------------------------------------------------------------

# NETLIST_EDIT, where set, names an odb script that changes the design
# before it is written. The scan check's own bad cases use it.
read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

# Taps, fill and decap have no signal pins and no model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
