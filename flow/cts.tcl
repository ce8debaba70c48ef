# ------------------------------------------------------------------
# cts.tcl   clock trees, skew schedule and repair behind the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set out $::env(FLOW_OUT)

read_db $out/4_place.odb
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------
# Scheduled sinks
# ------------------------------------------------------------------

# The scheduled sinks leave the clock while the trees are built and
# are hung back on them with their offsets. Left on, the macros would
# get a tree of their own, clocked about 150 ps early, and the
# registers would be balanced into the rest. A scheduled clock gate
# stays on, so that its registers get their tree, and moves later,
# unless a macro is its only sink.
foreach {group offsets patterns} $skew_groups {
    set members($group) [group_members $block $patterns]
    foreach inst $members($group) {
        if {[$inst findITerm GCLK] ne "NULL" && ![macro_gate $inst]} continue
        [clock_pin $inst] disconnect
    }
}

# The netlist's gate in front of a macro drives the macro's clock pin
# with a slew of over 300 ps at SS, so the settings may name a larger
# master for it.
if {[info exists macro_gate_master]} {
    set master [[$block getDataBase] findMaster $macro_gate_master]
    if {$master eq "NULL"} { error "cts: no master $macro_gate_master" }
    foreach {group offsets patterns} $skew_groups {
        foreach inst $members($group) {
            if {[macro_gate $inst]} { $inst swapMaster $master }
        }
    }
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The router's own options for a balanced tree, which later repairs
# must leave as it is, come from the tool settings.
set_wire_rc -clock -layer $clock_wire_layer
set tree_args [list -buf_list $clock_buffers {*}$::env(FLOW_TREE_OPTIONS)]
clock_tree_synthesis -root_buf $clock_root_buffer {*}$tree_args
estimate_parasitics -placement

# ------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------

set scene func_slow
set mean  [lindex [arrival_spread [plain_register_pins core_clk {}] $scene] 1]
set taps  [tree_taps $block core_clk [list $scene]]
puts [format "skew: core_clk registers at %.1f ps in %s, %d taps" $mean $scene [llength $taps]]

# Every macro is a branch of its own, and a register group one branch
# with its own tree. Roots start at their largest size, for the long
# wires from the early taps, and are sized down later.
set branches {}
foreach {group offsets patterns} $skew_groups {
    set target [expr {$mean + [lindex $offsets 0]}]
    set first [lindex $members($group) 0]
    if {[[$first getMaster] isBlock] || [macro_gate $first]} {
        set index 0
        foreach inst $members($group) {
            set name skew_${group}_$index
            # A macro's gate is the root's only load, beside it, so the
            # root starts at the smallest size.
            set buffer [lindex $macro_buffers end]
            if {[macro_gate $inst]} { set buffer [lindex $macro_buffers 0] }
            set root [hang_branch $block $name [list $inst] $buffer $tree_args $taps $target $scene $skew_tolerance]
            lappend branches [list $name $root [list $inst] [lindex $offsets 0]]
            incr index
        }
    } else {
        set name skew_$group
        set root [hang_branch $block $name $members($group) [lindex $group_buffers end] $tree_args $taps $target $scene $skew_tolerance]
        lappend branches [list $name $root $members($group) [lindex $offsets 0]]
    }
}

# The branches load the tree and move its mean, so the delay buffers
# are set against the mean measured afterwards, twice over.
set scheduled [scheduled_names $block $skew_groups]
foreach round {1 2} {
    set mean [lindex [arrival_spread [plain_register_pins core_clk $scheduled] $scene] 1]
    puts [format "skew: round %d, core_clk registers at %.1f ps in %s" $round $mean $scene]
    foreach branch $branches {
        lassign $branch name root sinks offset
        set sizes $macro_buffers
        if {[llength $sinks] > 1} { set sizes $group_buffers }
        pad_branch $block $name $root $sinks [expr {$mean + $offset}] $scene $skew_tolerance $delay_buffers $sizes
    }
}

# Repairs resize and remove cells that were placed by hand, unless
# they are kept.
foreach inst [$block getInsts] {
    if {[string match skew_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

detailed_placement

report_skew $block {core_clk} $skew_groups {func_slow func_fast} $out/5_cts_skew_tree.txt

# ------------------------------------------------------------------
# Scan chains on the tree
# ------------------------------------------------------------------

order_chains_by_clock_net $block $scan_chains

# ------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, which
# the constraints take once clock_tree_built is set.
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# Where the settings ask, hold repair runs in a session of its own on
# the saved tree (cts_hold.tcl). In the session that built the tree it
# padded the port inputs to about twice the margin.
if {$hold_own_session} {
    write_db $out/5_cts_tree.odb
    exit
}
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp

source [file join [file dirname [info script]] cts_finish.tcl]
