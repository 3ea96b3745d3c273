# Scan flops in place of plain ones
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/liberty.tcl

set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_inverter INVx1
set scan_exclude {u_reset.u_*_sync.*}
set scan_unscanned_clocks {tck}

open_stage floorplan

swap_scan_flops $scan_swap $scan_inverter $scan_exclude $scan_unscanned_clocks $scan_domains $scan_en_port

save_stage scan_swap
