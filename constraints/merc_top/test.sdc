# merc_top resets, scan and memory BIST pins

set static_bound 10000
# Scan ports carry data only in shift, at 40% of the shift period. At speed the tester neither
# drives scan_in nor samples scan_out, so func and bist give them a nominal 10% of the core period
# (scan_share set by the mode file) only to keep them constrained.
if {![info exists scan_share]} {
    set scan_share 0.40
}

# Both reset pins are asynchronous to clk and enter merc_reset_sync, so the path into each first stage
# is a crossing, which keeps a bound of one core period and has no hold check
set reset_pins [get_ports {rst_n rst_axi_n}]
set reset_first [get_cells -hierarchical {*u_core_sync.meta_q* *u_axi_sync.meta_q*}]
set_max_delay -ignore_clock_latency $core_period -from $reset_pins -to $reset_first
set_false_path -hold -from $reset_pins -to $reset_first

# In test mode the reset pins bypass their synchronizers and reach the registers' synchronous resets.
# The tester moves them only between patterns, at the shift rate, so these paths are bounded by one
# shift period and have no hold check
set_max_delay -ignore_clock_latency $static_bound -from $reset_pins
set_false_path -hold -from $reset_pins

# test_mode and bist_mode are set once for a test session and never move while clocks run, so they
# are bounded by one shift period and have no hold check
set static_pins [get_ports {test_mode bist_mode}]
set_max_delay -ignore_clock_latency $static_bound -from $static_pins
set_false_path -hold -from $static_pins

# bist_start is asynchronous and enters merc_sync, so it is a crossing bounded by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# scan ports
set scan_delay [expr {$scan_share * $core_period}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# BIST status
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_fail}]
