# trial of the compact derivative: its outline and sources with the released settings, for the area table of the release 1.7 record
source flow/grades/compact.tcl
set build_suffix _compact_trial
set place_keep_resize 1.0
set top_area_per_period 20
set spend_slack 0
set chan_recover_power 0
set reserve_lane_rows 0
set spares_designed_in 0
set chan_repair_layout base
set top_repair_layout final
set top_recover_power 0
set histogram_clock_delay 0
