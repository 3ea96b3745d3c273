# Clock tree from the clk port over the top's registers, the buffer macros and the slices, then setup and hold repair
# against the built tree
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

set clock_port clk
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 40
set clock_max_slew 60
# Wires of the tree reached 127 ps at SS in the far band (flat clock-slew check on the signed-off layouts), over the
# clock-path limit: no tree wire runs longer than this between two cells, nor does the forwarded clock's wire
set clock_buffer_distance 80
set macro_clock_pins {rclk wclk}
# The read-return macros' two clock pins take 25 fF each, and a BUFx12f reached them at 114 ps at SS (flat clock-slew
# check on the signed-off layouts), over the clock-path limit
set macro_clock_buffer BUFx16f_ASAP7_75t_R
set setup_margin 10
# the slice's sign-off extraction read hold at the fast corner 3 to 4 ps below the router's own; the top keeps its margin
set hold_margin 15

# bump-free band along the south edge, and the free sites kept at each side of a clock cell there
set band_height 40.0
set band_clock_padding 2

open_stage resize
constrain_stage

# The tree builder would put the buffer macros on a tree of their own, balanced apart from the registers. Their clock
# pins leave the net here and join the register tree's nearest leaf net after it is built, so that the macros see the
# latency of the registers that talk to them. The slices stay on the net: the tree builder balances each slice's clk
# pin against the registers with the insertion delay that the slice's timing view gives.
set block [ord::get_db_block]
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend macro_clock_iterms $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_iterms] macro clock pins taken off the clock net"

# The AXI divider's clock gate drives the AXI tree and, across the die, the forwarded clock pin axi_clk. A single-width
# gate left 0.6 ns of slew on that net at SS (top sign-off after the first full pass), so it takes the four-wide cell,
# and the pin gets a buffer of its own beside the gate once the tree stands.
set axi_gate [$block findInst u_clk_div.u_gate.u_icg]
$axi_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -distance_between_buffers $clock_buffer_distance

# leaf nets of the ungated tree: reached from the port through buffers alone, and driving register clock pins; a net
# that drives only clock gates is a level above the registers behind them
proc tree_leaf_nets {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_drivers {}
foreach net [tree_leaf_nets $clock_port] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_drivers [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
    }
  }
}

# Each macro gets a leaf buffer of its own beside the nearest leaf driver, fed from that driver's input net, so it
# sits at the same depth of the tree; hung on the leaf net itself, the macro's pins and the wire to them would slow
# the edge at that leaf's registers.
set macro_pins {}
foreach iterm $macro_clock_iterms {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set macro_count 0
dict for {macro iterms} $macro_pins {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_drivers {
    lassign $leaf driver lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$macro_count]
  set net [odb::dbNet_create $block clknet_macro_$macro_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # beside the leaf driver that it copies, where the rows are whole: set at the macro's pin edge, in the short rows of
  # the macro's halo, the buffer dropped 0.90% of VSS there (slice IR at f2f5a39); detailed placement legalizes it
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on its own leaf buffer %s beside %s (%s), %.1f um away" [$macro getName] \
    [$buffer getName] [$best getName] [[$best getMaster] getName] [um $best_distance]]
  incr macro_count
}
# the pin keeps its net, whose name is the port's; the gate and the tree move to a net of their own
set axi_port [$block findBTerm axi_clk]
set axi_net [$axi_port getNet]
set gate_net [odb::dbNet_create $block clk_axi_gated]
$gate_net setSigType CLOCK
foreach iterm [$axi_net getITerms] {
  $iterm disconnect
  $iterm connect $gate_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_axi_clk_pin]
[$port_buffer findITerm A] connect $gate_net
[$port_buffer findITerm Y] connect $axi_net
lassign [$axi_gate getLocation] gx gy
$port_buffer setLocation $gx $gy
$port_buffer setPlacementStatus PLACED
puts "clock tree: axi_clk driven by [$port_buffer getName] beside the AXI clock gate"

# The pin stands on the east edge, about 220 um from the gate, and its edge reached the clock-path limit there
# (top layout with the 100 ps limit): repeaters along the way keep each wire within that distance
set pin_box [[lindex [$axi_port getBPins] 0] getBBox]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set repeaters [expr {int(ceil(double(abs($px - $gx) + abs($py - $gy)) / [dbu $clock_buffer_distance])) - 1}]
set driver $port_buffer
for {set index 1} {$index <= $repeaters} {incr index} {
  set net [odb::dbNet_create $block clk_axi_pin$index]
  $net setSigType CLOCK
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $net
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_axi_clk_pin$index]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $axi_net
  $repeater setLocation [expr {$gx + ($px - $gx) * $index / ($repeaters + 1)}] \
    [expr {$gy + ($py - $gy) * $index / ($repeaters + 1)}]
  $repeater setPlacementStatus PLACED
  set driver $repeater
}
puts "clock tree: $repeaters repeaters from [$port_buffer getName] to the axi_clk pin"

# Each slice's clock pin gets one buffer more than the tree gives it, which offsets the channel port buffer on the
# slice's channel inputs. Those met setup with 30 ps in hand in the slice's own layout, and missed by 16.7 ps at SS
# behind the port buffers (top route t17), while the slice's paths out to the band and the channel, which the offset
# takes from, met setup by 120 ps and more. The buffer stands in the first row above the pin.
set slice_clock_cell BUFx4_ASAP7_75t_R
foreach index {0 1 2 3} {
  set slice [$block findInst [format $slice_pattern $index]]
  set iterm [$slice findITerm clk]
  set tree_net [$iterm getNet]
  set offset_net [odb::dbNet_create $block clk_slice_offset$index]
  $offset_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $offset_net
  set offset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slice_clock_cell] clkbuf_slice_offset$index]
  [$offset_buffer findITerm A] connect $tree_net
  [$offset_buffer findITerm Y] connect $offset_net
  set pin [$iterm getBBox]
  $offset_buffer setLocation [$pin xMin] [expr {[[$slice getBBox] yMax] + [dbu $north_face_keepout]}]
  $offset_buffer setPlacementStatus PLACED
}
puts "clock tree: each slice's clk pin behind one more $slice_clock_cell"

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# every buffer, inverter and clock gate of the tree under the port
proc tree_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^(BUF|INV)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
        lappend cells $inst
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $cells
}

# The port registers in the bump-free band draw their current sideways from the first bump row, so the clock cells
# there keep free sites at both sides, which spreads them along the rows rather than letting them cluster
set band_top [expr {[[$block getDieArea] yMin] + [dbu $band_height]}]
set band_clock_cells {}
foreach inst [tree_cells $clock_port] {
  if {[lindex [$inst getLocation] 1] < $band_top} {
    lappend band_clock_cells $inst
  }
}
if {[llength $band_clock_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $band_clock_cells {$inst getName}]] -left $band_clock_padding \
    -right $band_clock_padding
}
puts "clock tree: [llength $band_clock_cells] clock cells in the band below [format %.1f $band_height] um, $band_clock_padding free sites at each side"
detailed_placement

# A clock cell draws its current along the 18 nm rails to the via stacks of the nearest M5 pair. Standing up to 2.7 um
# from one, every top clock cell over its 1.1% share read 0.25 to 3.8 mV above the rows beside it (top IR on run
# release-2), and with each moved onto the centre of its nearest pair the cell and rail pairs over the share fell from
# 35 to 14 (the supply analysis of that run's layout, cells moved in its DEF). Each tree cell therefore moves along its row until its
# centre lies on the middle of the nearest M5 VDD and VSS pair that crosses the whole row, where it keeps its free
# sites (those of the band's padding) from the row's ends, every fixed cell and every cell moved before it on either
# of its two rails, and stays there (FIRM) while the timing repair places its own cells around it. Two cells in
# adjacent rows share the rail between them: a macro's clock buffer and the leaf buffer beside it on one via stack read
# 1.1 mV above the rows beside them, 1.137% of VDD (top IR on layout t42).
set snap_reach 6.0
set snap_gap 2
proc m5_pair_centres {pair_step} {
  set block [ord::get_db_block]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set pairs {}
  foreach power $straps {
    lassign $power name px py1 py2
    if {$name ne "VDD"} {
      continue
    }
    foreach ground $straps {
      lassign $ground gname gx gy1 gy2
      if {$gname eq "VSS" && abs(abs($gx - $px) - $pair_step) <= 1 && min($py2, $gy2) > max($py1, $gy1)} {
        lappend pairs [list [expr {($px + $gx) / 2}] [expr {max($py1, $gy1)}] [expr {min($py2, $gy2)}]]
      }
    }
  }
  return $pairs
}
set pairs [m5_pair_centres [dbu 0.192]]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set site_rows {}
foreach row [$block getRows] {
  lappend site_rows [list [$row getBBox] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}
set taken {}
set snapped 0
set snap_moved 0
foreach inst [tree_cells $clock_port] {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set width [expr {[$box xMax] - $x1}]
  set centre [expr {$x1 + $width / 2}]
  set row_box ""
  foreach row $site_rows {
    lassign $row rbox site origin
    if {[$rbox yMin] == $y1 && [$rbox xMin] <= $x1 && [$rbox xMax] >= [$box xMax]} {
      set row_box $rbox
      break
    }
  }
  if {$row_box eq ""} {
    continue
  }
  set gap [expr {$snap_gap * $site}]
  set targets {}
  foreach pair $pairs {
    lassign $pair px py1 py2
    if {$py1 <= $y1 && $py2 >= $y2 && abs($px - $centre) <= [dbu $snap_reach]} {
      set x [expr {$origin + round(double($px - $width / 2 - $origin) / $site) * $site}]
      lappend targets [list [expr {abs($px - $centre)}] $x]
    }
  }
  foreach target [lsort -real -index 0 $targets] {
    set x [lindex $target 1]
    if {$x - $gap < [$row_box xMin] || $x + $width + $gap > [$row_box xMax]} {
      continue
    }
    set clear 1
    foreach fixed $fixed_boxes {
      if {[$fixed yMax] > $y1 && [$fixed yMin] < $y2 && [$fixed xMax] + $gap > $x &&
          [$fixed xMin] - $gap < $x + $width} {
        set clear 0
        break
      }
    }
    foreach rail [list $y1 $y2] {
      if {$clear && [dict exists $taken $rail]} {
        foreach span [dict get $taken $rail] {
          lassign $span t1 t2
          if {$t2 + $gap > $x && $t1 - $gap < $x + $width} {
            set clear 0
            break
          }
        }
      }
    }
    if {!$clear} {
      continue
    }
    dict lappend taken $y1 [list $x [expr {$x + $width}]]
    dict lappend taken $y2 [list $x [expr {$x + $width}]]
    set snap_moved [expr {$snap_moved + abs($x - $x1)}]
    $inst setLocation $x $y1
    $inst setPlacementStatus FIRM
    incr snapped
    break
  }
}
set tree_count [llength [tree_cells $clock_port]]
puts [format "clock tree: %d of %d tree cells on the centre of an M5 supply pair, %.1f um moved in all" $snapped \
  $tree_count [um $snap_moved]]
detailed_placement
check_placement

# band clock cells in the fullest 10 um square
set bins {}
foreach inst $band_clock_cells {
  lassign [$inst getLocation] x y
  dict incr bins "[expr {$x / [dbu 10]}] [expr {$y / [dbu 10]}]"
}
puts "clock tree: at most [tcl::mathfunc::max 0 {*}[dict values $bins]] band clock cells in one 10 um square"

# port budgets count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "clock tree: %s/clk reached at %.1f ps (latest) and %.1f ps (earliest)" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
report_stage clock_tree
report_corners

repair_timing -setup -setup_margin $setup_margin
keep_return_nets 1
repair_timing -hold -hold_margin $hold_margin
keep_return_nets 0
detailed_placement
check_placement
foreach inst [tree_cells $clock_port] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_clock_skew -include_internal_latency
report_stage repair
report_corners

save_stage cts
