# Timing views at the slow corner for setup and the fast one for hold; cell libraries first, since the first one read
# sets the time unit. Each slice is timed by the view of its routed layout at the same corner.
set platform $::env(PLATFORM_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
set slice_views $::env(SLICE_VIEWS)

define_corners {*}$corners
foreach corner $corners {
  foreach vt $cell_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      # the fast corner ships a second, newer SIMPLE library for RVT with the same cells: the older one matches the rest
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }

  # the macros have a typical view only, derated in the constraints
  foreach macro $macro_cells {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }

  read_liberty -corner $corner [file join $slice_views ${slice_cell}_$corner.lib]
}

# Constraints, wire values and cell choice for the stages after placement. The clock wires are priced on M5, where
# the tree's upper levels run, rather than at the platform's average of 51 ohm/um.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The channel ports' buffers stand in the strip right under the slice pins, placed with the pins. Repair leaves them,
# and their nets, as they are.
proc keep_channel_nets {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match ch*_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match port_buffer_* [$inst getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
          [$other getNet] setDoNotTouch 1
        }
      }
      incr kept
    }
  }
  puts "channel nets: $kept port buffers kept as placed"
}

# The slices' return outputs to the band registers are left out of hold repair until the routed top; slew and load
# repair still serve them. On global-route
# estimates the band registers' deep gated tree read up to 130 ps later than on the extracted layout, and hold repair
# there put chains of up to eight delay cells on these paths, which then missed setup by 89 ps, where the extracted
# layout met hold by 59 ps at FF without them (top route t17).
proc keep_return_nets {keep} {
  global slice_cell
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $slice_cell} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match rsp_* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch $keep
        incr kept
      }
    }
  }
  puts "return nets: $kept [expr {$keep ? {kept out of repair} : {open to repair}}]"
}

proc constrain_stage {} {
  global platform dont_use_cells hold_cells min_routing_layer max_routing_layer
  keep_channel_nets
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_dont_use $dont_use_cells
  # the delay cells make hold repair far cheaper than chains of small buffers
  unset_dont_use $hold_cells
}

proc report_stage {label} {
  puts "timing $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
}

# worst setup and hold slack at each corner, over every path group
proc report_corners {} {
  global corners
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        expr {[$path slack] * 1e12}
      }]
      if {![llength $slacks]} {
        puts "corner $corner $check: no path"
        continue
      }
      puts [format "corner %s %s: worst slack %.2f" $corner $check [tcl::mathfunc::min {*}$slacks]]
    }
  }
}
