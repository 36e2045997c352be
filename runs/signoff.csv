name,figure,value
olney_pwg,bench_lanes,4
olney_pwg,bench_propagate_cycles,212
olney_pwg,cell_area_um2,14129.4
olney_pwg,core_area_um2,45826.8
olney_pwg,die_area_um2,47733.4
olney_pwg,excepted_endpoints,348
olney_pwg,exceptions,24
olney_pwg,hold_slack_ns,0.012336
olney_pwg,lane_cycles,848
olney_pwg,max_delays_ns,1
olney_pwg,period_ns,1.0416
olney_pwg,power_mw,96.7326
olney_pwg,setup_slack_ns,0.021512
olney_pwg,synth_cells,76824
olney_pwg,timed_endpoints,61834
olney_pwg,wire_length_um,841498
olney_pwg_eco,added_percent,0
olney_pwg_eco,bench_lanes,4
olney_pwg_eco,bench_propagate_cycles,212
olney_pwg_eco,cell_area_um2,14129.4
olney_pwg_eco,core_area_um2,45826.8
olney_pwg_eco,die_area_um2,47733.4
olney_pwg_eco,excepted_endpoints,348
olney_pwg_eco,exceptions,24
olney_pwg_eco,hold_slack_ns,0.007336
olney_pwg_eco,lane_cycles,848
olney_pwg_eco,max_delays_ns,1
olney_pwg_eco,moved_percent,0
olney_pwg_eco,period_ns,1.0416
olney_pwg_eco,power_mw,96.7326
olney_pwg_eco,setup_slack_ns,0.021512
olney_pwg_eco,synth_cells,76824
olney_pwg_eco,timed_endpoints,61834
olney_pwg_eco,wire_length_um,841498
olney_pwg_fast,bench_lanes,4
olney_pwg_fast,bench_propagate_cycles,212
olney_pwg_fast,cell_area_um2,14821.6
olney_pwg_fast,core_area_um2,45826.8
olney_pwg_fast,die_area_um2,47733.4
olney_pwg_fast,excepted_endpoints,348
olney_pwg_fast,exceptions,24
olney_pwg_fast,hold_slack_ns,0.00995
olney_pwg_fast,lane_cycles,848
olney_pwg_fast,max_delays_ns,0.947
olney_pwg_fast,period_ns,0.947
olney_pwg_fast,power_mw,106.838
olney_pwg_fast,setup_slack_ns,0.011827
olney_pwg_fast,synth_cells,79968
olney_pwg_fast,timed_endpoints,61834
olney_pwg_fast,wire_length_um,871641
olney_pwg_metal_eco,bench_lanes,4
olney_pwg_metal_eco,bench_propagate_cycles,212
olney_pwg_metal_eco,cell_area_um2,14129.4
olney_pwg_metal_eco,core_area_um2,45826.8
olney_pwg_metal_eco,die_area_um2,47733.4
olney_pwg_metal_eco,excepted_endpoints,348
olney_pwg_metal_eco,exceptions,24
olney_pwg_metal_eco,hold_slack_ns,0.007256
olney_pwg_metal_eco,lane_cycles,848
olney_pwg_metal_eco,max_delays_ns,1
olney_pwg_metal_eco,period_ns,1.0416
olney_pwg_metal_eco,power_mw,96.7335
olney_pwg_metal_eco,setup_slack_ns,0.021508
olney_pwg_metal_eco,synth_cells,79739
olney_pwg_metal_eco,timed_endpoints,61836
olney_pwg_metal_eco,wire_length_um,842663
