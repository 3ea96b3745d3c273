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
# M8 and M9 carry only the supply, at close pitches, since the bumps of one rail stand 70 um apart on the diagonal. With
# 1.6 um straps at 12.5 um on M8 and 25 um on M9, most of the centre column's drop was in those two layers (top IR on
# the bump pads, run t17 before this grid). M8 is at its widest allowed strap, and wide straps keep 1 um apart.
set pdn_m8_width 2.0
set pdn_m8_spacing 1.0
set pdn_m8_pitch 6.25
set pdn_m9_width 3.2
set pdn_m9_spacing 1.0
set pdn_m9_pitch 12.5
set band_m8_width 2.0
set band_m9_width 4.8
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

# Each bump row and column has a VDD and VSS pair centred under it, on M8 and M9; a strap's offset is its centre line
set m9_offset [expr {fmod($bump_west - ($pdn_m9_width + $pdn_m9_spacing) / 2, $pdn_m9_pitch)}]
set m8_offset [expr {fmod($bump_south - ($pdn_m8_width + $pdn_m8_spacing) / 2 - [um [[$block getCoreArea] yMin]], \
  $pdn_m8_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
  -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
  -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch \
  -offset $pdn_m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing -pitch $pdn_m8_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing -pitch $pdn_m9_pitch \
  -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch

# Slices join the M7 straps from their M6 pins; the buffer macros join the M5 straps from their M4 pins. Below the
# slices the core's straps come up past the port-buffer strip's top rail, halfway to the face, so that the strip has
# its own.
set slice_bottom [[[$block findInst [format $slice_pattern 0]] getBBox] yMin]
set strip_top 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $slice_bottom} {
    set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
  }
}
set slice_pdn_halo [list $block_halo [um [expr {($slice_bottom - $strip_top) / 2}]] $block_halo $block_halo]
define_pdn_grid -name slices -macro -cells $slice_cell -halo $slice_pdn_halo -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
# The buffer macros take their supply through their M4 pins, which met only one or two of the core's M5 straps at the
# 5.4 um pitch: they dropped 10.4% (top IR on run t11). As in the slice, their own grid has M5 straps at a fifth of the
# core's pitch, joined to the M6 straps above.
set pdn_macro_m5_pitch 1.08
define_pdn_grid -name buffers -macro -cells $macro_cells -halo $block_halo -voltage_domains CORE
# the straps keep 0.84 um from the macro's edges, where the router's wires onto the pins turn (a V5 spacing marker at
# the pin edge with the first strap 0.3 um in)
set pdn_macro_m5_offset 0.84
add_pdn_stripe -grid buffers -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_macro_m5_pitch \
  -offset $pdn_macro_m5_offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# Bump-free band along the interface edge. The channel and host port registers sit there with no bump above them, so
# their current comes sideways from the first bump row. In the band the M8 and M9 straps are wider (M8 at its widest
# allowed strap), and M7 a pair between each of its pairs over the slices and
# channels, which doubles the M7 to M6 vias there. The centre column keeps its M7 pitch, since its M7 tracks carry the
# host pins.
set band_top [dbu $bump_keepout]
set band_extra [dict create M8 [dbu [expr {$band_m8_width - $pdn_m8_width}]] \
  M9 [dbu [expr {$band_m9_width - $pdn_m9_width}]]]
set m7_shift [dbu [expr {$pdn_m7_pitch / 2}]]
set centre_west [[[$block findInst [format $slice_pattern 1]] getBBox] xMax]
set centre_east [[[$block findInst [format $slice_pattern 2]] getBBox] xMin]
set band_boxes 0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  # the pair starts with VDD, so each strap widens away from its partner
  set sign [expr {$name eq "VDD" ? -1 : 1}]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [$box getTechLayer]
    set grow [expr {[dict exists $band_extra [$layer getName]] ? $sign * [dict get $band_extra [$layer getName]] : 0}]
    switch [$layer getName] {
      M9 {
        odb::dbSBox_create $swire $layer [expr {[$box xMin] + min(0, $grow)}] [$box yMin] \
          [expr {[$box xMax] + max(0, $grow)}] $band_top STRIPE
        incr band_boxes
      }
      M8 {
        if {[$box yMax] > $band_top} {
          continue
        }
        foreach shift {0} {
          set y1 [expr {[$box yMin] + $shift + min(0, $grow)}]
          set y2 [expr {[$box yMax] + $shift + max(0, $grow)}]
          if {$y1 > [[$block getCoreArea] yMin] && $y1 < $band_top} {
            odb::dbSBox_create $swire $layer [$box xMin] $y1 [$box xMax] $y2 STRIPE
            incr band_boxes
          }
        }
      }
      M7 {
        set x1 [expr {[$box xMin] + $m7_shift}]
        set x2 [expr {[$box xMax] + $m7_shift}]
        if {[$box yMin] == [[$block getDieArea] yMin] && ($x2 < $centre_west || $x1 > $centre_east) &&
            $x2 < [[$block getCoreArea] xMax]} {
          odb::dbSBox_create $swire $layer $x1 [$box yMin] $x2 $band_top STRIPE
          incr band_boxes
        }
      }
    }
  }
}
puts "band: $band_boxes straps added below [format %.1f [um $band_top]] um"

# supply vias by layer pair below a height
proc via_counts {top} {
  set counts {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box yMax] > $top} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict incr counts [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      }
    }
  }
  return $counts
}

proc via_count {pair counts} {
  expr {[dict exists $counts $pair] ? [dict get $counts $pair] : 0}
}
set vias_before [via_counts $band_top]

# vias for the band's straps: the grid built so far is taken as it stands and joined where the new straps cross it,
# and the slices' M6 pins join the new M7 straps
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name band -existing
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid band -layers {M7 M8}
add_pdn_connect -grid band -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch
define_pdn_grid -name slices -macro -cells $slice_cell -halo $slice_pdn_halo -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
pdngen

set vias_band [via_counts $band_top]
set vias_all [via_counts [[$block getDieArea] yMax]]
foreach pair {M6-M7 M7-M8 M8-M9} {
  puts [format "band: %s vias in the band %d before its straps, %d after; %d in all" $pair \
    [via_count $pair $vias_before] [via_count $pair $vias_band] [via_count $pair $vias_all]]
}

check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the supply analysis: each bump's pad covers its own net's M9 strap over the pad's height, so the
# points stand on that strap across its width and along the pad
set pad_points_x 3
set pad_points_y 9
set file [open [file join $::env(BUILD_DIR) bumps.csv] w]
puts $file "net,layer,x,y"
foreach bump $bumps {
  lassign $bump net x y
  set half_pair [expr {($pdn_m9_width + $pdn_m9_spacing) / 2}]
  set strap_x [expr {$net eq "VDD" ? $x - $half_pair : $x + $half_pair}]
  for {set i 0} {$i < $pad_points_x} {incr i} {
    for {set j 0} {$j < $pad_points_y} {incr j} {
      set px [expr {$strap_x + ($i - ($pad_points_x - 1) / 2.0) * 0.75 * $pdn_m9_width / ($pad_points_x - 1)}]
      set py [expr {$y + ($j - ($pad_points_y - 1) / 2.0) * $bump_size / ($pad_points_y - 1)}]
      puts $file [format "%s,M9,%.3f,%.3f" $net $px $py]
    }
  }
}
close $file
puts "bumps: [llength $bumps] in $columns columns, the southmost row at [format %.1f $bump_south] um"

save_stage pdn
