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

set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set misses 0

# Every driver with a load must carry parasitics. A driver without a load has no wire, so the extractor writes
# no net for it: the adders' unused CON outputs, inverters that the router's repair left without a load, and
# unread input ports. Their delay is the same with or without parasitics, so they are counted apart and listed.
set listing [file rootname [file rootname $::env(FLAT_REPORT)]].unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set file [open $listing]
set lines [split [read $file] \n]
close $file

set found {}
set names {}
set kind ""
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set found $kind $count
    dict set names $kind {}
  } elseif {[string trim $line] ne ""} {
    if {$kind eq ""} {
      puts "MISS $label: unparsed line in the annotation report: $line"
      exit 1
    }
    dict lappend names $kind [string trim $line]
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $found $kind] || [llength [dict get $names $kind]] != [dict get $found $kind]} {
    puts "MISS $label: the annotation report gave no complete list of $kind drivers"
    exit 1
  }
}

proc load_count {pin} {
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

set bare {}
set unloaded {}
foreach name [dict get $names unannotated] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "MISS $label: the unannotated driver $name is not in the netlist"
    exit 1
  }
  if {[load_count $pin] > 0} {
    lappend bare $name
  } elseif {[$pin is_top_level_port]} {
    dict incr unloaded "input ports"
  } else {
    dict incr unloaded "[get_property [get_pins $name] lib_pin_name] outputs"
  }
}
set partial [dict get $names {partially unannotated}]

if {[dict size $unloaded]} {
  set counts [lmap {what count} $unloaded { list $what $count }]
  set counts [lsort -integer -decreasing -index 1 $counts]
  puts "NOTE $label: [join [lmap entry $counts { join [lreverse $entry] " " }] {, }] drive no load and have no parasitics (listed in $listing)"
}
foreach {what pins} [list "without parasitics" $bare "partly without parasitics" $partial] {
  foreach name [lrange $pins 0 19] {
    puts "MISS $label: loaded driver $name $what"
  }
  if {[llength $pins] > 20} {
    puts "MISS $label: [expr {[llength $pins] - 20}] more loaded drivers $what"
  }
}
if {[llength $bare] + [llength $partial] > 0} {
  puts "MISS $label: [llength $bare] loaded drivers without parasitics and [llength $partial] partly without; slack is not reported"
  exit 1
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
