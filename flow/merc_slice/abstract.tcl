# Views of the placed slice for the top: outline, pins and supply pins, and a timing model at the slow corner
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/liberty.tcl
open_stage scan_stitch

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# the slice routes no signal on its grid layer, so the top may route between its straps there
set lef [file join $::env(BUILD_DIR) merc_slice.lef]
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
write_timing_model [file join $::env(BUILD_DIR) merc_slice.lib]
