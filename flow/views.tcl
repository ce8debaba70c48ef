# ------------------------------------------------------------------
# views.tcl   timing view and parasitics of one corner and mode
# ------------------------------------------------------------------

# A session holds one corner alone. With several loaded, the fast view
# takes the slow clock-to-output and hides hold misses above it.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $thread_count
set out    $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set tag    [dict get {slow SS typical TT fast FF} $corner]
set scene  ${mode}_$corner

# The make loop and the settings must name the same modes and shape
# layers, or a view would be left unwritten or unchecked.
if {$mode ni $view_modes} {
    error "views: no $mode view in this release (view_modes $view_modes)"
}
foreach {variable setting} {VIEW_MODES view_modes VIEW_ABSTRACT_LAYERS abstract_shape_layers} {
    if {[info exists ::env($variable)] && [lsort $::env($variable)] ne [lsort [set $setting]]} {
        error "views: $variable is '$::env($variable)' but $setting is '[set $setting]'"
    }
}
set prefix [expr {$mode eq "func" ? "massasauga_tas" : "massasauga_tas_$mode"}]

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
foreach macro $macro_masters {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty -corner $corner $library
}

read_db $out/final.odb

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The views are written without the driving cells of the inputs, which
# the model would otherwise count into every arc of the clock port, and
# with the grade's core period in place of its variable, so that the
# hand-off SDC stands alone.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
file mkdir $out/views
set ::clock_tree_built 1
foreach constraint_mode {func shift} {
    set source [open $constraints/$constraint_mode.sdc]
    set view [open $out/views/${constraint_mode}_view.sdc w]
    foreach line [split [read $source] "\n"] {
        if {[string match set_driving_cell* $line]} continue
        if {[string match {set core_period $::env(CORE_PERIOD_PS)} $line]} {
            set line "set core_period $::env(CORE_PERIOD_PS)"
        }
        puts $view $line
    }
    close $source
    close $view
    read_sdc -mode $constraint_mode $out/views/${constraint_mode}_view.sdc
    define_scene ${constraint_mode}_$corner -mode $constraint_mode -liberty $libraries
}
set_mode $mode
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the parasitics are the same
# at every corner and are written once for each. The timer takes them
# only from the file: without read_spef the model was written with no
# wires, and its clock reached the registers 40 ps early at FF. The
# functional session writes them, and the other modes read them back.
set parasitics $out/views/massasauga_tas_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $parasitics
} elseif {![file exists $parasitics]} {
    error "views: no $corner parasitics, the functional session writes them first"
}
read_spef $parasitics
check_parasitics
set view $out/views/${prefix}_$corner.lib
write_timing_model -scene $scene -library_name ${prefix}_$corner $view
# Slack under the view's constraints, whose inputs have no driving cell,
# so that hold reads a few ps below sign-off's.
set slack_report [expr {$mode eq "func" ? "slack_$corner.rpt" : "slack_${mode}_$corner.rpt"}]
report_checks -scene $scene -path_delay min_max -format end > $out/views/$slack_report

# ------------------------------------------------------------------
# Bounds without clock latency
# ------------------------------------------------------------------

# The resets and the scan outputs are bounded by set_max_delay
# -ignore_clock_latency, but the model writes every arc from the clock
# pin, with the block's clock latency in it. A top timed under the
# block's own constraints then read the reset bounds up to 238 ps
# looser than the block at SS, and the scan-output bounds up to 278 ps
# tighter. Each row of these tables is therefore moved by the clock
# arrival at the arc's register, taken at the clock slew of that row.
# Setup arcs hold derated times and take the early arrival.
# Clock-to-output arcs are nominal and take the late arrival, or the
# early one in their early group.
proc worst_bound {direction port} {
    set worst ""
    foreach path [find_timing_paths -$direction $port -path_delay max -scene $::scene \
            -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq "" || ![$worst is_path_delay]} { return "" }
    return $worst
}

# Ports whose worst path is such a bound, with the clock port and the
# register's clock pin of each transition. An input's bound ignores the
# latency when its capture clock has no delay, and an output's when its
# path starts ahead of the register's clock arrival.
set bound_inputs {}
set bound_outputs {}
foreach port [all_inputs] {
    if {[worst_bound from $port] eq ""} continue
    foreach transition {rise fall} {
        set path [worst_bound ${transition}_from $port]
        if {$path eq "" || [$path target_clk_delay] != 0.0} continue
        set clock [get_property $path endpoint_clock]
        dict set bound_inputs [get_full_name $port] $transition \
            [list [lindex [get_property $clock sources] 0] [get_property $path endpoint_clock_pin]]
    }
}
foreach port [all_outputs] {
    if {[worst_bound to $port] eq ""} continue
    foreach transition {rise fall} {
        set path [worst_bound ${transition}_to $port]
        if {$path eq ""} continue
        set instance [get_property [get_property $path startpoint] instance]
        set clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} { error "views: [get_full_name $instance] has no single clock pin" }
        if {[get_property [lindex [get_property $path points] 0] arrival] >= [get_property $clock_pin arrival_min_rise]} continue
        dict set bound_outputs [get_full_name $port] $transition \
            [list [lindex [get_property [get_property $path startpoint_clock] sources] 0] $clock_pin]
    }
}

# Templates and their first index, which is the clock slew in every
# table that is moved.
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set templates {}
foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
        set variable ""
    } elseif {[regexp {^\s*variable_1 : (\w+);} $line -> variable]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index] && $variable ne ""} {
        dict set templates $template [list $variable [split $index ,]]
        set variable ""
    }
}

# {pin {type {table transition}}}
set moves {}
foreach {ports type tables} [list $bound_inputs setup_rising {rise rise_constraint fall fall_constraint} \
                                  $bound_outputs rising_edge {rise cell_rise fall cell_fall}] {
    dict for {port transitions} $ports {
        foreach {transition table} $tables {
            if {[dict exists $transitions $transition]} { dict set moves $port $type $table $transition }
        }
    }
}

# Calls back for each table that is moved, with its pin, timing type,
# early group flag, table name and clock slews. The rows of the table
# take the offsets that the call back returns, if any.
proc walk_tables {lines callback} {
    set edited {}
    set pin ""
    set group {"" 0}
    set rows {}
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
            set group {"" 0}
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set group {"" 0}
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            lset group 0 $type
        } elseif {[regexp {^\s*sdf_cond : } $line]} {
            lset group 1 1
        } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table template]
                  && [dict exists $::moves $pin [lindex $group 0] $table]} {
            lassign [dict get $::templates $template] variable slews
            if {$variable ni {related_pin_transition input_net_transition}} {
                error "views: $pin $table has no clock slew rows ($variable)"
            }
            set rows [{*}$callback $pin {*}$group $table $slews]
            set inside [llength $rows]
        } elseif {$inside && [regexp {^(\s*(?:values\()?")([^"]+)(".*)$} $line -> head values tail]} {
            if {![llength $rows]} { error "views: $pin has a table with more rows than its template" }
            set offset [lindex $rows 0]
            set rows [lrange $rows 1 end]
            set line $head[join [lmap value [split $values ,] { format %.2f [expr {$value + $offset}] }] ,]$tail
        } elseif {$inside && [regexp {^\s*\}} $line]} {
            if {[llength $rows]} { error "views: $pin has a table with fewer rows than its template" }
            set inside 0
        }
        lappend edited $line
    }
    return $edited
}

# Rising clock arrival, early and late, at each register for every
# slew that a table names, one timing update a slew. The arrivals are
# read from the session's own scene alone: property values would take
# the extreme over both modes.
proc arrivals {lines} {
    set ::slews {}
    walk_tables $lines {apply {{pin type early table slews} { lappend ::slews {*}$slews; return {} }}}
    set pins {}
    foreach ports [list $::bound_inputs $::bound_outputs] {
        dict for {port transitions} $ports {
            dict for {transition register} $transitions { lappend pins {*}$register }
        }
    }
    set clock_ports [lsort -unique [lmap {clock_port pin} $pins { set clock_port }]]
    set found {}
    foreach slew [lsort -real -unique $::slews] {
        set_input_transition $slew $clock_ports
        foreach {clock_port pin} $pins {
            with_output_to_variable text [list report_arrival -scene $::scene -digits 3 $pin]
            if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                error "views: no rising clock arrival at [get_full_name $pin]"
            }
            dict set found $slew [get_full_name $pin] [list $early $late]
        }
    }
    set_input_transition 0 $clock_ports
    return $found
}

proc offsets {pin type early table slews} {
    dict set ::moved "$pin $type $table" 1
    set transition [dict get $::moves $pin $type $table]
    if {$type eq "setup_rising"} {
        set register [get_full_name [lindex [dict get $::bound_inputs $pin $transition] 1]]
        return [lmap slew $slews { lindex [dict get $::derated $slew $register] 0 }]
    }
    set register [get_full_name [lindex [dict get $::bound_outputs $pin $transition] 1]]
    lmap slew $slews { expr {-[lindex [dict get $::nominal $slew $register] [expr {$early ? 0 : 1}]]} }
}

# Setup offsets are read under the derates, clock-to-output ones
# without them. The shift mode bounds no port this way.
set moved {}
if {[dict size $moves]} {
    set derated [arrivals $lines]
    unset_timing_derate
    set nominal [arrivals $lines]
    set lines [walk_tables $lines offsets]
}
dict for {pin types} $moves {
    dict for {type tables} $types {
        foreach table [dict keys $tables] {
            if {![dict exists $moved "$pin $type $table"]} { error "views: the model has no $table of $pin to move" }
        }
    }
}
# The model names 0.70 V and 25 C at every corner. The header takes
# the corner's own values from the kit's sequential library, so that a
# top that matches libraries by their conditions finds the right view.
set kit [open [lsearch -inline -glob $libraries *SEQ_LVT_*]]
set conditions [read $kit 20000]
close $kit
if {![regexp {nom_voltage : ([0-9.]+);} $conditions -> voltage]
    || ![regexp {nom_temperature : (-?[0-9.]+);} $conditions -> temperature]} {
    error "views: no nominal conditions in the $tag library"
}
set header 0
set lines [lmap line $lines {
    if {[regsub {^(\s*nom_voltage : )[0-9.]+;} $line "\\1$voltage;" line]} { incr header }
    if {[regsub {^(\s*nom_temperature : )-?[0-9.]+;} $line "\\1$temperature;" line]} { incr header }
    if {[regsub {^(\s*voltage_map\("VDD", )[0-9.]+\);} $line "\\1$voltage);" line]} { incr header }
    set line
}]
if {$header != 3} { error "views: $header of the 3 header lines for the conditions found" }

set handle [open $view w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "views: [dict size $bound_inputs] inputs and [dict size $bound_outputs] outputs bounded without clock latency,\
[llength [dict keys $moves]] pins moved"

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# The layers of abstract_shape_layers are obstructed over the block's
# own shapes alone, so that a top can route between the supply straps.
# Every other layer stays obstructed over the whole outline. The shapes
# come from an abstract written without growth (bloat factor 0), since
# the default growth closes the 1 um gap between neighbouring straps.
if {$mode eq "func" && [llength $abstract_shape_layers]} {
    set abstract $out/views/massasauga_tas.lef
    set shapes_file $out/views/shapes_$corner.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    write_abstract_lef -bloat_factor 0 $shapes_file

    proc obstructions {file} {
        set handle [open $file]
        set lines [split [read $handle] "\n"]
        close $handle
        set start [lsearch -exact $lines "  OBS"]
        if {$start < 0} { error "views: $file has no obstructions" }
        set end [lsearch -exact -start $start $lines "  END"]
        if {$end < 0} { error "views: the obstructions of $file have no end" }
        set layers {}
        foreach line [lrange $lines $start+1 $end-1] {
            if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
                dict set layers $layer {}
            } elseif {[regexp {^     RECT  [-0-9. ]+ ;$} $line] && [info exists layer]} {
                dict lappend layers $layer $line
            } else {
                error "views: unexpected obstruction line in $file: $line"
            }
        }
        list $lines $start $end $layers
    }

    lassign [obstructions $abstract] lines start end outline
    lassign [obstructions $shapes_file] - - - shapes
    file delete $shapes_file
    set narrowed {}
    dict for {layer rects} $outline {
        if {$layer in $abstract_shape_layers} {
            if {![dict exists $shapes $layer]} { error "views: no $layer shapes to obstruct" }
            set rects [dict get $shapes $layer]
        }
        lappend narrowed "    LAYER $layer ;" {*}$rects
    }
    foreach layer $abstract_shape_layers {
        if {![dict exists $outline $layer]} { error "views: the abstract has no $layer obstruction to narrow" }
    }
    set handle [open $abstract w]
    puts -nonewline $handle [join [concat [lrange $lines 0 $start] $narrowed [lrange $lines $end end]] "\n"]
    close $handle
    puts "views: abstract obstructs [join $abstract_shape_layers] over\
[llength [concat {*}[lmap layer $abstract_shape_layers { dict get $shapes $layer }]]] shapes"
}
