name,figure,value
dragonera,bench_hits_per_kcycle,7775
dragonera,bench_probe_latency_cycles,4
dragonera,cell_area_um2,7298.92
dragonera,core_area_um2,308558
dragonera,die_area_um2,308558
dragonera,excepted_endpoints,486
dragonera,exceptions,9
dragonera,hold_slack_ns,0.005038
dragonera,max_delays_ns,11
dragonera,period_ns,1
dragonera,power_mw,431.971
dragonera,setup_slack_ns,0.085471
dragonera,synth_cells,27354
dragonera,timed_endpoints,39700
dragonera,wire_length_um,832627
seed_lane,bench_loaded_merged_per_kcycle,1000
seed_lane,bench_probe_latency_cycles,2
seed_lane,bench_short_list_hits_per_kcycle,733
seed_lane,cell_area_um2,13019.5
seed_lane,core_area_um2,31668.4
seed_lane,die_area_um2,31813
seed_lane,excepted_endpoints,900
seed_lane,exceptions,5
seed_lane,hold_slack_ns,0.007242
seed_lane,max_delays_ns,1
seed_lane,period_ns,1
seed_lane,power_mw,51.0053
seed_lane,setup_slack_ns,0.023079
seed_lane,synth_cells,67352
seed_lane,timed_endpoints,66692
seed_lane,wire_length_um,444249
