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
# the bump pads, run t17 before this grid). M8 is at the kit's widest strap of 2 um, and wide straps keep 1 um apart.
# The kit's deck flags only straps over 4 um, so the 3.2 um M9 straps of layout t20 broke the rule unseen. M9 takes
# straps just under 1 um, which keep only 0.5 um apart: for about the same metal as 2 um straps, a bump's pad then
# covers five straps of its net instead of two, and the current spreads from more of them.
set pdn_m8_width 2.0
set pdn_m8_spacing 1.0
set pdn_m8_pitch 6.25
set pdn_m9_width 0.98
set pdn_m9_spacing 0.56
set pdn_m9_pitch 3.125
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

# M7 gets a pair between each of its pairs over the slices and channels, up to the slices' north faces, which doubles
# the M7 to M6 vias into the slices and the bump-free band along the interface edge, whose port registers get their
# current sideways from the first bump row. With the slices' own power in the analysis, halving M7's resistance
# lowered the top's worst VSS drop from 1.70% to 1.59% (whole sign-off of layout t22). The centre column's pairs are
# added below, level with the slices only, since south of them, at the interface edge, its M7 tracks carry the host
# pins.
#
# Rows that end at a read-return macro's keep-out are fed there from one side only. Their ends held the worst drop of
# the top, 1.74% of VDD, 0.27% of it along the last 4 um of rail from the nearest M5 strap (top IR on layout t20), so
# an M5 pair runs down each side of each macro column just inside the row ends.
set band_top [dbu $bump_keepout]
set m7_shift [dbu [expr {$pdn_m7_pitch / 2}]]
set centre_west [[[$block findInst [format $slice_pattern 1]] getBBox] xMax]
set centre_east [[[$block findInst [format $slice_pattern 2]] getBBox] xMin]
set slices_top [[[$block findInst [format $slice_pattern 0]] getBBox] yMax]
set band_boxes 0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [$box getTechLayer]
    switch [$layer getName] {
      M7 {
        set x1 [expr {[$box xMin] + $m7_shift}]
        set x2 [expr {[$box xMax] + $m7_shift}]
        if {[$box yMin] == [[$block getDieArea] yMin] && ($x2 < $centre_west || $x1 > $centre_east) &&
            $x2 < [[$block getCoreArea] xMax]} {
          odb::dbSBox_create $swire $layer $x1 [$box yMin] $x2 $slices_top STRIPE
          incr band_boxes
        }
      }
    }
  }
}
puts "band: $band_boxes M7 straps added below [format %.1f [um $slices_top]] um"

# The centre column's M6 gets a pair between each of its pairs below the slices' north faces. Halving M6's resistance
# lowered the top's worst VSS drop from 1.59% to 1.32% (what-if of the supply analysis on top-signoff-4), more than
# any other layer, since the column's logic between the macro columns takes its current sideways on M6
# They stay off the macro columns and their keep-outs, where the router's wires onto the macros' pins turn: straps
# across them left 97 router markers there (top layout with the first version of these straps)
set m6_shift [dbu [expr {$pdn_m6_pitch / 2}]]
set spans [list [list [expr {$centre_west + [dbu $block_halo]}] [expr {$centre_east - [dbu $block_halo]}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} {
    continue
  }
  set keep_west [expr {[[$inst getBBox] xMin] - [dbu $block_halo]}]
  set keep_east [expr {[[$inst getBBox] xMax] + [dbu $block_halo]}]
  set cut {}
  foreach span $spans {
    lassign $span west east
    if {$keep_east <= $west || $keep_west >= $east} {
      lappend cut $span
      continue
    }
    if {$keep_west > $west} {
      lappend cut [list $west $keep_west]
    }
    if {$keep_east < $east} {
      lappend cut [list $keep_east $east]
    }
  }
  set spans $cut
}
# a span must cross M5 straps to be joined: the narrow ones beside the column's edges are left out
set spans [lmap span $spans {
  expr {[lindex $span 1] - [lindex $span 0] >= [dbu [expr {2 * $pdn_m5_pitch}]] ? $span : [continue]}
}]
set centre_boxes 0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box yMax] + $m6_shift >= $slices_top} {
      continue
    }
    foreach span $spans {
      lassign $span west east
      set x1 [expr {max([$box xMin], $west)}]
      set x2 [expr {min([$box xMax], $east)}]
      if {$x2 > $x1} {
        odb::dbSBox_create $swire [$box getTechLayer] $x1 [expr {[$box yMin] + $m6_shift}] $x2 \
          [expr {[$box yMax] + $m6_shift}] STRIPE
        incr centre_boxes
      }
    }
  }
}
puts "centre: $centre_boxes M6 straps added below [format %.1f [um $slices_top]] um"

# row-end straps: VDD nearer the row end, VSS beside it, each left out where a core strap already stands that near
set row_end_inset 0.3
set m5 [[ord::get_db_tech] findLayer M5]
set m5_straps {}
foreach name {VDD VSS} {
  foreach box [[lindex [[$block findNet $name] getSWires] 0] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5} {
      lappend m5_straps [list $name [$box xMin] [$box xMax]]
    }
  }
}
set macro_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} {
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
set row_end_boxes 0
set halo [dbu $block_halo]
set width [dbu $pdn_m5_width]
set pair_step [dbu [expr {$pdn_m5_width + $pdn_m5_spacing}]]
dict for {key column} $macro_columns {
  lassign $column x1 y1 x2 y2
  foreach {side row_end} [list west [expr {$x1 - $halo}] east [expr {$x2 + $halo}]] {
    set sign [expr {$side eq "west" ? -1 : 1}]
    foreach name {VDD VSS} offset [list 0 $pair_step] {
      set centre [expr {$row_end + $sign * ([dbu $row_end_inset] + $offset)}]
      set low [expr {$centre - $width / 2}]
      set high [expr {$low + $width}]
      set near 0
      foreach strap $m5_straps {
        lassign $strap - strap_low strap_high
        if {$strap_high > $low - $pair_step - $width && $strap_low < $high + $pair_step + $width} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      odb::dbSBox_create [lindex [[$block findNet $name] getSWires] 0] $m5 $low [expr {$y1 - $halo}] $high \
        [expr {$y2 + $halo}] STRIPE
      incr row_end_boxes
    }
  }
}
puts "row ends: $row_end_boxes M5 straps added beside [dict size $macro_columns] macro columns"

# The grid stops each core M5 strap about half a micron short of a read-return macro's keep-out, so the rails of the
# last rows below and above each macro, across the macro column's width, had no via stack of their own and were fed
# from the column's sides: a gated subtree's root buffer there read 9.8 mV of VDD, 1.40%, the top's worst clock cell
# (top IR on run release-2). Each such strap runs on to just inside the keep-out, over those rails.
set gap_reach [dbu 1.0]
set gap_inset [dbu 0.1]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
}
set gap_boxes 0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box xMax] - [$box xMin] != $width} {
      continue
    }
    foreach keep_out $keep_outs {
      lassign $keep_out kx1 ky1 kx2 ky2
      if {[$box xMin] < $kx1 || [$box xMax] > $kx2} {
        continue
      }
      if {[$box yMax] < $ky1 && $ky1 - [$box yMax] <= $gap_reach} {
        odb::dbSBox_create $swire $m5 [$box xMin] [$box yMax] [$box xMax] [expr {$ky1 + $gap_inset}] STRIPE
        incr gap_boxes
      } elseif {[$box yMin] > $ky2 && [$box yMin] - $ky2 <= $gap_reach} {
        odb::dbSBox_create $swire $m5 [$box xMin] [expr {$ky2 - $gap_inset}] [$box xMax] [$box yMin] STRIPE
        incr gap_boxes
      }
    }
  }
}
puts "keep-outs: $gap_boxes M5 straps run on to [format %.1f [um $gap_inset]] um inside a macro's keep-out"

# The centre column's rows between the read-return macro columns get an M5 pair between each two of the core's,
# below the slices' north faces: twice the via stacks from the rails, and half the rail length between them. In the
# supply analysis of run release-2's layout with its clock cells moved onto their pairs, 14 cell and rail pairs stayed
# over the top's 1.1% clock-cell share; with the rails at half their resistance 4 did, with the cuts from M1 to M5 at
# half theirs 1. With these pairs and the clock cells on them (cts.tcl), 2 stayed over, at 1.112% of VSS (top IR on
# layout t44).
set m5_shift [dbu [expr {$pdn_m5_pitch / 2}]]
set m5_spacing [dbu $pdn_m5_spacing]
set m5_boxes {}
foreach name {VDD VSS} {
  foreach box [[lindex [[$block findNet $name] getSWires] 0] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5} {
      lappend m5_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set column_m5_boxes 0
foreach strap $m5_boxes {
  lassign $strap name x1 y1 x2 y2
  if {$x2 - $x1 != $width || $y2 <= $slice_bottom || $y1 >= $slices_top} {
    continue
  }
  set x1 [expr {$x1 + $m5_shift}]
  set x2 [expr {$x2 + $m5_shift}]
  set y1 [expr {max($y1, $slice_bottom)}]
  set y2 [expr {min($y2, $slices_top)}]
  set inside 0
  foreach span $spans {
    lassign $span west east
    if {$x1 >= $west && $x2 <= $east} {
      set inside 1
    }
  }
  if {!$inside} {
    continue
  }
  set clear 1
  foreach other $m5_boxes {
    lassign $other - ox1 oy1 ox2 oy2
    if {$oy2 > $y1 && $oy1 < $y2 && $ox2 + $m5_spacing > $x1 && $ox1 - $m5_spacing < $x2} {
      set clear 0
      break
    }
  }
  if {$clear} {
    odb::dbSBox_create [lindex [[$block findNet $name] getSWires] 0] $m5 $x1 $y1 $x2 $y2 STRIPE
    incr column_m5_boxes
  }
}
puts "centre: $column_m5_boxes M5 straps added between the core's pairs below [format %.1f [um $slices_top]] um"

# The centre column's M7 gets a pair between each two of its pairs from the slices' south faces to their north faces,
# as the band has over the slices; below them its tracks stay free for the host pins. The drop at the column's clock
# cells was then mostly in the mesh above the rows, and M7 at half its resistance left 1 of the 14 over (the supply
# analysis above). With these straps no top clock cell stayed over its share, the worst at 1.087% of VSS (top IR on
# layout t45).
set column_m7_boxes 0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box yMin] > $slice_bottom ||
        [$box yMax] < $slices_top} {
      continue
    }
    set x1 [expr {[$box xMin] + $m7_shift}]
    set x2 [expr {[$box xMax] + $m7_shift}]
    if {$x1 > $centre_west && $x2 < $centre_east} {
      odb::dbSBox_create $swire [$box getTechLayer] $x1 $slice_bottom $x2 $slices_top STRIPE
      incr column_m7_boxes
    }
  }
}
puts [format "centre: %d M7 straps added from %.1f to %.1f um" $column_m7_boxes [um $slice_bottom] [um $slices_top]]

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

# vias for the added straps: the grid built so far is taken as it stands and joined where the new straps cross it,
# and the slices' M6 pins join the new M7 straps
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name band -existing
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid band -layers {M7 M8}
add_pdn_connect -grid band -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch
define_pdn_grid -name slices -macro -cells $slice_cell -halo $slice_pdn_halo -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
pdngen

set vias_band [via_counts $band_top]

# Every M6 strap in the centre column's spans, the added pairs too, is then twice as wide, each growing away from the
# other strap of its pair (VDD down, VSS up), which halves the column's M6 resistance. The top's own clock cells and
# its worst VSS point stand in the column, where the drop is in the mesh above the rows, and M6 counted most there (the
# what-if above). The wider box covers the whole strap, so that the merged shape stays a rectangle, which M6 needs, and
# is drawn after the vias, which stay the strap's own: wider boxes drawn before the vias, or beside the straps, left
# 1,617 V6 cut-spacing and 312 M6 router markers.
set m6_widen [dbu $pdn_m6_width]
set widened 0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box yMax] >= $slices_top ||
        [$box yMin] < $slice_bottom} {
      continue
    }
    foreach span $spans {
      lassign $span west east
      if {min([$box xMax], $east) > max([$box xMin], $west)} {
        if {$name eq "VDD"} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $m6_widen}] [$box xMax] \
            [$box yMax] STRIPE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
            [expr {[$box yMax] + $m6_widen}] STRIPE
        }
        incr widened
        break
      }
    }
  }
}
puts "centre: $widened M6 straps widened to [format %.3f [expr {2 * $pdn_m6_width}]] um"
set vias_all [via_counts [[$block getDieArea] yMax]]
foreach pair {M5-M6 M6-M7 M7-M8 M8-M9} {
  puts [format "band: %s vias in the band %d before its straps, %d after; %d in all" $pair \
    [via_count $pair $vias_before] [via_count $pair $vias_band] [via_count $pair $vias_all]]
}

check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the supply analysis: each bump's pad covers those of its own net's M9 straps that lie wholly under
# it, so the points stand on each such strap across its width and along the pad
set pad_points_x 3
set pad_points_y 9
set half_pair [expr {($pdn_m9_width + $pdn_m9_spacing) / 2}]
set file [open [file join $::env(BUILD_DIR) bumps.csv] w]
puts $file "net,layer,x,y"
foreach bump $bumps {
  lassign $bump net x y
  set first_strap [expr {$net eq "VDD" ? $x - $half_pair : $x + $half_pair}]
  set reach [expr {($bump_size - $pdn_m9_width) / 2}]
  set straps 0
  for {set k [expr {-int(ceil($bump_size / $pdn_m9_pitch))}]} {$k <= int(ceil($bump_size / $pdn_m9_pitch))} {incr k} {
    set strap_x [expr {$first_strap + $k * $pdn_m9_pitch}]
    if {abs($strap_x - $x) > $reach} {
      continue
    }
    incr straps
    for {set i 0} {$i < $pad_points_x} {incr i} {
      for {set j 0} {$j < $pad_points_y} {incr j} {
        set px [expr {$strap_x + ($i - ($pad_points_x - 1) / 2.0) * 0.75 * $pdn_m9_width / ($pad_points_x - 1)}]
        set py [expr {$y + ($j - ($pad_points_y - 1) / 2.0) * $bump_size / ($pad_points_y - 1)}]
        puts $file [format "%s,M9,%.3f,%.3f" $net $px $py]
      }
    }
  }
  if {!$straps} {
    error "bump $net at ([format %.2f $x], [format %.2f $y]) covers no strap of its net"
  }
}
close $file
puts "bumps: [llength $bumps] in $columns columns, the southmost row at [format %.1f $bump_south] um"

save_stage pdn
