# Port timing of a routed level at one corner, on its extracted parasitics and under the constraints that its timing
# view was written from, for scripts/check_liberty.py to hold the view to. Every port is timed from and to ideal
# clocks at the clock ports, with no uncertainty, so that each path gives the view's own quantities: setup and hold
# at an input, clock to output at an output.
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/$level/timing.tcl

read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# as in the views: a clock forwarded on an output port is left to the port's own arc
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] && [llength [get_ports -quiet [get_full_name [get_property $clock sources]]]]} {
    delete_generated_clock $clock
  }
}
read_spef $::env(VIEW_SPEF)

# ideal clocks at the clock ports launch and capture at the ports
set port_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated] && [llength [get_ports -quiet [get_full_name [get_property $clock sources]]]]} {
    lappend port_clocks $clock
  }
}
set clock_ports [lmap clock $port_clocks {get_full_name [get_property $clock sources]}]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# A view has no path exceptions: a bound set on a port (set_max_delay -from) becomes a plain setup arc in it, so the
# bound is taken off here too and the port timed as a clocked one. Hold exceptions stay, as the view has no hold
# arc where they apply.
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set outputs [all_outputs]
unset_path_exceptions -setup -from $inputs
foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $clock {*}$edge $inputs
    unset_output_delay -clock $clock {*}$edge $outputs
  }
}

proc set_port_delays {command ports} {
  foreach clock $::port_clocks {
    $command 0 -clock $clock -add_delay $ports
  }
}

proc report_ports {args} {
  report_checks {*}$args -path_delay min_max -format full_clock_expanded -digits 3 -group_path_count 100000 \
    -endpoint_path_count 4 >> $::env(CHECK_REPORT)
}

file delete $::env(CHECK_REPORT)

# inputs to registers, with the outputs still free
set_port_delays set_input_delay $inputs
foreach port $inputs {
  report_ports -from $port
}

# The view's delay arcs are nominal, for the timer that reads it to derate, while its checks hold the level's own
# derates on the paths inside it. The outputs are timed without derates to match: first from registers alone, then
# from the inputs, so that neither kind of path hides the other.
unset_timing_derate
set_port_delays set_output_delay $outputs
foreach clock $port_clocks {
  unset_input_delay -clock $clock $inputs
}
foreach port $outputs {
  report_ports -to $port
}
# a view's delay arcs have early values whatever the hold exceptions on them
unset_path_exceptions -from $inputs
set_port_delays set_input_delay $inputs
foreach port $inputs {
  report_ports -from $port -to $outputs
}
puts "port timing: [llength $inputs] inputs, [llength $outputs] outputs, clocks [lmap clock $port_clocks {get_name $clock}]"
