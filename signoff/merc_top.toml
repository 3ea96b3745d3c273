include = "signoff/merc_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/merc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merc_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/merc_top/bist.sdc"]

# scan ports: 40% of the shift period in shift; at speed a nominal 10%, since the tester neither
# drives nor samples them there
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0, 10]
output_pct = [0, 10]

# BIST status
[[timing.port]]
name = "bist_*"
output_pct = [0, 40]

# TAP: the master drives tms and tdi on the falling edge of tck and samples tdo on the rising one
[[timing.port]]
name = "tms"
input_ns = [10.0, 12.0]

[[timing.port]]
name = "tdi"
input_ns = [10.0, 12.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]

# in shift, the functional ports keep their mission budgets
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "ch*_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "merc_slice"
lef = "build/merc_slice/final/merc_slice.lef"
gds = "build/merc_slice/final/merc_slice.gds"
lib = { slow = "build/merc_slice/final/merc_slice_SS.lib", typical = "build/merc_slice/final/merc_slice_TT.lib", fast = "build/merc_slice/final/merc_slice_FF.lib" }

# AXI4-Lite registers are 32 bits at word addresses (interface specification, control registers)
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is 32 bits at a word address, so the two low address bits are ignored"

# Crossings and asynchronous inputs, from the specification's reset, BIST and TAP sections
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set once per test session, never moved while clk runs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta_q"]
reason = "the core reset enters merc_reset_sync, which synchronizes both edges"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_reset.u_axi_sync.meta_q"]
reason = "the AXI reset enters merc_reset_sync, which synchronizes both edges"

[[crossing]]
scheme = "static"
from = ["rst_n", "rst_axi_n"]
reason = "the test-mode bypass of the reset synchronizers: with test_mode at 1 the tester moves the reset pins only between patterns; in mission test_mode is 0 and the bypass is idle"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's own asynchronous reset (IEEE 1149.1 TRST), which clears and presets the TAP registers directly and is released with tck idle"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_bist.u_pin_sync.meta_q"]
reason = "the BIST start pin enters a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.*", "u_tap.u_request.*"]
reason = "BIST status to the TAP and the TAP's BIST request to the core, each bit through a two-flop synchronizer, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "static"
from = ["u_slice*.csr_evt_ce[1]", "u_slice*.csr_evt_ue[1]"]
reason = "bit 1 of each slice's event counts is constant 0 (the slice reports at most one beat a cycle), so its timing view has no arc for it"

# scan is stitched in the layout: the RTL has the scan ports, but its chains are not in the
# synthesized netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# the workload's steady window for power
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[files]
synth = "build/merc_top/synth/merc_top.v"
def = "build/merc_top/final/merc_top.def"
gds = "build/merc_top/final/merc_top.gds"
