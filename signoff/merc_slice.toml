include = "signoff/merc_slice.limits.toml"
design = "designs/merc_slice.json"

[files]
synth = "build/merc_slice/synth/merc_slice.v"
def = "build/merc_slice/final/merc_slice.def"
gds = "build/merc_slice/final/merc_slice.gds"
