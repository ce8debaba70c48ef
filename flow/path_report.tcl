# ------------------------------------------------------------------
# path_report.tcl   path classes, offsets and hold buffers
# ------------------------------------------------------------------

# One corner a session, as the sign-off times them.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] skew.tcl]
set_thread_count $thread_count
set out    $::env(FLOW_OUT)
set corner $::env(PATHS_CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------
# Libraries and layout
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
set block [ord::get_db_block]
set ::clock_tree_built 1
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
set_mode func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef
check_parasitics

file mkdir $out/paths

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

# Insertion delay from each clock port to its registers outside the
# groups and to each group, and the register that the port budgets
# count from.
set handle [open $out/paths/arrivals_$corner.txt w]
puts $handle "# rising arrival at [string toupper $tag], midway between early and late, func"
puts $handle [format "%-10s %-6s %6s %8s %8s %8s  %s" clock sinks count mean_ps least_ps most_ps reference]
set scheduled_pins [scheduled_names $block $skew_groups]
foreach clock {core_clk rr_clk tb_clk} {
    lassign [arrival_spread [plain_register_pins $clock $scheduled_pins] func_$corner] count mean least most
    set reference [at_mean_arrival $clock]
    set reference_pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
    puts $handle [format "%-10s %-6s %6d %8.1f %8.1f %8.1f  %s at %.1f ps" $clock flops $count $mean $least $most \
        [get_full_name $reference_pin] [clock_arrival $reference_pin func_$corner]]
}
foreach {group offsets patterns} $skew_groups {
    set pins [concat {*}[lmap inst [group_members $block $patterns] { group_pins $inst }]]
    lassign [arrival_spread $pins func_$corner] count mean least most
    puts $handle [format "%-10s %-6s %6d %8.1f %8.1f %8.1f" core_clk $group $count $mean $least $most]
}
close $handle
if {$corner eq "typical"} {
    puts "paths: done at $corner"
    exit
}

set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

# The database escapes the brackets of bus indices and the timer does
# not, so both sides are keyed without the escapes.
proc plain_name {name} {
    string map [list "\\" ""] $name
}

set scheduled {}
foreach {group offsets patterns} $skew_groups {
    foreach inst [group_members $block $patterns] {
        dict set scheduled [plain_name [$inst getName]] $group
        if {[$inst findITerm GCLK] ne "NULL"} {
            foreach register [gated_registers $inst] { dict set scheduled [plain_name [$register getName]] $group }
        }
    }
}

proc pin_instance {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} { return "" }
    plain_name [string range $name 0 [expr {$slash - 1}]]
}

proc pin_is_macro {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} { return 0 }
    set found [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$found eq "NULL"} { return 0 }
    [$found getMaster] isBlock
}

proc clock_name {path side} {
    set clock [get_property $path ${side}_clock]
    if {$clock eq "" || $clock eq "NULL"} { return "" }
    get_full_name $clock
}

# Class of a path, first match: scan (a scan input or lockup latch at
# either end), crossing bound (clocks differ), port, scan (the rest of
# shift mode), SRAM read, SRAM write, eligibility loop (S4 at either
# end), else register.
proc path_class {path mode} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [clock_name $path startpoint]
    set end_clock   [clock_name $path endpoint]
    set start_inst  [pin_instance $start]
    set end_inst    [pin_instance $end]
    if {[string match */SI [get_full_name $end]] || [string match scan_lockup* $start_inst]
        || [string match scan_lockup* $end_inst]} {
        return scan
    }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return "crossing bound" }
    if {$start_inst eq "" || $end_inst eq ""} { return port }
    if {$mode eq "shift"} { return scan }
    if {[pin_is_macro $start]} { return "SRAM read" }
    if {[pin_is_macro $end]} { return "SRAM write" }
    if {[dict exists $::scheduled $start_inst] && [dict get $::scheduled $start_inst] eq "S4"} { return "eligibility loop" }
    if {[dict exists $::scheduled $end_inst] && [dict get $::scheduled $end_inst] eq "S4"} { return "eligibility loop" }
    return register
}

proc path_line {path mode} {
    format "%-6s %-17s %9.1f  %s -> %s" $mode [path_class $path $mode] \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# The worst path of each endpoint, so that one register's bits do not
# fill the list.
set handle [open $out/paths/classes_$corner.txt w]
puts $handle "# worst $check_name path of each class at [string toupper $tag]"
puts $handle [format "%-6s %-17s %9s  %s" mode class slack_ps "start -> end"]
foreach mode {func shift} {
    set paths [find_timing_paths -scene ${mode}_$corner -path_delay $check \
        -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "paths: no $check_name path in $mode" }
    set seen {}
    foreach path $paths {
        set class [path_class $path $mode]
        if {[dict exists $seen $class]} continue
        dict set seen $class 1
        puts $handle [path_line $path $mode]
    }
    puts "paths: $mode, [llength $paths] endpoints, classes [dict keys $seen]"
}
close $handle

# ------------------------------------------------------------------
# Offsets and the paths they serve
# ------------------------------------------------------------------

# A group clocked early gains setup on the paths it launches and hold
# on those it captures, and loses the same on the others. Moving the
# sink back to the flop mean changes each such path by its offset.
set plain_mean [lindex [arrival_spread [plain_register_pins core_clk [scheduled_names $block $skew_groups]] \
    func_$corner] 1]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] { lappend registers [get_property $pin instance] }
foreach pin [all_registers -level_sensitive -clock_pins] { lappend registers [get_property $pin instance] }

proc sink_offset {path side} {
    set pin [get_property $path $side]
    set inst [pin_instance $pin]
    set clock_pin [sta_clock_pin [[ord::get_db_block] findInst $inst]]
    expr {[clock_arrival $clock_pin func_$::corner] - $::plain_mean}
}

proc offset_line {group role path side sign} {
    if {$path eq ""} { return [format "%-6s %-8s none" $group $role] }
    set slack [get_property $path slack]
    set offset [sink_offset $path $side]
    format "%-6s %-8s %8.1f %9.1f %9.1f  %s -> %s" $group $role $offset $slack \
        [expr {$slack + $sign * $offset}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Scan inputs are timed in both modes, but carry data in shift alone.
proc data_path {paths} {
    foreach path $paths {
        if {![string match */SI [get_full_name [get_property $path endpoint]]]} { return $path }
    }
    return ""
}

set handle [open $out/paths/offsets_$corner.txt w]
puts $handle "# $check_name at [string toupper $tag], func; zero = slack with the group's sink moved to the flop mean"
puts $handle "# plain core_clk flop mean [format %.1f $plain_mean] ps"
puts $handle [format "%-6s %-8s %8s %9s %9s  %s" group role offset_ps slack_ps zero_ps "start -> end"]
foreach {group offsets patterns} $skew_groups {
    # A macro's clock gate stands for the macro behind it.
    set members [lmap inst [group_members $block $patterns] {
        if {[macro_gate $inst]} { set inst [lindex [gated_registers $inst] 0] }
        get_cells [$inst getName]
    }]
    set names [lmap cell $members { get_full_name $cell }]
    set others [concat [all_inputs] [all_outputs] [lmap cell $registers {
        if {[get_full_name $cell] in $names} continue
        set cell
    }]]
    set out_path [data_path [find_timing_paths -from $members -to $others -scene func_$corner -path_delay $check \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]]
    set in_path  [data_path [find_timing_paths -from $others -to $members -scene func_$corner -path_delay $check \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]]
    # Setup: served out of the group. Hold: served into it.
    if {$check eq "max"} {
        puts $handle [offset_line $group served $out_path startpoint 1]
        puts $handle [offset_line $group losing $in_path endpoint -1]
    } else {
        puts $handle [offset_line $group served $in_path endpoint 1]
        puts $handle [offset_line $group losing $out_path startpoint -1]
    }
}
close $handle

# ------------------------------------------------------------------
# Hold buffers by the endpoint they protect
# ------------------------------------------------------------------

# Each buffer of the hold repair is classed by the worst hold path
# through it over both modes.
proc buffer_class {path mode} {
    set start_inst [pin_instance [get_property $path startpoint]]
    set end [get_property $path endpoint]
    set end_inst [pin_instance $end]
    if {[string match */SI [get_full_name $end]] || [string match scan_lockup* $end_inst]} { return scan }
    if {"rr_clk" in [list [clock_name $path startpoint] [clock_name $path endpoint]]} { return "register ring" }
    if {$start_inst eq "" || $end_inst eq ""} { return port }
    if {$mode eq "shift"} { return scan }
    if {[dict exists $::scheduled $start_inst] && !([dict exists $::scheduled $end_inst]
        && [dict get $::scheduled $end_inst] eq [dict get $::scheduled $start_inst])} {
        return "[dict get $::scheduled $start_inst] losing"
    }
    if {[clock_name $path startpoint] ne [clock_name $path endpoint]} { return crossing }
    return other
}

if {$check eq "min"} {
    set dbu [$block getDefUnits]
    set counts {}
    set areas {}
    set listing [open $out/paths/hold_buffers_$corner.txt w]
    foreach inst [$block getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set worst ""
        set worst_mode ""
        foreach mode {func shift} {
            set path [lindex [find_timing_paths -through $output -scene ${mode}_$corner -path_delay min -group_path_count 1] 0]
            if {$path eq ""} continue
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
                set worst_mode $mode
            }
        }
        if {$worst eq ""} {
            set class untimed
        } else {
            set class [buffer_class $worst $worst_mode]
        }
        dict incr counts $class
        if {![dict exists $areas $class]} { dict set areas $class 0.0 }
        dict set areas $class [expr {[dict get $areas $class] + $area}]
        puts $listing [format "%-12s %-14s %-15s %s" [$inst getName] [$master getName] $class \
            [expr {$worst eq "" ? "" : [get_full_name [get_property $worst endpoint]]}]]
    }
    close $listing
    if {[dict exists $counts untimed]} { error "paths: [dict get $counts untimed] hold buffers on no timed path" }
    set handle [open $out/paths/hold_classes_$corner.txt w]
    puts $handle [format "%-15s %7s %9s" class buffers area_um2]
    foreach class [lsort [dict keys $counts]] {
        puts $handle [format "%-15s %7d %9.1f" $class [dict get $counts $class] [dict get $areas $class]]
    }
    puts $handle [format "%-15s %7d %9.1f" total [tcl::mathop::+ {*}[dict values $counts]] \
        [tcl::mathop::+ {*}[dict values $areas]]]
    close $handle
}
puts "paths: done at $corner"
