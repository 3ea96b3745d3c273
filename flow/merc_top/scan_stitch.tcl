# Scan chains by location on the placed flops, then the scan enable tree
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set scan_chains {clk {16 17 18 19 20 21 22} axi {23}}
set scan_max_length 1500
set scan_sync_first_stage {*meta_q*}
set scan_row_height 6.0
set scan_en_leaf_fanout 24
set scan_en_leaf_buffer BUFx4_ASAP7_75t_R
set scan_en_trunk_buffer BUFx8_ASAP7_75t_R
set scan_en_root_buffer BUFx12f_ASAP7_75t_R
set scan_en_trunk_size 50.0
set scan_out_buffer BUFx2_ASAP7_75t_R

open_stage place

stitch_scan_chains $scan_chains $scan_domains $scan_max_length $scan_sync_first_stage $scan_row_height \
  $scan_out_buffer [file join $::env(BUILD_DIR) scan_chains.txt]
buffer_scan_enable $scan_en_port $scan_en_leaf_fanout $scan_en_leaf_buffer $scan_en_trunk_buffer \
  $scan_en_root_buffer $scan_en_trunk_size
global_connect

# new buffers and the flops stand where global placement left them; legalize them into the rows, which the keep-outs
# have cut
detailed_placement
check_placement

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_design_area
report_wns
report_tns

save_stage scan_stitch
