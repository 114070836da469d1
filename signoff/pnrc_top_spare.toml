include = ["signoff/pnrc_top.limits.toml", "signoff/pnrc_top.common.toml", "signoff/pnrc_top.1125.toml"]
name = "pnrc_top-spare"
design = "designs/pnrc_top_mask.json"

[files]
synth = "build/pnrc_top_mask/synth.v"
def = "build/pnrc_top_spare/final.def"
gds = "build/pnrc_top_spare/final.gds"

# release 1.4: spare cell clusters on the herald mask ECO's final layout, every start cell and wire kept
[frozen]
start = "build/pnrc_top_mask/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare clusters' scan registers are added flops, which clock_tree counts; they are tied low and clock nothing, and every start cell, place and sink is still compared"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the spare and tie cells that the stage places
[[goal]]
figure = "cells_added"
max = 352

# the tie nets
[[goal]]
figure = "nets_rerouted"
max = 44
