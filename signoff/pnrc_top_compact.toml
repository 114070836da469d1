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

# the derivative's routed partition, timed by its own models; the top was laid out with release 1.7's
# abstract of it, which the partition keeps to
[[macro]]
name = "pnrc_chan"
lef = "views/release_1.7_compact/pnrc_chan.lef"
lib = { slow = "build/pnrc_chan_compact/views/pnrc_chan_ss.lib", typical = "build/pnrc_chan_compact/views/pnrc_chan_tt.lib", fast = "build/pnrc_chan_compact/views/pnrc_chan_ff.lib" }
gds = "build/pnrc_chan_compact/final.gds"
report = "build/signoff-chan-compact-full/report.json"

# feed points at the planned bump positions of the derivative's 382.32 x 95.58 um die, three on each
# M9 strap under a 16 um pad, as flow/pnrc_top/bumps.tcl gives them from its floorplan
[power]
sources.VDD = [["M9", 11.832, 16.790], ["M9", 11.832, 22.790], ["M9", 11.832, 28.790], ["M9", 17.208, 16.790], ["M9", 17.208, 22.790], ["M9", 17.208, 28.790], ["M9", 22.584, 16.790], ["M9", 22.584, 22.790], ["M9", 22.584, 28.790], ["M9", 60.216, 16.790], ["M9", 60.216, 22.790], ["M9", 60.216, 28.790], ["M9", 65.592, 16.790], ["M9", 65.592, 22.790], ["M9", 65.592, 28.790], ["M9", 70.968, 16.790], ["M9", 70.968, 22.790], ["M9", 70.968, 28.790], ["M9", 113.976, 16.790], ["M9", 113.976, 22.790], ["M9", 113.976, 28.790], ["M9", 119.352, 16.790], ["M9", 119.352, 22.790], ["M9", 119.352, 28.790], ["M9", 124.728, 16.790], ["M9", 124.728, 22.790], ["M9", 124.728, 28.790], ["M9", 162.360, 16.790], ["M9", 162.360, 22.790], ["M9", 162.360, 28.790], ["M9", 167.736, 16.790], ["M9", 167.736, 22.790], ["M9", 167.736, 28.790], ["M9", 173.112, 16.790], ["M9", 173.112, 22.790], ["M9", 173.112, 28.790], ["M9", 210.744, 16.790], ["M9", 210.744, 22.790], ["M9", 210.744, 28.790], ["M9", 216.120, 16.790], ["M9", 216.120, 22.790], ["M9", 216.120, 28.790], ["M9", 221.496, 16.790], ["M9", 221.496, 22.790], ["M9", 221.496, 28.790], ["M9", 264.504, 16.790], ["M9", 264.504, 22.790], ["M9", 264.504, 28.790], ["M9", 269.880, 16.790], ["M9", 269.880, 22.790], ["M9", 269.880, 28.790], ["M9", 275.256, 16.790], ["M9", 275.256, 22.790], ["M9", 275.256, 28.790], ["M9", 312.888, 16.790], ["M9", 312.888, 22.790], ["M9", 312.888, 28.790], ["M9", 318.264, 16.790], ["M9", 318.264, 22.790], ["M9", 318.264, 28.790], ["M9", 323.640, 16.790], ["M9", 323.640, 22.790], ["M9", 323.640, 28.790], ["M9", 361.272, 16.790], ["M9", 361.272, 22.790], ["M9", 361.272, 28.790], ["M9", 366.648, 16.790], ["M9", 366.648, 22.790], ["M9", 366.648, 28.790], ["M9", 372.024, 16.790], ["M9", 372.024, 22.790], ["M9", 372.024, 28.790], ["M9", 11.832, 66.790], ["M9", 11.832, 72.790], ["M9", 11.832, 78.790], ["M9", 17.208, 66.790], ["M9", 17.208, 72.790], ["M9", 17.208, 78.790], ["M9", 22.584, 66.790], ["M9", 22.584, 72.790], ["M9", 22.584, 78.790], ["M9", 60.216, 66.790], ["M9", 60.216, 72.790], ["M9", 60.216, 78.790], ["M9", 65.592, 66.790], ["M9", 65.592, 72.790], ["M9", 65.592, 78.790], ["M9", 70.968, 66.790], ["M9", 70.968, 72.790], ["M9", 70.968, 78.790], ["M9", 113.976, 66.790], ["M9", 113.976, 72.790], ["M9", 113.976, 78.790], ["M9", 119.352, 66.790], ["M9", 119.352, 72.790], ["M9", 119.352, 78.790], ["M9", 124.728, 66.790], ["M9", 124.728, 72.790], ["M9", 124.728, 78.790], ["M9", 162.360, 66.790], ["M9", 162.360, 72.790], ["M9", 162.360, 78.790], ["M9", 167.736, 66.790], ["M9", 167.736, 72.790], ["M9", 167.736, 78.790], ["M9", 173.112, 66.790], ["M9", 173.112, 72.790], ["M9", 173.112, 78.790], ["M9", 210.744, 66.790], ["M9", 210.744, 72.790], ["M9", 210.744, 78.790], ["M9", 216.120, 66.790], ["M9", 216.120, 72.790], ["M9", 216.120, 78.790], ["M9", 221.496, 66.790], ["M9", 221.496, 72.790], ["M9", 221.496, 78.790], ["M9", 264.504, 66.790], ["M9", 264.504, 72.790], ["M9", 264.504, 78.790], ["M9", 269.880, 66.790], ["M9", 269.880, 72.790], ["M9", 269.880, 78.790], ["M9", 275.256, 66.790], ["M9", 275.256, 72.790], ["M9", 275.256, 78.790], ["M9", 312.888, 66.790], ["M9", 312.888, 72.790], ["M9", 312.888, 78.790], ["M9", 318.264, 66.790], ["M9", 318.264, 72.790], ["M9", 318.264, 78.790], ["M9", 323.640, 66.790], ["M9", 323.640, 72.790], ["M9", 323.640, 78.790], ["M9", 361.272, 66.790], ["M9", 361.272, 72.790], ["M9", 361.272, 78.790], ["M9", 366.648, 66.790], ["M9", 366.648, 72.790], ["M9", 366.648, 78.790], ["M9", 372.024, 66.790], ["M9", 372.024, 72.790], ["M9", 372.024, 78.790], ["M9", 205.368, 29.290], ["M9", 205.368, 35.290], ["M9", 205.368, 41.290], ["M9", 210.744, 29.290], ["M9", 210.744, 35.290], ["M9", 210.744, 41.290], ["M9", 216.120, 29.290], ["M9", 216.120, 35.290], ["M9", 216.120, 41.290], ["M9", 92.472, 29.290], ["M9", 92.472, 35.290], ["M9", 92.472, 41.290], ["M9", 97.848, 29.290], ["M9", 97.848, 35.290], ["M9", 97.848, 41.290], ["M9", 167.736, 29.290], ["M9", 167.736, 35.290], ["M9", 167.736, 41.290], ["M9", 173.112, 29.290], ["M9", 173.112, 35.290], ["M9", 173.112, 41.290], ["M9", 178.488, 29.290], ["M9", 178.488, 35.290], ["M9", 178.488, 41.290], ["M9", 286.008, 29.290], ["M9", 286.008, 35.290], ["M9", 286.008, 41.290], ["M9", 291.384, 29.290], ["M9", 291.384, 35.290], ["M9", 291.384, 41.290], ["M9", 296.760, 29.290], ["M9", 296.760, 35.290], ["M9", 296.760, 41.290], ["M9", 366.648, 29.290], ["M9", 366.648, 35.290], ["M9", 366.648, 41.290], ["M9", 372.024, 29.290], ["M9", 372.024, 35.290], ["M9", 372.024, 41.290], ["M9", 377.400, 29.290], ["M9", 377.400, 35.290], ["M9", 377.400, 41.290]]
sources.VSS = [["M9", 36.024, 16.790], ["M9", 36.024, 22.790], ["M9", 36.024, 28.790], ["M9", 41.400, 16.790], ["M9", 41.400, 22.790], ["M9", 41.400, 28.790], ["M9", 46.776, 16.790], ["M9", 46.776, 22.790], ["M9", 46.776, 28.790], ["M9", 89.784, 16.790], ["M9", 89.784, 22.790], ["M9", 89.784, 28.790], ["M9", 95.160, 16.790], ["M9", 95.160, 22.790], ["M9", 95.160, 28.790], ["M9", 138.168, 16.790], ["M9", 138.168, 22.790], ["M9", 138.168, 28.790], ["M9", 143.544, 16.790], ["M9", 143.544, 22.790], ["M9", 143.544, 28.790], ["M9", 148.920, 16.790], ["M9", 148.920, 22.790], ["M9", 148.920, 28.790], ["M9", 186.552, 16.790], ["M9", 186.552, 22.790], ["M9", 186.552, 28.790], ["M9", 191.928, 16.790], ["M9", 191.928, 22.790], ["M9", 191.928, 28.790], ["M9", 197.304, 16.790], ["M9", 197.304, 22.790], ["M9", 197.304, 28.790], ["M9", 234.936, 16.790], ["M9", 234.936, 22.790], ["M9", 234.936, 28.790], ["M9", 240.312, 16.790], ["M9", 240.312, 22.790], ["M9", 240.312, 28.790], ["M9", 245.688, 16.790], ["M9", 245.688, 22.790], ["M9", 245.688, 28.790], ["M9", 288.696, 16.790], ["M9", 288.696, 22.790], ["M9", 288.696, 28.790], ["M9", 294.072, 16.790], ["M9", 294.072, 22.790], ["M9", 294.072, 28.790], ["M9", 299.448, 16.790], ["M9", 299.448, 22.790], ["M9", 299.448, 28.790], ["M9", 337.080, 16.790], ["M9", 337.080, 22.790], ["M9", 337.080, 28.790], ["M9", 342.456, 16.790], ["M9", 342.456, 22.790], ["M9", 342.456, 28.790], ["M9", 347.832, 16.790], ["M9", 347.832, 22.790], ["M9", 347.832, 28.790], ["M9", 36.024, 66.790], ["M9", 36.024, 72.790], ["M9", 36.024, 78.790], ["M9", 41.400, 66.790], ["M9", 41.400, 72.790], ["M9", 41.400, 78.790], ["M9", 46.776, 66.790], ["M9", 46.776, 72.790], ["M9", 46.776, 78.790], ["M9", 89.784, 66.790], ["M9", 89.784, 72.790], ["M9", 89.784, 78.790], ["M9", 95.160, 66.790], ["M9", 95.160, 72.790], ["M9", 95.160, 78.790], ["M9", 138.168, 66.790], ["M9", 138.168, 72.790], ["M9", 138.168, 78.790], ["M9", 143.544, 66.790], ["M9", 143.544, 72.790], ["M9", 143.544, 78.790], ["M9", 148.920, 66.790], ["M9", 148.920, 72.790], ["M9", 148.920, 78.790], ["M9", 186.552, 66.790], ["M9", 186.552, 72.790], ["M9", 186.552, 78.790], ["M9", 191.928, 66.790], ["M9", 191.928, 72.790], ["M9", 191.928, 78.790], ["M9", 197.304, 66.790], ["M9", 197.304, 72.790], ["M9", 197.304, 78.790], ["M9", 234.936, 66.790], ["M9", 234.936, 72.790], ["M9", 234.936, 78.790], ["M9", 240.312, 66.790], ["M9", 240.312, 72.790], ["M9", 240.312, 78.790], ["M9", 245.688, 66.790], ["M9", 245.688, 72.790], ["M9", 245.688, 78.790], ["M9", 288.696, 66.790], ["M9", 288.696, 72.790], ["M9", 288.696, 78.790], ["M9", 294.072, 66.790], ["M9", 294.072, 72.790], ["M9", 294.072, 78.790], ["M9", 299.448, 66.790], ["M9", 299.448, 72.790], ["M9", 299.448, 78.790], ["M9", 337.080, 66.790], ["M9", 337.080, 72.790], ["M9", 337.080, 78.790], ["M9", 342.456, 66.790], ["M9", 342.456, 72.790], ["M9", 342.456, 78.790], ["M9", 347.832, 66.790], ["M9", 347.832, 72.790], ["M9", 347.832, 78.790], ["M9", 208.056, 54.290], ["M9", 208.056, 60.290], ["M9", 208.056, 66.290], ["M9", 213.432, 54.290], ["M9", 213.432, 60.290], ["M9", 213.432, 66.290], ["M9", 218.808, 54.290], ["M9", 218.808, 60.290], ["M9", 218.808, 66.290], ["M9", 89.784, 54.290], ["M9", 89.784, 60.290], ["M9", 89.784, 66.290], ["M9", 95.160, 54.290], ["M9", 95.160, 60.290], ["M9", 95.160, 66.290], ["M9", 100.536, 54.290], ["M9", 100.536, 60.290], ["M9", 100.536, 66.290], ["M9", 170.424, 54.290], ["M9", 170.424, 60.290], ["M9", 170.424, 66.290], ["M9", 175.800, 54.290], ["M9", 175.800, 60.290], ["M9", 175.800, 66.290], ["M9", 181.176, 54.290], ["M9", 181.176, 60.290], ["M9", 181.176, 66.290], ["M9", 288.696, 54.290], ["M9", 288.696, 60.290], ["M9", 288.696, 66.290], ["M9", 294.072, 54.290], ["M9", 294.072, 60.290], ["M9", 294.072, 66.290], ["M9", 299.448, 54.290], ["M9", 299.448, 60.290], ["M9", 299.448, 66.290], ["M9", 363.960, 54.290], ["M9", 363.960, 60.290], ["M9", 363.960, 66.290], ["M9", 369.336, 54.290], ["M9", 369.336, 60.290], ["M9", 369.336, 66.290], ["M9", 374.712, 54.290], ["M9", 374.712, 60.290], ["M9", 374.712, 66.290]]
