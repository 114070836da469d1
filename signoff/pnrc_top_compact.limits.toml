kind = "block"
kit = "asap7"
# compact derivative of the 1.125 GHz top: the same function, size and targets
# planned size from the requirements; the size check allows 1.5 times it
cells = 12000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "TT"
# release 1.3: power over the workload's sustained window, where every channel gives one result in eight cycles
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 6.0

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fclk*"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

# scan shift: every clock pin at 200 MHz from the test controller
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# ADC lanes: data valid from 300 ps before to 300 ps after each fclk edge at the pins
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.300, 0.5889]
against = "pin"
both_edges = true

[[timing.port]]
name = "pump_marker"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "herald_word*"
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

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

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "bench_classified_per_kcycle"
min = 125

# compact outline: a 4:1 strip of at most 346 rows, 382.32 x 95.58 um; release 1.5's areas at the
# specification's utilization give 348 rows and 36,956 um2, so the top's own cells must shrink
[[goal]]
figure = "die_area_um2"
max = 36600

# release 1.1: power on the sustained workload, in func mode at TT, with the partitions' own figures
# and the stated SRAM power included; release 1.0 measured 88.26 mW
[[goal]]
figure = "power_mw"
max = 68.0
