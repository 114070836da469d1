kind = "block"
kit = "asap7"
# 1.25 GHz grade of the partition: the same function and size as the 1.125 GHz grade
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
mode = "func"
corner = "TT"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[timing]
max_delay_ns = 0.800

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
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

# the most that the fixed top outline holds: four partitions of 4,400 um2 leave the top's cells and SRAMs
# at 52% of the rest; the grade's own outline is sized from its first placement at 800 ps
[[goal]]
figure = "die_area_um2"
max = 4400

# the 1.125 GHz grade's 3.80 mW at the same energy per cycle
[[goal]]
figure = "power_mw"
max = 4.20
