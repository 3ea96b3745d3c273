# The routed slice as the top sees it: a timing view at one corner a session, and with the slow corner the LEF
# abstract. With several corners loaded, every view would get the slow clock to output, which hides hold at the top.
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_slice/timing.tcl

set corner [lindex $corners 0]
set final [file join $::env(BUILD_DIR) final]

read_db [file join $final merc_slice.odb]

# VIEW_SDC has no set_driving_cell: the clock port's driver would be counted into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

write_timing_model -corner $corner -library_name merc_slice_$corner [file join $final merc_slice_$corner.lib]

if {$corner eq "SS"} {
  # the slice routes no signal on its grid layer, so the top may route between its straps there
  set lef [file join $final merc_slice.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set obstructions [string first "\n  OBS" $text]
  set tail [string range $text $obstructions end]
  regsub "\n *LAYER $pdn_pin_layer ;\n\[^\n\]*RECT\[^\n\]*;" $tail "" tail
  set text [string range $text 0 [expr {$obstructions - 1}]]$tail
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
