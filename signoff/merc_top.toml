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

# the workload's steady window for power
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[files]
synth = "build/merc_top/synth/merc_top.v"
def = "build/merc_top/final/merc_top.def"
gds = "build/merc_top/final/merc_top.gds"
