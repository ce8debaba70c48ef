# ------------------------------------------------------------------
# final.tcl   fill, checks, final database, netlist and constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set out $::env(FLOW_OUT)

read_db $out/7_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

set fill_cells {}
foreach flavor $vt_flavors {
    foreach master $fill_masters { lappend fill_cells ${master}_ASAP7_75t_$flavor }
}
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
check_macros $block
check_supplies $block
drt::check_drc -output_file $out/final_drc.rpt
set handle [open $out/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db  $out/final.odb
write_def $out/final.def

file mkdir $out/views
write_verilog -remove_cells $fill_cells $out/views/massasauga_tas.v
foreach mode {func shift} {
    write_sdc -mode $mode $out/views/massasauga_tas_$mode.sdc
}
write_abstract_lef -bloat_occupied_layers $out/views/massasauga_tas.lef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# The target checks time the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
if {$budgets_after_parasitics} {
    read_budgets
    read_spef $out/final.spef
}
check_parasitics
report_scenes {func_slow func_fast shift_slow shift_fast} $out/final_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_skew $block {core_clk rr_clk tb_clk} $skew_groups {func_slow func_fast} $out/final_skew.txt
report_cell_share $block $out/final_cells.txt
report_design_area
puts "final: $violations router check markers"
