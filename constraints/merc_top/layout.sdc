# merc_top for layout, at mission timing with the test pins free, so that repair also sees shift and BIST paths

set core_period 1111
set axi_edges {1 2 5}
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] test.sdc]
source [file join [file dirname [info script]] tap.sdc]

# scan_en is driven on the shift clock. Timed as a synchronous input, it gets a buffer tree that reaches
# every scan flop and clock gate within one core period
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
