# The routed top as chip integration sees it: a timing view for one mode at one corner a session, on the parasitics
# that sign-off extracted, and with VIEW_LEF the LEF abstract
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

set corner [lindex $corners 0]
set mode $::env(VIEW_MODE)
set name $::env(VIEW_NAME)

read_db $::env(VIEW_DB)

# VIEW_SDC has no set_driving_cell: the clock port's driver would be counted into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# A generated clock on an output port ends the clock's path there, so the view would have no arc from clk to the
# forwarded AXI clock, and the chip could not time the AXI master's side. Left out, the port keeps that arc, and the
# chip declares the forwarded clock on the view's pin.
set forwarded {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] && [llength [get_ports -quiet [get_full_name [get_property $clock sources]]]]} {
    lappend forwarded "[get_name $clock] on [get_full_name [get_property $clock sources]]"
    delete_generated_clock $clock
  }
}

read_spef $::env(VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min

set lib [file join $::env(VIEW_DIR) $name.lib]
write_timing_model -corner $corner -library_name $name $lib

# what the view was written under, in the library's comment
set conditions [join [list \
  "merc_top, mode $mode, corner $corner, from $::env(VIEW_DB) with the parasitics $::env(VIEW_SPEF)" \
  "constraints $::env(VIEW_SDC): those of the mode without set_driving_cell, clocks propagated" \
  "forwarded clocks left to their ports' arcs: [join $forwarded {, }]" \
  "slices timed by [file join $slice_views ${slice_cell}_$corner.lib], register files by their typical view" \
  "delay arcs are nominal, for the reader to derate; setup and hold arcs hold the constraints' derates inside" \
  "no clock uncertainty and no path exception: a port bound by set_max_delay has a plain setup arc"] "; "]
set file [open $lib]
set text [read $file]
close $file
set at [string first {comment : "";} $text]
if {$at < 0} {
  error "views: no empty comment in $lib"
}
set text [string replace $text $at [expr {$at + 12}] "comment : \"$conditions.\";"]
set file [open $lib w]
puts -nonewline $file $text
close $file

# pieces of the span from low to high with a gap around each pin, along x (index 0) or y (index 1)
proc band_pieces {axis low high pins margin} {
  set pieces {}
  set at $low
  foreach pin [lsort -real -index $axis $pins] {
    set start [lindex $pin $axis]
    set end [lindex $pin [expr {$axis + 2}]]
    if {$start - $margin > $at} {
      lappend pieces [list $at [expr {$start - $margin}]]
    }
    set at [expr {max($at, $end + $margin)}]
  }
  if {$at < $high} {
    lappend pieces [list $at $high]
  }
  return $pieces
}

# Abstract: the writer's outline and signal pins, with the supply pins and the obstructions made here. The supply pins
# are the grid's straps on the layers above the signal layers, where the chip joins the grid; the writer gives only
# their stubs at the die edge. Every signal layer is obstructed over the whole die but for a notch around each pin
# on it, as wide at each side as the layer's spacing to wide metal. The supply layers carry no other metal.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  set lef $::env(VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set width [um [[$block getDieArea] xMax]]
  set height [um [[$block getDieArea] yMax]]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

  set signal_layers {}
  set supply_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getRoutingLevel] <= $top_level} {
      lappend signal_layers [$layer getName]
    }
  }

  # straps of each supply net above the signal layers
  set supply {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] <= $top_level} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
        dict lappend supply [$net getName] $layer [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
  foreach net [dict keys $supply] {
    set lines {}
    foreach layer [lsort $supply_layers] {
      lappend lines "      LAYER $layer ;"
      foreach {shape_layer box} [dict get $supply $net] {
        if {$shape_layer eq $layer} {
          lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
        }
      }
    }
    set pattern "\n  PIN $net\n(    DIRECTION \[^\n\]*\n    USE \[^\n\]*\n)(.*?)\n  END $net\n"
    if {![regexp $pattern $text -> head]} {
      error "views: no supply pin $net in $lef"
    }
    regsub $pattern $text "\n  PIN $net\n${head}    PORT\n[join $lines \n]\n    END\n  END $net\n" text
  }

  # edge pins by layer
  set edge_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend edge_pins [[$box getTechLayer] getName] \
          [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }

  set lines {}
  foreach layer $signal_layers {
    set pins [expr {[dict exists $edge_pins $layer] ? [dict get $edge_pins $layer] : {}}]
    set margin [um [[$tech findLayer $layer] getSpacing [dbu 1.0] [dbu 1.0]]]
    set faces {south {} north {} west {} east {}}
    set south 0.0
    set north $height
    set west 0.0
    set east $width
    foreach pin $pins {
      lassign $pin x1 y1 x2 y2
      if {$y1 <= 0.0} {
        set south [expr {max($south, $y2)}]
        dict lappend faces south $pin
      } elseif {$y2 >= $height} {
        set north [expr {min($north, $y1)}]
        dict lappend faces north $pin
      } elseif {$x1 <= 0.0} {
        set west [expr {max($west, $x2)}]
        dict lappend faces west $pin
      } elseif {$x2 >= $width} {
        set east [expr {min($east, $x1)}]
        dict lappend faces east $pin
      } else {
        error "views: pin on $layer at $pin is not on the die edge"
      }
    }
    set boxes [list [list $west $south $east $north]]
    foreach {low high} [list 0.0 $south $north $height] face {south north} {
      foreach piece [band_pieces 0 0.0 $width [dict get $faces $face] $margin] {
        lappend boxes [list [lindex $piece 0] $low [lindex $piece 1] $high]
      }
    }
    foreach {low high} [list 0.0 $west $east $width] face {west east} {
      foreach piece [band_pieces 1 $south $north [dict get $faces $face] $margin] {
        lappend boxes [list $low [lindex $piece 0] $high [lindex $piece 1]]
      }
    }
    lappend lines "    LAYER $layer ;"
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
      }
    }
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views: no obstructions in $lef"
  }
  set text "[string range $text 0 [expr {$start + 6}]][join $lines \n][string range $text $end end]"
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: abstract with [llength $signal_layers] obstructed layers, supply pins on [lsort $supply_layers]"
}
