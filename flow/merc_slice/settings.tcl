# merc_slice settings that more than one stage reads

# libraries
set cell_vts {R L SL}
set macro_cells {fakeregfile_64x64}
set block_lefs {}
set block_libs {}

# signal routing layers; the supply grid and its pins are on M6
set min_routing_layer M2
set max_routing_layer M5
set pdn_pin_layer M6

# North-face pins cross three tracks of the layer above (M4 at a 48 nm pitch, M6 at 64 nm), so that the top's vias
# onto neighbouring pins spread over several tracks; the slice keeps its own M4 out of that depth, where the top's
# M4 reaches its M3 pins
set north_pin_lengths {M3 0.180 M5 0.216}
set north_access_depth 0.240
# the channel pins' depth on the south face, the router's default M5 pin
set south_pin_depth 0.084

# keep-out around the macros
set macro_halo 2.0

# scan
set scan_domains {}
set scan_en_port scan_en

# die plan shared with the top
source $::env(FLOW_DIR)/common/die_plan.tcl
