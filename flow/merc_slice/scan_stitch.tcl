# Scan chains by location on the placed flops, then the scan enable tree
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set scan_max_length 1500
set scan_sync_first_stage {*meta_q*}
set scan_en_leaf_fanout 24
set scan_en_leaf_buffer BUFx4_ASAP7_75t_R
set scan_en_trunk_buffer BUFx8_ASAP7_75t_R
set scan_en_root_buffer BUFx12f_ASAP7_75t_R
set scan_en_trunk_size 40.0
set scan_out_buffer BUFx2_ASAP7_75t_R
set legalize_max_displacement 20

open_stage place

# one chain for each bit of the scan ports
set chains {}
for {set index 0} {$index < [port_width scan_in]} {incr index} {
  lappend chains $index
}
set scan_chains [list clk $chains]

stitch_scan_chains $scan_chains $scan_domains $scan_max_length $scan_sync_first_stage \
  $scan_out_buffer [file join $::env(BUILD_DIR) scan_chains.txt]
buffer_scan_enable $scan_en_port $scan_en_leaf_fanout $scan_en_leaf_buffer $scan_en_trunk_buffer \
  $scan_en_root_buffer $scan_en_trunk_size
global_connect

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
