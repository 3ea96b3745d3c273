# Slices in a row along the south edge, the read-return buffer in the top column, keep-outs and taps
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set slice_grid 0.432
set rrb_columns 3
set rrb_orientations {MY R0 R0}
set rrb_inset 4.0
set rrb_centre 0.5
set band_max_density 30
set rrb_gap 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

open_stage scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_width [um [[[ord::get_db] findMaster $slice_cell] getWidth]]
set slice_height [um [[[ord::get_db] findMaster $slice_cell] getHeight]]

# slices in a row with their channel pins over the top's, 0 and 1 from the west edge, 2 and 3 to the east edge, each
# pair with its channel; x on a common step of the site and the M3 and M5 tracks, so that the slices' pins stay on the
# top's tracks
set west [um [$core xMin]]
set east [um [$core xMax]]
set x0 [expr {ceil($west / $slice_grid) * $slice_grid}]
set x1 [expr {floor(($x0 + $slice_width + $slice_channel) / $slice_grid) * $slice_grid}]
set x3 [expr {floor(($east - $slice_width) / $slice_grid) * $slice_grid}]
set x2 [expr {ceil(($x3 - $slice_channel - $slice_width) / $slice_grid) * $slice_grid}]
set slice_x [list $x0 $x1 $x2 $x3]
# Port-buffer strip: the top's lowest rows, below the slices, hold one buffer for each channel port under the slice pin
# that it serves. The slices stand just above it, at a multiple of the M4 and M6 pitches, so that their north pins stay
# on the top's tracks. Their M6 straps then keep between the top's M6 pairs, which run over them at 5.4 um.
set port_strip_rows 6
set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]
set strip_top [expr {[um [$core yMin]] + $port_strip_rows * $row_height}]
# With the slices 0.18 um above the strip, the wires from the buffers up to the slice pins jogged on M6 under the face
# and left end-of-line markers there (top route t17); 0.3 um leaves the router M4 tracks for the jogs
set slice_step 0.192
set strip_clearance 0.3
set slice_y [expr {ceil(($strip_top + $strip_clearance) / $slice_step - 1e-6) * $slice_step}]
# set on the database, since the slices overhang the core's east and west edges, where the macro placer refuses them
foreach index {0 1 2 3} x $slice_x {
  set inst [$block findInst [format $slice_pattern $index]]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $slice_y]
  $inst setPlacementStatus FIRM
}

# read-return buffer: three columns of three between slices 1 and 2, pin edges facing the logic, centred at this
# share of the slice height so that the host registers have the column's south end and the return buses its north end
set column_west [expr {[lindex $slice_x 1] + $slice_width + $block_halo + $rrb_inset}]
set column_east [expr {[lindex $slice_x 2] - $block_halo - $rrb_inset}]
set rrb [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $macro_cells ? [$inst getName] : [continue]}
}]]
set macro_width [um [[[$block findInst [lindex $rrb 0]] getMaster] getWidth]]
set macro_height [um [[[$block findInst [lindex $rrb 0]] getMaster] getHeight]]
set per_column [expr {[llength $rrb] / $rrb_columns}]
set rrb_south [expr {$slice_y + $rrb_centre * $slice_height - ($per_column * $macro_height + ($per_column - 1) * $rrb_gap) / 2}]
set column_step [expr {($column_east - $column_west - $macro_width) / ($rrb_columns - 1)}]
foreach name $rrb {
  set index [lsearch -exact $rrb $name]
  set column [expr {$index / $per_column}]
  set x [expr {$column_west + $column * $column_step}]
  set y [expr {$rrb_south + ($index % $per_column) * ($macro_height + $rrb_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $rrb_orientations $column]
  [$block findInst $name] setPlacementStatus FIRM
}

# The buffer macros' pins are 24 nm wide M4 stubs at the pin edge, with the macro's M4 supply stripes 48 nm inside.
# Where an M5 track crosses the stubs, the router drops onto them from M5, and the via's M4 enclosure breaks the end of
# line and corner rules against the stripes: in the top route of the first full pass, the two columns placed so had
# 590 of the 614 markers and the third column, with its stubs between M5 tracks, none. Each macro moves by less than
# one M5 pitch so that its stubs lie midway between two tracks, where the router joins them on M4 from outside.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin - m5_step
foreach name $rrb {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set stub [expr {[$inst getOrient] eq "MY" ? [$box xMax] - [dbu 0.024] : [$box xMin]}]
  set shift [expr {($m5_step / 4) - (($stub - $m5_origin) % $m5_step)}]
  lassign [$inst getLocation] lx ly
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$lx + $shift}] $ly
  $inst setPlacementStatus FIRM
  puts [format "macros: %s moved %d nm so that its pin stubs lie between M5 tracks" $name $shift]
}

proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set west_sites [expr {max(0, ($x1 - [$box xMin]) / $step)}]
    set east_x [expr {[$box xMin] + int(ceil(double($x2 - [$box xMin]) / $step)) * $step}]
    set east_sites [expr {max(0, ([$box xMax] - $east_x) / $step)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# keep-outs around the slices and macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $block_halo]
  set bottom [expr {[[$inst getMaster] getName] eq $slice_cell ? [$box yMin] : max([$box yMin] - $halo, [$core yMin])}]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] $bottom \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
# The port-buffer strip's fixed buffers and taps would break a hard blockage, so the strip has a soft one, which keeps
# the placer's cells out
set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [dbu $strip_top]]
$strip setSoft
# The slices' M5 supply straps end on their north and south faces. The deck keeps other M5 40 nm from such a line end,
# more than the router's rules ask, so the top routes no M5 that close outside those ends (top sign-off after the first
# full pass: M5.S.2 at slice 2's north face).
set strap_end_keepout 0.048
set m5 [[ord::get_db_tech] findLayer M5]
set end_keepouts 0
foreach index {0 1 2 3} {
  set inst [$block findInst [format $slice_pattern $index]]
  lassign [$inst getLocation] lx ly
  set height [[$inst getMaster] getHeight]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m5} {
          continue
        }
        if {[$shape yMin] == 0} {
          odb::dbObstruction_create $block $m5 [expr {$lx + [$shape xMin]}] [expr {$ly - [dbu $strap_end_keepout]}] \
            [expr {$lx + [$shape xMax]}] $ly
          incr end_keepouts
        } elseif {[$shape yMax] == $height} {
          odb::dbObstruction_create $block $m5 [expr {$lx + [$shape xMin]}] [expr {$ly + $height}] \
            [expr {$lx + [$shape xMax]}] [expr {$ly + $height + [dbu $strap_end_keepout]}]
          incr end_keepouts
        }
      }
    }
  }
}
puts "macros: $end_keepouts M5 keep-outs beyond the slices' supply strap ends"

# A strip above each pair's north faces, the channel included, holds no cells, so that the band's wires can turn down
# onto the pins there. Its rows are cut rather than blocked, so that the taps keep to the rows that remain.
foreach pair {{0 1} {2 3}} {
  set west [[$block findInst [format $slice_pattern [lindex $pair 0]]] getBBox]
  set east [[$block findInst [format $slice_pattern [lindex $pair 1]]] getBBox]
  cut_rows [$west xMin] [$west yMax] [$east xMax] [expr {[$west yMax] + [dbu $north_face_keepout]}]
}
# the band over each pair holds the lane registers, which placement would otherwise pack in a line along the faces,
# under the wires that turn down there; a density cap spreads them over the band's height
foreach pair {{0 1} {2 3}} {
  set west [[$block findInst [format $slice_pattern [lindex $pair 0]]] getBBox]
  set east [[$block findInst [format $slice_pattern [lindex $pair 1]]] getBBox]
  create_blockage -region [list [um [$west xMin]] [expr {[um [$west yMax]] + $north_face_keepout}] [um [$east xMax]] \
    [um [$core yMax]]] -max_density $band_max_density
}
# Rows within the keep-out of the slices and macros go before the taps, except the port-buffer strip's under the
# slices, which stays whole and gets taps like any other row. A row between the strip and the slices goes too: its top
# rail lay beyond the core's straps, and its buffers dropped 6.95% of VDD (top IR on t18).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $block_halo]
  set bottom [expr {[[$inst getMaster] getName] eq $slice_cell ? [dbu $strip_top] : [$box yMin] - $halo}]
  cut_rows [expr {[$box xMin] - $halo}] $bottom [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set tap_halo_y 0.1
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $tap_halo_y

# the channels between slices 0 and 1 and between 2 and 3 keep only wires: their row pieces and taps go, except in the
# port-buffer strip
foreach pair {{0 1} {2 3}} {
  set left [[$block findInst [format $slice_pattern [lindex $pair 0]]] getBBox]
  set right [[$block findInst [format $slice_pattern [lindex $pair 1]]] getBBox]
  set channel [list [$left xMax] [dbu $strip_top] [$right xMin] [expr {[$left yMax] + [dbu $block_halo]}]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} &&
        [$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 2] && [$box yMin] >= [lindex $channel 1] &&
        [$box yMax] <= [lindex $channel 3]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 2] && [$box yMin] >= [lindex $channel 1] &&
        [$box yMax] <= [lindex $channel 3]} {
      odb::dbRow_destroy $row
    }
  }
}

save_stage macros
