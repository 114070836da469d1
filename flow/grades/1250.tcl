# 1.25 GHz grade
set grade_name 1250
set build_suffix _1250

# clocks and budgets, in ps
set core_period_func 800.0
set ctl_period_func 1600.0
set lane_period_func 1600.0
set lane_input_max 500.0
set lane_input_min 300
# the 1.125 GHz grade's share of the period: 600 of 888.9 ps
set partition_port_budget 540

# design sources: rtl/, model/ and tb/ with the herald mask's and the lane-fault exclusion's
# patches, then the grade's own testbench patch and the patches common to every level, in order
set source_patches [concat {
  eco/rtl.patch eco/model.patch eco/tb.patch
  eco/exclude_rtl.patch eco/exclude_model.patch eco/exclude_tb.patch eco/grade_1250_tb.patch
} $common_patches]

# libraries
set library_vts {LVT RVT}

# partition outline at 58%, from the trial at 800 ps: 2,251 um2 after the clock stage, 1.7% more
# for the routed repair and 35 um2 of spares as in the 1.125 GHz grade, 2,324 um2 in 289 rows
set chan_rows 289

# top outline: the released die and core, 393.12 x 98.28 um with 356 rows
set top_rows 356

# the top is laid out with release 1.6's views of this grade's partition, and the partition's router
# keeps clear of that top's own metal over it
set partition_layout_views views/release_1.6_1250
set partition_top_metal flow/pnrc_chan/top_metal_1250.tsv

# the top's repaired layout is the start of its spare stage, which writes the final layout
set top_repair_layout base

# the top's lane stages stay where the clock stage put them: on the first layout two delay cells of
# adc1 were legalized 33 um away, and the lane's spread at SS rose to 111.5 ps
set hold_lane_stages 1

# the partition laid out for the stop mend reached core_clk up to 10.4 ps earlier than release 1.6's
# models at SS, and a BUFx16f root brought that to 8.4 ps. A BUFx10 root or the RVT BUFx12f, about
# 5 and 8 ps slower, moved the models' entries at the largest input slew by 13 and 27 ps
set core_clock_root_cell BUFx16f_ASAP7_75t_L
