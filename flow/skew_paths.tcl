# ------------------------------------------------------------------
# skew_paths.tcl   slack of the paths each scheduled group serves
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] skew.tcl]
set out   $::env(FLOW_OUT)
set stage $::env(SKEW_STAGE)

read_db $out/$stage.odb
set ::clock_tree_built [expr {$stage ni {4_place}}]
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[string match 6_route* $stage] || [string match 7_* $stage] || $stage eq "final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${stage}_skew_paths.spef
    read_spef $out/${stage}_skew_paths.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Served and losing paths
# ------------------------------------------------------------------

# A group serves the paths that it launches and takes time from those
# that it captures. Setup counts at SS, hold at FF.
proc worst {side scene args} {
    set path [find_timing_paths {*}$args -scene $scene -path_delay $side -group_path_count 1]
    if {$path eq ""} { return none }
    format %.1f [get_property $path slack]
}

set handle [open $out/${stage}_skew_paths.txt w]
puts $handle [format "%-6s %14s %14s %14s %14s" group served_setup losing_setup served_hold losing_hold]
foreach {group offsets patterns} $skew_groups {
    # A macro's clock gate stands for the macro behind it.
    set cells [lmap inst [group_members $block $patterns] {
        if {[macro_gate $inst]} { set inst [lindex [gated_registers $inst] 0] }
        [sta_clock_pin $inst] instance
    }]
    puts $handle [format "%-6s %14s %14s %14s %14s" $group \
        [worst max func_slow -from $cells] [worst max func_slow -to $cells] \
        [worst min func_fast -from $cells] [worst min func_fast -to $cells]]
    report_checks -from $cells -scene func_slow -path_delay max -format end -group_path_count 10 \
        > $out/${stage}_skew_${group}_served.rpt
    report_checks -to $cells -scene func_slow -path_delay max -format end -group_path_count 10 \
        > $out/${stage}_skew_${group}_losing.rpt
}
close $handle
