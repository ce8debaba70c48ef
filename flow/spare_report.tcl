# ------------------------------------------------------------------
# spare_report.tcl   spare cells, ties and registers of a layout
# ------------------------------------------------------------------

# One line a record, fields split by blanks, as scripts/check_spares.py
# reads them. A pin's other connections are written as INSTANCE/PIN or
# port/NAME, each with its direction.
read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc direction {type} { dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU inout} $type }

# The port at the root of a net's tree, through buffers, inverters and
# clock gates, or a dash where the trace ends at any other cell.
set roots [dict create]
proc net_root {net} {
    set key [$net getName]
    if {[dict exists $::roots $key]} { return [dict get $::roots $key] }
    set root -
    for {set step 0} {$step < 64} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    dict set ::roots $key $root
    return $root
}

proc others {net term} {
    set found {}
    foreach other [$net getITerms] {
        if {$other eq $term} continue
        set mterm [$other getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend found [[$other getInst] getName]/[$mterm getName]:[direction [$mterm getIoType]]
    }
    foreach port [$net getBTerms] {
        lappend found port/[$port getName]:[direction [$port getIoType]]
    }
    if {![llength $found]} { return - }
    join $found " "
}

set handle [open $::env(SPARE_REPORT) w]
puts $handle "# spare report of $::env(SPARE_DATABASE), lengths in um, areas in um2"
puts $handle "# cell NAME MASTER X Y AREA STATUS DONT_TOUCH"
puts $handle "# pin INSTANCE PIN DIRECTION NET OTHERS..."
puts $handle "# net NAME DONT_TOUCH SIGTYPE ROOT"
puts $handle "# register NAME MASTER X Y CLOCK_NET DOMAIN"

# ------------------------------------------------------------------
# Spares and ties
# ------------------------------------------------------------------

set cells 0
set nets {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $handle [format "cell %s %s %s %s %.4f %s %d" [$inst getName] [$master getName] [um $x] [um $y] \
        [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] \
        [$inst getPlacementStatus] [$inst isDoNotTouch]]
    incr cells
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            puts $handle "pin [$inst getName] [$mterm getName] [direction [$mterm getIoType]] - -"
            continue
        }
        puts $handle "pin [$inst getName] [$mterm getName] [direction [$mterm getIoType]] [$net getName] [others $net $term]"
        if {[$net getName] ni $nets} { lappend nets [$net getName] }
    }
}

foreach name $nets {
    set net [$block findNet $name]
    puts $handle "net $name [$net isDoNotTouch] [$net getSigType] [net_root $net]"
}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

set registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set clock [$inst findITerm CLK]
    set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
    if {$net eq "NULL"} {
        puts $handle "register [$inst getName] $master [um $x] [um $y] - -"
    } else {
        puts $handle "register [$inst getName] $master [um $x] [um $y] [$net getName] [net_root $net]"
    }
    incr registers
}

puts $handle "end $cells cells [llength $nets] nets $registers registers"
close $handle
puts "spare report: $cells spare and tie cells, [llength $nets] nets, $registers registers in $::env(SPARE_REPORT)"
