# Legal placement, then repair of slew, load and setup on the stitched netlist with ideal clocks
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

set setup_margin 10

open_stage scan_stitch
constrain_stage

estimate_parasitics -placement
report_stage scan_stitch

# The ports are not buffered here: the channel ports run straight to the slices' own pins on the die edge, below
# which the top has no rows, and the host ports meet their skid registers at the south end of the centre column
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage resize
report_corners

save_stage resize
