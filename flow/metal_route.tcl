# ------------------------------------------------------------------
# metal_route.tcl   route the open nets of a held ECO design
# ------------------------------------------------------------------

# Every net but the open ones stands as special wiring here, so the
# router moves none of them and may bound the open nets' layers without
# routing the rest anew.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set out $::env(FLOW_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $out/eco_held.def

set eco_layers $::env(ECO_LAYERS)
set_routing_layers -signal [join $eco_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -verbose
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers 1]

write_def $out/eco_routed.def
