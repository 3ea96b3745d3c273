# merc_slice static test pin

# test_mode comes straight from the top's pin, which is set once for a test session and never moves
# while clocks run, so it is bounded by one shift period and has no hold check
set_max_delay -ignore_clock_latency 10000 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
