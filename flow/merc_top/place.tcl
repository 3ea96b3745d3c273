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

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_wns
report_tns

save_stage place
