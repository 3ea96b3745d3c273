# Pictures of a placed level from its DEF: cells and pins, then the same with the routing-demand map
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set pictures [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : $build}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]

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

# display options go with each picture, since the controls are not usable without a window
set plain {{Nets/*} false {Layers/*} false {Layers/M1} true {Layers/M5} true {Layers/M7} true}
set options {}
foreach {name value} $plain {
  lappend options -display_option [list $name $value]
}
save_image -resolution $resolution {*}$options [file join $pictures ${level}_place.png]
save_image -resolution $resolution {*}$options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  [file join $pictures ${level}_rudy.png]
