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

# The placed database has no clock tree, and the model takes its clock-to-output arcs and clock pin from the clock
# slew at the registers, which the unbuffered clock net puts at nanoseconds. A tree built in this session alone, not
# saved, stands in for the slice's own, so that the view has the arcs and the clock pin load of a buffered clock. The
# view's clock tree path arcs carry the tree's insertion delay, which the top's timer takes off while its own clock
# is ideal.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 40 -max_slew 60
set_propagated_clock [all_clocks]

# the top drives the clock port from its own tree, so the port's driving cell stays out of the arcs
set_drive 0 [get_ports clk]
estimate_parasitics -placement
report_clock_skew
write_timing_model [file join $::env(BUILD_DIR) merc_slice.lib]

