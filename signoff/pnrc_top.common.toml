# ctl_clk is core_clk divided by two with aligned rising edges, and both are timed together
related_clocks = [["core_clk", "ctl_clk"]]

# scan registers are swapped in and stitched by the layout flow, so the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan registers are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[power]
# the workload's sustained window, where every channel gives one result in eight cycles
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"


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
