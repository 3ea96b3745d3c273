# Last setup and hold misses on the routed top: repair on extracted wires, then route the touched nets again
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

set setup_margin 5
# Sign-off times hold at SS with the maximum RC, and read 3.2 ps less than the router on an input of layout t50
# (host_rwd_addr[40] to u_rwd_skid.skid_data[633], +2.2 ps here, -1.0 ps there). Only ends under the margin get
# delay; before that was so, a margin this wide put hundreds of hold buffers into the crowded north band.
set hold_margin 4

open_stage route
set ::clock_tree_built 1
constrain_stage
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage routed
report_corners

# Hold buffers on a path that misses setup, where the endpoint keeps its hold margin at every corner without them. The
# earlier stages' hold repair left up to six on some slice-to-band paths that met hold by 55 ps at FF with none, and
# those paths then missed setup at SS (top sign-off after the first full pass: -29 ps on 18 return-band registers).
proc spare_hold_buffers {margin} {
  global corners
  set spare {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set chain {}
    foreach point [get_property $end points] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> name]} {
        lappend chain $name
      }
    }
    if {![llength $chain]} {
      continue
    }
    set endpoint [get_property $end endpoint]
    set keeps 1
    foreach corner $corners {
      set min_end [find_timing_paths -path_delay min -corner $corner -to $endpoint]
      set delay 0.0
      set previous 0.0
      foreach point [get_property $min_end points] {
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> name] && $name in $chain} {
          set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
      }
      if {[get_property $min_end slack] - $delay < $margin} {
        set keeps 0
        break
      }
    }
    if {$keeps} {
      lappend spare {*}$chain
    }
  }
  return [lsort -unique $spare]
}

# Pins over their slew or load limit on the extracted wires. A slice's output can't be resized, and the router's
# repair_design would also buffer thousands of nets over the slices for crosstalk, which no limit asks for (30,086
# buffers at global route on layout t21). So each missed net gets one buffer halfway from its driver to the missed pin,
# or at the pin where halfway lies over a slice (top sign-off of layout t20: 0.356 ns at remap27838/A, 197 um from
# slice 3's csr_evt_ue[1], against the 0.32 ns limit).
proc buffer_slew_misses {} {
  global slice_cell
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set slices [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $slice_cell ? [$inst getBBox] : [continue]}
  }]
  set buffered {}
  foreach pin [lsort -unique $pins] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: slew miss at $pin, which is no cell pin"
    }
    set net [$iterm getNet]
    if {[$net getName] in $buffered} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    lassign [$iterm getAvgXY] - x y
    if {$driver ne "NULL" && $driver ne $iterm} {
      lassign [$driver getAvgXY] - driver_x driver_y
      set middle_x [expr {($x + $driver_x) / 2}]
      set middle_y [expr {($y + $driver_y) / 2}]
      set inside 0
      foreach box $slices {
        if {$middle_x >= [$box xMin] && $middle_x <= [$box xMax] && $middle_y >= [$box yMin] && $middle_y <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        set x $middle_x
        set y $middle_y
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
      -buffer_name eco_slew -net_name eco_slew
    lappend buffered [$net getName]
    puts "eco: $pin over its slew or load limit, net [$net getName] buffered at ([format %.1f [um $x]], [format %.1f [um $y]])"
  }
  return [llength $buffered]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Nothing to mend leaves the routed database as it is. The timer's slacks are in seconds. A round's own hold buffers
# can miss their slew limit once routed (layout t24: two of the 687 that its one round put in, at 0.40 ns), so the
# rounds go on, up to three, while the extracted wires show a miss.
proc eco_misses {} {
  global hold_margin
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d load misses on the extracted wires" $setup_slack \
    $hold_slack $slew_misses $cap_misses]
  return [expr {$setup_slack < 0 || $hold_slack < $hold_margin || $slew_misses || $cap_misses}]
}

set fill_cells {}
foreach vt $cell_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set routed [llength [regexp -all -inline {violation type:} [read_text [file join $::env(BUILD_DIR) route_drc.rpt]]]]
# Rounds also go on while the router's markers remain, since each round routes the touched nets again and clears
# markers left by the route (layout t49: 9 after its one round, where the layout before had none after its third)
set max_rounds 3
set round 0
set drop_eco 0
set markers $routed
while {$round < $max_rounds && ([eco_misses] || $markers > 0)} {
  incr round
  puts "eco: round $round"
  # the fillers give way to the repair's cells, and come back once those are legal
  remove_fillers
  global_route -start_incremental
  set spare [spare_hold_buffers $hold_margin]
  puts "eco: [llength $spare] hold buffers on paths that miss setup are not needed for hold"
  if {[llength $spare]} {
    remove_buffers {*}$spare
  }
  # slew and load first, so that timing repair sees the buffers
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    buffer_slew_misses
  }
  repair_timing -setup -setup_margin $setup_margin
  # Only the ends under the margin get delay: without -hold_missed_only the repair padded every near end as well,
  # with 2,297 buffers to mend one end a picosecond short (top layout t31)
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental

  filler_placement $fill_cells
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  check_placement

  detailed_route -output_drc [file join $::env(BUILD_DIR) eco_drc.rpt] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

  # An ECO that leaves more router markers than the route did is dropped, and the routed database stands
  set markers [llength [regexp -all -inline {violation type:} [read_text [file join $::env(BUILD_DIR) eco_drc.rpt]]]]
  puts "eco: $markers router markers after round $round, $routed after the route"
  if {$markers > $routed} {
    set drop_eco 1
    break
  }
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
if {!$round} {
  puts "eco: setup met, hold over $hold_margin ps and no slew or load miss on the routed top; nothing changed"
}

save_stage eco
if {$drop_eco} {
  foreach suffix {odb def} {
    set copy [file join $::env(BUILD_DIR) eco.$suffix]
    file copy -force [file join $::env(BUILD_DIR) route.$suffix] $copy
    # the copy keeps the route's date to the second, which would leave it older than its input for make
    file mtime $copy [clock seconds]
  }
  puts "eco: the ECO is dropped; the routed database stands"
  exit
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew
report_stage eco
report_corners
