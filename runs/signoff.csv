name,figure,value
mud,bench_cycles_per_prb,1154
mud,bench_lanes,2
mud,cell_area_um2,12779.6
mud,core_area_um2,29509.9
mud,die_area_um2,31056.1
mud,excepted_endpoints,8
mud,exceptions,9
mud,hold_slack_ns,0.007769
mud,max_delays_ns,3
mud,period_ns,1
mud,power_mw,88.1919
mud,prb_lane_cycles,2308
mud,setup_slack_ns,0.002026
mud,synth_cells,81414
mud,timed_endpoints,57035
mud,wire_length_um,701129
mud_eco,bench_cycles_per_prb,1154
mud_eco,bench_lanes,2
mud_eco,cell_area_um2,12779.6
mud_eco,core_area_um2,29509.9
mud_eco,die_area_um2,31056.1
mud_eco,excepted_endpoints,8
mud_eco,exceptions,9
mud_eco,hold_slack_ns,0.007791
mud_eco,max_delays_ns,3
mud_eco,period_ns,1
mud_eco,power_mw,87.9368
mud_eco,prb_lane_cycles,2308
mud_eco,setup_slack_ns,0.002418
mud_eco,synth_cells,81414
mud_eco,timed_endpoints,57035
mud_eco,wire_length_um,701129
