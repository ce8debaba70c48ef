# ------------------------------------------------------------------
# synth.tcl   gatesyn script, RTL to mapped netlist
# ------------------------------------------------------------------

# Inputs come from the environment, as tools/tools.mk sets it. The
# netlist is written as SYNTH_OUT/SYNTH_TOP.v.

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Small cells crowd the M1 pins. DFFHQx4 has no scan twin, flops stay
# LVT, scan flops and clock gates go in later, and latches are placed
# only as lockups.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_R SDF* ICG* DHLx* DLLx*}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set sources {}
set handle [open $::env(SYNTH_FILES)]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle

read_rtl -top $top {*}$sources

# Registers stay as written, so that the checks that pair registers
# by name find every one. Constant and equal registers are kept too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups of cells, so that the floorplan can give each
# its own region. Logic is still optimised across their borders.
set_keep_hierarchy -all -across -min_size 200

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

file mkdir $out/stages
synthesize -effort high -stages $out/stages

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results             > $out/results.txt
report_cell_usage -flat    > $out/cells.txt
report_estimate            > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_reference $out/reference.v
