# Legal placement, then repair of slew, load and setup on the stitched netlist with ideal clocks
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

set setup_margin 10

open_stage scan_stitch
constrain_stage

# The placement regions of the return-band registers and the slices' reset registers have done their work once the
# global placement stands; kept, they made the repair's buffers that legalization put inside them illegal (top
# sign-off, placement: 7 hold buffers in a region of which they are no member)
set block [ord::get_db_block]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "resize: $regions placement regions released"

estimate_parasitics -placement
report_stage scan_stitch

# Every port that reaches logic other than a buffer gets a buffer of its own beside the pin. The channel ports have
# theirs in the strip under the slices already. The clock ports are the tree's: clk and tck drive its root buffers, and
# axi_clk gets its buffer with the tree.
proc buffer_bare_ports {cell skip {suffix {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $skip} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set bare 0
    foreach iterm $iterms {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    # the port keeps its net, whose name is the port's; the logic moves to a new net behind the buffer
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name$suffix]
    set inner [odb::dbNet_create $block port_inner_$name$suffix]
    foreach iterm $iterms {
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
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "resize: $count ports buffered"
}
buffer_bare_ports BUFx4_ASAP7_75t_R {clk tck axi_clk}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# The setup repair takes out buffers that stand alone on a port (464 of them on layout t39), so the ports left bare
# get one again, named apart from the first pass's
buffer_bare_ports BUFx4_ASAP7_75t_R {clk tck axi_clk} _again
detailed_placement
check_placement

estimate_parasitics -placement
report_stage resize
report_corners

save_stage resize
