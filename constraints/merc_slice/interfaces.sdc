# merc_slice port drivers, loads and budgets, as shares of the core period

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Budgets from the top's floorplan. The north face meets the top's north-band registers, whose clock to
# output and up to about 150 um of band wire with its repeaters take 40% of the period, the slice the rest.
# The channel port goes straight to the top's pins on the die's south edge, below the slice's south face,
# so it takes the top's own 560 ps budget plus the top's port buffer and a few um of wire, 55% (611 ps).
# The reset comes from one top register that serves all four slices through the north band, so it gets
# 30%, and the slice keeps 70% for its reset tree.
set north_share 0.40
set channel_share 0.55
set reset_share 0.30
# Scan ports carry data only in shift, at 40% of the shift period. At speed the tester neither
# drives scan_in nor samples scan_out, so func and bist give them a nominal 10% of the core period
# (scan_share set by the mode file) only to keep them constrained.
if {![info exists scan_share]} {
    set scan_share 0.40
}

# read and write lanes, snoop responses, configuration and BIST control from the top
set north_in [get_ports {req_* wrq_* rsp_ready cpl_ready snp_birsp_* csr_ecc_check csr_crc_check bist_mode bist_start}]
set_input_delay {*}$core_outside -max [expr {$north_share * $core_period}] $north_in
set_input_delay {*}$core_outside -min 0 $north_in

# read returns, completions, credits, events and BIST status to the top
set north_out [get_ports {crd_* rsp_valid rsp_last rsp_data* rsp_index* rsp_tag* rsp_poison cpl_valid cpl_tag* cpl_opcode snp_done_* csr_evt_* idle flushed bist_done bist_fail bist_macro_fail*}]
set_output_delay {*}$core_outside -max [expr {$north_share * $core_period}] $north_out
set_output_delay {*}$core_outside -min 0 $north_out

# channel port
set channel_in [get_ports -filter "direction == input" ch_*]
set channel_out [get_ports -filter "direction == output" ch_*]
set_input_delay {*}$core_outside -max [expr {$channel_share * $core_period}] $channel_in
set_input_delay {*}$core_outside -min 0 $channel_in
set_output_delay {*}$core_outside -max [expr {$channel_share * $core_period}] $channel_out
set_output_delay {*}$core_outside -min 0 $channel_out

# synchronous reset
set_input_delay {*}$core_outside -max [expr {$reset_share * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# scan ports
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
