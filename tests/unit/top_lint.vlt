`verilator_config
// kit cell models and the common package are not linted here
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNUSEDPARAM -file "*/rtl/merc_pkg.sv"
// the top's own chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/rtl/merc_top.sv" -match "*scan_in*"
// registers are word addressed
lint_off -rule UNUSEDSIGNAL -file "*/rtl/merc_top_axi.sv" -match "*addr*"
// the ungated variants have no clock gate to hold open
lint_off -rule UNUSEDSIGNAL -file "*/rtl/merc_top_skid.sv" -match "*test_en*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/merc_top_lane.sv" -match "*test_en*"
// the top controller's busy is not needed: busy is taken from the drain state
lint_off -rule PINCONNECTEMPTY -file "*/rtl/merc_top_bist.sv"
