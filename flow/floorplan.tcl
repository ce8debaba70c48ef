# ------------------------------------------------------------------
# floorplan.tcl   outline, macros, regions, taps, pins and scan swap
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set out $::env(FLOW_OUT)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc macro_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The core is sized from the synthesized cells and the macros, so
# scan flops, taps and repair buffers come on top of 54%. A grade that
# takes the place of an earlier layout in the chip takes its outline,
# unit regions, macro places and pins from that layout's floorplan
# (floorplan_reference, with the layout's folder in FLOW_REFERENCE).
set reference ""
if {$floorplan_reference ne ""} {
    set reference [file join $::env(FLOW_REFERENCE) $floorplan_reference]
    set handle [open $reference]
    set reference_def [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $reference_def -> reference_dbu]} {
        error "floorplan: no units in $reference"
    }
}

proc reference_um {value} {
    expr {double($value) / $::reference_dbu}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area_of $inst]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
if {$reference eq ""} {
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width  [expr {sqrt($core_area * $core_aspect)}]
    set row_count   [expr {int(ceil($core_width / $core_aspect / $row_height))}]
    set site_count  [expr {int(ceil($core_width / $site_width))}]
    initialize_floorplan -site $site_name -rows $row_count -sites $site_count \
        -core_space $core_margin
} else {
    # The die of the reference, and its core as the span of its rows.
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $reference_def -> x0 y0 x1 y1]} {
        error "floorplan: no DIEAREA in $reference"
    }
    set row_left 1e12; set row_bottom 1e12; set row_right -1e12; set row_top -1e12
    foreach {- rx ry count step} [regexp -all -inline {ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $reference_def] {
        set row_left   [expr {min($row_left, $rx)}]
        set row_bottom [expr {min($row_bottom, $ry)}]
        set row_right  [expr {max($row_right, $rx + $count * $step)}]
        set row_top    [expr {max($row_top, $ry + round($row_height * $reference_dbu))}]
    }
    if {$row_right < $row_left} { error "floorplan: no rows in $reference" }
    set row_count [expr {round(($row_top - $row_bottom) / ($row_height * $reference_dbu))}]
    set site_count [expr {round(($row_right - $row_left) / ($site_width * $reference_dbu))}]
    initialize_floorplan -site $site_name \
        -die_area [list [reference_um $x0] [reference_um $y0] [reference_um $x1] [reference_um $y1]] \
        -core_area [list [reference_um $row_left] [reference_um $row_bottom] [reference_um $row_right] [reference_um $row_top]]
    puts [format "floorplan: outline of %s, %d rows of %d sites" $reference $row_count $site_count]
}
source $platform/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

swap_scan_flops $block $scan_flop_map $scan_held_out

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# Each region is as long as its cells and macros need at one common
# density, so no region is crowded while another sits empty, and at
# least as long as its row of macros with halos and channels. A cell
# goes to the region of the longest pattern that matches its name.
# Cells outside every region (ring node, top-level glue) get free
# strips at both ends, near the ring ports.
proc region_of {name} {
    set found free
    set longest 0
    foreach {region patterns} $::regions {
        foreach pattern $patterns {
            if {[string match $pattern $name] && [string length $pattern] > $longest} {
                set found $region
                set longest [string length $pattern]
            }
        }
    }
    return $found
}

set order [concat free_west [dict keys $regions] free_east]
foreach region [concat free $order] {
    set region_cells($region)   0.0
    set region_macros($region)  0.0
    set region_row($region)     0.0
    set region_members($region) {}
}
foreach inst [$block getInsts] {
    set region [region_of [$inst getName]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width [um [$master getWidth]]
        set kept [expr {($width + 2 * $macro_halo) * ([um [$master getHeight]] + $macro_halo)}]
        set region_macros($region) [expr {$region_macros($region) + $kept}]
        set region_row($region) [expr {$region_row($region) + $width}]
    } else {
        set region_cells($region) [expr {$region_cells($region) + [area_of $inst]}]
        lappend region_members($region) $inst
    }
}
foreach side {free_west free_east} {
    set region_cells($side) [expr {$region_cells(free) / 2}]
}

set kept_total 0.0
foreach region $order { set kept_total [expr {$kept_total + $region_macros($region)}] }
set density [expr {$cell_area / ($core_width * $core_height - $kept_total)}]

# The east strip lies under the ring-context macro, and both strips
# also take the port buffers, so they get a margin.
set context [macro_named *u_ctx_ram.u_macro]
set context_height [um [[$context getMaster] getHeight]]
foreach region $order {
    set height $core_height
    if {$region eq "free_east"} { set height [expr {$core_height - $context_height - $macro_halo}] }
    set wanted($region) [expr {($region_cells($region) / $density + $region_macros($region)) / $height}]
    if {[string match free_* $region]} { set wanted($region) [expr {$wanted($region) * $free_margin}] }
    set least($region) 0.0
    if {[dict exists $macro_channels $region]} {
        set channels [dict get $macro_channels $region]
        set least($region) [expr {$region_row($region) + 2 * $macro_halo + $channels * ($least_channel + 2 * $macro_halo)}]
    }
}

# Regions held at their least length drop out of the share-out. A
# reference gives the lengths of its own regions.
set held {}
if {$reference ne ""} {
    set handle [open [file join [file dirname $reference] 2_regions.txt]]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line name west east
        set length($name) [expr {$east - $west}]
    }
    close $handle
    foreach region $order {
        if {![info exists length($region)]} { error "floorplan: region $region is not in the reference" }
    }
}
while {$reference eq ""} {
    set free_length $core_width
    set free_wanted 0.0
    foreach region $order {
        if {$region in $held} {
            set free_length [expr {$free_length - $least($region)}]
        } else {
            set free_wanted [expr {$free_wanted + $wanted($region)}]
        }
    }
    set added 0
    foreach region $order {
        if {$region in $held} continue
        set length($region) [expr {$wanted($region) * $free_length / $free_wanted}]
        if {$length($region) < $least($region)} {
            lappend held $region
            set added 1
        }
    }
    if {!$added} break
}
foreach region $held { set length($region) $least($region) }

set region_file [open $out/2_regions.txt w]
set west $core_left
foreach region $order {
    set east [expr {$west + $length($region)}]
    set region_west($region) $west
    set region_east($region) $east
    puts [format "region %-9s %7.2f to %7.2f um, %5.1f%% to %5.1f%% of the length, %7.1f um2 of cells" $region \
        $west $east [expr {100 * ($west - $core_left) / $core_width}] [expr {100 * ($east - $core_left) / $core_width}] \
        $region_cells($region)]
    puts $region_file [format "%s %.3f %.3f" $region $west $east]
    set west $east
    if {[string match free_* $region]} continue

    set handle [odb::dbRegion_create $block $region]
    odb::dbBox_create $handle [expr {round($region_west($region) * $dbu)}] [$core yMin] \
        [expr {round($east * $dbu)}] [$core yMax]
    set group [odb::dbGroup_create $handle $region]
    foreach inst $region_members($region) {
        $group addInst $inst
    }
}

close $region_file

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc on_site {x} {
    expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}
}

# Place a macro flush with the north core edge, its lower left corner
# at x. The pins lie on the west edge in R0 and on the east in MY. The
# macro drops by less than one M4 pitch, so that its M4 pins land on
# tracks, and no row fits in the sliver left above it.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
proc place_north {inst x orientation} {
    set master [$inst getMaster]
    set height [um [$master getHeight]]
    set pin_offset 1e9
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                set pin_offset [expr {min($pin_offset, ([$shape yMin] + [$shape yMax]) / 2)}]
            }
        }
    }
    set top [expr {round($::core_top * $::dbu)}]
    set pin_y [expr {$top - round($height * $::dbu) + $pin_offset}]
    set pin_y [expr {$::m4_origin + (($pin_y - $::m4_origin) / $::m4_step) * $::m4_step}]
    set y [um [expr {$pin_y - $pin_offset}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# A reference places every macro where it stands there.
proc place_as_reference {} {
    set placed 0
    foreach {- name master x y orientation} [regexp -all -inline \
            {\n\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;} $::reference_def] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "floorplan: macro $name ($master) of the reference is not in the design"
        }
        set orientation [dict get {N R0 FN MY S R180 FS MX} $orientation]
        place_macro -macro_name $name -location [list [reference_um $x] [reference_um $y]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr placed
    }
    set macros 0
    foreach inst [$::block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
    if {$placed != $macros} { error "floorplan: the reference places $placed of $macros macros" }
    puts "floorplan: $placed macros placed as in the reference"
}

if {$reference ne ""} {
    place_as_reference
} else {

# Gate lists back to back in the middle of their region, pins out to
# the gate control on either side.
set list_a [macro_named *u_list_a.u_macro]
set list_b [macro_named *u_list_b.u_macro]
set list_width [um [[$list_a getMaster] getWidth]]
set middle [on_site [expr {($region_west(gates) + $region_east(gates)) / 2}]]
place_north $list_a [expr {$middle - $list_width}] R0
place_north $list_b $middle MY

# Cache macros in two back-to-back pairs, low halves west and high
# halves east, with the channel between the pairs wide enough for
# tapped rows after both halos.
set even_lo [macro_named *u_bank_even_lo.u_macro]
set odd_lo  [macro_named *u_bank_odd_lo.u_macro]
set even_hi [macro_named *u_bank_even_hi.u_macro]
set odd_hi  [macro_named *u_bank_odd_hi.u_macro]
set bank_width [um [[$even_lo getMaster] getWidth]]
set cache_length [expr {$region_east(cache) - $region_west(cache)}]
set channel [expr {max($least_channel + 2 * $macro_halo, ($cache_length - 4 * $bank_width) / 2)}]
set side [expr {($cache_length - 4 * $bank_width - $channel) / 2}]
if {$side < $macro_halo - 1e-6} {
    error [format "floorplan: cache region %.2f um long, too short for its macros" $cache_length]
}
set first [on_site [expr {$region_west(cache) + $side}]]
place_north $even_lo $first R0
place_north $odd_lo  [expr {$first + $bank_width}] MY
set second [on_site [expr {$first + 2 * $bank_width + $channel}]]
place_north $even_hi $second R0
place_north $odd_hi  [expr {$second + $bank_width}] MY

# Ring context in the north-east corner, pins west to the prefetch,
# so that no short row is left beside it.
place_north $context [expr {$core_right - [um [[$context getMaster] getWidth]]}] R0
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# Rows are cut back by the halo around every macro, which keeps the
# macro pins clear and leaves no cell under the keep-out.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

proc span {edge west east} {
    format "%s:%.3f-%.3f" $edge $west $east
}

# A reference gives every pin its place, layer and shape.
proc pins_as_reference {} {
    set tech [[ord::get_db] getTech]
    set placed 0
    foreach {- name layer rx0 ry0 rx1 ry1 x y} [regexp -all -inline \
            {\n\s*- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
            [lindex [regexp -inline {\nPINS .*?\nEND PINS} $::reference_def] 0]] {
        set port [$::block findBTerm $name]
        if {$port eq "NULL"} { error "floorplan: pin $name of the reference is not a port of the design" }
        set scale [expr {double($::dbu) / $::reference_dbu}]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x + $rx0) * $scale)}] \
            [expr {round(($y + $ry0) * $scale)}] [expr {round(($x + $rx1) * $scale)}] [expr {round(($y + $ry1) * $scale)}]
        $pin setPlacementStatus PLACED
        incr placed
    }
    set ports 0
    foreach port [$::block getBTerms] { if {[$port getSigType] eq "SIGNAL"} { incr ports } }
    if {$placed != $ports} { error "floorplan: the reference places $placed of $ports pins" }
    puts "floorplan: $placed pins placed as in the reference"
}

if {$reference ne ""} {
    pins_as_reference
} else {

# North and south pins sit over the logic that takes them. The die
# starts at the origin, so die and core share their x coordinates.
set middle [expr {($core_left + $core_right) / 2}]
set_io_pin_constraint -region [span top [expr {$middle - $clock_pin_span / 2}] [expr {$middle + $clock_pin_span / 2}]] \
    -pin_names [port_names {core_clk core_rst_n}]
set_io_pin_constraint -region [span top $region_west(fetch) $core_right] \
    -pin_names [port_names {dma_req_*}]
set_io_pin_constraint -region [span top $region_west(cache) $region_east(cache)] \
    -pin_names [port_names {dma_cpl_*}]
set_io_pin_constraint -region [span bottom $region_west(cache) $region_east(cache)] \
    -pin_names [port_names {txd_*}]
set_io_pin_constraint -region [span bottom $region_west(pick) $region_east(pick)] \
    -pin_names [port_names {pkt_*}]
set_io_pin_constraint -region left:* \
    -pin_names [port_names {rr_in_* rr_clk rr_rst_n tb_clk tb_rst_n tb_tick scan_en test_mode scan_in*}]
set_io_pin_constraint -region right:* \
    -pin_names [port_names {rr_out_* scan_out*}]

place_pins -hor_layers $pin_horizontal -ver_layers $pin_vertical -corner_avoidance 2
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db  $out/2_floorplan.odb
write_def $out/2_floorplan.def
