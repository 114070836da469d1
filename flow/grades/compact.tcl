# compact derivative of the 1.125 GHz block, in a smaller 4:1 outline with its spares designed in
set grade_name compact
set build_suffix _compact

# clocks and budgets, in ps: the released grade's
set core_period_func 888.9
set ctl_period_func 1777.8
set lane_period_func 1777.8
set lane_input_max 588.9
set lane_input_min 300
set partition_port_budget 600

# design sources: rtl/, model/ and tb/ with the herald mask's and the lane-fault exclusion's patches,
# then the 1.25 GHz grade's testbench patch for its skewed-lane test and the patches common to every
# level. No RTL patch of its own
set source_patches [concat {
  eco/rtl.patch eco/model.patch eco/tb.patch
  eco/exclude_rtl.patch eco/exclude_model.patch eco/exclude_tb.patch eco/grade_1250_tb.patch
} $common_patches]

# libraries
set library_vts {LVT RVT}

# partition outline: 268 rows at the released 952-site width, 53.568 x 74.520 um
set chan_rows 268

# top outline: 346 rows at 4:1, 382.32 x 95.58 um
set top_rows 346

# the top is laid out with release 1.7's views of the derivative's partition, and the partition's
# router keeps clear of that top's own metal over it
set partition_layout_views views/release_1.7_compact
set partition_top_metal flow/pnrc_chan/top_metal_compact.tsv

# the top's repaired layout is final: its spares are placed with the design, before routing
set top_repair_layout final

# the top's lane stages stay where the clock stage put them, as in the 1.25 GHz grade
set hold_lane_stages 1

# area: global placement keeps none of its trial repairs, and repair pays for slack in area
set place_keep_resize 0
set top_area_per_period 3
set spend_slack 1
set top_max_wire_length 1000
set chan_recover_power 50

# the lane rows under each partition hold only the lane stages
set reserve_lane_rows 1

# spares are placed after the clock stage and routed with the design, and the partition's repaired
# layout is final
set spares_designed_in 1
set chan_repair_layout final
# the global placer runs down to 3% overflow, so that few cells are left over the partitions
set lane_rows_overflow 0.03

# the routed top gives the slack beyond 40 ps back for area, and its histogram SRAMs are clocked
# 40 ps after the registers around them: the software write data from the centre to u_hist3 missed
# setup at SS by 11.9 ps with the SRAM clocked 70 ps before the launching register, while the SRAM's
# outputs kept over 290 ps
set top_recover_power 50
set top_recover_margin 40
set histogram_clock_delay 40

# the clock stage cuts the test_mode net into lengths of at most 100 um
set clock_max_wire_length 100
