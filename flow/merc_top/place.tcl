# Timing-driven global placement
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set place_density 0.6
set place_threads 4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

open_stage pdn

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_thread_count $place_threads

# Each slice's return beat register and its clock gate stand in the band right above that slice, so that the slice's
# return wires end near its face and the long run to the buffer is register to register. The beat's valid and
# rsp_ready stay with the staging logic, since their next state comes from the buffer's grants.
set return_band_cells {band_data* band_tag* band_index* band_last* band_poison* u_band_gate*}
set return_band_height 10.0
set block [ord::get_db_block]
foreach index {0 1 2 3} {
  set face [[$block findInst [format $slice_pattern $index]] getBBox]
  set bottom [expr {[$face yMax] + [dbu $north_face_keepout]}]
  set region [odb::dbRegion_create $block return_band$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$face xMin] $bottom [$face xMax] [expr {$bottom + [dbu $return_band_height]}]
  set group [odb::dbGroup_create $region return_band$index]
  set prefix "u_return.g_stage\[$index\].u_stage."
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0} {
      continue
    }
    foreach pattern $return_band_cells {
      if {[string match $pattern [string range $name [string length $prefix] end]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "place: $members return band cells of slice $index above its face"
}

# Each slice's reset register stands in the band right above that slice's rst_n pin. The four copies are loaded
# together from the synchronizer, and left free the placer put one far down the central gap, 400 um of wire from its
# slice (top route of the first full pass: setup -112 ps at SS on the slice's reset).
set reset_box 8.0
foreach index {0 1 2 3} {
  set slice [$block findInst [format $slice_pattern $index]]
  set pin [[$slice findITerm rst_n] getBBox]
  set face [$slice getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set bottom [expr {[$face yMax] + [dbu $north_face_keepout]}]
  set left [expr {max([$face xMin], $x - [dbu [expr {$reset_box / 2}]])}]
  set region [odb::dbRegion_create $block slice_reset$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + [dbu $reset_box]}] [expr {$bottom + [dbu $reset_box]}]
  set group [odb::dbGroup_create $region slice_reset$index]
  set members 0
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_reset.slice_rst_n\[$index\]\$_DFF_P_"} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 1} {
    error "place: slice $index's reset register not found"
  }
  puts "place: slice $index's reset register above its rst_n pin"
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_wns
report_tns

save_stage place
