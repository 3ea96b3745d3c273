# Picture of a placed level from its DEF
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "merc_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def [file join $build scan_stitch.def]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
save_image -resolution 0.1 [file join $build place.png]
