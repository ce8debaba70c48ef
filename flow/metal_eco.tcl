# ------------------------------------------------------------------
# metal_eco.tcl   metal-only change with spare cells
# ------------------------------------------------------------------

# The edit list holds one edit a line, fields split by blanks, with
# blank lines and lines from # on left out:
#
#   connect INST PIN NET               PIN onto the existing net NET
#   join    INST PIN OTHER_INST OTHER  PIN onto the net of OTHER_INST/OTHER
#   cut     INST PIN NET               PIN off its net onto the new net NET
#   disconnect INST PIN                output PIN left open
#
# Edits run in order, and each moves the pin off the net it was on, so
# a spare input leaves its tie net as it is joined to a live one. No
# cell is added, removed, moved or resized and no fill is touched, so
# every layer below the routing stays as it was.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set start $::env(ECO_START)
set out   $::env(FLOW_OUT)
file mkdir $out

read_db $start/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
read_spef $start/final.spef
if {$budgets_after_parasitics} {
    read_budgets
    read_spef $start/final.spef
}
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/eco_before.txt

# ------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------

set edits {}
set handle [open $::env(ECO_EDITS)]
set line_number 0
foreach line [split [read $handle] "\n"] {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set where "$::env(ECO_EDITS):$line_number"
    if {"[lindex $words 0]:[llength $words]" ni {connect:4 join:5 cut:4 disconnect:3}} {
        error "metal-eco: $where: cannot read the edit '[string trim $line]'"
    }
    lappend edits [concat [list $where] $words]
}
close $handle
if {![llength $edits]} { error "metal-eco: no edit in $::env(ECO_EDITS)" }

# Worst slack of every moved pin in each scene, into a register input
# or through any other pin, or a dash where no path is timed.
set probes {}
foreach edit $edits {
    set probe [lrange $edit 2 3]
    if {$probe ni $probes} { lappend probes $probe }
}
set scene_checks {func_slow max func_fast min shift_slow max shift_fast min}

proc probe_slacks {probe} {
    lassign $probe inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal-eco: no instance $inst_name" }
    set master [[$inst getMaster] getName]
    set side [expr {[string match *DFF* $master] || [string match SDF* $master] ? "-to" : "-through"}]
    set pin [get_pins $inst_name/$pin_name]
    set slacks {}
    foreach {scene delay} $::scene_checks {
        with_output_to_variable text {report_checks -scene $scene -path_delay $delay $side $pin -format end}
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
            lappend slacks $slack
        } else {
            lappend slacks -
        }
    }
    return $slacks
}

set slacks_before {}
foreach probe $probes {
    lappend slacks_before [probe_slacks $probe]
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return - }
    set box [$wire getBBox]
    list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set wires_before [$net getName] [wire_state $net] }
}
puts "metal-eco: [dict size $cells_before] cells and [dict size $wires_before] signal nets in $start/final.odb"

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

proc find_pin {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal-eco: no instance $inst_name" }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL"} { error "metal-eco: no pin $pin_name on $inst_name" }
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} { error "metal-eco: $inst_name/$pin_name is a supply pin" }
    return $term
}

# Dont-touch marks on the cell and both nets are lifted for the move
# alone, because the database refuses to connect a marked object.
set touched {}
proc move_pin {term net} {
    set inst [$term getInst]
    set old [$term getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        $term disconnect
        lappend ::touched [$old getName]
    }
    if {$net ne "NULL"} {
        $term connect $net
        lappend ::touched [$net getName]
    }
    foreach object $marked { $object setDoNotTouch 1 }
    set from [expr {$old eq "NULL" ? "nothing" : [$old getName]}]
    set to   [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    puts "metal-eco: [$inst getName]/[[$term getMTerm] getName] from $from to $to"
}

# The incremental router follows every connection made from here on.
global_route -start_incremental

foreach edit $edits {
    lassign $edit where command inst pin
    switch -- $command {
        connect {
            set name [lindex $edit 4]
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "metal-eco: $where: no net $name" }
            move_pin [find_pin $inst $pin] $net
        }
        join {
            lassign [lrange $edit 4 5] other other_pin
            set net [[find_pin $other $other_pin] getNet]
            if {$net eq "NULL"} { error "metal-eco: $where: $other/$other_pin is on no net" }
            move_pin [find_pin $inst $pin] $net
        }
        cut {
            set name [lindex $edit 4]
            if {[$block findNet $name] ne "NULL"} { error "metal-eco: $where: net $name exists already" }
            set term [find_pin $inst $pin]
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            move_pin $term $net
        }
        disconnect {
            set term [find_pin $inst $pin]
            if {![$term isOutputSignal]} { error "metal-eco: $where: $inst/$pin is an input and may not be left open" }
            move_pin $term NULL
        }
    }
}
set touched [lsort -unique $touched]

# Every touched net that still has pins needs one driver for its loads.
foreach name $touched {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers > 1} { error "metal-eco: net $name has $drivers drivers" }
    if {$loads && !$drivers} { error "metal-eco: net $name has $loads loads and no driver" }
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Only the touched nets lose their wires.
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr rerouted }
}
puts "metal-eco: [llength $edits] edits, [llength $touched] nets touched, $rerouted to route: [join $touched {, }]"

global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1]
set handle [open $out/eco_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $handle]]
close $handle

# ------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------

# ECO_SPOIL, where set, names an odb script that the selftest uses to
# move a cell before the check.
if {[info exists ::env(ECO_SPOIL)] && $::env(ECO_SPOIL) ne ""} {
    source $::env(ECO_SPOIL)
}

# Every cell, fill and taps included, must stand as it stood, with the
# same master.
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "metal-eco: cell $name was added"
        incr faults
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        puts "metal-eco: cell $name changed from {[dict get $cells_before $name]} to {[cell_state $inst]}"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    puts "metal-eco: [dict size $cells_before] cells before, [llength [$block getInsts]] after"
    incr faults
}
if {$faults} { error "metal-eco: $faults cells added, removed, moved or changed" }

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq [wire_state $net]} continue
    lappend changed $name
}
set others [lmap name $changed { if {$name in $touched} continue; set name }]
if {[llength $others]} { puts "metal-eco: wires changed beside the touched nets: [join [lrange $others 0 19] {, }]" }

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

drt::check_drc -output_file $out/final_drc.rpt
set handle [open $out/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

write_db  $out/final.odb
write_def $out/final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
if {$budgets_after_parasitics} {
    read_budgets
    read_spef $out/final.spef
}
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/final_slack.txt

set handle [open $out/eco_pins.txt w]
puts $handle [format "%-64s %-11s %10s %10s" pin scene before_ps after_ps]
foreach probe $probes before $slacks_before {
    foreach {scene delay} $scene_checks old $before new [probe_slacks $probe] {
        puts $handle [format "%-64s %-11s %10s %10s" [join $probe /] $scene $old $new]
    }
}
close $handle

puts "metal-eco: $rerouted nets rerouted, [llength $changed] nets with new wires ([llength $others] beside the touched ones), 0 cells added, removed, moved or resized"
puts "metal-eco: $route_violations violations after detailed routing, $violations router check markers"
