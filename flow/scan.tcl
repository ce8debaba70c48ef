# ------------------------------------------------------------------
# scan.tcl   scan flop swap and chain stitching by location
# ------------------------------------------------------------------

# The router's own scan insertion adds no lockup latches, so flops are
# swapped and chains stitched through the database. SDFHx has QN only,
# so each chain inverts at every flop. Synchronizer first stages keep
# their plain flops and stay off the chains: a chain through one would
# carry its unsettled output on to the next scan cell.

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

proc swap_scan_flops {block flop_map held_out} {
    set library [[$block getDataBase] getLibs]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} { error "scan: no scan_en net" }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> kind flavor]} continue
        if {[regexp -- $held_out [$inst getName]]} {
            incr kept
            continue
        }
        if {![dict exists $flop_map $kind]} { error "scan: no scan twin for $name" }
        set twin_name "[dict get $flop_map $kind]_ASAP7_75t_$flavor"
        set twin [[$block getDataBase] findMaster $twin_name]
        if {$twin eq "NULL"} { error "scan: master $twin_name not found" }

        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
        }
        set inst_name [$inst getName]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {$group ne "NULL"} { $group addInst $scan }
        incr swapped
    }
    if {$kept == 0} { error "scan: no flop matches the held-out pattern $held_out" }
    puts "scan: $swapped flops swapped to scan flops, $kept synchronizer first stages kept without scan"
    return $swapped
}

# ------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------

# The port that clocks a register, traced back through clock gates
# and buffers, which are the only cells on clock nets before the tree.
proc clock_root {inst} {
    set term [clock_pin $inst]
    while {$term ne "NULL"} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set term [clock_pin $cell]
        if {$term eq "NULL"} { set term [$cell findITerm A] }
    }
    return ""
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
    return NULL
}

# A flop is taken for a synchronizer's first stage when its data comes,
# through buffers and inverters at most, from a register of another
# clock or from an input port.
proc first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return 1 }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [$driver getMaster]
        if {[$master isSequential]} { return [expr {[clock_root $driver] ne $root}] }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# A net that nothing reads any more goes, with the tie cells and
# port buffers that drove scan_out a constant.
proc release_constant {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} return
        lappend drivers [$term getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} { error "scan: scan_out driven by [$inst getName]" }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        release_constant $input
    }
}

# A chain starts and ends on a flop of the home clock, never ends on a
# synchronizer's first stage, and changes clock only to or from the
# home clock, so the crossings that the chains make are always the
# same few. A home flop moves forward where that needs one.
proc arrange_band {band home} {
    set first [lsearch -index 1 -exact $band $home]
    if {$first < 0} { error "scan: a chain without a $home flop" }
    set band [linsert [lreplace $band $first $first] 0 [lindex $band $first]]

    for {set last [expr {[llength $band] - 1}]} {$last > 0} {incr last -1} {
        if {[lindex $band $last 1] eq $home && ![lindex $band $last 4]} break
    }
    set band [concat [lreplace $band $last $last] [list [lindex $band $last]]]

    for {set at 1} {$at < [llength $band] - 1} {incr at} {
        set root [lindex $band $at 1]
        set before [lindex $band $at-1 1]
        if {$root eq $before || $root eq $home || $before eq $home} continue
        set next [lsearch -start $at -index 1 -exact $band $home]
        set band [linsert [lreplace $band $next $next] $at [lindex $band $next]]
    }
    return $band
}

# Flops are cut into equal horizontal bands, one chain each, and each
# chain runs west to east from scan_in to scan_out. A lockup latch on
# the launching clock sits wherever a chain changes clock.
proc stitch_scan_chains {block count lockup_name home} {
    set lockup_master [[$block getDataBase] findMaster $lockup_name]
    if {$lockup_master eq "NULL"} { error "scan: master $lockup_name not found" }

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        set root [clock_root $inst]
        if {$root eq ""} { error "scan: [$inst getName] has no clock port" }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $root $x $y [first_stage $inst $root]]
    }
    set total [llength $flops]
    if {$total < $count} { error "scan: $total scan flops for $count chains" }

    set flops [lsort -integer -index 3 $flops]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count)}]
        set band [lsort -integer -index 2 [lrange $flops $start [expr {$start + $size - 1}]]]
        incr start $size

        set band [arrange_band $band $home]
        lappend chains $band
    }

    set lockups 0
    set fresh 0
    set chain 0
    set lengths {}
    foreach band $chains {
        set source [$block findNet "scan_in\[$chain\]"]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in_net_$chain"]
            [$block findBTerm "scan_in\[$chain\]"] connect $source
        }
        set previous_root ""
        set previous_inst ""
        foreach flop $band {
            lassign $flop inst root x y
            if {$previous_root ne "" && $root ne $previous_root} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set latched [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
                [$latch findITerm Q] connect $latched
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
                set source $latched
                incr lockups
            }
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "scan_net_[incr fresh]"]
                [$inst findITerm QN] connect $source
            }
            set previous_root $root
            set previous_inst $inst
        }

        # The chain output replaces whatever the RTL tied to scan_out.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            release_constant $old
        }
        set driven [lindex [$source getBTerms] 0]
        if {$driven ne ""} {
            set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $source
            set source [odb::dbNet_create $block "scan_out_net_$chain"]
            [$buffer findITerm Y] connect $source
        }
        $port connect $source
        lappend lengths [llength $band]
        incr chain
    }
    puts "scan: $total flops in $count chains of [lsort -unique -integer $lengths] flops, $lockups lockup latches"
    return [list $lengths $lockups]
}

# ------------------------------------------------------------------
# Order by clock net
# ------------------------------------------------------------------

# The scan cell or lockup latch that a chain net feeds, through the
# buffers and inverter pairs that repair put on it, or the scan_out
# port at its end.
proc scan_successor {net} {
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {!$inverted && $pin eq "SI"} { return [list flop $inst] }
            if {!$inverted && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return [list latch $inst] }
            if {[regexp {^(BUF|INV)} $master kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {$inverted ^ ($kind eq "INV")}]] }
            }
        }
        if {!$inverted} {
            foreach term [$net getBTerms] {
                if {[string match scan_out* [$term getName]]} { return [list port $term] }
            }
        }
    }
    error "scan: the chain stops at net [$net getName]"
}

proc scan_output_net {kind inst} {
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    if {$net eq "NULL"} { error "scan: [$inst getName] drives no net" }
    return $net
}

# A link between flops on one clock net has no skew to cover, and a
# link across nets may need hold buffers. Once the tree is built, the
# flops between each chain's clock changes are grouped by clock net,
# the groups in order of their mean x, so the chain still runs west to
# east. The first and last flop of each run stay, and with them every
# lockup latch and port connection.
proc order_chains_by_clock_net {block count} {
    set changed 0
    set crossings_before 0
    set crossings_after 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set runs {}
        set run {}
        while 1 {
            lassign [scan_successor $net] kind inst
            if {$kind ne "flop"} {
                if {[llength $run]} { lappend runs $run }
                set run {}
                if {$kind eq "port"} break
            } else {
                lappend run $inst
            }
            set net [scan_output_net $kind $inst]
        }

        foreach run $runs {
            set previous ""
            foreach inst $run {
                set clock_net [[[clock_pin $inst] getNet] getName]
                if {$previous ne "" && $clock_net ne $previous} { incr crossings_before }
                set previous $clock_net
            }
            if {[llength $run] < 4} continue

            set sums {}
            set members {}
            foreach inst [lrange $run 1 end-1] {
                set clock_net [[[clock_pin $inst] getNet] getName]
                lassign [$inst getLocation] x y
                dict lappend members $clock_net [list $inst $x]
                dict incr sums $clock_net $x
            }
            set groups {}
            dict for {clock_net list} $members {
                lappend groups [list $clock_net [expr {double([dict get $sums $clock_net]) / [llength $list]}]]
            }
            set order [list [lindex $run 0]]
            foreach group [lsort -real -index 1 [lsort -index 0 $groups]] {
                foreach member [lsort -integer -index 1 [dict get $members [lindex $group 0]]] {
                    lappend order [lindex $member 0]
                }
            }
            lappend order [lindex $run end]

            for {set at 1} {$at < [llength $order]} {incr at} {
                set inst [lindex $order $at]
                set source [scan_output_net flop [lindex $order $at-1]]
                set si [$inst findITerm SI]
                if {[$si getNet] eq $source} continue
                set old [$si getNet]
                $si disconnect
                $si connect $source
                release_unloaded $old
                incr changed
            }
            set previous ""
            foreach inst $order {
                set clock_net [[[clock_pin $inst] getNet] getName]
                if {$previous ne "" && $clock_net ne $previous} { incr crossings_after }
                set previous $clock_net
            }
        }
    }
    puts "scan: $changed links moved, clock net changes along the chains $crossings_before before, $crossings_after after"
}

# A buffer or inverter that fed only a moved scan input goes with its
# net.
proc release_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
        set driver [$term getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { release_unloaded $input }
}
