# ------------------------------------------------------------------
# view_check.tcl   port timing of the block or its view
# ------------------------------------------------------------------

# One corner and mode a session. The flat side times the routed block
# on its own parasitics, and the top side one instance of the view.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $thread_count
set out    $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set side   $::env(VIEW_SIDE)
set views  $::env(VIEW_DIR)
set result $::env(VIEW_RESULT)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set tag    [dict get {slow SS typical TT fast FF} $corner]
set scene  ${mode}_$corner
if {$mode ni $view_modes} { error "view check: no $mode view in this release (view_modes $view_modes)" }
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set liberty_sets {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
define_corners $corner
set libraries {}
foreach flavor $vt_flavors {
    foreach {kind issue} $liberty_sets {
        lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_${issue}.lib*]
    }
}
if {$side eq "flat"} {
    foreach macro $macro_masters {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
} else {
    lappend libraries $views/[expr {$mode eq "func" ? "massasauga_tas" : "massasauga_tas_$mode"}]_$corner.lib
}
foreach library $libraries {
    read_liberty -corner $corner $library
}

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every port delay and case value of the constraints is noted as it is
# read, with its clock, side and value, so that both sides write the
# budget that each port carries.
set budgets {}
set constants {}

proc delay_words {words} {
    set options {}
    set at -1
    set objects {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-clock -reference_pin}} {
            dict set options $word [lindex $words [incr i]]
        } elseif {[string match -* $word]} {
            dict set options $word 1
        } elseif {$at < 0} {
            set at $i
        } else {
            lappend objects {*}$word
        }
    }
    set sides {}
    foreach name {max min} {
        if {[dict exists $options -$name]} { lappend sides $name }
    }
    if {[llength $sides] != 1 || ![dict exists $options -clock] || $at < 0} {
        error "view check: a port delay needs -clock and one of -max and -min: $words"
    }
    list $options $at $objects [lindex $sides 0]
}

proc note_delay {kind words} {
    lassign [delay_words $words] options at objects side
    set reference [expr {[dict exists $options -reference_pin]
        ? [get_full_name [dict get $options -reference_pin]] : "-"}]
    foreach port $objects {
        dict set ::budgets [get_full_name $port] $side \
            [list $kind [dict get $options -clock] [lindex $words $at] $reference]
    }
}

proc note_constant {command op} {
    set value [lindex $command 1]
    foreach port [lindex $command 2] {
        dict set ::constants [get_full_name $port] $value
    }
}

# ------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------

if {$side eq "flat"} {
    read_db $out/final.odb
    set ::clock_tree_built 1
    trace add execution set_input_delay enter [list apply {{command op} { note_delay input [lrange $command 1 end] }}]
    trace add execution set_output_delay enter [list apply {{command op} { note_delay output [lrange $command 1 end] }}]
    trace add execution set_case_analysis enter note_constant
    read_sdc -mode $mode $constraints/$mode.sdc
    define_scene $scene -mode $mode -liberty $libraries
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    # Parasitics read before the scene, or with -corner, are not timed.
    read_spef $out/final.spef
    check_parasitics

    # Reference registers of the budgets, and their clock arrival
    set references {}
    dict for {port sides} $budgets {
        dict for {which budget} $sides {
            lassign $budget kind clock value reference
            if {$reference ne "-"} { dict set references $clock $reference }
        }
    }
    set latency {}
    dict for {clock reference} $references {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $reference]]
        if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "view check: no rising arrival at $reference"
        }
        dict set latency $clock [list $early $late]
    }
}

# ------------------------------------------------------------------
# Top with the view
# ------------------------------------------------------------------

# The top has no register to refer to, so every budget is moved by the
# reference register's clock arrival that the flat session measured,
# and counts from the clock port edge. Input maxima take the late
# arrival, input minima and output maxima the early one, output minima
# the late one, as the flat timing does.
if {$side eq "top"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $views/massasauga_tas.lef
    read_verilog $::env(VIEW_TOP)
    link_design massasauga_tas_top

    set latency {}
    set handle [open $::env(VIEW_FLAT)]
    foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] eq "reference"} {
            lassign $line - clock pin early late
            dict set latency $clock [list $early $late]
        }
    }
    close $handle
    if {![dict size $latency]} { error "view check: no reference arrival in $::env(VIEW_FLAT)" }

    proc moved {kind words} {
        lassign [delay_words $words] options at objects side
        set clock [dict get $options -clock]
        if {[dict exists $options -reference_pin]} { error "view check: a reference pin in the top: $words" }
        if {![dict exists $::latency $clock]} { error "view check: no reference arrival for $clock" }
        lassign [dict get $::latency $clock] early late
        set shift [dict get [list input,max $late input,min $early output,max -$early output,min -$late] $kind,$side]
        lset words $at [expr {[lindex $words $at] + $shift}]
        return $words
    }
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    proc set_input_delay {args} {
        set words [moved input $args]
        note_delay input $words
        sdc_set_input_delay {*}$words
    }
    proc set_output_delay {args} {
        set words [moved output $args]
        note_delay output $words
        sdc_set_output_delay {*}$words
    }
    trace add execution set_case_analysis enter note_constant

    # No register stands behind the clocks here, so the reference
    # helper gives plain clock edges.
    set ::clock_tree_built 1
    read_sdc -mode $mode $constraints/$mode.sdc
    define_scene $scene -mode $mode -liberty $libraries
    set_propagated_clock [all_clocks]
}

set handle [open $result w]
puts $handle "side $side $corner $mode"
if {$side eq "flat"} {
    dict for {clock reference} $references {
        puts $handle "reference $clock $reference [dict get $latency $clock]"
    }
}

# ------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------

# External arrival of a port's budget, before its driving cell.
proc external {port which} {
    if {![dict exists $::budgets $port $which]} { return 0.0 }
    lassign [dict get $::budgets $port $which] kind clock value reference
    if {$reference eq "-"} { return $value }
    lassign [dict get $::latency $clock] early late
    expr {$value + ($which eq "max" ? $late : $early)}
}

proc worst_path {port direction delay} {
    set worst ""
    foreach path [find_timing_paths -$direction [get_ports $port] -path_delay $delay -scenes $::scene \
            -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# Only the flat side can see the SRAMs on a path.
proc is_sram {instance} {
    if {$::side ne "flat"} { return 0 }
    set inst [[ord::get_db_block] findInst [get_full_name $instance]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

proc through_sram {path} {
    foreach point [get_property $path points] {
        if {[is_sram [get_property [get_property $point pin] instance]]} { return 1 }
    }
    return 0
}

# Setup window before the capturing edge and hold window after it, at
# the port ahead of its driving cell and without clock uncertainty.
# Clock to output is the arrival at the output port. The edge of a
# bound (set_max_delay) is its required time plus the library margin.
proc arc_line {port arc path} {
    set slack [get_property $path slack]
    set required [get_property $path required]
    set check [expr {[$path is_path_delay] ? "bound" : "clock"}]
    set margin [expr {[$path margin] * 1e12}]
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set crpr [expr {[$path check_crpr] * 1e12}]
    set first [get_property [lindex [get_property $path points] 0] arrival]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_full_name $clock]}]
    switch $arc {
        setup {
            if {$check eq "bound"} {
                set edge [expr {$required + $margin}]
                set uncertainty 0.0
            } else {
                set edge [expr {[$path target_clk_time] * 1e12}]
                set uncertainty [expr {$capture + $crpr - $margin - $required}]
            }
            set external [external $port max]
            set value [expr {$edge - $uncertainty - $external - $slack}]
            set far [get_full_name [get_property $path endpoint]]
        }
        hold {
            set edge [expr {[$path target_clk_time] * 1e12}]
            set uncertainty [expr {$required + $crpr - $margin - $capture}]
            set external [external $port min]
            set value [expr {$external - $slack - $uncertainty - $edge}]
            set far [get_full_name [get_property $path endpoint]]
        }
        default {
            set external 0.0
            set first $external
            set value [get_property $path arrival]
            set far [get_full_name [get_property $path startpoint]]
        }
    }
    format "arc %s %s %.3f %.3f %.3f %.3f %s %s %d %s" $port $arc $value $slack $external \
        [expr {$first - $external}] $clock $check [through_sram $path] $far
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    if {[dict exists $constants $port]} {
        puts $handle "constant $port [dict get $constants $port]"
        continue
    }
    if {[get_property [get_ports $port] direction] eq "input"} {
        set arcs {setup from max hold from min}
    } else {
        set arcs {out_max to max out_min to min}
    }
    foreach {arc direction delay} $arcs {
        set path [worst_path $port $direction $delay]
        if {$path eq ""} {
            puts $handle "arc $port $arc none"
        } else {
            puts $handle [arc_line $port $arc $path]
        }
    }
}

# ------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------

# Earliest and latest rising arrival at the registers, with the pins
# that set them.
proc latency_range {clock} {
    with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $::scene -digits 3]
    set rising 0
    set pins {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "rise -> rise"} { set rising 1 }
        if {!$rising} continue
        if {[regexp {^(\s*)(-?[0-9.]+)\s+network latency (\S+)$} $line -> indent time pin]} {
            dict set pins [expr {[string length $indent] < 4 ? "early" : "late"}] $pin
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            if {[dict size $pins] != 2} { error "view check: no latency pins of $clock in:\n$text" }
            set macros [lmap which {early late} { is_sram [get_property [get_pins [dict get $pins $which]] instance] }]
            return [join [list $early $late [dict get $pins early] [dict get $pins late] {*}$macros]]
        }
    }
    error "view check: no rising latency of $clock in:\n$text"
}

# The view's clock-tree figures are nominal, so both sides are also
# read without derates: the flat one at its registers, the top one at
# the view's clock pin, whose slew picks the figure from the view.
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
if {$side eq "flat"} {
    foreach clock $clocks {
        puts $handle "latency $clock derated [latency_range $clock]"
    }
}
unset_timing_derate
foreach clock $clocks {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    if {$side eq "flat"} {
        puts $handle "latency $clock nominal [latency_range $clock]"
    } else {
        set pin [get_pins u_block/$port]
        puts $handle [format "clock_pin %s %s %.3f %.3f %.3f %.3f" $clock $port \
            [get_property $pin arrival_min_rise] [get_property $pin slew_min_rise] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Shapes in um from the lower left corner of the die or the abstract.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

if {$side eq "flat"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    puts $handle "outline [um [$die dx]] [um [$die dy]]"
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts $handle [join [list pin [$term getName] [[$box getTechLayer] getName] \
                    [um [expr {[$box xMin] - $x0}]] [um [expr {[$box yMin] - $y0}]] \
                    [um [expr {[$box xMax] - $x0}]] [um [expr {[$box yMax] - $y0}]]]]
            }
        }
    }
} else {
    set master [[ord::get_db] findMaster massasauga_tas]
    if {$master eq "NULL"} { error "view check: the abstract holds no massasauga_tas" }
    puts $handle "outline [um [$master getWidth]] [um [$master getHeight]]"
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts $handle [join [list pin [$term getName] [[$box getTechLayer] getName] \
                    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
            }
        }
    }
}

puts $handle "end"
close $handle
puts "view check: $side timing at $corner in $mode mode written to $result"
