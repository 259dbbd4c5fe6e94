name,figure,value
dragonera,bench_hits_per_kcycle,7708
dragonera,bench_probe_latency_cycles,1744
dragonera,cell_area_um2,7384.32
dragonera,core_area_um2,386277
dragonera,die_area_um2,386277
dragonera,excepted_endpoints,486
dragonera,exceptions,9
dragonera,hold_slack_ns,0.005062
dragonera,max_delays_ns,11
dragonera,period_ns,1
dragonera,power_mw,506.502
dragonera,setup_slack_ns,0.118247
dragonera,synth_cells,27354
dragonera,timed_endpoints,39700
dragonera,wire_length_um,907417
dragonera_eco1,bench_hits_per_kcycle,7775
dragonera_eco1,bench_probe_latency_cycles,4
dragonera_eco1,cell_area_um2,7298.92
dragonera_eco1,core_area_um2,308558
dragonera_eco1,die_area_um2,308558
dragonera_eco1,excepted_endpoints,486
dragonera_eco1,exceptions,9
dragonera_eco1,hold_slack_ns,0.005038
dragonera_eco1,max_delays_ns,11
dragonera_eco1,period_ns,1
dragonera_eco1,power_mw,435.437
dragonera_eco1,setup_slack_ns,0.085471
dragonera_eco1,synth_cells,27354
dragonera_eco1,timed_endpoints,39700
dragonera_eco1,wire_length_um,832627
seed_lane,bench_loaded_merged_per_kcycle,1000
seed_lane,bench_probe_latency_cycles,8750
seed_lane,bench_short_list_hits_per_kcycle,746
seed_lane,cell_area_um2,17564.3
seed_lane,core_area_um2,40501
seed_lane,die_area_um2,40663.6
seed_lane,excepted_endpoints,964
seed_lane,exceptions,5
seed_lane,hold_slack_ns,0.007813
seed_lane,max_delays_ns,1
seed_lane,period_ns,1
seed_lane,power_mw,60.1172
seed_lane,setup_slack_ns,0.016288
seed_lane,synth_cells,92090
seed_lane,timed_endpoints,86712
seed_lane,wire_length_um,660618
seed_lane_eco1,bench_loaded_merged_per_kcycle,1000
seed_lane_eco1,bench_probe_latency_cycles,2
seed_lane_eco1,bench_short_list_hits_per_kcycle,733
seed_lane_eco1,cell_area_um2,13088
seed_lane_eco1,core_area_um2,31668.4
seed_lane_eco1,die_area_um2,31813
seed_lane_eco1,excepted_endpoints,964
seed_lane_eco1,exceptions,5
seed_lane_eco1,hold_slack_ns,0.003691
seed_lane_eco1,max_delays_ns,1
seed_lane_eco1,period_ns,1
seed_lane_eco1,power_mw,51.4366
seed_lane_eco1,setup_slack_ns,0.023413
seed_lane_eco1,synth_cells,67354
seed_lane_eco1,timed_endpoints,67084
seed_lane_eco1,wire_length_um,449979
