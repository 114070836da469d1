kind = "block"
kit = "asap7"
# 1.25 GHz grade of the top: the same function and size as the 1.125 GHz grade
cells = 12000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power as stated for 1.125 GHz, scaled with the access rate
[power]
mode = "func"
corner = "TT"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
macro_mw.fakeram7_128x64 = 3.34
macro_mw.fakeram_256x64 = 3.34
macro_mw.fakeram_256x128 = 6.67

[timing]
max_delay_ns = 0.800

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fclk*"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

# scan shift: every clock pin at 200 MHz from the test controller
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# ADC lanes at 625 MHz DDR: data valid from 300 ps before to 300 ps after each fclk edge at the pins
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.300, 0.500]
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

# the released outline: the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 38636

# the 1.125 GHz grade's 68.0 mW at the same energy per cycle, with its partitions and the SRAM power above
[[goal]]
figure = "power_mw"
max = 75.5
