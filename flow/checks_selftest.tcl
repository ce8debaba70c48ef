# ------------------------------------------------------------------
# checks_selftest.tcl   the flow's own checks, on spoilt inputs
# ------------------------------------------------------------------

# Each check must stop on its spoilt input; one that passes fails this
# script.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $::env(FLOW_OUT)

read_db $out/4_place.odb
read_sdc -mode func $::env(BAD_CONSTRAINTS)
define_scene func_slow -mode func -liberty $libraries(slow)
set block [ord::get_db_block]

proc expect_failure {name script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "selftest: $name fails as it must: $message"
    } else {
        error "selftest: $name passed a spoilt input"
    }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

expect_failure endpoints { check_endpoints {func} }

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The placed layout has no parasitics file read.
expect_failure parasitics { check_parasitics }

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign $macros moved other
$moved setPlacementStatus PLACED
$moved setLocation {*}[$other getLocation]
$moved setPlacementStatus FIRM
expect_failure macros { check_macros $block }

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

foreach term [[lindex [$block getInsts] 0] getITerms] {
    if {[[$term getMTerm] getSigType] eq "POWER"} { $term disconnect }
}
expect_failure supplies { check_supplies $block }

puts "selftest: every check fails on its spoilt input"
