# merc_top TAP ports and the crossings between clk_tck and the core clocks

set tck_outside [at_mean_arrival clk_tck]

# The TAP master drives tms and tdi on the falling edge of tck and samples tdo on the rising edge
set_input_delay {*}$tck_outside -max 12000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 10000 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 2000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# trst_n resets the TAP asynchronously and directly. Its release is bounded by a quarter of the tck
# period and has no removal check: it rises with tms high, and in Test-Logic-Reset with tms high the D
# input of every TAP flop equals its reset value, so a release inside the recovery or removal window of
# either tck edge leaves each flop at that value. The top's bench checks both at every release. The
# MBIST request is cleared by trst_n and rst_n together. A release by rst_n comes while trst_n holds the
# controller in Test-Logic-Reset, where the request's D input is 0 as well, and takes the reset pins'
# bound in test.sdc.
set_max_delay -ignore_clock_latency 5000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clk_tck is asynchronous to clk_core and clk_axi. Every crossing passes merc_sync and a handshake, so
# it keeps a bound of one core period and has no hold check
set core_clocks [get_clocks {clk_core clk_axi}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_tck] -to $core_clocks
set_false_path -hold -from [get_clocks clk_tck] -to $core_clocks
set_max_delay -ignore_clock_latency $core_period -from $core_clocks -to [get_clocks clk_tck]
set_false_path -hold -from $core_clocks -to [get_clocks clk_tck]
