# Slice supply grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

open_stage pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
  -offset $pdn_m5_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
  -offset $pdn_m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros take their supply through their M4 pins from M5 straps over them. The core's M5 pitch left one
# or two straps across each 8.4 um macro, and the macros dropped 0.95% (slice run slice2), so their own
# grid has M5 straps at a fifth of the core's pitch, joined to the M6 straps above.
set pdn_macro_m5_pitch 1.08
set macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_macro_m5_pitch \
  -offset $pdn_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Rows that end at a macro column's keep-out are fed there from one side only. The east column's row ends lie 4.8 um
# from the nearest core M5 pair, and they held the slice's worst drop on both rails (0.615% VDD at a tap, 0.721% VSS at
# a repair buffer) and its worst clock cells, the macro clock buffers beside the keep-out (0.683% on VSS against the
# clock cells' 0.5% share, top-signoff-4). An M5 pair runs down each column's inner side just inside the row ends,
# where no core pair already stands that near.
set block [ord::get_db_block]
set row_end_inset 0.3
set m5 [[ord::get_db_tech] findLayer M5]
set m5_straps {}
foreach name {VDD VSS} {
  foreach box [[lindex [[$block findNet $name] getSWires] 0] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5} {
      lappend m5_straps [list [$box xMin] [$box xMax]]
    }
  }
}
set macro_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [$box xMin]
  if {[dict exists $macro_columns $key]} {
    lassign [dict get $macro_columns $key] x1 y1 x2 y2
    dict set macro_columns $key [list $x1 [expr {min($y1, [$box yMin])}] $x2 [expr {max($y2, [$box yMax])}]]
  } else {
    dict set macro_columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set halo [dbu $macro_halo]
set width [dbu $pdn_m5_width]
set pair_step [dbu [expr {$pdn_m5_width + $pdn_m5_spacing}]]
set row_end_boxes 0
dict for {key column} $macro_columns {
  lassign $column x1 y1 x2 y2
  # the inner side only: the columns stand flush with the die's edges
  if {$x1 == [$die xMin]} {
    set row_end [expr {$x2 + $halo}]
    set sign 1
  } else {
    set row_end [expr {$x1 - $halo}]
    set sign -1
  }
  set centres [list [expr {$row_end + $sign * [dbu $row_end_inset]}] \
    [expr {$row_end + $sign * ([dbu $row_end_inset] + $pair_step)}]]
  set low [expr {min(0, $sign) * $pair_step + [lindex $centres 0] - $width / 2}]
  set high [expr {$low + $pair_step + $width}]
  set near 0
  foreach strap $m5_straps {
    lassign $strap strap_low strap_high
    if {$strap_high > $low - $pair_step && $strap_low < $high + $pair_step} {
      set near 1
    }
  }
  if {$near} {
    continue
  }
  foreach name {VDD VSS} centre $centres {
    set low [expr {$centre - $width / 2}]
    set high [expr {$low + $width}]
    odb::dbSBox_create [lindex [[$block findNet $name] getSWires] 0] $m5 $low [expr {$y1 - $halo}] $high \
      [expr {$y2 + $halo}] STRIPE
    incr row_end_boxes
  }
}
puts "row ends: $row_end_boxes M5 straps added beside [dict size $macro_columns] macro columns"

# vias for the added straps, the grid built so far taken as it stands
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name row_ends -existing
add_pdn_connect -grid row_ends -layers {M2 M5}
add_pdn_connect -grid row_ends -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
