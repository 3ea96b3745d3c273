# Flat timing of one mode at one corner, the slices read as their own netlists and parasitics

suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The router writes SPEF with its own divider, and each slice's parasitics go under its instance
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_BLOCKS) {
  read_parasitics $spef -path $instance
}

set clock_tree_built 1
source /opt/signoff/sdc.tcl
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The slices' own constraints derate their typical-only macros, which the top's constraints don't name
foreach macro $::env(FLAT_TYPICAL_ONLY) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set misses 0

# every loaded net must carry parasitics, or slack and slew mean nothing
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "MISS $label: report_parasitic_annotation gave no count"
  exit 1
}
if {$bare + $partial > 0} {
  puts "MISS $label: $bare drivers without parasitics and $partial partly without"
  incr misses
}

# the clock slew check reads the same flat layout and stops here
if {[info exists ::env(FLAT_LOAD_ONLY)]} {
  return
}

foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  if {$worst > 1e20} {
    puts "MISS $label $check: no constrained endpoint"
    incr misses
    continue
  }
  set wns [expr {$worst * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd $min_max] * 1e9}]
  puts [format "RESULT %s %s wns_ns %.4f tns_ns %.4f" $label $check $wns $tns]
  if {$wns < 0} {
    puts [format "MISS %s %s: worst slack %.4f ns, total %.4f ns" $label $check $wns $tns]
    incr misses
  }
}

set report [open $::env(FLAT_REPORT) w]
sta::with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4
}
puts $report $paths
close $report

exit [expr {$misses > 0}]
