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

# the grade's routed partition, timed by its own models; the top was laid out with release 1.6's
# abstract of it, which the partition keeps to
[[macro]]
name = "pnrc_chan"
lef = "views/release_1.6_1250/pnrc_chan.lef"
lib = { slow = "build/pnrc_chan_1250/views/pnrc_chan_ss.lib", typical = "build/pnrc_chan_1250/views/pnrc_chan_tt.lib", fast = "build/pnrc_chan_1250/views/pnrc_chan_ff.lib" }
gds = "build/pnrc_chan_1250/final.gds"
report = "build/signoff-chan-1250-full/report.json"

# feed points at the planned bump positions of the 393.12 x 98.28 um die, three on each M9 strap
# under a 16 um pad, as flow/pnrc_top/bumps.tcl gives them from the floorplan
[power]
sources.VDD = [["M9", 11.832, 18.140], ["M9", 11.832, 24.140], ["M9", 11.832, 30.140], ["M9", 17.208, 18.140], ["M9", 17.208, 24.140], ["M9", 17.208, 30.140], ["M9", 22.584, 18.140], ["M9", 22.584, 24.140], ["M9", 22.584, 30.140], ["M9", 60.216, 18.140], ["M9", 60.216, 24.140], ["M9", 60.216, 30.140], ["M9", 65.592, 18.140], ["M9", 65.592, 24.140], ["M9", 65.592, 30.140], ["M9", 70.968, 18.140], ["M9", 70.968, 24.140], ["M9", 70.968, 30.140], ["M9", 113.976, 18.140], ["M9", 113.976, 24.140], ["M9", 113.976, 30.140], ["M9", 119.352, 18.140], ["M9", 119.352, 24.140], ["M9", 119.352, 30.140], ["M9", 124.728, 18.140], ["M9", 124.728, 24.140], ["M9", 124.728, 30.140], ["M9", 162.360, 18.140], ["M9", 162.360, 24.140], ["M9", 162.360, 30.140], ["M9", 167.736, 18.140], ["M9", 167.736, 24.140], ["M9", 167.736, 30.140], ["M9", 173.112, 18.140], ["M9", 173.112, 24.140], ["M9", 173.112, 30.140], ["M9", 210.744, 18.140], ["M9", 210.744, 24.140], ["M9", 210.744, 30.140], ["M9", 216.120, 18.140], ["M9", 216.120, 24.140], ["M9", 216.120, 30.140], ["M9", 221.496, 18.140], ["M9", 221.496, 24.140], ["M9", 221.496, 30.140], ["M9", 264.504, 18.140], ["M9", 264.504, 24.140], ["M9", 264.504, 30.140], ["M9", 269.880, 18.140], ["M9", 269.880, 24.140], ["M9", 269.880, 30.140], ["M9", 275.256, 18.140], ["M9", 275.256, 24.140], ["M9", 275.256, 30.140], ["M9", 312.888, 18.140], ["M9", 312.888, 24.140], ["M9", 312.888, 30.140], ["M9", 318.264, 18.140], ["M9", 318.264, 24.140], ["M9", 318.264, 30.140], ["M9", 323.640, 18.140], ["M9", 323.640, 24.140], ["M9", 323.640, 30.140], ["M9", 361.272, 18.140], ["M9", 361.272, 24.140], ["M9", 361.272, 30.140], ["M9", 366.648, 18.140], ["M9", 366.648, 24.140], ["M9", 366.648, 30.140], ["M9", 372.024, 18.140], ["M9", 372.024, 24.140], ["M9", 372.024, 30.140], ["M9", 11.832, 68.140], ["M9", 11.832, 74.140], ["M9", 11.832, 80.140], ["M9", 17.208, 68.140], ["M9", 17.208, 74.140], ["M9", 17.208, 80.140], ["M9", 22.584, 68.140], ["M9", 22.584, 74.140], ["M9", 22.584, 80.140], ["M9", 60.216, 68.140], ["M9", 60.216, 74.140], ["M9", 60.216, 80.140], ["M9", 65.592, 68.140], ["M9", 65.592, 74.140], ["M9", 65.592, 80.140], ["M9", 70.968, 68.140], ["M9", 70.968, 74.140], ["M9", 70.968, 80.140], ["M9", 113.976, 68.140], ["M9", 113.976, 74.140], ["M9", 113.976, 80.140], ["M9", 119.352, 68.140], ["M9", 119.352, 74.140], ["M9", 119.352, 80.140], ["M9", 124.728, 68.140], ["M9", 124.728, 74.140], ["M9", 124.728, 80.140], ["M9", 162.360, 68.140], ["M9", 162.360, 74.140], ["M9", 162.360, 80.140], ["M9", 167.736, 68.140], ["M9", 167.736, 74.140], ["M9", 167.736, 80.140], ["M9", 173.112, 68.140], ["M9", 173.112, 74.140], ["M9", 173.112, 80.140], ["M9", 210.744, 68.140], ["M9", 210.744, 74.140], ["M9", 210.744, 80.140], ["M9", 216.120, 68.140], ["M9", 216.120, 74.140], ["M9", 216.120, 80.140], ["M9", 221.496, 68.140], ["M9", 221.496, 74.140], ["M9", 221.496, 80.140], ["M9", 264.504, 68.140], ["M9", 264.504, 74.140], ["M9", 264.504, 80.140], ["M9", 269.880, 68.140], ["M9", 269.880, 74.140], ["M9", 269.880, 80.140], ["M9", 275.256, 68.140], ["M9", 275.256, 74.140], ["M9", 275.256, 80.140], ["M9", 312.888, 68.140], ["M9", 312.888, 74.140], ["M9", 312.888, 80.140], ["M9", 318.264, 68.140], ["M9", 318.264, 74.140], ["M9", 318.264, 80.140], ["M9", 323.640, 68.140], ["M9", 323.640, 74.140], ["M9", 323.640, 80.140], ["M9", 361.272, 68.140], ["M9", 361.272, 74.140], ["M9", 361.272, 80.140], ["M9", 366.648, 68.140], ["M9", 366.648, 74.140], ["M9", 366.648, 80.140], ["M9", 372.024, 68.140], ["M9", 372.024, 74.140], ["M9", 372.024, 80.140], ["M9", 216.120, 30.640], ["M9", 216.120, 36.640], ["M9", 216.120, 42.640], ["M9", 221.496, 30.640], ["M9", 221.496, 36.640], ["M9", 221.496, 42.640], ["M9", 226.872, 30.640], ["M9", 226.872, 36.640], ["M9", 226.872, 42.640], ["M9", 92.472, 30.640], ["M9", 92.472, 36.640], ["M9", 92.472, 42.640], ["M9", 97.848, 30.640], ["M9", 97.848, 36.640], ["M9", 97.848, 42.640], ["M9", 103.224, 30.640], ["M9", 103.224, 36.640], ["M9", 103.224, 42.640], ["M9", 173.112, 30.640], ["M9", 173.112, 36.640], ["M9", 173.112, 42.640], ["M9", 178.488, 30.640], ["M9", 178.488, 36.640], ["M9", 178.488, 42.640], ["M9", 183.864, 30.640], ["M9", 183.864, 36.640], ["M9", 183.864, 42.640], ["M9", 296.760, 30.640], ["M9", 296.760, 36.640], ["M9", 296.760, 42.640], ["M9", 302.136, 30.640], ["M9", 302.136, 36.640], ["M9", 302.136, 42.640], ["M9", 307.512, 30.640], ["M9", 307.512, 36.640], ["M9", 307.512, 42.640], ["M9", 377.400, 30.640], ["M9", 377.400, 36.640], ["M9", 377.400, 42.640], ["M9", 382.776, 30.640], ["M9", 382.776, 36.640], ["M9", 382.776, 42.640], ["M9", 388.152, 30.640], ["M9", 388.152, 36.640], ["M9", 388.152, 42.640]]
sources.VSS = [["M9", 36.024, 18.140], ["M9", 36.024, 24.140], ["M9", 36.024, 30.140], ["M9", 41.400, 18.140], ["M9", 41.400, 24.140], ["M9", 41.400, 30.140], ["M9", 46.776, 18.140], ["M9", 46.776, 24.140], ["M9", 46.776, 30.140], ["M9", 89.784, 18.140], ["M9", 89.784, 24.140], ["M9", 89.784, 30.140], ["M9", 95.160, 18.140], ["M9", 95.160, 24.140], ["M9", 95.160, 30.140], ["M9", 138.168, 18.140], ["M9", 138.168, 24.140], ["M9", 138.168, 30.140], ["M9", 143.544, 18.140], ["M9", 143.544, 24.140], ["M9", 143.544, 30.140], ["M9", 148.920, 18.140], ["M9", 148.920, 24.140], ["M9", 148.920, 30.140], ["M9", 186.552, 18.140], ["M9", 186.552, 24.140], ["M9", 186.552, 30.140], ["M9", 191.928, 18.140], ["M9", 191.928, 24.140], ["M9", 191.928, 30.140], ["M9", 197.304, 18.140], ["M9", 197.304, 24.140], ["M9", 197.304, 30.140], ["M9", 234.936, 18.140], ["M9", 234.936, 24.140], ["M9", 234.936, 30.140], ["M9", 240.312, 18.140], ["M9", 240.312, 24.140], ["M9", 240.312, 30.140], ["M9", 245.688, 18.140], ["M9", 245.688, 24.140], ["M9", 245.688, 30.140], ["M9", 288.696, 18.140], ["M9", 288.696, 24.140], ["M9", 288.696, 30.140], ["M9", 294.072, 18.140], ["M9", 294.072, 24.140], ["M9", 294.072, 30.140], ["M9", 299.448, 18.140], ["M9", 299.448, 24.140], ["M9", 299.448, 30.140], ["M9", 337.080, 18.140], ["M9", 337.080, 24.140], ["M9", 337.080, 30.140], ["M9", 342.456, 18.140], ["M9", 342.456, 24.140], ["M9", 342.456, 30.140], ["M9", 347.832, 18.140], ["M9", 347.832, 24.140], ["M9", 347.832, 30.140], ["M9", 36.024, 68.140], ["M9", 36.024, 74.140], ["M9", 36.024, 80.140], ["M9", 41.400, 68.140], ["M9", 41.400, 74.140], ["M9", 41.400, 80.140], ["M9", 46.776, 68.140], ["M9", 46.776, 74.140], ["M9", 46.776, 80.140], ["M9", 89.784, 68.140], ["M9", 89.784, 74.140], ["M9", 89.784, 80.140], ["M9", 95.160, 68.140], ["M9", 95.160, 74.140], ["M9", 95.160, 80.140], ["M9", 138.168, 68.140], ["M9", 138.168, 74.140], ["M9", 138.168, 80.140], ["M9", 143.544, 68.140], ["M9", 143.544, 74.140], ["M9", 143.544, 80.140], ["M9", 148.920, 68.140], ["M9", 148.920, 74.140], ["M9", 148.920, 80.140], ["M9", 186.552, 68.140], ["M9", 186.552, 74.140], ["M9", 186.552, 80.140], ["M9", 191.928, 68.140], ["M9", 191.928, 74.140], ["M9", 191.928, 80.140], ["M9", 197.304, 68.140], ["M9", 197.304, 74.140], ["M9", 197.304, 80.140], ["M9", 234.936, 68.140], ["M9", 234.936, 74.140], ["M9", 234.936, 80.140], ["M9", 240.312, 68.140], ["M9", 240.312, 74.140], ["M9", 240.312, 80.140], ["M9", 245.688, 68.140], ["M9", 245.688, 74.140], ["M9", 245.688, 80.140], ["M9", 288.696, 68.140], ["M9", 288.696, 74.140], ["M9", 288.696, 80.140], ["M9", 294.072, 68.140], ["M9", 294.072, 74.140], ["M9", 294.072, 80.140], ["M9", 299.448, 68.140], ["M9", 299.448, 74.140], ["M9", 299.448, 80.140], ["M9", 337.080, 68.140], ["M9", 337.080, 74.140], ["M9", 337.080, 80.140], ["M9", 342.456, 68.140], ["M9", 342.456, 74.140], ["M9", 342.456, 80.140], ["M9", 347.832, 68.140], ["M9", 347.832, 74.140], ["M9", 347.832, 80.140], ["M9", 213.432, 55.640], ["M9", 213.432, 61.640], ["M9", 213.432, 67.640], ["M9", 218.808, 55.640], ["M9", 218.808, 61.640], ["M9", 218.808, 67.640], ["M9", 224.184, 55.640], ["M9", 224.184, 61.640], ["M9", 224.184, 67.640], ["M9", 95.160, 55.640], ["M9", 95.160, 61.640], ["M9", 95.160, 67.640], ["M9", 100.536, 55.640], ["M9", 100.536, 61.640], ["M9", 100.536, 67.640], ["M9", 105.912, 55.640], ["M9", 105.912, 61.640], ["M9", 105.912, 67.640], ["M9", 175.800, 55.640], ["M9", 175.800, 61.640], ["M9", 175.800, 67.640], ["M9", 181.176, 55.640], ["M9", 181.176, 61.640], ["M9", 181.176, 67.640], ["M9", 186.552, 55.640], ["M9", 186.552, 61.640], ["M9", 186.552, 67.640], ["M9", 294.072, 55.640], ["M9", 294.072, 61.640], ["M9", 294.072, 67.640], ["M9", 299.448, 55.640], ["M9", 299.448, 61.640], ["M9", 299.448, 67.640], ["M9", 304.824, 55.640], ["M9", 304.824, 61.640], ["M9", 304.824, 67.640], ["M9", 374.712, 55.640], ["M9", 374.712, 61.640], ["M9", 374.712, 67.640], ["M9", 380.088, 55.640], ["M9", 380.088, 61.640], ["M9", 380.088, 67.640], ["M9", 385.464, 55.640], ["M9", 385.464, 61.640], ["M9", 385.464, 67.640]]
