# ------------------------------------------------------------------
# place.tcl   global placement, scan chains and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $::env(FLOW_OUT)

read_db $out/3_pdn.odb
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------
# Routing band
# ------------------------------------------------------------------

# A blockage from the core edge up to the halo of the crossing macros
# keeps their rows empty. It is soft because the taps stand in those
# rows, and a hard one fails the placement check on them.
set west  1e12
set east  -1e12
set floor 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pattern $crossing_macros {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set west  [expr {min($west, [$box xMin])}]
        set east  [expr {max($east, [$box xMax])}]
        set floor [expr {min($floor, [$box yMin])}]
    }
}
if {$east < $west} { error "place: no macro matches $crossing_macros" }
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set band [odb::dbBlockage_create $block [expr {$west - $halo}] [[$block getCoreArea] yMin] [expr {$east + $halo}] \
    [expr {$floor - $halo}]]
$band setSoft

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed 1

# The placer closes a region to every cell outside it, repair and
# clock buffers included, so the unit regions fence this first pass
# alone and are then released with the cells where they stand.
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

stitch_scan_chains $block $scan_chains $lockup_cell $scan_home_clock

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

if {[llength $spare_kinds]} {
    source [file join [file dirname [info script]] spares.tcl]
    write_db $out/4_1_spares.odb
}

global_placement -timing_driven -incremental -density $place_density -random_seed 1

# Where the settings name a distance, a register behind a scheduled
# clock gate that the spreading left farther than that from the median
# of the gate's registers goes back to the median, and the legalizer
# finds it a site there. In the first 1.5 placement two capture
# registers of entry gate 1 went 110 um west of the other 264, and the
# tree behind the gate, built out to them, came 15 ps later than that
# of entry gate 0 (the skew schedule, section 10.3).
if {[info exists gate_stray_um]} {
    source [file join [file dirname [info script]] skew.tcl]
    set dbu [$block getDefUnits]
    set limit [expr {round($gate_stray_um * $dbu)}]
    set moved 0
    foreach {group offsets patterns} $skew_groups {
        foreach gate [group_members $block $patterns] {
            if {[$gate findITerm GCLK] eq "NULL" || [macro_gate $gate]} continue
            set registers [gated_registers $gate]
            set xs [lsort -integer [lmap inst $registers { lindex [$inst getLocation] 0 }]]
            set ys [lsort -integer [lmap inst $registers { lindex [$inst getLocation] 1 }]]
            set middle [expr {[llength $registers] / 2}]
            set x [lindex $xs $middle]
            set y [lindex $ys $middle]
            foreach inst $registers {
                lassign [$inst getLocation] rx ry
                if {abs($rx - $x) + abs($ry - $y) <= $limit} continue
                puts [format "place: %s moved from (%.1f %.1f) to its gate's registers at (%.1f %.1f) um" \
                    [$inst getName] [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    puts "place: $moved registers of scheduled clock gates moved back"
}

# ------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------

# Every port that switches meets a buffer of its own.
buffer_ports -inputs -outputs

# A port that already fed a single buffer, which the timing-driven
# placement put near its load, gets none, and later repair moved or
# replaced port buffers too, up to 80 um from the pin. The lone buffer
# of each port is placed at its pin and the port net is kept from
# repair, so the pin's load stays one buffer input.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set kept 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set cells [lsort -unique [lmap term [$net getITerms] { $term getInst }]]
    if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} continue
    set buffer [lindex $cells 0]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    set_dont_touch [get_nets [$net getName]]
    incr kept
}
puts "place: $kept port buffers placed at their pins"

estimate_parasitics -placement
# scan_en is held by case analysis in both modes and would keep all
# its loads unbuffered.
repair_design -case_ports
detailed_placement
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
check_macros $block
check_supplies $block
check_endpoints {func shift}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

estimate_parasitics -placement
report_scenes {func_slow func_fast shift_slow shift_fast} $out/4_place_slack.txt
foreach scene {func_slow shift_slow} {
    report_checks -scene $scene -path_delay max -group_path_count 5 -fields {capacitance slew fanout} \
        > $out/4_place_${scene}_setup.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -scene $scene -path_delay min -group_path_count 5 > $out/4_place_${scene}_hold.rpt
}
report_design_area
report_cell_usage > $out/4_place_cells.rpt
report_regions $block $out/2_regions.txt $out/4_place_regions.txt

write_db  $out/4_place.odb
write_def $out/4_place.def
