# ------------------------------------------------------------------
# mutant_gates.tcl   gatesyn script, RTL to unoptimised generic gates
# ------------------------------------------------------------------

# The design is stopped after bit blasting, before any optimisation,
# so that registers keep their RTL names and the frozen and the mutated
# copy differ only where the patch does.

set_thread_count $::env(GATES_THREADS)

foreach lib $::env(GATES_LIBS) {
    read_liberty $lib
}

set sources {}
set handle [open $::env(GATES_FILES)]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle

read_rtl -top $::env(GATES_TOP) {*}$sources

synthesize -dump blast=$::env(GATES_OUT) -stop_after blast
