# Final DEF, database and netlist of the routed slice
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_slice/timing.tcl

set physical_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

open_stage eco

check_placement
set final [file join $::env(BUILD_DIR) final]
file mkdir $final
write_def [file join $final merc_slice.def]
write_db [file join $final merc_slice.odb]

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
write_verilog -remove_cells $removed [file join $final merc_slice.v]

save_stage final
