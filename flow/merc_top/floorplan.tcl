# Die from the slice outline, the channels and the centre column, at the die plan's aspect ratio
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

read_verilog $::env(NETLIST)
link_design merc_top

set slice [[ord::get_db] findMaster $slice_cell]
set slice_width [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]

# the slices stand on the south die edge; the top's rows stop short of the south and east edges, so that the grid's
# rails keep clear of the pins there
set width [expr {4 * $slice_width + 2 * $slice_channel + $centre_width}]
set sites [expr {int(ceil($width / $site_width))}]
set die_width [expr {$sites * $site_width + $core_east_margin}]
set rows [expr {int(round(($die_width * $die_aspect - $core_south_margin) / $row_height))}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space [list $core_south_margin 0 0 $core_east_margin]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set die [[ord::get_db_block] getDieArea]
puts [format "floorplan: die %.2f x %.2f um, slices %.2f x %.2f um, north band %.2f um, centre column %.2f um" \
  [um [$die dx]] [um [$die dy]] $slice_width $slice_height [expr {[um [$die dy]] - $slice_height}] $centre_width]

save_stage floorplan
