# Channel pins directly below the slices' own, host pins across the top column, control and test on the east edge
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set pin_channel_ports {ch0_* ch1_* ch2_* ch3_*}
set pin_below_slice {M5 M5}
set pin_host_ports {host_*}
set pin_host_layers {M5 M7}
set pin_east_layers {M4 M6}
set pin_edge_margin 2.0

open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set order [netlist_port_order $::env(NETLIST) merc_top]

# each top channel port takes the x and the layer of the slice pin that it feeds, on the die edge below that pin
foreach name [ordered_ports $order $pin_channel_ports] {
  regexp {^ch(\d)_(.*)$} $name -> index rest
  set iterm [[$block findInst [format $slice_pattern $index]] findITerm ch_$rest]
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer [dict get $pin_below_slice $layer] -location [list $x [um [$die yMin]]] \
    -force_to_die_boundary
}

# host ports between slices 1 and 2, in port order from west to east
set host_west [um [[[$block findInst [format $slice_pattern 1]] getBBox] xMax]]
set host_east [um [[[$block findInst [format $slice_pattern 2]] getBBox] xMin]]
place_pin_row [ordered_ports $order $pin_host_ports] south [expr {$host_west + $pin_edge_margin}] \
  [expr {$host_east - $pin_edge_margin}] $pin_host_layers

# control, test and TAP above slice 3
set east_south [expr {[um [[[$block findInst [format $slice_pattern 3]] getBBox] yMax]] + $block_halo + $pin_edge_margin}]
set east_north [expr {[um [$die yMax]] - $pin_edge_margin}]
place_pin_row [ordered_ports $order {*} [concat $pin_channel_ports $pin_host_ports]] east $east_south $east_north \
  $pin_east_layers

save_stage pins
