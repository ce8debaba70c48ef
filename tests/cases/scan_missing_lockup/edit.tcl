# ------------------------------------------------------------------
# edit.tcl   first lockup latch by name taken out of its chain
# ------------------------------------------------------------------

# A shift in phase without delays still passes, so only the trace of
# the chain can find the missing latch.
set latches {}
foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} { lappend latches [$inst getName] }
}
set latch [$block findInst [lindex [lsort $latches] 0]]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach term [$output getITerms] {
    if {[$term isOutputSignal]} continue
    $term disconnect
    $term connect $input
}
puts "selftest: [$latch getName] removed"
odb::dbInst_destroy $latch
