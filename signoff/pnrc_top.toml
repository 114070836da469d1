include = "signoff/pnrc_top.limits.toml"
design = "design.json"

[files]
synth = "build/pnrc_top/synth.v"
def = "build/pnrc_top/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/pnrc_top.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pnrc_top.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "pnrc_chan"
lef = "build/pnrc_top/views/pnrc_chan.lef"
lib = { slow = "build/pnrc_top/views/pnrc_chan_ss.lib", typical = "build/pnrc_top/views/pnrc_chan_tt.lib", fast = "build/pnrc_top/views/pnrc_chan_ff.lib" }
