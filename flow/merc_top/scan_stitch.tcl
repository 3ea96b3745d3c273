# Scan chains by location on the placed flops, then the scan enable tree
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set scan_max_length 1500
set scan_sync_first_stage {*meta_q*}
set scan_en_leaf_fanout 24
set scan_en_leaf_buffer BUFx4_ASAP7_75t_R
set scan_en_trunk_buffer BUFx8_ASAP7_75t_R
set scan_en_root_buffer BUFx12f_ASAP7_75t_R
set scan_en_trunk_size 50.0
set scan_out_buffer BUFx2_ASAP7_75t_R
set legalize_max_displacement 20

open_stage place

# the scan ports' low bits pass through the slices, a block of the slice's own chain count each; the top's core chains
# follow, and the last bit is the AXI chain
set slice_chains [port_width scan_in $slice_cell]
set slice_count [llength [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_cell ? $inst : [continue]}
}]]
set total [port_width scan_in]
set core {}
for {set index [expr {$slice_count * $slice_chains}]} {$index < $total - 1} {incr index} {
  lappend core $index
}
set scan_chains [list clk $core axi [list [expr {$total - 1}]]]
puts "scan stitch: $total chains, [expr {$slice_count * $slice_chains}] through the slices, core chains $core, AXI chain [expr {$total - 1}]"

stitch_scan_chains $scan_chains $scan_domains $scan_max_length $scan_sync_first_stage \
  $scan_out_buffer [file join $::env(BUILD_DIR) scan_chains.txt]
buffer_scan_enable $scan_en_port $scan_en_leaf_fanout $scan_en_leaf_buffer $scan_en_trunk_buffer \
  $scan_en_root_buffer $scan_en_trunk_size
global_connect

# the band's density caps serve global placement alone: legalisation would read them as full blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Placement's repair leaves some of its buffers on the Steiner points of nets that cross a slice, over the slice itself,
# where legalisation would carry them up to 200 um away. They are removed, and the later repair buffers those nets anew.
set block [ord::get_db_block]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set stranded {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![string match rebuffer* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $blocks {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend stranded $inst
      break
    }
  }
}
puts "scan stitch: [llength $stranded] buffers of placement's repair stand over macros or slices and are removed"
if {[llength $stranded]} {
  remove_buffers $stranded
}

# global placement leaves every cell off the sites and some inside the keep-outs: all of them take legal sites here,
# the new buffers included, and the stage fails if the result is not legal
detailed_placement -max_displacement $legalize_max_displacement
check_placement -verbose

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_design_area
report_wns
report_tns

save_stage scan_stitch
