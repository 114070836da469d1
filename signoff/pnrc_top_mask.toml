include = ["signoff/pnrc_top.limits.toml", "signoff/pnrc_top.common.toml", "signoff/pnrc_top.1125.toml"]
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
# the seven buffers of adc0_frame's port stage, from the port to the partition's frame pin, which
# the ECO moves back to one column beside the pin; it removes no start cell
except = ["lane_stage9708", "lane_stage9709", "lane_stage9710", "lane_stage9711", "lane_stage9712", "lane_stage9713", "lane_stage9714"]
reason = "the ECO adds its cells in free sites and moves only adc0_frame's port stage, which legalization had spread over 13 um in release 1.1, back to one column beside the frame pin"

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_moved"
max = 16
