# Legal placement, then repair of slew, load and setup on the stitched netlist with ideal clocks
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_slice/timing.tcl

set setup_margin 10

open_stage scan_stitch
constrain_stage

estimate_parasitics -placement
report_stage scan_stitch

# every switching port meets a buffer, which the repairs keep, so that the top sees one known load and driver
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage resize

save_stage resize
