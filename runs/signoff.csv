name,figure,value
pnrc_chan,bench_classified_per_kcycle,125
pnrc_chan,bench_latency_cycles,19
pnrc_chan,bench_sustained_from_ns,31134.8
pnrc_chan,bench_sustained_to_ns,32813.1
pnrc_chan,cell_area_um2,2136.38
pnrc_chan,core_area_um2,3872.56
pnrc_chan,die_area_um2,4150.98
pnrc_chan,excepted_endpoints,280
pnrc_chan,exceptions,8
pnrc_chan,hold_slack_ns,0.009399
pnrc_chan,max_delays_ns,0.8889
pnrc_chan,period_ns,0.8889
pnrc_chan,power_mw,3.08363
pnrc_chan,setup_slack_ns,0.039095
pnrc_chan,synth_cells,11702
pnrc_chan,timed_endpoints,9998
pnrc_chan,wire_length_um,58607.1
pnrc_chan-1250,bench_classified_per_kcycle,125
pnrc_chan-1250,bench_latency_cycles,19
pnrc_chan-1250,bench_sustained_from_ns,28022
pnrc_chan-1250,bench_sustained_to_ns,29532.4
pnrc_chan-1250,cell_area_um2,2216.82
pnrc_chan-1250,core_area_um2,4011.37
pnrc_chan-1250,die_area_um2,4295.62
pnrc_chan-1250,excepted_endpoints,280
pnrc_chan-1250,exceptions,8
pnrc_chan-1250,hold_slack_ns,0.008778
pnrc_chan-1250,max_delays_ns,0.8
pnrc_chan-1250,period_ns,0.8
pnrc_chan-1250,power_mw,3.57458
pnrc_chan-1250,setup_slack_ns,0.017972
pnrc_chan-1250,synth_cells,12493
pnrc_chan-1250,timed_endpoints,9998
pnrc_chan-1250,wire_length_um,59764.6
pnrc_chan-compact,bench_classified_per_kcycle,125
pnrc_chan-compact,bench_latency_cycles,19
pnrc_chan-compact,bench_sustained_from_ns,31134.8
pnrc_chan-compact,bench_sustained_to_ns,32813.1
pnrc_chan-compact,cell_area_um2,2149.72
pnrc_chan-compact,core_area_um2,3719.88
pnrc_chan-compact,die_area_um2,3991.89
pnrc_chan-compact,excepted_endpoints,280
pnrc_chan-compact,exceptions,8
pnrc_chan-compact,hold_slack_ns,0.008328
pnrc_chan-compact,max_delays_ns,0.8889
pnrc_chan-compact,period_ns,0.8889
pnrc_chan-compact,power_mw,3.11809
pnrc_chan-compact,setup_slack_ns,0.039223
pnrc_chan-compact,synth_cells,11702
pnrc_chan-compact,timed_endpoints,9998
pnrc_chan-compact,wire_length_um,59331.7
pnrc_top,bench_classified_per_kcycle,125
pnrc_top,bench_latency_cycles,19
pnrc_top,bench_sustained_from_ns,31134.8
pnrc_top,bench_sustained_to_ns,32813.1
pnrc_top,cell_area_um2,2377.08
pnrc_top,core_area_um2,37579.1
pnrc_top,die_area_um2,38635.8
pnrc_top,excepted_endpoints,8
pnrc_top,exceptions,6
pnrc_top,hold_slack_ns,0.010465
pnrc_top,max_delays_ns,0.8889
pnrc_top,period_ns,0.8889
pnrc_top,power_mw,61.5439
pnrc_top,setup_slack_ns,0.072699
pnrc_top,synth_cells,7335
pnrc_top,timed_endpoints,9626
pnrc_top,wire_length_um,390411
pnrc_top-1250,bench_classified_per_kcycle,125
pnrc_top-1250,bench_latency_cycles,19
pnrc_top-1250,bench_sustained_from_ns,28022
pnrc_top-1250,bench_sustained_to_ns,29532.4
pnrc_top-1250,cell_area_um2,2583.47
pnrc_top-1250,core_area_um2,37579.1
pnrc_top-1250,die_area_um2,38635.8
pnrc_top-1250,excepted_endpoints,8
pnrc_top-1250,exceptions,6
pnrc_top-1250,hold_slack_ns,0.007516
pnrc_top-1250,max_delays_ns,0.8
pnrc_top-1250,period_ns,0.8
pnrc_top-1250,power_mw,69.7443
pnrc_top-1250,setup_slack_ns,0.039029
pnrc_top-1250,synth_cells,7332
pnrc_top-1250,timed_endpoints,9642
pnrc_top-1250,wire_length_um,419064
pnrc_top-compact,bench_classified_per_kcycle,125
pnrc_top-compact,bench_latency_cycles,19
pnrc_top-compact,bench_sustained_from_ns,31134.8
pnrc_top-compact,bench_sustained_to_ns,32813.1
pnrc_top-compact,cell_area_um2,2224.82
pnrc_top-compact,core_area_um2,35514.5
pnrc_top-compact,die_area_um2,36542.1
pnrc_top-compact,excepted_endpoints,8
pnrc_top-compact,exceptions,6
pnrc_top-compact,hold_slack_ns,0.00227
pnrc_top-compact,max_delays_ns,0.8889
pnrc_top-compact,period_ns,0.8889
pnrc_top-compact,power_mw,62.0885
pnrc_top-compact,setup_slack_ns,0.022087
pnrc_top-compact,synth_cells,7318
pnrc_top-compact,timed_endpoints,9642
pnrc_top-compact,wire_length_um,425095
pnrc_top-exclude,bench_classified_per_kcycle,125
pnrc_top-exclude,bench_latency_cycles,19
pnrc_top-exclude,bench_sustained_from_ns,31134.8
pnrc_top-exclude,bench_sustained_to_ns,32813.1
pnrc_top-exclude,cell_area_um2,2422.74
pnrc_top-exclude,core_area_um2,37579.1
pnrc_top-exclude,die_area_um2,38635.8
pnrc_top-exclude,excepted_endpoints,8
pnrc_top-exclude,exceptions,6
pnrc_top-exclude,hold_slack_ns,0.010464
pnrc_top-exclude,max_delays_ns,0.8889
pnrc_top-exclude,period_ns,0.8889
pnrc_top-exclude,power_mw,61.5551
pnrc_top-exclude,setup_slack_ns,0.087322
pnrc_top-exclude,synth_cells,7318
pnrc_top-exclude,timed_endpoints,9642
pnrc_top-exclude,wire_length_um,392989
pnrc_top-mask,bench_classified_per_kcycle,125
pnrc_top-mask,bench_latency_cycles,19
pnrc_top-mask,bench_sustained_from_ns,31134.8
pnrc_top-mask,bench_sustained_to_ns,32813.1
pnrc_top-mask,cell_area_um2,2380.08
pnrc_top-mask,core_area_um2,37579.1
pnrc_top-mask,die_area_um2,38635.8
pnrc_top-mask,excepted_endpoints,8
pnrc_top-mask,exceptions,6
pnrc_top-mask,hold_slack_ns,0.010464
pnrc_top-mask,max_delays_ns,0.8889
pnrc_top-mask,period_ns,0.8889
pnrc_top-mask,power_mw,61.5501
pnrc_top-mask,setup_slack_ns,0.087322
pnrc_top-mask,synth_cells,7362
pnrc_top-mask,timed_endpoints,9642
pnrc_top-mask,wire_length_um,391311
pnrc_top-spare,bench_classified_per_kcycle,125
pnrc_top-spare,bench_latency_cycles,19
pnrc_top-spare,bench_sustained_from_ns,31134.8
pnrc_top-spare,bench_sustained_to_ns,32813.1
pnrc_top-spare,cell_area_um2,2422.74
pnrc_top-spare,core_area_um2,37579.1
pnrc_top-spare,die_area_um2,38635.8
pnrc_top-spare,excepted_endpoints,8
pnrc_top-spare,exceptions,6
pnrc_top-spare,hold_slack_ns,0.010464
pnrc_top-spare,max_delays_ns,0.8889
pnrc_top-spare,period_ns,0.8889
pnrc_top-spare,power_mw,61.5505
pnrc_top-spare,setup_slack_ns,0.087322
pnrc_top-spare,synth_cells,7362
pnrc_top-spare,timed_endpoints,9642
pnrc_top-spare,wire_length_um,391599
