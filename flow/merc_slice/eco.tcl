# Last setup and hold misses on the routed slice: repair on extracted wires, then route the touched nets again
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_slice/timing.tcl

set setup_margin 5
set hold_margin 8

open_stage route
set ::clock_tree_built 1
constrain_stage
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage routed

# Nothing to mend leaves the routed database as it is. The timer's slacks are in seconds.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  # the fillers give way to the repair's cells, and come back once those are legal
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  # only the ends under the margin get delay, since otherwise the repair pads the near ends too (1,364 buffers for
  # three ends on slice layout s29)
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental

  set fill_cells {}
  foreach vt $cell_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  check_placement

  detailed_route -output_drc [file join $::env(BUILD_DIR) eco_drc.rpt] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
} else {
  puts "eco: setup met and hold over $hold_margin ps on the routed slice; nothing changed"
}

save_stage eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew
report_stage eco
