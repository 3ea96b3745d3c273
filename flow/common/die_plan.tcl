# Die plan that both levels read: the slice outline is solved from it, and the top builds its die from the slice

# die and slice start utilization
set die_aspect 0.5
set slice_utilization 53.0
set site asap7sc7p5t

# between slices 0 and 1 and between 2 and 3
set slice_channel 12.0

# centre column: 1,317 host pins at every second M5 and M7 track (18.2 a um) take 72 um, plus 2 um at each side
set centre_width 76.0

# the top's rows stop this far short of the south and east die edges, clear of the interface and control pins
set core_south_margin 1.08
set core_east_margin 1.08

# North band. The wires bound for the nearer slice's north face turn onto its pins in the band, on the horizontal
# layers at these usable shares of their tracks (M2 mostly taken by the band's cells, M6 less the top's straps);
# the wires bound for the farther slice pass over the nearer one on M6 between its straps.
set band_layer_use {M2 0.25 M4 0.70 M6 0.60}
set band_far_layer_use 0.60

# Slice core at RTL freeze: 774 rows and 1,787 sites (96.50 x 208.98 um), the floorplan's solution for the frozen
# RTL. It fixes the die outline that the layouts are held to, so a later RTL change keeps it and its start utilization
# moves instead.
set frozen_slice_rows 774
set frozen_slice_sites 1787

# slice macro column: five macros with at least this gap each
set macro_column_count 5
set macro_column_gap 4.0

# Slice outline at the start utilization that makes the die come out at the aspect ratio, with the band on top:
#   die width  = 4 w + 2 channel + centre + east margin
#   die height = h + band = aspect x die width,  w = area / h
# so h^2 + (band - aspect x (2 channel + centre + east margin)) h - 4 aspect area = 0
proc slice_outline {area band} {
  global die_aspect slice_channel centre_width core_east_margin
  set fixed [expr {2 * $slice_channel + $centre_width + $core_east_margin}]
  set linear [expr {$band - $die_aspect * $fixed}]
  set height [expr {(-$linear + sqrt($linear * $linear + 16.0 * $die_aspect * $area)) / 2.0}]
  return [list [expr {$area / $height}] $height]
}

# band height from the wire count and the tracks per um of each horizontal layer at its usable share
proc band_height {wires} {
  global band_layer_use
  set tech [[ord::get_db] getTech]
  set density 0.0
  foreach {name share} $band_layer_use {
    set layer [$tech findLayer $name]
    set density [expr {$density + $share * [$tech getDbUnitsPerMicron] / double([$layer getPitchY])}]
  }
  return [list [expr {$wires / $density}] $density]
}
