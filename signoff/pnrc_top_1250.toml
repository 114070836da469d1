include = ["signoff/pnrc_top_1250.limits.toml", "signoff/pnrc_top.common.toml"]
name = "pnrc_top-1250"
design = "designs/pnrc_top_1250.json"

[files]
synth = "build/pnrc_top_1250/synth.v"
def = "build/pnrc_top_1250/final.def"
gds = "build/pnrc_top_1250/final.gds"

# the grade drops into the released top's slot in the controller: its die, core, pin shapes, pin
# edges and pin order are those of the exclusion top's final layout. Everything inside is a new layout
[frozen]
start = "build/pnrc_top_exclude/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "a second speed grade of the released top, placed and routed anew inside the released outline and pins"

[[mode]]
name = "func"
sdc = ["constraints/pnrc_top.sdc"]
vars = { GRADE = "1250" }

[[mode]]
name = "scan"
sdc = ["constraints/pnrc_top.sdc"]
vars = { GRADE = "1250" }

# the grade's routed partition, laid out and timed by its own views
[[macro]]
name = "pnrc_chan"
lef = "build/pnrc_chan_1250/views/pnrc_chan.lef"
lib = { slow = "build/pnrc_chan_1250/views/pnrc_chan_ss.lib", typical = "build/pnrc_chan_1250/views/pnrc_chan_tt.lib", fast = "build/pnrc_chan_1250/views/pnrc_chan_ff.lib" }
gds = "build/pnrc_chan_1250/final.gds"
report = "build/signoff-chan-1250-full/report.json"
