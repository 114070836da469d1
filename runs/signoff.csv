name,figure,value
pnrc_chan,cell_area_um2,2218.24
pnrc_chan,core_area_um2,4261.21
pnrc_chan,die_area_um2,4555.96
pnrc_chan,excepted_endpoints,256
pnrc_chan,exceptions,8
pnrc_chan,hold_slack_ns,0.009483
pnrc_chan,max_delays_ns,0.8889
pnrc_chan,period_ns,0.8889
pnrc_chan,setup_slack_ns,0.034628
pnrc_chan,synth_cells,12676
pnrc_chan,timed_endpoints,11012
pnrc_chan,wire_length_um,62801.8
