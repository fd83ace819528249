name,figure,value
tramore_cpr,bench_cycles,4040
tramore_cpr,bench_latency_cycles,209
tramore_cpr,bench_symbols_per_cycle,4
tramore_cpr,block_power_mw,57.8673
tramore_cpr,cell_area_um2,16144.9
tramore_cpr,core_area_um2,31843.2
tramore_cpr,die_area_um2,32640.7
tramore_cpr,excepted_endpoints,1368
tramore_cpr,exceptions,17
tramore_cpr,hold_slack_ns,0.013128
tramore_cpr,max_delays_ns,15.941
tramore_cpr,period_ns,0.941
tramore_cpr,power_mw,117.138
tramore_cpr,setup_slack_ns,0.005037
tramore_cpr,synth_cells,104439
tramore_cpr,timed_endpoints,78013
tramore_cpr,wire_length_um,463559
tramore_cpr_eco,bench_cycles,4040
tramore_cpr_eco,bench_latency_cycles,209
tramore_cpr_eco,bench_symbols_per_cycle,4
tramore_cpr_eco,block_power_mw,57.8677
tramore_cpr_eco,cell_area_um2,16144.9
tramore_cpr_eco,core_area_um2,31843.2
tramore_cpr_eco,die_area_um2,32640.7
tramore_cpr_eco,excepted_endpoints,1368
tramore_cpr_eco,exceptions,17
tramore_cpr_eco,hold_slack_ns,0.013128
tramore_cpr_eco,max_delays_ns,15.941
tramore_cpr_eco,period_ns,0.941
tramore_cpr_eco,power_mw,117.139
tramore_cpr_eco,setup_slack_ns,0.005037
tramore_cpr_eco,synth_cells,104153
tramore_cpr_eco,timed_endpoints,78015
tramore_cpr_eco,wire_length_um,463763
