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
#   group   LABEL                      names the edits that follow
#
# Edits run in order, and each moves the pin off the net it was on, so
# a spare input leaves its tie net as it is joined to a live one. No
# cell is added, removed, moved or resized and no fill is touched, so
# every layer below the routing stays as it was.
#
# With ECO_PHASE unset the touched nets are routed in this session. A
# held route runs in three: "edit" stops once the touched nets are open
# and writes them out, flow/metal_route.tcl routes them with every other
# net held, and "finish" reads the spliced design back and judges it.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set start $::env(ECO_START)
set out   $::env(FLOW_OUT)
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "all"}]
if {$phase ni {all parse edit finish}} { error "metal-eco: no phase $phase" }
file mkdir $out

# ------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------

set edits {}
set group -
set groups [dict create]
set handle [open $::env(ECO_EDITS)]
set line_number 0
foreach line [split [read $handle] "\n"] {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set where "$::env(ECO_EDITS):$line_number"
    if {"[lindex $words 0]:[llength $words]" eq "group:2"} {
        set group [lindex $words 1]
        if {[dict exists $groups $group]} { error "metal-eco: $where: group $group named twice" }
        dict set groups $group 0
        continue
    }
    if {"[lindex $words 0]:[llength $words]" ni {connect:4 join:5 cut:4 disconnect:3}} {
        error "metal-eco: $where: cannot read the edit '[string trim $line]'"
    }
    lappend edits [concat [list $where] $words]
    if {$group ne "-"} { dict incr groups $group }
}
close $handle
if {![llength $edits]} { error "metal-eco: no edit in $::env(ECO_EDITS)" }
dict for {group count} $groups {
    if {!$count} { error "metal-eco: group $group holds no edit" }
    puts "metal-eco: group $group, $count edits"
}

# The parse phase reads the edit list alone, without a layout.
if {$phase eq "parse"} {
    puts "metal-eco: $::env(ECO_EDITS) read, [llength $edits] edits"
    exit
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

if {$phase eq "finish"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $out/eco_spliced.def
} else {
    read_db $start/final.odb
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO_LAYERS, where set, bounds the touched nets' global routes, so that
# the masks above it stay as they are.
set eco_layers $route_layers
if {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne ""} {
    set eco_layers $::env(ECO_LAYERS)
}
set_routing_layers -signal [join $eco_layers -] -clock [join $clock_layers -]
if {$phase ne "finish"} {
    read_spef $start/final.spef
    if {$budgets_after_parasitics} {
        read_budgets
        read_spef $start/final.spef
    }
    check_parasitics
    report_scenes {func_slow func_fast shift_slow shift_fast} $out/eco_before.txt
}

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

if {$phase ne "finish"} {
    set slacks_before {}
    foreach probe $probes {
        lappend slacks_before [probe_slacks $probe]
    }
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

# DEF writes a locked cell as FIXED, which reads back as firm.
proc cell_state {inst} {
    set status [string map {LOCKED FIRM} [$inst getPlacementStatus]]
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $status
}

proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return - }
    set box [$wire getBBox]
    list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$phase eq "finish"} {
    source $out/eco_state.tcl
} else {
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    set wires_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set wires_before [$net getName] [wire_state $net] }
    }
    puts "metal-eco: [dict size $cells_before] cells and [dict size $wires_before] signal nets in $start/final.odb"
}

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
if {$phase eq "all"} { global_route -start_incremental }

if {$phase eq "finish"} { set edits_to_run {} } else { set edits_to_run $edits }
foreach edit $edits_to_run {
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
if {$phase ne "finish"} { set touched [lsort -unique $touched] }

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
if {$phase ne "finish"} {
    set rerouted 0
    set open_nets {}
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr rerouted
            lappend open_nets $name
        }
    }
    puts "metal-eco: [llength $edits] edits, [llength $touched] nets touched, $rerouted to route: [join $touched {, }]"
}

# The edit phase hands the open design to the held route, with what the
# finish phase judges it by: the start state, the probes' slack before
# and the cells and nets that keep their dont-touch mark.
if {$phase eq "edit"} {
    write_def $out/eco_open.def
    set handle [open $out/eco_open.txt w]
    puts $handle [join $open_nets "\n"]
    close $handle
    set handle [open $out/eco_touched.txt w]
    puts $handle [join $touched "\n"]
    close $handle
    set handle [open $out/eco_state.tcl w]
    foreach name {cells_before wires_before slacks_before touched rerouted} {
        puts $handle [list set $name [set $name]]
    }
    set kept_cells [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; $inst getName }]
    set kept_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; $net getName }]
    puts $handle [list set kept_cells $kept_cells]
    puts $handle [list set kept_nets $kept_nets]
    close $handle
    puts "metal-eco: edit phase, $rerouted open nets written to $out/eco_open.def"
    exit
}

if {$phase eq "all"} {
    global_route -end_incremental
    # The detailed router keeps the flow's layers, because below them it
    # would route every net with wire above its top layer anew. The
    # touched nets follow their guides, laid within eco_layers.
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
        -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1]
} else {
    foreach name $kept_cells { [$block findInst $name] setDoNotTouch 1 }
    foreach name $kept_nets { [$block findNet $name] setDoNotTouch 1 }
}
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

# A design read back from DEF encodes its wires anew, so after a held
# route the DEF comparison of the make target judges the wiring instead.
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $phase eq "finish"} continue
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

# Hand-off netlist, without fill, and the constraints of each mode
set fill_cells {}
foreach flavor $vt_flavors {
    foreach master $fill_masters { lappend fill_cells ${master}_ASAP7_75t_$flavor }
}
file mkdir $out/views
write_verilog -remove_cells $fill_cells $out/views/massasauga_tas.v
foreach mode {func shift} {
    write_sdc -mode $mode $out/views/massasauga_tas_$mode.sdc
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
if {$budgets_after_parasitics} {
    read_budgets
    read_spef $out/final.spef
}
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/final_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt

set handle [open $out/eco_pins.txt w]
puts $handle [format "%-64s %-11s %10s %10s" pin scene before_ps after_ps]
foreach probe $probes before $slacks_before {
    foreach {scene delay} $scene_checks old $before new [probe_slacks $probe] {
        puts $handle [format "%-64s %-11s %10s %10s" [join $probe /] $scene $old $new]
    }
}
close $handle

if {$phase eq "finish"} {
    puts "metal-eco: $rerouted nets rerouted in the held route, 0 cells added, removed, moved or resized"
} else {
    puts "metal-eco: $rerouted nets rerouted, [llength $changed] nets with new wires ([llength $others] beside the touched ones), 0 cells added, removed, moved or resized"
}
puts "metal-eco: $route_violations violations after detailed routing, $violations router check markers"
if {$route_violations || $violations} {
    error "metal-eco: the router left $route_violations violations and $violations check markers"
}
if {[file size $out/final_limits.rpt]} {
    error "metal-eco: slew, load or fanout limits broken, see $out/final_limits.rpt"
}
