# ------------------------------------------------------------------
# eqcheck_netlist.tcl   placed netlist for eqcheck, scan outputs off
# ------------------------------------------------------------------

# The RTL ties scan_out low and the reference drops those ports, so
# the copy compared here drops them too.
read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# The placement keeps port nets dont_touch, which forbids the change.
foreach port [$block getBTerms] {
    if {![string match "scan_out*" [$port getName]]} continue
    [$port getNet] setDoNotTouch 0
    $port disconnect
    odb::dbBTerm_destroy $port
}

write_verilog $::env(EQ_OUTPUT)
