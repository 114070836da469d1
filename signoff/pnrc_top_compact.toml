include = ["signoff/pnrc_top_compact.limits.toml", "signoff/pnrc_top.common.toml"]
name = "pnrc_top-compact"
design = "designs/pnrc_top_compact.json"

[files]
synth = "build/pnrc_top_compact/synth.v"
def = "build/pnrc_top_compact/final.def"
gds = "build/pnrc_top_compact/final.gds"

# a derivative in its own outline and slot: a new layout with no start to keep

[[mode]]
name = "func"
sdc = ["constraints/pnrc_top.sdc"]
vars = { GRADE = "compact" }

[[mode]]
name = "scan"
sdc = ["constraints/pnrc_top.sdc"]
vars = { GRADE = "compact" }

# the derivative's routed partition, laid out and timed by its own views
[[macro]]
name = "pnrc_chan"
lef = "build/pnrc_chan_compact/views/pnrc_chan.lef"
lib = { slow = "build/pnrc_chan_compact/views/pnrc_chan_ss.lib", typical = "build/pnrc_chan_compact/views/pnrc_chan_tt.lib", fast = "build/pnrc_chan_compact/views/pnrc_chan_ff.lib" }
gds = "build/pnrc_chan_compact/final.gds"
report = "build/signoff-chan-compact-full/report.json"
