# speed grade: the released 1.125 GHz grade unless GRADE names another
set grade 1125
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}

# repair and placement settings that a grade may change; the released layouts use these
set place_keep_resize 1.0
set top_area_per_period 20
set spend_slack 0
set top_max_wire_length 0
set chan_recover_power 0
set reserve_lane_rows 0
set top_west_rows 3.28
set top_recover_power 0
set top_recover_margin 15
set histogram_clock_delay 0
set clock_max_wire_length 0
set top_hold_margin 10
set spares_designed_in 0
set chan_repair_layout base
# the partition's core_clk root cell on the routed layout, which holds its insertion to the tops'
# models; empty keeps the tree builder's
set core_clock_root_cell ""
# the frozen tops' own metal over the partition, which the partition's router keeps clear of
set partition_top_metal flow/pnrc_chan/top_metal.tsv

# applied last to every level's copy of the sources: the lane arming mend of the elastic buffer
# and the testbench's checks for it and for the histogram read window
set common_patches {eco/lane_arm_rtl.patch eco/lane_stop_rtl.patch eco/lane_arm_tb.patch eco/histogram_window_tb.patch eco/lane_stop_tb.patch}

source flow/grades/$grade.tcl
