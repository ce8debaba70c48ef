# ------------------------------------------------------------------
# cts_finish.tcl   legalization, checks and reports behind the tree
# ------------------------------------------------------------------

# Spare flops are kept from repair once the trees stand.
if {[llength $spare_kinds]} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

detailed_placement
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
check_macros $block
check_supplies $block

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_scenes {func_slow func_fast shift_slow shift_fast} $out/5_cts_slack.txt
foreach scene {func_slow shift_slow} {
    report_checks -scene $scene -path_delay max -group_path_count 5 -fields {capacitance slew fanout} \
        > $out/5_cts_${scene}_setup.rpt
}
foreach scene {func_fast shift_fast} {
    report_checks -scene $scene -path_delay min -group_path_count 5 > $out/5_cts_${scene}_hold.rpt
}
report_skew $block {core_clk rr_clk tb_clk} $skew_groups {func_slow func_fast} $out/5_cts_skew.txt
report_cell_share $block $out/5_cts_cells.txt

write_db  $out/5_cts.odb
write_def $out/5_cts.def
