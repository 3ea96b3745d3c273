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

# Port buffers: one for each channel port in the strip below the slices, right under the slice pin that it serves. The
# ports take the strip's rows in turn from west to east, so that neighbouring buffers stand a row apart.
set port_buffer_cell BUFx2_ASAP7_75t_R
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffer_width [$buffer_master getWidth]
set slice_bottom [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {
  [[$block findInst [format $slice_pattern $index]] getBBox] yMin
}]]
set strip_rows [lmap row [$block getRows] {
  expr {[[$row getBBox] yMax] <= $slice_bottom ? $row : [continue]}
}]
# a level of the strip runs under every slice
set strip_levels {}
foreach level [lsort -integer -unique [lmap row $strip_rows {[$row getBBox] yMin}]] {
  set under 0
  foreach index {0 1 2 3} {
    set slice_box [[$block findInst [format $slice_pattern $index]] getBBox]
    foreach row $strip_rows {
      set box [$row getBBox]
      if {[$box yMin] == $level && [$box xMin] <= [$slice_box xMin] && [$box xMax] >= [$slice_box xMax]} {
        incr under
        break
      }
    }
  }
  if {$under == 4} {
    lappend strip_levels $level
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_spot {row x width taken} {
  set box [$row getBBox]
  set step [$row getSpacing]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  for {set offset 0} {$offset < 200} {incr offset} {
    foreach candidate [list [expr {$x + $offset * $step}] [expr {$x - $offset * $step}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return {}
}

set channel_ports [lsort -real -index 0 [lmap name [ordered_ports $order $pin_channel_ports] {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] $name
}]]
set count 0
foreach port $channel_ports {
  lassign $port x name
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set level [lindex $strip_levels [expr {$count % [llength $strip_levels]}]]
  set row {}
  foreach candidate $strip_rows {
    set box [$candidate getBBox]
    if {[$box yMin] == $level && [$box xMin] <= $x && [$box xMax] >= $x} {
      set row $candidate
    }
  }
  if {$row eq {}} {
    error "pins: no strip row under $name"
  }
  set spot [free_spot $row [expr {$x - $buffer_width / 2}] $buffer_width $taken]
  if {$spot eq {}} {
    error "pins: no room in the port-buffer strip for $name"
  }

  # the port keeps its net; the slice pin moves to a new net behind the buffer
  set flat [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$flat]
  set inner [odb::dbNet_create $block port_inner_$flat]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $spot [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  dict lappend taken [[$row getBBox] yMin] [list $spot [expr {$spot + $buffer_width}]]
  incr count
}
puts "pins: $count channel port buffers in [llength $strip_levels] strip rows"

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
