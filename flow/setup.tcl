# ------------------------------------------------------------------
# setup.tcl   libraries and timing corners
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# SS at 0.63 V and 100 C for setup, FF at 0.77 V for hold. The SRAM
# views are typical only and serve both corners.
set liberty_sets {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    set libraries($corner) {}
    foreach flavor $vt_flavors {
        foreach {kind issue} $liberty_sets {
            lappend libraries($corner) [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_${issue}.lib*]
        }
    }
    foreach macro $macro_masters {
        lappend libraries($corner) $platform/lib/NLDM/$macro.lib
    }
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}
