# merc_slice for layout, at mission timing with the test pins free, so that repair also sees shift and BIST paths

set core_period 1111
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] test.sdc]

# scan_en is driven on the shift clock. Timed as a synchronous input, it gets a buffer tree that reaches
# every scan flop and clock gate within one core period
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Hold margins on the channel ports. Each goes straight to a top pin with no top cell between, and the top's
# port constraints count from its own registers' mean clock arrival, which differs from the slice's registers
# by up to about 20 ps at the fast corner (top route of the first full pass: hold -19 ps on the outputs; the
# next top layout: -5.6 ps on ch_rd_data inputs). Only the slice can add that delay, so its repair works to
# 40 ps of external hold on both. At 25 ps on the inputs the top's hold at the fast corner moved between +2.7 ps
# (run release-1) and -3.65 ps (top layout t33) with the top's clock tree alone.
set_output_delay {*}$core_outside -min -40 $channel_out
set_input_delay {*}$core_outside -min -40 $channel_in
# and the channel inputs' setup 30 ps inside their budget, since the top can't buffer those nets either
# (top sign-off on the layout after the port buffers: setup -9.7 ps at SS from ch0_wr_ready into the slice)
set_input_delay {*}$core_outside -max [expr {$channel_share * $core_period + 30}] $channel_in
