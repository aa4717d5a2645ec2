# ============================================================================
# picture.tcl : layout picture of the routed tile
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(DEF)

# Cells, pins, the keep-out and the clock tree's wires, with the signal
# nets and the supply grid hidden, at the given microns a pixel
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
