kind = "block"
kit = "asap7"
# compact derivative of the 1.125 GHz partition: the same function, size and targets
# planned size from the requirements; the size check allows 1.5 times it
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
mode = "func"
corner = "TT"
# release 1.3: power over the workload's sustained window, where every channel gives one result in eight cycles
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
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

# compact outline: release 1.5's routed cells and spares at 58% give 4,006 um2, less recovered cell area
[[goal]]
figure = "die_area_um2"
max = 4000

# release 1.1: power on the sustained workload, in func mode at TT; release 1.0 measured 4.27 mW
[[goal]]
figure = "power_mw"
max = 3.80
