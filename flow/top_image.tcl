# Top layout picture

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $env(TILE_LEF)
read_def $env(IMAGE_DEF)

# Leave out the supply mesh, which would cover the cells. Cells under about
# a pixel are not drawn, so the picture is wide.
save_image -width 4000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(IMAGE_PNG)
