# merc_top port drivers, loads and budgets of the host, channel and AXI4-Lite interfaces

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi_out]

# host ports
set host_in [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_outside -max 440 $host_in
set_input_delay {*}$core_outside -min 0 $host_in
set_output_delay {*}$core_outside -max 440 $host_out
set_output_delay {*}$core_outside -min 0 $host_out

# channel ports
set channel_in [get_ports -filter "direction == input" ch*_*]
set channel_out [get_ports -filter "direction == output" ch*_*]
set_input_delay {*}$core_outside -max 560 $channel_in
set_input_delay {*}$core_outside -min 0 $channel_in
set_output_delay {*}$core_outside -max 560 $channel_out
set_output_delay {*}$core_outside -min 0 $channel_out

# AXI4-Lite ports, against the forwarded clock
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output && name != axi_clk" axi_*]
set_input_delay {*}$axi_outside -max 1000 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 1000 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out
