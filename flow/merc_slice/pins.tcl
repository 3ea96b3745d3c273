# Host-side pins on the north face, channel pins on the south face on M5 alone, where the top's pins meet them, both
# over the logic between the macro columns
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set pin_north_layers {M3 M5}
set pin_south_layers {M5}
set pin_south_ports {ch_*}
set pin_edge_margin 1.0

open_stage macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set west_edge [um [$core xMin]]
set east_edge [um [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set west_edge [expr {max($west_edge, [um [$box xMax]])}]
    } else {
      set east_edge [expr {min($east_edge, [um [$box xMin]])}]
    }
  }
}
set start [expr {$west_edge + $macro_halo + $pin_edge_margin}]
set end [expr {$east_edge - $macro_halo - $pin_edge_margin}]

set order [netlist_port_order $::env(NETLIST) merc_slice]
place_pin_row [ordered_ports $order $pin_south_ports] south $start $end $pin_south_layers
# the north face takes the slice's whole width, which halves the pin density where the top's band wires turn down
place_pin_row [ordered_ports $order {*} $pin_south_ports] north [expr {[um [$core xMin]] + $pin_edge_margin}] \
  [expr {[um [$core xMax]] - $pin_edge_margin}] $pin_north_layers $north_pin_lengths

# M4 strip along the north face for the top's wires onto the M3 pins
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] [$die xMin] \
  [expr {[$die yMax] - [dbu $north_access_depth]}] [$die xMax] [$die yMax]

save_stage pins
