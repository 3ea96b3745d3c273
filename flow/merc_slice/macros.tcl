# Macro columns flush with the west and east edges, pin edges facing the logic between them
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set macro_pattern {*u_macro}
set macro_west_count 5
set macro_west_orientation MY
set macro_east_orientation R0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

open_stage scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $macro_pattern [$inst getName]]} {
    lappend macros $inst
  }
}
set macros [lsort -dictionary [lmap inst $macros {$inst getName}]]
set west [lrange $macros 0 [expr {$macro_west_count - 1}]]
set east [lrange $macros $macro_west_count end]

# each column spread evenly over the core height; the router's placement snaps the pins onto their M4 tracks
proc place_column {names x orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [um [[[$block findInst [lindex $names 0]] getMaster] getHeight]]
  set core_height [um [$core dy]]
  set gap [expr {($core_height - [llength $names] * $height) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {[um [$core yMin]] + $gap / 2 + $index * ($height + $gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    incr index
  }
}
set width [um [[[$block findInst [lindex $macros 0]] getMaster] getWidth]]
place_column $west [um [$core xMin]] $macro_west_orientation
place_column $east [expr {[um [$core xMax]] - $width}] $macro_east_orientation

# keep-out around each macro: no rows, and a placement blockage for the placer's density
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
