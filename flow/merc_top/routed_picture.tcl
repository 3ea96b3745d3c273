# Picture of the routed top from its final DEF, the slices as their abstracts
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(SLICE_LEF)
read_def [file join $build final merc_top.def]

# fill and supply nets hidden, so that the logic and its wires show
save_image -resolution 0.1 -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} [file join $build merc_top_route.png]
