name,figure,value
pnrc_chan,bench_classified_per_kcycle,125
pnrc_chan,bench_latency_cycles,19
pnrc_chan,cell_area_um2,2227.65
pnrc_chan,core_area_um2,3872.56
pnrc_chan,die_area_um2,4150.98
pnrc_chan,excepted_endpoints,256
pnrc_chan,exceptions,8
pnrc_chan,hold_slack_ns,0.009553
pnrc_chan,max_delays_ns,0.8889
pnrc_chan,period_ns,0.8889
pnrc_chan,power_mw,4.27062
pnrc_chan,setup_slack_ns,0.035719
pnrc_chan,synth_cells,12676
pnrc_chan,timed_endpoints,11012
pnrc_chan,wire_length_um,62729.2
pnrc_top,bench_classified_per_kcycle,125
pnrc_top,bench_latency_cycles,19
pnrc_top,cell_area_um2,2377.09
pnrc_top,core_area_um2,37579.1
pnrc_top,die_area_um2,38635.8
pnrc_top,excepted_endpoints,8
pnrc_top,exceptions,6
pnrc_top,hold_slack_ns,0.008515
pnrc_top,max_delays_ns,0.8889
pnrc_top,period_ns,0.8889
pnrc_top,power_mw,88.259
pnrc_top,setup_slack_ns,0.078689
pnrc_top,synth_cells,7282
pnrc_top,timed_endpoints,9608
pnrc_top,wire_length_um,386413
