# ------------------------------------------------------------------
# eco.tcl   last hold, setup and slew repairs on the routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set out $::env(FLOW_OUT)

read_db $out/6_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco_before.spef
read_spef $out/7_eco_before.spef
if {$budgets_after_parasitics} {
    read_budgets
    read_spef $out/7_eco_before.spef
}
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/7_eco_before.txt

# ------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------

# Pins of a net with the master and place of each cell, to find the
# wires that the repairs leave stale.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    lsort $pins
}

set standing {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set standing [$net getName] [net_pins $net] }
}
# Every standing cell is locked, so that legalization moves only new
# and resized cells.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

global_route -start_incremental

# A port net that the router took far around the macros is routed again,
# since the timing views lump it into the port's pin load. Its buffer
# pin is joined again, which marks the net for the incremental router.
if {$port_detour_limit ne ""} {
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getWire] eq "NULL"} continue
        set box [$port getBBox]
        set away 0
        foreach term [$net getITerms] {
            lassign [[$term getInst] getLocation] x y
            set away [expr {max($away, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
        }
        set length [[$net getWire] getLength]
        if {$length <= $port_detour_limit * $away + 10 * [$block getDefUnits]} continue
        puts [format "eco: port net %s routed %.1f um for %.1f um, routed again" [$net getName] \
            [expr {double($length) / [$block getDefUnits]}] [expr {double($away) / [$block getDefUnits]}]]
        dict unset standing [$net getName]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach term [$net getITerms] {
            $term disconnect
            $term connect $net
        }
        $net setDoNotTouch $kept
    }
}

# Ports that case analysis holds, such as the scan enable, leave their
# whole trees without slew in the timer, so repair passes them by. Where
# the settings name such ports, their cases are lifted in both modes for
# the repair and set again from the constraints afterwards: in the first
# 1.5 layout the routed scan enable tree had 12 pins at up to 377 ps at
# SS, over the Liberty limit of 320 ps, which the placement's repair on
# estimated wires had met.
if {![info exists eco_case_ports]} { set eco_case_ports {} }
set held_cases {}
foreach mode {func shift} {
    set handle [open $constraints/$mode.sdc]
    set text [read $handle]
    close $handle
    foreach port $eco_case_ports {
        if {![regexp "\\nset_case_analysis (\\S+) \\\[get_ports $port\\\]" $text -> value]} {
            error "eco: $mode.sdc sets no case on $port"
        }
        lappend held_cases $mode $port $value
    }
}
foreach {mode port value} $held_cases {
    set_mode $mode
    unset_case_analysis [get_ports $port]
}
set_mode func
if {[llength $eco_case_ports]} {
    repair_design -case_ports
} else {
    repair_design
}
foreach {mode port value} $held_cases {
    set_mode $mode
    set_case_analysis $value [get_ports $port]
    puts "eco: case $value on $port in $mode lifted for the repair and set again"
}
set_mode func
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A wire whose net has gained, lost or moved a pin goes, and is routed
# again, as are the new nets.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        if {[dict exists $standing $name] && [dict get $standing $name] eq [net_pins $net]} continue
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco: $unrouted nets to route"

global_route -end_incremental
detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1]
global_connect
set handle [open $out/7_eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $handle]] violations after detailed routing"
close $handle

write_db  $out/7_eco.odb
write_def $out/7_eco.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco.spef
read_spef $out/7_eco.spef
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/7_eco_slack.txt
foreach scene {func_slow shift_slow} {
    report_checks -scene $scene -path_delay max -group_path_count 5 -fields {capacitance slew fanout} \
        > $out/7_eco_${scene}_setup.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -scene $scene -path_delay min -group_path_count 5 > $out/7_eco_${scene}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_eco_limits.rpt
report_skew $block {core_clk rr_clk tb_clk} $skew_groups {func_slow func_fast} $out/7_eco_skew.txt
report_cell_share $block $out/7_eco_cells.txt
