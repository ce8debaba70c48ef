# ------------------------------------------------------------------
# views.tcl   timing view and parasitics of one corner
# ------------------------------------------------------------------

# A session holds one corner alone. With several loaded, the fast view
# takes the slow clock-to-output and hides hold misses above it.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $thread_count
set out    $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set liberty_sets {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
define_corners $corner
set libraries {}
foreach flavor $vt_flavors {
    foreach {kind issue} $liberty_sets {
        lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_${issue}.lib*]
    }
}
foreach macro $macro_masters {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty -corner $corner $library
}

read_db $out/final.odb

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The views are written without the driving cells of the inputs, which
# the model would otherwise count into every arc of the clock port.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
file mkdir $out/views
set ::clock_tree_built 1
foreach mode {func shift} {
    set source [open $constraints/$mode.sdc]
    set view [open $out/views/${mode}_view.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* $line]} { puts $view $line }
    }
    close $source
    close $view
    read_sdc -mode $mode $out/views/${mode}_view.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
set_mode func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the parasitics are the same
# at every corner and are written once for each. The timer takes them
# only from the file: without read_spef the model was written with no
# wires, and its clock reached the registers 40 ps early at FF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/massasauga_tas_$corner.spef
read_spef $out/views/massasauga_tas_$corner.spef
check_parasitics
write_timing_model -scene func_$corner -library_name massasauga_tas_$corner \
    $out/views/massasauga_tas_$corner.lib
# Slack under the view's constraints, whose inputs have no driving cell,
# so that hold reads a few ps below sign-off's.
report_checks -scene func_$corner -path_delay min_max -format end > $out/views/slack_$corner.rpt
