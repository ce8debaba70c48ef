# ------------------------------------------------------------------
# checks.tcl   checks that stop the flow, and timing reports
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid
# and clear of every other macro.
proc check_macros {block} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $boxes] == 0} { lappend faults "no macro found" }
    foreach fault $faults { puts "check: macro fault: $fault" }
    if {[llength $faults]} { error "check: [llength $faults] macro faults" }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

proc check_supplies {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                if {$open < 10} { puts "check: [$inst getName]/[[$term getMTerm] getName] has no supply" }
                incr open
            }
        }
    }
    if {$open} { error "check: $open supply pins unconnected" }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check: every supply pin connected"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every endpoint is timed in every mode. Library warnings that the
# first timing update prints land in the same text, so only the lines
# of the constraint check count.
proc check_endpoints {modes} {
    set missing 0
    foreach mode $modes {
        set_mode $mode
        with_output_to_variable report [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
        set findings {}
        set inside 0
        foreach line [split $report "\n"] {
            if {[string match "Warning:*" $line]} {
                set inside 1
            } elseif {![string match "  *" $line]} {
                set inside 0
            }
            if {$inside} { lappend findings $line }
        }
        if {[llength $findings]} {
            puts "check: mode $mode:\n[join $findings \n]"
            incr missing
        }
    }
    set_mode [lindex $modes 0]
    if {$missing} { error "check: constraints leave paths untimed" }
    puts "check: every endpoint timed in [join $modes {, }]"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Every driver of a net with a load has parasitics from a file. The
# timer takes extracted parasitics only through read_spef, and a
# session that skips it times the block as if it had no wires. A net
# with its driver alone (an unused adder output) has no wire and none
# in the file, and does not count.
proc check_parasitics {} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set counts {}
    set bare {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins $name]
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend bare [get_full_name $pin]
            }
        } elseif {[string trim $line] ne ""} {
            error "check: unparsed line of the annotation report: $line"
        }
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
        error "check: the annotation report gave no driver counts"
    }
    set partial [dict get $counts "partially unannotated"]
    foreach pin [lrange $bare 0 9] { puts "check: $pin drives a load without parasitics" }
    if {[llength $bare] || $partial} {
        error "check: [llength $bare] loaded drivers without parasitics, $partial in part"
    }
    puts "check: every loaded driver has parasitics ([dict get $counts unannotated] drive nothing)"
}

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------

proc report_scenes {scenes file} {
    set handle [open $file w]
    puts $handle [format "%-12s %10s %12s %10s %12s" scene setup_ps setup_tns hold_ps hold_tns]
    foreach scene $scenes {
        puts $handle [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $handle
}

# Cell area over free row area in each region of the floorplan, after
# placement. The regions are released after the first pass, so this
# shows how far the cells stayed in them.
proc report_regions {block regions_file file} {
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set height [expr {double([$core dy]) / $dbu}]
    set handle [open $regions_file]
    set spans [split [string trim [read $handle]] "\n"]
    close $handle
    foreach span $spans {
        lassign $span name west east
        set cells($name) 0.0
        set blocked($name) 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        foreach span $spans {
            lassign $span name west east
            if {$x < $west || $x >= $east} continue
            set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
            if {[$master isBlock]} {
                set blocked($name) [expr {$blocked($name) + $area}]
            } else {
                set cells($name) [expr {$cells($name) + $area}]
            }
        }
    }
    set handle [open $file w]
    puts $handle [format "%-10s %8s %8s %10s %10s %8s" region west_um east_um cells_um2 rows_um2 density]
    foreach span $spans {
        lassign $span name west east
        set rows [expr {($east - $west) * $height - $blocked($name)}]
        puts $handle [format "%-10s %8.2f %8.2f %10.1f %10.1f %7.1f%%" $name $west $east $cells($name) $rows \
            [expr {100 * $cells($name) / $rows}]]
    }
    close $handle
}
