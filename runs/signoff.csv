name,figure,value
chest,bench_latency_cycles,24
chest,bench_symbol_cycles,1272
chest,cell_area_um2,8828.02
chest,core_area_um2,30830.3
chest,die_area_um2,31593.6
chest,excepted_endpoints,2300
chest,exceptions,7
chest,hold_slack_ns,0.011583
chest,latency_spread_cycles,0
chest,max_delays_ns,0.889
chest,period_ns,0.889
chest,power_mw,39.2117
chest,setup_slack_ns,0.012745
chest,synth_cells,65371
chest,timed_endpoints,26216
chest,wire_length_um,295782
chest_eco_metal,bench_latency_cycles,24
chest_eco_metal,bench_symbol_cycles,1272
chest_eco_metal,cell_area_um2,8828.02
chest_eco_metal,core_area_um2,30830.3
chest_eco_metal,die_area_um2,31593.6
chest_eco_metal,excepted_endpoints,2300
chest_eco_metal,exceptions,7
chest_eco_metal,hold_slack_ns,0.011582
chest_eco_metal,latency_spread_cycles,0
chest_eco_metal,max_delays_ns,0.889
chest_eco_metal,period_ns,0.889
chest_eco_metal,power_mw,39.2117
chest_eco_metal,setup_slack_ns,0.012737
chest_eco_metal,synth_cells,65407
chest_eco_metal,timed_endpoints,26218
chest_eco_metal,wire_length_um,295986
