name,figure,value
mud,bench_cycles_per_prb,1154
mud,bench_lanes,2
mud,cell_area_um2,12810.6
mud,core_area_um2,29511
mud,die_area_um2,31055.1
mud,excepted_endpoints,8
mud,exceptions,9
mud,hold_slack_ns,0.001835
mud,max_delays_ns,3
mud,period_ns,1
mud,power_mw,87.4943
mud,prb_lane_cycles,2308
mud,setup_slack_ns,0.002271
mud,synth_cells,80091
mud,timed_endpoints,56946
mud,wire_length_um,633498
