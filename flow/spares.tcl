# ------------------------------------------------------------------
# spares.tcl   spare cell islands after global placement
# ------------------------------------------------------------------

# Sourced by place.tcl with the unit regions captured in region_boxes
# before they were released, and after the scan chains are stitched,
# so that no spare flop joins a chain.

set dbu  [$block getDefUnits]
set core [$block getCoreArea]
set tie_master [[$block getDataBase] findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "spares: tie master $spare_tie not found" }

proc um_of {value} { expr {double($value) / $::dbu} }

# ------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------

# Macros with their halo, hard and soft blockages, taps and earlier
# islands: no island cell may sit on any of them.
set obstacles {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *DFF* $name] && ![string match SDF* $name]} continue
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] $x $y]
}

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

# Rows are cut around the macros, so each height may hold several
# segments.
set levels {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend segments $y [list [$box xMin] [$box xMax] [$row getOrient]]
    if {$y ni $levels} { lappend levels $y }
}
set levels [lsort -integer $levels]

# The orientation of the segment at a height that holds x0 to x1, or
# an empty string.
proc segment_orient {y x0 x1} {
    foreach segment [dict get $::segments $y] {
        lassign $segment sx0 sx1 orient
        if {$x0 >= $sx0 && $x1 <= $sx1} { return $orient }
    }
    return ""
}
set row_height [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set island_search [expr {round($spare_search * $dbu)}]

# ------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------

# Each island is a short stack of rows holding its cells west to east.
# The flops hang on their domain clock with D, SI and SE tied low, and
# the clock gate has every input tied low, its clock included. Neither
# joins a scan chain, since the chains are stitched before the islands.
proc island_cells {kinds} {
    set cells {}
    foreach {kind master count} $kinds {
        set handle [[$::block getDataBase] findMaster $master]
        if {$handle eq "NULL"} { error "spares: master $master of kind $kind not found" }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind $handle $index]
        }
    }
    return $cells
}

# The lower left corner of a free stack of island_rows rows, as near
# the point as the search distance allows.
proc island_site {x y width} {
    set reach [expr {$::island_search + $width}]
    set near {}
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 < $x - $reach || $bx0 > $x + $reach || $by1 < $y - $reach || $by0 > $y + $reach} continue
        lappend near $box
    }
    set best {}
    set best_distance 1e18
    set origin [[$::block getCoreArea] xMin]
    set count [llength $::levels]
    for {set first 0} {$first + $::island_rows <= $count} {incr first} {
        set bottom [lindex $::levels $first]
        set top [expr {$bottom + $::island_rows * $::row_height}]
        set dy [expr {abs(($bottom + $top) / 2 - $y)}]
        if {$dy > $::island_search || $dy >= $best_distance} continue
        for {set step 0} {$step + $dy < $best_distance && $step <= $::island_search} {incr step $::site} {
            set found 0
            foreach sign {1 -1} {
                set x0 [expr {$x - $width / 2 + $sign * $step}]
                set x0 [expr {$origin + (($x0 - $origin) / $::site) * $::site}]
                set x1 [expr {$x0 + $width}]
                set rows_free 1
                foreach level [lrange $::levels $first [expr {$first + $::island_rows - 1}]] {
                    if {[segment_orient $level $x0 $x1] eq ""} { set rows_free 0; break }
                }
                if {!$rows_free} continue
                set free 1
                foreach box $near {
                    lassign $box bx0 by0 bx1 by1
                    if {$x0 < $bx1 && $x1 > $bx0 && $bottom < $by1 && $top > $by0} { set free 0; break }
                }
                if {!$free} continue
                set best [list $x0 $first]
                set best_distance [expr {$step + $dy}]
                set found 1
                break
            }
            if {$found} break
        }
    }
    return $best
}

set spare_count 0
set tie_count 0
set placed_islands {}

# Next-fit rows of width total / rows plus the widest cell always hold
# every cell in island_rows rows.
# Targets are tried in turn, each within spare_search of its point.
proc build_island {name kinds targets clock} {
    set cells [island_cells $kinds]
    set total 0
    set widest 0
    set inputs 0
    foreach cell $cells {
        set master [lindex $cell 1]
        incr total [$master getWidth]
        set widest [expr {max($widest, [$master getWidth])}]
        foreach term [$master getMTerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} { incr inputs }
        }
        if {[string match SDF* [$master getName]]} { incr inputs -1 }
    }
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    incr total [expr {$ties * [$::tie_master getWidth]}]
    set width [expr {$total / $::island_rows + $widest}]
    set width [expr {(($width + $::site - 1) / $::site) * $::site}]

    set corner {}
    foreach target $targets {
        set corner [island_site {*}$target $width]
        if {[llength $corner]} break
    }
    if {![llength $corner]} { error "spares: no room for island $name near any of its targets" }
    lassign $corner x0 first

    # Ties first, then the cells in plan order
    set placed {}
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $::block $::tie_master ${name}_tie_$index]
        set net [odb::dbNet_create $::block ${name}_tie_net_$index]
        [$tie findITerm L] connect $net
        lappend placed $tie
        lappend tie_nets $net
        incr ::tie_count
    }
    foreach cell $cells {
        lassign $cell kind master index
        lappend placed [odb::dbInst_create $::block $master ${name}_${kind}_$index]
        incr ::spare_count
    }

    set row $first
    set cursor $x0
    foreach inst $placed {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor + $cell_width > $x0 + $width} {
            incr row
            set cursor $x0
        }
        if {$row >= $first + $::island_rows} { error "spares: island $name does not fit its rows" }
        set y [lindex $::levels $row]
        $inst setOrient [segment_orient $y $x0 [expr {$x0 + $width}]]
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        incr cursor $cell_width
    }

    # Flops hang on their domain's clock, every other input is tied, and
    # each tie drives at most spare_tie_fanout pins.
    set clock_net [[$::block findBTerm $clock] getNet]
    set slot 0
    foreach inst [lrange $placed $ties end] {
        set flop [string match SDF* [[$inst getMaster] getName]]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {$flop && [$mterm getName] eq "CLK"} {
                $term connect $clock_net
                continue
            }
            $term connect [lindex $tie_nets [expr {$slot / $::spare_tie_fanout}]]
            incr slot
        }
    }

    # The tree builder stops on a kept flop, so flops are kept only once
    # the trees stand.
    foreach inst $placed {
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }

    set bottom [lindex $::levels $first]
    lappend ::obstacles [list $x0 $bottom [expr {$x0 + $width}] [expr {$bottom + $::island_rows * $::row_height}]]
    lappend ::placed_islands [list $name [um_of $x0] [um_of $bottom] [um_of $width]]
}

# ------------------------------------------------------------------
# Unit region islands
# ------------------------------------------------------------------

# The register nearest a point, as a target.
proc nearest_register {members x y} {
    lrange [lindex [lsort -real -index 0 [lmap member $members {
        list [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}] {*}[lrange $member 1 2]
    }]] 0] 1 2
}

# Each unit region is cut into tiles of at most spare_pitch on a side,
# and every tile that holds a register gets an island on core_clk at
# its centre. Where a macro or the routing band of the gate lists
# covers the centre, the island goes to the register nearest it.
set pitch [expr {round($spare_pitch * $dbu)}]
foreach {region box} $region_boxes {
    lassign $box rx0 ry0 rx1 ry1
    set columns [expr {int(ceil(double($rx1 - $rx0) / $pitch))}]
    set lines   [expr {int(ceil(double($ry1 - $ry0) / $pitch))}]
    set tile_x [expr {($rx1 - $rx0) / $columns}]
    set tile_y [expr {($ry1 - $ry0) / $lines}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set tx0 [expr {$rx0 + $column * $tile_x}]
            set ty0 [expr {$ry0 + $line * $tile_y}]
            set members {}
            foreach register $registers {
                lassign $register - x y
                if {$x >= $tx0 && $x < $tx0 + $tile_x && $y >= $ty0 && $y < $ty0 + $tile_y} { lappend members $register }
            }
            if {![llength $members]} continue
            set cx [expr {$tx0 + $tile_x / 2}]
            set cy [expr {$ty0 + $tile_y / 2}]
            build_island spare_${region}_${column}_$line $spare_kinds \
                [list [list $cx $cy] [nearest_register $members $cx $cy]] core_clk
        }
    }
}

# ------------------------------------------------------------------
# Domain islands
# ------------------------------------------------------------------

# The ring node's input and output stages lie outside every unit
# region, and the time base sits among the core registers of its
# region. The registers of each domain clock on each side of the core
# are cut into bands of at most spare_pitch in height, and each band
# gets an island of the domain's kinds at the middle of its registers.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {domain clock side} $spare_domains {
    set members {}
    foreach register $registers {
        lassign $register name x y
        if {($side eq "west" && $x >= $middle) || ($side eq "east" && $x < $middle)} continue
        if {[clock_root [$block findInst $name]] ne $clock} continue
        lappend members $register
    }
    if {![llength $members]} { error "spares: no $clock register on the $side side" }
    set ys [lmap member $members { lindex $member 2 }]
    set low [tcl::mathfunc::min {*}$ys]
    set bands [expr {max(1, int(ceil(double([tcl::mathfunc::max {*}$ys] - $low) / $pitch)))}]
    set band_height [expr {([tcl::mathfunc::max {*}$ys] - $low) / $bands + 1}]
    for {set band 0} {$band < $bands} {incr band} {
        set inside {}
        foreach member $members {
            if {([lindex $member 2] - $low) / $band_height == $band} { lappend inside $member }
        }
        if {![llength $inside]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap member $inside { lindex $member 1 }]] / [llength $inside]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $inside { lindex $member 2 }]] / [llength $inside]}]
        # Where most of a band's registers crowd at one end, the mean can
        # leave the far end beyond reach, so the settings may ask for the
        # middle of the band's span instead.
        if {[info exists spare_domain_middle] && $spare_domain_middle eq "span"} {
            set ys [lmap member $inside { lindex $member 2 }]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        }
        build_island spare_${domain}_$band $spare_domain_kinds \
            [list [list $x $y] [nearest_register $inside $x $y]] $clock
    }
}

puts [format "spares: %d islands, %d spare cells, %d ties" [llength $placed_islands] $spare_count $tie_count]
set handle [open $out/4_spares_islands.txt w]
puts $handle [format "%-24s %9s %9s %9s" island x_um y_um width_um]
foreach island $placed_islands {
    puts $handle [format "%-24s %9.3f %9.3f %9.3f" {*}$island]
}
close $handle
