# 1.125 GHz grade, the released design
set grade_name 1125
set build_suffix ""

# clocks and budgets, in ps
set core_period_func 888.9
set ctl_period_func 1777.8
set lane_period_func 1777.8
# lane data is valid from 300 ps before to 300 ps after each fclk edge, so it may change until
# half a lane period less 300 ps after an edge
set lane_input_max 588.9
set lane_input_min 300
# the partition's core_clk ports leave 600 ps to the top's register and the transport along the strip
set partition_port_budget 600

# design sources: rtl/ with the patches common to every level. the released tops apply their
# own patches as ECOs before them
set source_patches $common_patches

# libraries
set library_vts {LVT RVT}

# partition outline, frozen at RTL freeze
set chan_rows 279

# top outline: sized by the floorplan from its cells and the partitions
set top_rows ""

# top layout reads release 1.2's partition abstract and models
set partition_layout_views views/release_1.2

# the top's repaired layout is final: its spares are the spare top's ECO
set top_repair_layout final

# the top's lane stages may move in the routing stage's legalization, as in the released layout
set hold_lane_stages 0
