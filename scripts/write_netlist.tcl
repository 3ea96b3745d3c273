# The netlist of a stage's database, without the cells that have no function (taps, fill, decap)
read_db [file join $::env(BUILD_DIR) $::env(STAGE).odb]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $::env(BUILD_DIR) $::env(STAGE).v]
