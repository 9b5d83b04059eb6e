# =============================================================================
# picture.tcl  Image of a placed or routed layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Wires of a routed layout hide the cells, so only cells, macros and the
# supply straps are drawn.
set options {}
if {[info exists ::env(PICTURE_ROUTED)]} {
    set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {{Instances/Physical/Fill cell} false}]
}

# A fixed area lets other marks be drawn on the picture by coordinate.
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
