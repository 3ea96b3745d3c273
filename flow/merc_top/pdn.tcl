# Top supply grid: rails and M5/M6 straps in the top's own rows, M7 over the slices' M6 pins, M8 and M9 pairs under
# the bumps, which alternate VDD and VSS on a square grid clear of the interface edge
source $::env(FLOW_DIR)/merc_top/settings.tcl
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
set pdn_m7_width 0.544
set pdn_m7_spacing 0.352
set pdn_m7_pitch 10.8
set pdn_m7_offset 2.0
set pdn_m6_m7_cut_pitch 0.078
set pdn_m8_m9_cut_pitch 0.114
set pdn_strap_width 1.6
set pdn_strap_spacing 2.4
set pdn_m8_pitch 25.0
set bump_pitch 50.0
set bump_keepout 40.0
set bump_size 16.0

open_stage pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps: columns centred on the die, rows from the first grid line beyond the keep-out band
set columns [expr {int(floor(($width - $bump_size) / $bump_pitch)) + 1}]
set bump_west [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set bump_south [expr {ceil(($bump_keepout + $bump_size / 2) / $bump_pitch) * $bump_pitch}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$bump_south + $row * $bump_pitch <= $height - $bump_size / 2} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$bump_west + $column * $bump_pitch}] [expr {$bump_south + $row * $bump_pitch}]]
  }
}

# each bump column gets a VDD and a VSS strap on M9 under its pad, and every bump row and the rows between a pair on M8
set pair [expr {2 * $pdn_strap_width + $pdn_strap_spacing}]
set m9_offset [expr {$bump_west - $pair / 2}]
set m8_offset [expr {fmod($bump_south, $pdn_m8_pitch) - $pair / 2}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
  -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
  -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch \
  -offset $pdn_m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $pdn_strap_width -spacing $pdn_strap_spacing -pitch $pdn_m8_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $pdn_strap_width -spacing $pdn_strap_spacing -pitch $bump_pitch \
  -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch

# slices join the M7 straps from their M6 pins; the buffer macros join the M5 straps from their M4 pins
define_pdn_grid -name slices -macro -cells $slice_cell -halo $block_halo -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
define_pdn_grid -name buffers -macro -cells $macro_cells -halo $block_halo -voltage_domains CORE
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the supply analysis: each bump on the M9 strap of its net under the pad
set file [open [file join $::env(BUILD_DIR) bumps.csv] w]
puts $file "net,layer,x,y"
foreach bump $bumps {
  lassign $bump net x y
  set strap_x [expr {$net eq "VDD" ? $x - ($pdn_strap_width + $pdn_strap_spacing) / 2 : $x + ($pdn_strap_width + $pdn_strap_spacing) / 2}]
  puts $file [format "%s,M9,%.3f,%.3f" $net $strap_x $y]
}
close $file
puts "bumps: [llength $bumps] in $columns columns, the southmost row at [format %.1f $bump_south] um"

save_stage pdn
