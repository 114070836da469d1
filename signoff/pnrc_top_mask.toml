include = ["signoff/pnrc_top.limits.toml", "signoff/pnrc_top.common.toml"]
name = "pnrc_top-mask"
design = "designs/pnrc_top_mask.json"

[files]
synth = "build/pnrc_top_mask/synth.v"
def = "build/pnrc_top_mask/final.def"
gds = "build/pnrc_top_mask/final.gds"

# the herald mask ECO, on the release 1.1 top after its repair stage and fill
[frozen]
start = "build/pnrc_top/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
except = []
reason = "the herald mask ECO adds registers and gates in free sites and moves no start cell"

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_moved"
max = 16
