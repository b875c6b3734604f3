name,figure,value
chest,bench_latency_cycles,24
chest,bench_symbol_cycles,1272
chest,cell_area_um2,8704.45
chest,core_area_um2,30830.3
chest,die_area_um2,31593.6
chest,excepted_endpoints,2304
chest,exceptions,7
chest,hold_slack_ns,0.015002
chest,latency_spread_cycles,0
chest,max_delays_ns,0.889
chest,period_ns,0.889
chest,power_mw,39.3969
chest,setup_slack_ns,0.059036
chest,synth_cells,63345
chest,timed_endpoints,26688
chest,wire_length_um,289071
chest_1g2,bench_latency_cycles,24
chest_1g2,bench_symbol_cycles,1272
chest_1g2,cell_area_um2,8704.45
chest_1g2,core_area_um2,30830.3
chest_1g2,die_area_um2,31593.6
chest_1g2,excepted_endpoints,2304
chest_1g2,exceptions,7
chest_1g2,hold_slack_ns,0.015002
chest_1g2,latency_spread_cycles,0
chest_1g2,max_delays_ns,0.833
chest_1g2,period_ns,0.833
chest_1g2,power_mw,40.3631
chest_1g2,setup_slack_ns,0.003036
chest_1g2,synth_cells,63345
chest_1g2,timed_endpoints,26688
chest_1g2,wire_length_um,289071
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
