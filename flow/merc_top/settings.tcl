# merc_top settings that more than one stage reads

# libraries; the slice is a hardened block with the views of its own layout
set cell_vts {R L SL}
set macro_cells {fakeregfile_128x64}
set block_lefs [list $::env(SLICE_LEF)]
set block_libs [list $::env(SLICE_LIB)]
set slice_cell merc_slice
set slice_pattern {u_slice%d}

# signal routing layers; M8 and M9 carry the supply only
set min_routing_layer M2
set max_routing_layer M7

# keep-out around the slices and the macros
set block_halo 2.0

# strip above the slices' north faces without rows, where the band's wires turn down onto the pins
set north_face_keepout 12.0

# scan: registers clocked through the divider's gate form the AXI domain
set scan_domains {axi u_clk_div*}
set scan_en_port scan_en

# die plan shared with the slice
source $::env(FLOW_DIR)/common/die_plan.tcl
