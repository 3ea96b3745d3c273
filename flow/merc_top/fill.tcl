# Decap and filler cells in every gap of the rows before detailed routing, so that the router works around them
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# largest first: decap where it fits, fillers for the remaining sites. Each threshold voltage has its own implant,
# so a gap is filled with cells of the flavour beside it.
set fill_cells {}
foreach vt $cell_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

open_stage grt

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage fill
