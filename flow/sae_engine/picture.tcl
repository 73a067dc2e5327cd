# Engine layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# Hide the power grid and the M7 track obstructions, which cover the cells
save_image -resolution 0.35 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(IMAGE_FILE)
