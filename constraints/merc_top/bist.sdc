# merc_top memory BIST at core speed

set core_period 1111
set axi_edges {1 2 5}
source [file join [file dirname [info script]] clocks.sdc]
set scan_share 0.10

# BIST owns the macros, with test mode and scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] test.sdc]
source [file join [file dirname [info script]] tap.sdc]

