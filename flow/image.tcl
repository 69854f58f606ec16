# ============================================================================
# image.tcl : picture of a saved layout stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach block [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $block
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the power grid and routing
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
