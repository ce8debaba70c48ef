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
