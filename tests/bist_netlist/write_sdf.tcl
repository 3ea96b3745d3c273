# Delays of the routed top and its four slices at one corner, as SDF for the BIST netlist simulation

suppress_msg 1212
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDF_TOP)

# the router writes SPEF with its own divider, and each slice's parasitics go under its instance
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}
read_parasitics $::env(SDF_TOP_SPEF)
foreach {instance spef} $::env(SDF_BLOCKS) {
  read_parasitics $spef -path $instance
}

# Every loaded driver must carry parasitics, or its wire would be timed as ideal. The extractor writes no net
# for a driver without a load (unused adder outputs, unread input ports), so those are only counted.
set listing $::env(SDF_OUT).annotation.txt
report_parasitic_annotation -report_unannotated > $listing
set file [open $listing]
set lines [split [read $file] \n]
close $file

set kind ""
set loaded 0
set unloaded 0
set headers 0
foreach line $lines {
  set name [string trim $line]
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
    incr headers
    continue
  }
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$kind eq "" || $pin eq "NULL" || $pin eq ""} {
    puts "MISS unparsed line in the annotation report: $line"
    exit 1
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  if {$kind eq "partially unannotated" || $loads > 0} {
    if {$loaded < 20} {
      puts "MISS loaded driver $name $kind"
    }
    incr loaded
  } else {
    incr unloaded
  }
}
if {$headers != 2} {
  puts "MISS the annotation report has no count of unannotated drivers"
  exit 1
}
puts "parasitics: $unloaded drivers without a load have none, $loaded loaded drivers lack them"
if {$loaded > 0} {
  exit 1
}

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUT)
puts "SDF written: $::env(SDF_OUT)"
