# ------------------------------------------------------------------
# route.tcl   global route, repair on its wires, detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set out $::env(FLOW_OUT)

read_db $out/5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $routing_adjustment

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow that it
# cannot clear.
global_route -congestion_report_file $out/6_1_congestion.rpt
estimate_parasitics -global_routing
if {$budgets_after_parasitics} {
    read_budgets
    estimate_parasitics -global_routing
}
report_scenes {func_slow func_fast shift_slow shift_fast} $out/6_1_groute_before_repair.txt

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp

repair_timing -hold -hold_margin $hold_margin -skip_last_gasp

detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/6_1_congestion.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_scenes {func_slow func_fast shift_slow shift_fast} $out/6_1_groute_slack.txt
report_cell_share $block $out/6_1_groute_cells.txt

write_db  $out/6_1_groute.odb
write_def $out/6_1_groute.def

# Detailed routing starts only from timing that is nearly met.
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
        set slack [worst_slack -$side -scene $scene]
        if {$slack < -$route_slack_limit} {
            error [format "route: %s %s slack %.1f ps, beyond %.1f ps, so no detailed route" $scene $side $slack $route_slack_limit]
        }
    }
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $out/6_route_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1]
set handle [open $out/6_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

write_db  $out/6_route.odb
write_def $out/6_route.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Extraction drops the router's patches, so it comes after the writes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
read_spef $out/6_route.spef
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/6_route_slack.txt
foreach scene {func_slow shift_slow} {
    report_checks -scene $scene -path_delay max -group_path_count 5 -fields {capacitance slew fanout} \
        > $out/6_route_${scene}_setup.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -scene $scene -path_delay min -group_path_count 5 > $out/6_route_${scene}_hold.rpt
}
report_skew $block {core_clk rr_clk tb_clk} $skew_groups {func_slow func_fast} $out/6_route_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_route_limits.rpt
puts "route: $violations violations after detailed routing"
