include = ["signoff/pnrc_top.limits.toml", "signoff/pnrc_top.common.toml", "signoff/pnrc_top.1125.toml"]
design = "design.json"

[files]
synth = "build/pnrc_top/synth.v"
def = "build/pnrc_top/final.def"
gds = "build/pnrc_top/final.gds"
