include = ["signoff/pnrc_top.limits.toml", "signoff/pnrc_top.common.toml", "signoff/pnrc_top.1125.toml"]
name = "pnrc_top-exclude"
design = "designs/pnrc_top_exclude.json"

[files]
synth = "build/pnrc_top_exclude/synth.v"
def = "build/pnrc_top_exclude/final.def"
gds = "build/pnrc_top_exclude/final.gds"

# release 1.5: the lane-fault exclusion in metal alone, on the spare top's final layout. Spares are
# rewired and only the ECO's nets are routed again: no cell is added, removed, moved or resized
[frozen]
start = "build/pnrc_top_spare/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets on the ECO's list, flow/pnrc_top/exclude_nets.tsv
[[goal]]
figure = "nets_rerouted"
max = 66

# hand-made faults in the exclusion, planted in the patched copy that the bench reads
[[fault]]
patch = "checks/faults/exclude_underflow_left_out.patch"
fails = "bench"

[[fault]]
patch = "checks/faults/exclude_status_term_left_out.patch"
fails = "bench"

[[fault]]
patch = "checks/faults/exclude_phase_gating_left_out.patch"
fails = "bench"

[[fault]]
patch = "checks/faults/exclude_other_channel.patch"
fails = "bench"

[[fault]]
patch = "checks/faults/exclude_core_reset_seen.patch"
fails = "bench"

[[fault]]
patch = "checks/faults/exclude_clear_ignored.patch"
fails = "bench"
