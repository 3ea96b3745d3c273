# Final DEF, database and netlist of the routed top
source $::env(FLOW_DIR)/merc_top/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_top/timing.tcl

set physical_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

open_stage eco

check_placement
set final [file join $::env(BUILD_DIR) final]
file mkdir $final
write_def [file join $final merc_top.def]
write_db [file join $final merc_top.odb]

# the netlist leaves out the cells that carry no logic, most of which have no timing view
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend removed [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $removed [file join $final merc_top.v]

save_stage final
