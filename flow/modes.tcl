# ------------------------------------------------------------------
# modes.tcl   constraints of both modes and wire values
# ------------------------------------------------------------------

set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
}
set_mode func

source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Port budgets count from the register nearest the mean clock arrival
# when the constraints are read. The sign-off reads them after the
# extracted parasitics, so a stage that asks reads them again once its
# own parasitics stand.
proc read_budgets {} {
    foreach mode {func shift} {
        read_sdc -mode $mode $::constraints/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}
