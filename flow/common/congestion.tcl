# Global route of a placed level, with overflow allowed, to judge its routing demand by the router's own count
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set route_threads 4

open_stage scan_stitch

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $route_threads

global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file [file join $::env(BUILD_DIR) congestion.rpt]
report_wire_length -summary -global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# the crowded places, worst first, as the router's check sees them
check_routability -allow_congestion -congestion_iterations 30 -report_file [file join $::env(BUILD_DIR) crowded.rpt]
