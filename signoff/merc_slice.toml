include = "signoff/merc_slice.limits.toml"
design = "designs/merc_slice.json"

# Each tool's time-out, three times the command's own. On the machine of run release-3 every check ran
# about twice as long as on that of run release-2 (the slice's bench 1,186 s against 594 s), and the
# slice's exceptions audit had not ended after the default 60 minutes (runs/release_3.rst).
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/merc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merc_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/merc_slice/bist.sdc"]

# port budgets from the top's floorplan (see the slice's constraints)
[[timing.port]]
name = "ch_*"
input_pct = [0, 55]
output_pct = [0, 55]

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

[[timing.port]]
name = "rst_n"
input_pct = [0, 30]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The slice's own bench, with directed cases at its ports. Among them is the round-robin order of the
# slice's completions, which the top's bench can't check because the specification leaves the order of
# NDRs free.
[[extra_bench]]
top = "merc_slice_tb"
files = ["tests/unit/merc_slice_tb.sv"]
plusargs = ["+seed=1"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# test_mode is held for a whole test session and never moves while clk runs; in func it is left free
# only so that the macro bypass paths of scan capture are timed
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set once per test session, never moved while clk runs"

# scan is stitched in the layout: the RTL has the scan ports, but its chains are not in the
# synthesized netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# bit 1 of each count: the slice corrects and reports at most one beat a cycle, and the port keeps the
# width of the top's counter input, which adds a count of 0 to 2 beats
[[allow]]
what = "constant_output"
names = ["csr_evt_ce[1]", "csr_evt_ue[1]"]
reason = "the slice reports at most one beat a cycle of each kind; bit 1 stays 0"

# the workload's steady window for power
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[files]
synth = "build/merc_slice/synth/merc_slice.v"
def = "build/merc_slice/final/merc_slice.def"
gds = "build/merc_slice/final/merc_slice.gds"
