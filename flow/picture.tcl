# ------------------------------------------------------------------
# picture.tcl   layout picture of the final DEF
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps, fill and the upper layers hide the cells and the lower
# routes, and a dense picture does not compress.
save_image -width 1000 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Layers/M3 false} -display_option {Layers/M4 false} -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    $::env(PICTURE_PNG)
