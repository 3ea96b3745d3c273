# Slice outline from the synthesized cell area
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set core_utilization 53.0
set core_height 160.0
set site asap7sc7p5t

read_verilog $::env(NETLIST)
link_design merc_slice

# cell and macro area at the start utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]

# fixed height for the macro columns, width from the area; the core fills the die so that macros stand flush with its edges
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space 0
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $core_utilization]

save_stage floorplan
