# merc_slice scan shift at 100 MHz

set core_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# test mode with the chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] test.sdc]
