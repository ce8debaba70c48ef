# ------------------------------------------------------------------
# reports.tcl   cell shares of the later stages
# ------------------------------------------------------------------

# Standard cells without taps and fill, their area, and the shares of
# hold buffers (by area) and of SLVT cells (by count). Hold repair
# names its buffers hold<N>, at every stage.
proc report_cell_share {block file} {
    set dbu [$block getDefUnits]
    set count 0
    set area 0.0
    set slvt 0
    set hold_count 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
        set area [expr {$area + $cell_area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    set handle [open $file w]
    puts $handle [format "%-22s %10s" item value]
    puts $handle [format "%-22s %10d" cells $count]
    puts $handle [format "%-22s %10.1f" cell_area_um2 $area]
    puts $handle [format "%-22s %10d" hold_buffers $hold_count]
    puts $handle [format "%-22s %10.1f" hold_area_um2 $hold_area]
    puts $handle [format "%-22s %10.2f" hold_area_pct [expr {100 * $hold_area / $area}]]
    puts $handle [format "%-22s %10d" slvt_cells $slvt]
    puts $handle [format "%-22s %10.2f" slvt_pct [expr {100.0 * $slvt / $count}]]
    close $handle
}
