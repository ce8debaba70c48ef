# ------------------------------------------------------------------
# edit.tcl   one clock gate held closed in shift
# ------------------------------------------------------------------

# The first gate by name loses scan_en and its enable, so the flops
# behind it never shift.
set tie [odb::dbInst_create $block [[$block getDataBase] findMaster TIELOx1_ASAP7_75t_L] selftest_tie]
set low [odb::dbNet_create $block selftest_low]
[$tie findITerm L] connect $low

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
set gate [$block findInst [lindex [lsort $gates] 0]]
foreach pin {ENA SE} {
    [$gate findITerm $pin] disconnect
    [$gate findITerm $pin] connect $low
}
puts "selftest: [$gate getName] held closed"
