# Global route, antenna repair, and setup and hold repair on the routed estimates
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

set routing_adjustment 0.25
set setup_margin 10

open_stage cts
set ::clock_tree_built 1
constrain_stage
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file [file join $::env(BUILD_DIR) grt_congestion.rpt] -verbose

# The kit's technology LEF gives no antenna rules and no diode cell, so a repair can only use metal bridges
check_antennas
repair_antennas -jumper_only

estimate_parasitics -global_routing
report_stage global_route
report_corners

# No hold repair here. The tree stage's repair leaves the margin, and on these estimates the repair put in about 6,000
# delay cells that the routed layout didn't need (top layouts t31, t34 and t39 without it, runs/cell_growth.rst)
repair_timing -setup -setup_margin $setup_margin

# the repair's new and resized cells are legalised and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_skew
report_stage global_route_repair
report_corners

save_stage grt
