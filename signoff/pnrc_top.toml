include = "signoff/pnrc_top.limits.toml"
design = "design.json"

# ctl_clk is core_clk divided by two with aligned rising edges, and both are timed together
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/pnrc_top/synth.v"
def = "build/pnrc_top/final.def"
gds = "build/pnrc_top/final.gds"

# scan registers are swapped in and stitched by the layout flow, so the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan registers are swapped in after the floorplan and stitched after global placement"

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

# the routed partition, whose DRC and LVS on this GDS stand in its own full run
[[macro]]
name = "pnrc_chan"
lef = "build/pnrc_chan/views/pnrc_chan.lef"
lib = { slow = "build/pnrc_chan/views/pnrc_chan_ss.lib", typical = "build/pnrc_chan/views/pnrc_chan_tt.lib", fast = "build/pnrc_chan/views/pnrc_chan_ff.lib" }
gds = "build/pnrc_chan/final.gds"
report = "build/signoff-chan-full/report.json"

# feed points at the planned bump positions, three on each M9 strap under a 16 um pad, as
# flow/pnrc_top/bumps.tcl gives them from the floorplan
[power]
sources.VDD = [["M9", 22.584, 18.140], ["M9", 22.584, 24.140], ["M9", 22.584, 30.140], ["M9", 65.592, 18.140], ["M9", 65.592, 24.140], ["M9", 65.592, 30.140], ["M9", 108.600, 18.140], ["M9", 108.600, 24.140], ["M9", 108.600, 30.140], ["M9", 173.112, 18.140], ["M9", 173.112, 24.140], ["M9", 173.112, 30.140], ["M9", 216.120, 18.140], ["M9", 216.120, 24.140], ["M9", 216.120, 30.140], ["M9", 259.128, 18.140], ["M9", 259.128, 24.140], ["M9", 259.128, 30.140], ["M9", 323.640, 18.140], ["M9", 323.640, 24.140], ["M9", 323.640, 30.140], ["M9", 366.648, 18.140], ["M9", 366.648, 24.140], ["M9", 366.648, 30.140], ["M9", 22.584, 68.140], ["M9", 22.584, 74.140], ["M9", 22.584, 80.140], ["M9", 65.592, 68.140], ["M9", 65.592, 74.140], ["M9", 65.592, 80.140], ["M9", 108.600, 68.140], ["M9", 108.600, 74.140], ["M9", 108.600, 80.140], ["M9", 173.112, 68.140], ["M9", 173.112, 74.140], ["M9", 173.112, 80.140], ["M9", 216.120, 68.140], ["M9", 216.120, 74.140], ["M9", 216.120, 80.140], ["M9", 259.128, 68.140], ["M9", 259.128, 74.140], ["M9", 259.128, 80.140], ["M9", 323.640, 68.140], ["M9", 323.640, 74.140], ["M9", 323.640, 80.140], ["M9", 366.648, 68.140], ["M9", 366.648, 74.140], ["M9", 366.648, 80.140], ["M9", 216.120, 30.640], ["M9", 216.120, 36.640], ["M9", 216.120, 42.640], ["M9", 108.600, 30.640], ["M9", 108.600, 36.640], ["M9", 108.600, 42.640], ["M9", 173.112, 30.640], ["M9", 173.112, 36.640], ["M9", 173.112, 42.640], ["M9", 302.136, 30.640], ["M9", 302.136, 36.640], ["M9", 302.136, 42.640], ["M9", 388.152, 30.640], ["M9", 388.152, 36.640], ["M9", 388.152, 42.640]]
sources.VSS = [["M9", 33.336, 18.140], ["M9", 33.336, 24.140], ["M9", 33.336, 30.140], ["M9", 97.848, 18.140], ["M9", 97.848, 24.140], ["M9", 97.848, 30.140], ["M9", 140.856, 18.140], ["M9", 140.856, 24.140], ["M9", 140.856, 30.140], ["M9", 183.864, 18.140], ["M9", 183.864, 24.140], ["M9", 183.864, 30.140], ["M9", 248.376, 18.140], ["M9", 248.376, 24.140], ["M9", 248.376, 30.140], ["M9", 291.384, 18.140], ["M9", 291.384, 24.140], ["M9", 291.384, 30.140], ["M9", 334.392, 18.140], ["M9", 334.392, 24.140], ["M9", 334.392, 30.140], ["M9", 33.336, 68.140], ["M9", 33.336, 74.140], ["M9", 33.336, 80.140], ["M9", 97.848, 68.140], ["M9", 97.848, 74.140], ["M9", 97.848, 80.140], ["M9", 140.856, 68.140], ["M9", 140.856, 74.140], ["M9", 140.856, 80.140], ["M9", 183.864, 68.140], ["M9", 183.864, 74.140], ["M9", 183.864, 80.140], ["M9", 248.376, 68.140], ["M9", 248.376, 74.140], ["M9", 248.376, 80.140], ["M9", 291.384, 68.140], ["M9", 291.384, 74.140], ["M9", 291.384, 80.140], ["M9", 334.392, 68.140], ["M9", 334.392, 74.140], ["M9", 334.392, 80.140], ["M9", 226.872, 55.640], ["M9", 226.872, 61.640], ["M9", 226.872, 67.640], ["M9", 97.848, 55.640], ["M9", 97.848, 61.640], ["M9", 97.848, 67.640], ["M9", 183.864, 55.640], ["M9", 183.864, 61.640], ["M9", 183.864, 67.640], ["M9", 291.384, 55.640], ["M9", 291.384, 61.640], ["M9", 291.384, 67.640], ["M9", 377.400, 55.640], ["M9", 377.400, 61.640], ["M9", 377.400, 67.640]]


# resets from the pins into their two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only the two-stage synchronizer of its domain"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*"]
reason = "the interface ignores the AXI protection inputs"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of each response is always 0"
