# Placed-design checks of a level: constraints that match nothing, unconstrained endpoints, macros, supplies
# Run by the router's Tcl on build/LEVEL/STAGE.odb; every miss prints a line starting with MISS
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set sdc_files $::env(SDC_FILES)
set platform $::env(PLATFORM_DIR)
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

read_db [file join $build $stage.odb]
foreach lib [glob $platform/lib/NLDM/*SS*.lib*] {
  if {[string match *SRAM* $lib] || [string match *DFFHQN*FAKE* $lib]} {
    continue
  }
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

# every mode's constraints: a name that matches nothing is a warning of the timer, which the make rule
# turns into a failure by its message
foreach sdc $sdc_files {
  puts "reading $sdc"
  read_sdc $sdc
}

# unconstrained endpoints in the last mode read (func is read last)
check_setup -unconstrained_endpoints
report_checks -unconstrained -format end

# macros: placed, inside the core, on the placement grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin on its net, and each net's grid in one piece (cells join their rails only
# once legalised, so the grid is checked as at the floorplan)
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      miss "supply pin [$inst getName]/[$mterm getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    miss "supply net $net: $result"
  }
}

puts "placed checks: $misses misses"
if {$misses} {
  exit 1
}
