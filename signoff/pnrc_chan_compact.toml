include = "signoff/pnrc_chan_compact.limits.toml"
name = "pnrc_chan-compact"
design = "designs/pnrc_chan_compact.json"

[files]
synth = "build/pnrc_chan_compact/synth.v"
def = "build/pnrc_chan_compact/final.def"
gds = "build/pnrc_chan_compact/final.gds"

# scan registers are swapped in and stitched by the layout flow, so the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan registers are swapped in after the floorplan and stitched after global placement"

# crossings between the lane clock and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray*", "u_buffer.write_overflow*"]
reason = "Gray-coded write pointer and the sticky overflow level into two-stage synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.read_gray*"]
reason = "Gray-coded read pointer into a two-stage synchronizer on fclk"

[[crossing]]
scheme = "reset"
from = ["u_buffer.lane_reset_n*"]
reason = "the lane reset is asserted and released through its own synchronizer on fclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.u_fclk_reset.stage2*"]
reason = "the write side's reset, as its fclk synchronizer drives it, into a two-stage synchronizer on core_clk; the read side arms only after seeing it asserted"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.g_entry*.word*"]
reason = "a buffer word is read on core_clk only once the synchronized write pointer shows it written"

# the partition is tested where it stands, in the top's testbench, which needs the SRAMs' models
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pnrc_chan.sdc"]
vars = { GRADE = "compact" }

[[mode]]
name = "scan"
sdc = ["constraints/pnrc_chan.sdc"]
vars = { GRADE = "compact" }

# port budgets of the partition, as its constraints state them
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.300, 0.5889]
against = "pin"
both_edges = true

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.600]

# test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# power over the workload's sustained window, where every channel gives one result in eight cycles
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
