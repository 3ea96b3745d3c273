# Slice outline from the synthesized area, solved so that the top's die comes out at its aspect ratio
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set channel_ports {ch_*}

read_verilog $::env(NETLIST)
link_design merc_slice

# cell and macro area at the start utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [um [$master getHeight]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($slice_utilization / 100.0)}]

# the band carries every north-face wire of the nearer slice; those of the farther one pass over the nearer on M6
set north_wires 0
foreach bterm [$block getBTerms] {
  if {![string match $channel_ports [$bterm getName]]} {
    incr north_wires
  }
}
lassign [band_height $north_wires] band band_density

# height on the row grid, width on the site grid; the core fills the die so that macros stand flush with its edges
lassign [slice_outline $core_area $band] width height
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set column_height [expr {$macro_column_count * ($macro_height + $macro_column_gap)}]
if {$height < $column_height} {
  puts "floorplan: slice height [format %.1f $height] um is below the macro column's [format %.1f $column_height] um"
  set height $column_height
}
set rows [expr {int(ceil($height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts [format "floorplan: the area solves for %d rows and %d sites; the frozen core is %d rows and %d sites" \
  $rows $sites $frozen_slice_rows $frozen_slice_sites]
set rows $frozen_slice_rows
set sites $frozen_slice_sites
initialize_floorplan -site $site -rows $rows -sites $sites -core_space 0
source $platform/openRoad/make_tracks.tcl

# A row whose outer rail runs under the port pins or within a via pad's spacing of them gets no via
# from the straps there, since the grid drops those that would meet a pin. Cells in such rows were fed
# along the thin rails alone and dropped 24% of the supply (slice sign-off, on the first layout with the
# rail on the die edge, and again on one with the rail 54 nm below the north pins), so every row within
# the pins' depth and 0.3 um more of the north or south edge is removed.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_clearance 0.3
set north_keepout [dbu [expr {[tcl::mathfunc::max {*}[dict values $north_pin_lengths]] + $edge_clearance}]]
set south_keepout [dbu [expr {$south_pin_depth + $edge_clearance}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $south_keepout || [$box yMax] > [$die yMax] - $north_keepout} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows near the north and south pins removed"
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the top reads the band it was sized for from these lines
set far_tracks [expr {$rows * $row_height * $band_far_layer_use * [[[ord::get_db] getTech] getDbUnitsPerMicron] \
  / double([[[[ord::get_db] getTech] findLayer M6] getPitchY])}]
puts [format "floorplan: band %.1f um for %d north-face wires at %.1f tracks a um; %.0f M6 tracks over the slice" \
  $band $north_wires $band_density $far_tracks]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.1f%%, macro column %.1f um" \
  $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}] $column_height]

save_stage floorplan
