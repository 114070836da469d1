# the 1.125 GHz grade's modes and partition, shared by the released tops
[[mode]]
name = "func"
sdc = ["constraints/pnrc_top.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "scan"
sdc = ["constraints/pnrc_top.sdc"]
vars = { GRADE = "1125" }

# the routed partition, whose DRC and LVS on this GDS stand in its own full run. The tops were laid
# out with release 1.2's abstract, which has the same pins and size, and are timed with the routed
# partition's own models
[[macro]]
name = "pnrc_chan"
lef = "views/release_1.2/pnrc_chan.lef"
lib = { slow = "build/pnrc_chan/views/pnrc_chan_ss.lib", typical = "build/pnrc_chan/views/pnrc_chan_tt.lib", fast = "build/pnrc_chan/views/pnrc_chan_ff.lib" }
gds = "build/pnrc_chan/final.gds"
report = "build/signoff-chan-full/report.json"
