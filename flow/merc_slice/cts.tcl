# Clock tree from the clk port, then setup and hold repair against the built tree
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_slice/timing.tcl

set clock_port clk
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 40
set clock_max_slew 60
# Trunks of gated subtrees crossed the whole slice unbuffered and reached 114 ps at SS (flat clock-slew check on
# the signed-off layouts), over the 100 ps clock-path limit: no tree wire runs longer than this between two cells
set clock_buffer_distance 80
set macro_clock_pins {rclk wclk}
set setup_margin 10
# the sign-off extraction read hold at the fast corner 3 to 4 ps below the router's own
set hold_margin 15

open_stage resize
constrain_stage

# The tree builder would put the SRAMs on a tree of their own, balanced apart from the registers. Their clock pins
# leave the net here and join the register tree's nearest leaf net after it is built, so that the macros see the
# latency of the registers that talk to them.
set block [ord::get_db_block]
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -distance_between_buffers $clock_buffer_distance

# leaf nets of the ungated tree: reached from the port through buffers alone, and driving register clock pins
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
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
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

# Each macro gets a leaf buffer of its own, fed from the input net of the nearest leaf driver, so it sits at the same
# depth of the tree. Hung on the leaf net itself, the macro's clock pins and the wire to them slowed the edge at that
# leaf's registers past the clock-path slew limit. The buffer is the tree's strongest, whatever the leaf driver is: a
# copy of a BUFx4 leaf driver reached 219 ps at SS at macro 2's clock pins, 17 um away (flat clock-slew check of
# release-5).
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_macro_$macro_count]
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
  puts [format "clock tree: %s on its own leaf buffer %s, beside %s (%s), %.1f um away" [$macro getName] \
    [$buffer getName] [$best getName] [[$best getMaster] getName] [um $best_distance]]
  incr macro_count
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# port budgets count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_stage clock_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage repair

save_stage cts
