# ------------------------------------------------------------------
# save_image.tcl  Picture of a placed or routed DEF
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CBF_DEF)

# The supply straps on M8 and M9 would hide the cells and signal wires
save_image -width $::env(CBF_IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(CBF_IMAGE)
