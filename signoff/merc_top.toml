include = "signoff/merc_top.limits.toml"
design = "design.json"

[files]
synth = "build/merc_top/synth/merc_top.v"
def = "build/merc_top/final/merc_top.def"
gds = "build/merc_top/final/merc_top.gds"
