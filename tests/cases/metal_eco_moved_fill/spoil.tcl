# ------------------------------------------------------------------
# spoil.tcl   one filler cell a site east after routing
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($site_width * [$block getDbUnitsPerMicron])}] $y
    puts "spoil: [$inst getName] moved one site east"
    break
}
