# merc_slice mission mode, also scan capture at speed

set core_period 1111
source [file join [file dirname [info script]] clocks.sdc]
set scan_share 0.10

# scan shift is off
set_case_analysis 0 [get_ports scan_en]
# BIST off. test_mode stays free, since scan capture runs at speed through the macro bypass registers
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] test.sdc]

