# Slew at every pin of the clock tree against the constraints' clock-path limit, one mode and corner

# keep each clock-path limit that the constraints set, per clock
set clock_path_limits {}
rename ::set_max_transition ::constraint_set_max_transition
proc ::set_max_transition {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $values] == 2} {
    lassign $values limit objects
    foreach clock [get_clocks -quiet $objects] {
      set name [get_name $clock]
      if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $limit
      }
    }
  }
  ::constraint_set_max_transition {*}$args
}

set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [info script]] flat_timing.tcl]

# A limit given on the command line binds every clock, over what the constraints set
set given_limit ""
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
  set given_limit [expr {$::env(CLOCK_SLEW_LIMIT_PS) * 1e-12}]
}

# Clock-network pins are the ones that carry a clock: buffers, inverters, gates, muxes and clock pins
set table [open $::env(FLAT_REPORT) w]
puts $table "pin,cell,clocks,slew_ps,limit_ps"
set pins 0
set worst 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  incr pins
  set slew [sta::time_ui_sta [get_property $pin slew_max]]
  set limit $given_limit
  foreach clock $clocks {
    set name [get_name $clock]
    if {[dict exists $clock_path_limits $name]} {
      set own [sta::time_ui_sta [dict get $clock_path_limits $name]]
      if {$limit eq "" || $own < $limit} {
        set limit $own
      }
    }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  set names [join [lsort -unique [lmap clock $clocks { get_name $clock }]] " "]
  set limit_ps none
  if {$limit ne ""} {
    set limit_ps [format %.2f [expr {$limit * 1e12}]]
  }
  puts $table [format "%s,%s,%s,%.2f,%s" [get_full_name $pin] [get_property [$pin instance] ref_name] $names [expr {$slew * 1e12}] $limit_ps]
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 20} {
      puts [format "MISS %s: clock slew %.1f ps at %s, limit %s ps" $label [expr {$slew * 1e12}] [get_full_name $pin] $limit_ps]
    }
  }
}
close $table

if {$pins == 0} {
  puts "MISS $label: no pin carries a clock"
  exit 1
}
if {$over > 20} {
  puts "MISS $label: [expr {$over - 20}] more clock pins over their limit"
}
set limits [expr {$given_limit ne "" ? "given" : [llength [dict keys $clock_path_limits]] ? "constraints" : "none"}]
puts [format "RESULT %s clock_slew worst_ps %.2f limit %s pins %d over %d at %s" $label [expr {$worst * 1e12}] $limits $pins $over $worst_pin]
if {$limits eq "none"} {
  puts "MISS $label: the constraints set no set_max_transition -clock_path, so there is no limit to judge the slews by"
  incr misses
}
exit [expr {$misses + $over > 0}]
