# ------------------------------------------------------------------
# skew.tcl   scheduled clock groups, their branches and arrivals
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Members
# ------------------------------------------------------------------

proc group_members {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        if {[clock_pin $inst] eq "NULL"} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} { error "skew: nothing matches $patterns" }
    return $found
}

proc sta_clock_pin {inst} {
    sta::find_pin "[$inst getName]/[[[clock_pin $inst] getMTerm] getName]"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Rising-edge arrival at a clock pin, midway between the early and the
# late path, as the sign-off command counts it.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "skew: no rising arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Count, mean, least and largest arrival over a list of pins.
proc arrival_spread {pins scene} {
    set times [lmap pin $pins { clock_arrival $pin $scene }]
    set count [llength $times]
    list $count [expr {[tcl::mathop::+ {*}$times] / $count}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Clock pins of a clock's rising-edge registers, macros and the
# members of scheduled groups left out.
proc plain_register_pins {clock scheduled} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $scheduled [get_full_name $pin]]} continue
        lappend pins $pin
    }
    return $pins
}

# Clock pin names of every member of every group, for lookups.
# A clock gate in a group stands for the registers behind it, through
# the buffers of its own tree, and its offset is theirs.
proc gated_registers {inst} {
    set found {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set sink [$term getInst]
            if {[string match BUF* [[$sink getMaster] getName]]} {
                lappend queue [[$sink findITerm Y] getNet]
            } else {
                lappend found $sink
            }
        }
    }
    return $found
}

# A clock gate whose only sink is a macro is scheduled as the macro is,
# on a branch of its own.
proc macro_gate {inst} {
    if {[$inst findITerm GCLK] eq "NULL"} { return 0 }
    set sinks [gated_registers $inst]
    expr {[llength $sinks] == 1 && [[[lindex $sinks 0] getMaster] isBlock]}
}

proc group_pins {inst} {
    if {[$inst findITerm GCLK] eq "NULL"} { return [list [sta_clock_pin $inst]] }
    lmap register [gated_registers $inst] { sta_clock_pin $register }
}

proc scheduled_names {block groups} {
    set names {}
    foreach {group offsets patterns} $groups {
        foreach inst [group_members $block $patterns] {
            foreach pin [group_pins $inst] {
                dict set names [get_full_name $pin] $group
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------
# Tree taps
# ------------------------------------------------------------------

# Output nets of the buffers of a clock's own tree, each with its driver,
# its place and its arrival. Nets behind clock gates are no taps.
proc tree_taps {block port scenes} {
    set queue [list [[$block findBTerm $port] getNet]]
    set taps {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lassign [$inst getLocation] x y
            set pin [sta::find_pin "[$inst getName]/Y"]
            set times [lmap scene $scenes { clock_arrival $pin $scene }]
            lappend taps [list $out $x $y {*}$times]
            lappend queue $out
        }
    }
    return $taps
}

# ------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------

proc sinks_centre {sinks} {
    set x 0
    set y 0
    foreach inst $sinks {
        set box [[clock_pin $inst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Moves the sinks onto a net of their own behind a root buffer at their
# centre. Several sinks get a tree of their own under the root.
proc start_branch {block name sinks buffer tree_args} {
    set master [[$block getDataBase] findMaster $buffer]
    set root [odb::dbInst_create $block $master ${name}_root]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach inst $sinks {
        set term [clock_pin $inst]
        $term disconnect
        $term connect $net
    }
    lassign [sinks_centre $sinks] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    # Clock gates keep the trees behind them, and the tree builder would
    # take their registers for sinks of the new net.
    if {[llength $sinks] > 1 && [[lindex $sinks 0] findITerm GCLK] eq "NULL"} {
        clock_tree_synthesis -clk_nets ${name}_clock {*}$tree_args
    }
    return $root
}

# Joins the root's input to a tap, or moves it there.
proc join_tap {root net} {
    set input [$root findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
}

# Mean arrival of a branch at its sinks in a scene.
proc branch_arrival {sinks scene} {
    lindex [arrival_spread [concat {*}[lmap inst $sinks { group_pins $inst }]] $scene] 1
}

proc tap_distance {tap inst} {
    lassign [$inst getLocation] x y
    lassign $tap net tap_x tap_y
    expr {abs($tap_x - $x) + abs($tap_y - $y)}
}

# Hangs a branch on the tree so that its sinks arrive a little before
# target in the scene. The branch delay is learnt at the nearest tap;
# the taps that are then early enough are tried nearest first, and the
# first that holds after its wire is kept.
proc hang_branch {block name sinks buffer tree_args taps target scene tolerance} {
    set root [start_branch $block $name $sinks $buffer $tree_args]

    set near [lsort -real -index 0 [lmap tap $taps { list [tap_distance $tap $root] {*}$tap }]]
    join_tap $root [lindex $near 0 1]
    estimate_parasitics -placement
    set delay [expr {[branch_arrival $sinks $scene] - [clock_arrival [sta::find_pin "[$root getName]/A"] $scene]}]

    set early {}
    foreach tap $near {
        lassign $tap distance net x y time
        if {$time + $delay <= $target + $tolerance} { lappend early $tap }
    }
    # The earliest taps close the list, for a branch that comes late from
    # every tap near it.
    set candidates [concat [lrange $early 0 7] [lrange [lsort -real -index 4 $near] 0 1]]
    set best ""
    foreach tap $candidates {
        set net [lindex $tap 1]
        join_tap $root $net
        estimate_parasitics -placement
        set arrival [branch_arrival $sinks $scene]
        if {$arrival <= $target + $tolerance} {
            puts [format "skew: %s hangs on %s, %.1f ps before delay buffers" $name [$net getName] $arrival]
            return $root
        }
        if {$best eq "" || $arrival < [lindex $best 1]} { set best [list $net $arrival] }
    }
    lassign $best net arrival
    join_tap $root $net
    estimate_parasitics -placement
    puts [format "skew: %s hangs on %s, %.1f ps, late for %.1f ps from every tap" $name [$net getName] $arrival $target]
    return $root
}

# Gives an instance the size, of those listed, that brings the branch
# nearest to target, and returns how far it stays.
proc size_for_target {inst cells sinks target scene} {
    set database [[ord::get_db_block] getDataBase]
    set best ""
    foreach cell $cells {
        $inst swapMaster [$database findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([branch_arrival $sinks $scene] - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $cell $miss] }
    }
    $inst swapMaster [$database findMaster [lindex $best 0]]
    estimate_parasitics -placement
    return [lindex $best 1]
}

# The delay buffer right ahead of a branch root, or nothing.
proc last_pad {name root} {
    foreach term [[[$root findITerm A] getNet] getITerms] {
        if {[$term isOutputSignal] && [string match ${name}_delay* [[$term getInst] getName]]} {
            return [$term getInst]
        }
    }
    return ""
}

proc remove_pad {root pad} {
    set between [[$root findITerm A] getNet]
    set ahead [[$pad findITerm A] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $ahead
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $between
    estimate_parasitics -placement
}

# Delay buffers ahead of a branch root bring its sinks to target. A
# buffer stays only where, at its best size, it comes nearer than the
# branch without it; a late branch loses its last one. The root is
# then sized for the last few ps.
proc pad_branch {block name root sinks target scene tolerance delay_cells root_cells} {
    set dbu [$block getDefUnits]
    set arrival [branch_arrival $sinks $scene]
    set pads 0
    if {$arrival > $target + $tolerance} {
        set pad [last_pad $name $root]
        if {$pad ne ""} {
            remove_pad $root $pad
            incr pads -1
        }
    }
    while {$pads < 8} {
        set arrival [branch_arrival $sinks $scene]
        set miss [expr {abs($target - $arrival)}]
        if {$arrival > $target - $tolerance} break
        lassign [$root getLocation] x y
        set pad [insert_buffer -buffer_cell [lindex $delay_cells 0] \
            -load_pins [sta::find_pin "[$root getName]/A"] \
            -buffer_name ${name}_delay -net_name ${name}_delay_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        set pad [$block findInst [get_full_name $pad]]
        if {[size_for_target $pad $delay_cells $sinks $target $scene] >= $miss} {
            remove_pad $root $pad
            break
        }
        incr pads
    }
    size_for_target $root $root_cells $sinks $target $scene
    set arrival [branch_arrival $sinks $scene]
    puts [format "skew: %s with %+d delay buffers at %.1f ps against %.1f ps in %s" $name $pads $arrival $target $scene]
    return $arrival
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Arrivals of the plain registers of each clock, and each group's
# offset from the core_clk mean against its value, in every scene.
proc report_skew {block clocks groups scenes file} {
    set scheduled [scheduled_names $block $groups]
    set handle [open $file w]
    puts $handle [format "%-10s %-11s %6s %8s %8s %8s %7s" clock scene sinks mean_ps least_ps most_ps skew_ps]
    foreach clock $clocks {
        set pins [plain_register_pins $clock $scheduled]
        foreach scene $scenes {
            lassign [arrival_spread $pins $scene] count mean least most
            set means($clock,$scene) $mean
            puts $handle [format "%-10s %-11s %6d %8.1f %8.1f %8.1f %7.1f" $clock $scene $count $mean $least $most \
                [expr {$most - $least}]]
        }
    }
    puts $handle ""
    puts $handle [format "%-6s %-11s %6s %8s %9s %9s %8s %8s" group scene sinks mean_ps offset_ps planned_ps error_ps spread_ps]
    foreach {group offsets patterns} $groups {
        set pins [concat {*}[lmap inst [group_members $block $patterns] { group_pins $inst }]]
        foreach scene $scenes planned $offsets {
            lassign [arrival_spread $pins $scene] count mean least most
            set offset [expr {$mean - $means(core_clk,$scene)}]
            puts $handle [format "%-6s %-11s %6d %8.1f %9.1f %9.1f %8.1f %8.1f" $group $scene $count $mean $offset \
                $planned [expr {$offset - $planned}] [expr {$most - $least}]]
        }
    }
    close $handle
}
