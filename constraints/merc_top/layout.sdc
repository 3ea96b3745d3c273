# merc_top for layout, at mission timing with the test pins free, so that repair also sees shift and BIST paths

set core_period 1111
set axi_edges {1 2 5}
source [file join [file dirname [info script]] clocks.sdc]
# The scan ports take the at-speed modes' nominal share, as sign-off times them in func and bist. Left at the shift
# share of 40% of the core period, they missed by up to 138 ps in layout, and the routed top's repair put 9,505
# buffers on them (top ECO after the first full pass), where sign-off saw them pass.
set scan_share 0.10
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] test.sdc]
source [file join [file dirname [info script]] tap.sdc]

# The router holds both corners in one session and times the host ports against one reference register for
# both, where sign-off takes each corner alone with a register at that corner's mean arrival. On release-6 the
# router read +7.0 ps of hold at FF from host_rwd_data[12] into the write-data skid buffer, and sign-off
# -12.4 ps, 17.2 ps of it from the reference register's arrival. The host inputs keep 25 ps more hold here,
# and 25 ps more setup than their budget of 440 ps: flat timing counts the slices' registers into the mean
# arrival, and on release-7 read -11.2 ps of setup from host_rwd_valid where the router had read +10.1 ps.
set_input_delay {*}$core_outside -min -25 $host_in
set_input_delay {*}$core_outside -max 465 $host_in

# scan_en is held in every mode that sign-off times (0 in func and bist, 1 in shift) and changes only
# between shift and capture. Layout gives it a buffer tree that reaches every scan flop and clock gate
# within one core period of the registers' mean clock arrival. With 40% of the period taken outside,
# as for a mission input, the divider's clock gate, which sits near the root of the tree, asked for
# 330 ps that no mode needs (top layout after the first full pass).
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The slices take bist_mode as static, so their timing views carry no arc from it, but the top drives it from the
# BIST ownership register, and the slices' select muxes carry it to their macros in the same cycle. Flat timing of
# layout t20 read -348.6 ps on that path at SS, with about 440 ps of it inside a slice and 800 ps of buffers in the
# top. The top's part is held to the rest of the cycle here; the flat timing script checks the whole path.
set_max_delay 350 -ignore_clock_latency -from [get_cells u_bist.owns*] -to [get_pins u_slice*/bist_mode]
