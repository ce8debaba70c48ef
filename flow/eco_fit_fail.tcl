# ------------------------------------------------------------------
# eco_fit_fail.tcl   release 1.1 FIT_FAIL cause on the 1.0 layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set start $::env(ECO_START)
set out   $::env(FLOW_OUT)

read_db $start/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
read_spef $start/final.spef
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/eco_before.txt

# ------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------

# Flops by their RTL register name, without the escapes and the
# synthesis suffix.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set cut [string first {$_} $name]
    if {$cut > 0} { dict set registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name in the start layout" }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Every copy of a register's value that repair buffers and inverters
# made, as {net inverted}, starting at the flop's QN. Hold buffers are
# left out, so that no new path starts behind a delay cell.
proc copies {inst} {
    set found {}
    set pending [list [list [pin_net $inst QN] 1]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        lappend found [list $net $inverted]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set cell [$term getInst]
            if {[string match hold* [$cell getName]]} continue
            if {![regexp {^(BUF|INV)} [[$cell getMaster] getName] kind]} continue
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending [list $output [expr {$inverted ^ ($kind eq "INV")}]] }
        }
    }
    return $found
}

# Distance from a point to the nearest pin of a net, in um.
proc net_distance {net x y} {
    set best 1e9
    foreach term [$net getITerms] {
        lassign [location [$term getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

set new_cells {}
set new_nets  {}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists already" }
    $net setSigType SIGNAL
    lappend ::new_nets $net
    return $net
}

# A new cell, its pins given as {pin net ...}, placed at x y in um
# until legalization.
proc add_cell {name master x y pins} {
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists already" }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# A gate and its new output net. Cell and net names must differ, since
# a netlist gives both one name space.
proc gate {name master x y pins} {
    set net [add_net eco_$name]
    add_cell eco_${name}_gate $master $x $y [concat $pins [list Y $net]]
    return $net
}

# A register's value (inverted 0) or its complement (inverted 1) near
# x y: the nearest copy of that polarity, or an inverter on the
# nearest copy of the other.
proc signal {name inverted x y} {
    set best {}
    set best_other {}
    foreach copy [copies [register $name]] {
        lassign $copy net polarity
        set distance [net_distance $net $x $y]
        if {$polarity == $inverted} {
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
        } elseif {$best_other eq "" || $distance < [lindex $best_other 1]} {
            set best_other [list $net $distance]
        }
    }
    if {$best ne ""} { return [lindex $best 0] }
    set label [string map {. _ [ _ ] {}} $name]
    return [gate ${label}_[expr {$inverted ? "n" : "p"}] INVx1_ASAP7_75t_R $x $y [list A [lindex $best_other 0]]]
}

# The input pin that takes the chain on from a flop's QN: the next scan
# input, a hold buffer of the link, a lockup latch or the scan_out port.
proc chain_link {inst} {
    set net [pin_net $inst QN]
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} { lappend found $term }
        if {$pin eq "D" && [string match scan_lockup_* [$cell getName]]} { lappend found $term }
        if {[string match hold* [$cell getName]]} {
            lassign [scan_successor [[$cell findITerm Y] getNet]] kind next
            lappend found $term
        }
    }
    if {[llength $found] == 0} { error "eco: no chain link after [$inst getName]" }
    if {[llength $found] > 1} { error "eco: [llength $found] chain links after [$inst getName]" }
    return [lindex $found 0]
}

# Chains as they stand, traced from each scan input: the chain of every
# scan flop and the length of each chain.
proc trace_chains {} {
    set ::chain_of [dict create]
    set ::chain_lengths {}
    set latches 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set port [$::block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { error "eco: no port scan_in\[$chain\]" }
        set flops 0
        lassign [scan_successor [$port getNet]] kind element
        while {$kind ne "port"} {
            if {$kind eq "flop"} {
                incr flops
                dict set ::chain_of [$element getName] $chain
            } else {
                incr latches
            }
            lassign [scan_successor [scan_output_net $kind $element]] kind element
        }
        lappend ::chain_lengths $flops
    }
    return $latches
}

# The flop after which a new flop joins the chains: one on the same
# clock net, so that no lockup latch is needed, in the shortest chain,
# and the nearest of those.
proc chain_predecessor {neighbour} {
    lassign [location $neighbour] x y
    set best {}
    foreach term [[pin_net $neighbour CLK] getITerms] {
        set inst [$term getInst]
        if {![dict exists $::chain_of [$inst getName]]} continue
        set chain [dict get $::chain_of [$inst getName]]
        lassign [location $inst] ix iy
        set key [list [lindex $::chain_lengths $chain] [expr {abs($ix - $x) + abs($iy - $y)}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
            set best [concat $key [list $inst $chain]]
        }
    }
    if {$best eq ""} { error "eco: no scan flop on the clock net of [$neighbour getName]" }
    lassign $best length distance inst chain
    lset ::chain_lengths $chain [expr {$length + 1}]
    return $inst
}

# A new flop of the neighbour's master on the neighbour's clock net and
# scan enable, named as the neighbour with bit 3 for bit 2.
proc add_flop {neighbour_name d_net} {
    set neighbour [register $neighbour_name]
    set name [regsub {2(\\?\])} [$neighbour getName] {3\1}]
    lassign [location $neighbour] x y
    set previous [chain_predecessor $neighbour]
    set link [chain_link $previous]
    set output [add_net [string map {\\ {}} [string range $name 0 [expr {[string first {$_} $name] - 1}]]]_n]
    set flop [add_cell $name [[$neighbour getMaster] getName] $x $y \
        [list D $d_net CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] SI [pin_net $previous QN] QN $output]]
    $link disconnect
    $link connect $output
    puts "eco: [$flop getName] on clock net [[pin_net $neighbour CLK] getName], chain [dict get $::chain_of [$previous getName]] after [$previous getName]"
    return $flop
}

# A register's D input becomes its 1.0 function OR a new term.
proc or_into_d {name term x y} {
    set inst [register $name]
    set old [pin_net $inst D]
    set label [string map {. _ [ _ ] {}} $name]
    set net [gate ${label}_d OR2x2_ASAP7_75t_R $x $y [list A $old B $term]]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $net
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

# Every standing cell is locked, so that only new cells move. Fillers
# that give way later drop out of the list.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
}
set start_latches [trace_chains]
puts "eco: start chains of [lsort -integer -unique $chain_lengths] flops, $start_latches lockup latches"

# Pins of each routed net, to find the wires that the ECO makes stale.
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

global_route -start_incremental

# ------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------

lassign [location [register {u_regfile.cause[2]}]] cx cy
lassign [location [register u_regfile.event_pending]] px py
lassign [location [register {u_regfile.read_data[3]}]] rx ry

# commit, its complement, and the clear of bit 3
set swap_none [gate swap_write_none AND3x1_ASAP7_75t_R $cx $cy [list \
    A [signal u_regfile.write_swap_low 1 $cx $cy] \
    B [signal u_regfile.write_swap_high 1 $cx $cy] \
    C [signal u_regfile.write_swap_ctrl 1 $cx $cy]]]
set swap_busy [gate swap_busy NOR2x1_ASAP7_75t_R $cx $cy [list \
    A [signal u_schedule.u_gate_control.swap_armed 1 $cx $cy] B $swap_none]]
set commit_n [gate commit_n OR2x2_ASAP7_75t_R $cx $cy [list \
    A [signal u_regfile.stage_execute 1 $cx $cy] B $swap_busy]]
set clear3 [gate clear3 NOR3x1_ASAP7_75t_R $cx $cy [list \
    A $commit_n B [signal u_regfile.write_cause 1 $cx $cy] C [signal {u_regfile.access_data[3]} 1 $cx $cy]]]

set reset_n   [signal u_regfile.reset 1 $cx $cy]
set fit_fail  [signal u_issue_path.u_issue.fit_fail_valid 0 $cx $cy]
set data3_n   [signal {u_regfile.access_data[3]} 1 $cx $cy]

# cause[3]: set by a failed fit, kept unless cleared, 0 in reset. The
# flops come first with their D nets open, so that the logic can take
# their outputs.
set cause3_d   [add_net eco_cause3_d]
set enable3_d  [add_net eco_cause_enable3_d]
set event3_d   [add_net eco_event_causes3_d]
set cause3     [add_flop {u_regfile.cause[2]} $cause3_d]
set enable3    [add_flop {u_regfile.cause_enable[2]} $enable3_d]
set event3     [add_flop {u_regfile.event_causes[2]} $event3_d]
set cause3_n   [pin_net $cause3 QN]
set enable3_n  [pin_net $enable3 QN]
set event3_n   [pin_net $event3 QN]

set cause3_kept [gate cause3_kept NOR2x1_ASAP7_75t_R $cx $cy [list A $cause3_n B $clear3]]
add_cell eco_cause3_next OA21x2_ASAP7_75t_R $cx $cy [list A1 $fit_fail A2 $cause3_kept B $reset_n Y $cause3_d]

# cause_enable[3]: written by a committed CAUSE_EN write, 0 in reset
set enable_write [gate enable_write NOR2x1_ASAP7_75t_R $cx $cy [list \
    A $commit_n B [signal u_regfile.write_cause_enable 1 $cx $cy]]]
set enable_write_n [gate enable_write_n INVx1_ASAP7_75t_R $cx $cy [list A $enable_write]]
set enable3_kept [gate enable3_kept AOI22x1_ASAP7_75t_R $cx $cy [list \
    A1 $enable_write A2 $data3_n B1 $enable_write_n B2 $enable3_n]]
add_cell eco_cause_enable3_next AND2x2_ASAP7_75t_R $cx $cy [list A $enable3_kept B $reset_n Y $enable3_d]

# event_causes[3] and its copy in the ring node, in place of the tie
add_cell eco_event_causes3_next NOR2x1_ASAP7_75t_R $cx $cy [list A $cause3_n B $enable3_n Y $event3_d]
set ring_event [register {u_ring_node.event_data[3]}]
lassign [location $ring_event] ex ey
set event3_p [gate event_causes3_p INVx1_ASAP7_75t_R $ex $ey [list A $event3_n]]
[$ring_event findITerm D] disconnect
[$ring_event findITerm D] connect $event3_p

# event_pending: bit 3 newly set and enabled, or set and enabled while
# the ring is down
set enable3_p [gate cause_enable3_p INVx1_ASAP7_75t_R $px $py [list A $enable3_n]]
set cause3_new [gate cause3_new OR2x2_ASAP7_75t_R $px $py [list A $cause3_n B $clear3]]
set rise3 [gate cause3_rise AND3x1_ASAP7_75t_R $px $py [list A $fit_fail B $enable3_p C $cause3_new]]
set hold_clear [gate ring_hold_clear AND3x1_ASAP7_75t_R $px $py [list \
    A [signal {u_regfile.ring_hold[0]} 1 $px $py] \
    B [signal {u_regfile.ring_hold[1]} 1 $px $py] \
    C [signal {u_regfile.ring_hold[2]} 1 $px $py]]]
set ring_down [gate ring_down NAND3x1_ASAP7_75t_R $px $py [list \
    A $hold_clear B [signal {u_regfile.ring_hold[3]} 1 $px $py] \
    C [signal u_regfile.u_sync_ring_reset.q 1 $px $py]]]
set pending3 [gate pending3 AO21x1_ASAP7_75t_R $px $py [list A1 $ring_down A2 $event3_d B $rise3]]
set pending3_live [gate pending3_live AND2x2_ASAP7_75t_R $px $py [list A $pending3 B $reset_n]]
or_into_d u_regfile.event_pending $pending3_live $px $py

# read_data[3]: CAUSE at address 3 and CAUSE_EN at address 4
set address_high [gate address_high_set NAND3x1_ASAP7_75t_R $rx $ry [list \
    A [signal {u_regfile.access_address[5]} 1 $rx $ry] \
    B [signal {u_regfile.access_address[4]} 1 $rx $ry] \
    C [signal {u_regfile.access_address[3]} 1 $rx $ry]]]
set read_low [gate read_global_low NOR2x1_ASAP7_75t_R $rx $ry [list \
    A $address_high B [signal u_regfile.read_global 1 $rx $ry]]]
set address_1_n [signal {u_regfile.access_address[1]} 1 $rx $ry]
set address_0_n [signal {u_regfile.access_address[0]} 1 $rx $ry]
set low_11 [gate address_low_11 NOR2x1_ASAP7_75t_R $rx $ry [list A $address_1_n B $address_0_n]]
set low_00 [gate address_low_00 AND2x2_ASAP7_75t_R $rx $ry [list A $address_1_n B $address_0_n]]
set read_cause [gate read_cause AND3x1_ASAP7_75t_R $rx $ry [list \
    A $read_low B [signal {u_regfile.access_address[2]} 1 $rx $ry] C $low_11]]
set read_enable [gate read_cause_enable AND3x1_ASAP7_75t_R $rx $ry [list \
    A $read_low B [signal {u_regfile.access_address[2]} 0 $rx $ry] C $low_00]]
set cause3_p [gate cause3_p INVx1_ASAP7_75t_R $rx $ry [list A $cause3_n]]
set read3 [gate read3 AO22x1_ASAP7_75t_R $rx $ry [list A1 $read_cause A2 $cause3_p B1 $read_enable B2 $enable3_p]]
or_into_d {u_regfile.read_data[3]} $read3 $rx $ry

global_connect
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added for the change"

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

# Each new cell starts at the centre of the cells it connects to.
# Filler cells around it give way, and the legalizer takes it to the
# nearest free site.
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [location [$other getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

set fill_window 3.0
set removed_fill 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [location $inst] fx fy
    foreach cell $new_cells {
        lassign [location $cell] cx cy
        if {abs($fx - $cx) <= $fill_window && abs($fy - $cy) <= $fill_window} {
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
puts "eco: $removed_fill filler cells removed around the new cells"
detailed_placement
check_placement -verbose

# Repair may touch only the new cells and nets: every standing cell and
# net is held, and let go again afterwards.
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch] || [lsearch -exact $new_cells $object] >= 0 || [lsearch -exact $new_nets $object] >= 0} continue
    $object setDoNotTouch 1
    lappend held $object
}
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -skip_last_gasp
# New paths get the routing stage's hold margin, not the smaller one of
# the 1.0 ECO stage, so that they end no nearer to zero than the rest.
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement
foreach object $held {
    $object setDoNotTouch 0
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by repair"

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# A wire whose net has gained, lost or moved a pin goes, and is routed
# again with the new nets.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        if {[dict exists $standing $name] && [dict get $standing $name] eq [net_pins $net]} continue
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr rerouted }
}
puts "eco: $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1]
set handle [open $out/eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $handle]] violations after detailed routing"
close $handle

# ------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------

set fill_cells {}
foreach flavor $vt_flavors {
    foreach master $fill_masters { lappend fill_cells ${master}_ASAP7_75t_$flavor }
}
filler_placement $fill_cells
global_connect

check_placement -verbose
check_macros $block
check_supplies $block
drt::check_drc -output_file $out/final_drc.rpt
set handle [open $out/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

# Chains as the ECO leaves them
set latches [trace_chains]
puts "scan: [tcl::mathop::+ {*}$chain_lengths] flops in [llength $chain_lengths] chains of [lsort -integer -unique $chain_lengths] flops, $latches lockup latches"

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db  $out/final.odb
write_def $out/final.def

file mkdir $out/views
write_verilog -remove_cells $fill_cells $out/views/massasauga_tas.v
foreach mode {func shift} {
    write_sdc -mode $mode $out/views/massasauga_tas_$mode.sdc
}
write_abstract_lef -bloat_occupied_layers $out/views/massasauga_tas.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/final_slack.txt
foreach scene {func_slow shift_slow} {
    report_checks -scene $scene -path_delay max -group_path_count 5 -fields {capacitance slew fanout} \
        > $out/final_${scene}_setup.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -scene $scene -path_delay min -group_path_count 5 > $out/final_${scene}_hold.rpt
}

# Worst path into each new or rewired register input, in both modes
set endpoints {}
foreach inst [concat [lrange $new_cells 0 end] [list [register u_regfile.event_pending] \
        [register {u_regfile.read_data[3]}] [register {u_ring_node.event_data[3]}]]] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    foreach pin {D SI} { lappend endpoints [$inst getName]/$pin }
}
file delete $out/eco_new_paths.rpt
foreach endpoint $endpoints {
    foreach {scene delay} {func_slow max func_fast min shift_slow max shift_fast min} {
        report_checks -scene $scene -path_delay $delay -to $endpoint >> $out/eco_new_paths.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_skew $block {core_clk rr_clk tb_clk} $skew_groups {func_slow func_fast} $out/final_skew.txt
report_cell_share $block $out/final_cells.txt
report_design_area
puts "eco: $rerouted nets rerouted, [llength $new_cells] cells added for the change"
puts "final: $violations router check markers"
