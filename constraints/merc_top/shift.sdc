# merc_top scan shift at 100 MHz

set core_period 10000
set axi_edges {1 2 3}
source [file join [file dirname [info script]] clocks.sdc]

# Test mode with the chains shifting. scan_en holds every clock gate open, so clk_axi follows clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] test.sdc]
source [file join [file dirname [info script]] tap.sdc]
