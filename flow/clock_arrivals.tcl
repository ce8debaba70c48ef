# ------------------------------------------------------------------
# clock_arrivals.tcl   clock arrival at every register, each corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] skew.tcl]
set def_file $::env(ARRIVALS_DEF)
if {![info exists skew_groups]} { set skew_groups {} }
set handle [open $::env(ARRIVALS_OUT) w]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
puts $handle "def $def_file"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# Before the tree is built the clock ports drive the registers
# directly, and arrivals there say nothing about the tree.
set direct 0
foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { incr direct }
}
puts $handle "tree [expr {$direct ? {none} : {built}}] $direct"

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

if {!$direct} {
    set ::clock_tree_built 1
    source [file join [file dirname [info script]] modes.tcl]
    set_propagated_clock [all_clocks]

    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
        read_spef $::env(ARRIVALS_SPEF)
        puts $handle "parasitics spef $::env(ARRIVALS_SPEF)"
    } elseif {$routed} {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        puts $handle "parasitics extracted"
    } else {
        # The DEF keeps no routing layers, and the estimate of the clock
        # trunks follows them, so they are set as in the flow.
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
        estimate_parasitics -placement
        puts $handle "parasitics estimated from placement"
    }

    # Register and macro clock pins
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name [get_property $pin instance]]
        set master [[[$block findInst $name] getMaster] getName]
        set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
        lappend sinks [list $name $master $pin [join [lsort $clocks] ,]]
    }

    # Rising-edge arrival at each sink, early and late
    foreach {corner scene} {slow func_slow fast func_fast} {
        foreach sink $sinks {
            lassign $sink name master pin clocks
            with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
            if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                set early -
                set late -
            }
            if {$clocks eq ""} { set clocks none }
            puts $handle "sink $corner [get_full_name $pin] $master $clocks $early $late"
        }
    }

    # Scheduled groups
    # Members and the worst setup paths that each group launches (the
    # paths its early clock serves) and captures (those that lose it).
    puts $handle "groups [expr {[llength $skew_groups] / 3}]"
    foreach {group offsets patterns} $skew_groups {
        puts $handle "group $group [join $offsets { }] [join $patterns { }]"
        set clock_pins {}
        set data_pins {}

        # Registers behind a clock gate of the group belong to it. The
        # database escapes the brackets that the timer's names keep bare.
        set behind {}
        foreach inst [$block getInsts] {
            if {[$inst findITerm GCLK] eq "NULL"} continue
            foreach pattern $patterns {
                if {![string match $pattern [$inst getName]]} continue
                foreach register [gated_registers $inst] { dict set behind [string map {\\ {}} [$register getName]] 1 }
            }
        }
        foreach sink $sinks {
            lassign $sink name master pin
            set matched [dict exists $behind $name]
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set matched 1 }
            }
            if {!$matched} continue
            puts $handle "member $group [get_full_name $pin]"
            lappend clock_pins $pin
            foreach term [[$block findInst $name] getITerms] {
                set input [[$term getMTerm] getName]
                if {![$term isInputSignal] || [$term getNet] eq "NULL" || $input eq "clk"} continue
                if {![[$term getInst] isBlock] && $input ne "D"} continue
                lappend data_pins [sta::find_pin "$name/$input"]
            }
        }
        if {![llength $clock_pins]} continue
        foreach {role option pins} [list served -from $clock_pins loses -to $data_pins] {
            foreach path [find_timing_paths $option $pins -path_delay max -group_path_count 3 \
                              -endpoint_path_count 1 -scenes func_slow] {
                puts $handle [format "path %s %s %.2f %s %s" $group $role [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

puts $handle "end"
close $handle
