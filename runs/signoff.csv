name,figure,value
olney_pwg,bench_lanes,4
olney_pwg,bench_propagate_cycles,212
olney_pwg,cell_area_um2,14257
olney_pwg,core_area_um2,45826.8
olney_pwg,die_area_um2,47733.4
olney_pwg,excepted_endpoints,348
olney_pwg,exceptions,24
olney_pwg,hold_slack_ns,0.009865
olney_pwg,lane_cycles,848
olney_pwg,max_delays_ns,1
olney_pwg,period_ns,1.0416
olney_pwg,power_mw,96.5436
olney_pwg,setup_slack_ns,0.025472
olney_pwg,synth_cells,76027
olney_pwg,timed_endpoints,61110
olney_pwg,wire_length_um,810797
