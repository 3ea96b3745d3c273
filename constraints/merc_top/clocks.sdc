# merc_top clocks, uncertainty and derates, at the core_period and axi_edges of the mode's file

set_units -time ps -capacitance fF

create_clock -name clk_core -period $core_period [get_ports clk]

# clk_axi is named on the divider's clock-gate output, past the phase register, so that the timer takes
# its latency through the gate's clock arc and the tree builder sees the gate as a sink of clk_core
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_clk_div*]
set axi_gate_out [get_pins -of_objects $axi_gate -filter "direction == output"]
create_generated_clock -name clk_axi -source [get_ports clk] -edges $axi_edges $axi_gate_out

# The AXI4-Lite master runs on the forwarded copy of clk_axi, so the axi_ ports are timed against it
create_generated_clock -name clk_axi_out -source $axi_gate_out -master_clock clk_axi -divide_by 1 [get_ports axi_clk]

create_clock -name clk_tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-path slew at every clock pin, from the plan (Clock trees)
set_max_transition -clock_path 100 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The read-return buffer macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
