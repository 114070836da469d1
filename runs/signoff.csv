name,figure,value
pnrc_chan,bench_classified_per_kcycle,125
pnrc_chan,bench_latency_cycles,19
pnrc_chan,cell_area_um2,2207
pnrc_chan,core_area_um2,3872.56
pnrc_chan,die_area_um2,4150.98
pnrc_chan,excepted_endpoints,256
pnrc_chan,exceptions,8
pnrc_chan,hold_slack_ns,0.010092
pnrc_chan,max_delays_ns,0.8889
pnrc_chan,period_ns,0.8889
pnrc_chan,power_mw,2.63078
pnrc_chan,setup_slack_ns,0.032723
pnrc_chan,synth_cells,11981
pnrc_chan,timed_endpoints,11034
pnrc_chan,wire_length_um,61693.8
pnrc_top,bench_classified_per_kcycle,125
pnrc_top,bench_latency_cycles,19
pnrc_top,cell_area_um2,2377.08
pnrc_top,core_area_um2,37579.1
pnrc_top,die_area_um2,38635.8
pnrc_top,excepted_endpoints,8
pnrc_top,exceptions,6
pnrc_top,hold_slack_ns,0.010465
pnrc_top,max_delays_ns,0.8889
pnrc_top,period_ns,0.8889
pnrc_top,power_mw,54.1927
pnrc_top,setup_slack_ns,0.073748
pnrc_top,synth_cells,7335
pnrc_top,timed_endpoints,9626
pnrc_top,wire_length_um,390411
