# Detailed route on M2 to M5, then timing on the extracted wires
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

open_stage fill
set ::clock_tree_built 1
constrain_stage
set_propagated_clock [all_clocks]

detailed_route -output_drc [file join $::env(BUILD_DIR) route_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# the database is written before extraction, which drops the router's patches
save_stage route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew
report_stage route
report_corners
