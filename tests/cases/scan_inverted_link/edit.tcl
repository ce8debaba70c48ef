# ------------------------------------------------------------------
# edit.tcl   an inverter ahead of the last flop of chain 5
# ------------------------------------------------------------------

# The chain keeps its length, so only its polarity is wrong.
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set flop ""
while {$flop eq ""} {
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { error "selftest: scan_out\[5\] has no driving flop" }
    if {[$driver findITerm SI] ne "NULL"} {
        set flop $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}

set input [$flop findITerm SI]
set old [$input getNet]
set inverter [odb::dbInst_create $block [[$block getDataBase] findMaster INVx1_ASAP7_75t_L] selftest_inverter]
set new [odb::dbNet_create $block selftest_inverted]
$input disconnect
$input connect $new
[$inverter findITerm A] connect $old
[$inverter findITerm Y] connect $new
puts "selftest: inverter ahead of [$flop getName]"
