name,figure,value
tramore_cpr,bench_cycles,4040
tramore_cpr,bench_latency_cycles,209
tramore_cpr,bench_symbols_per_cycle,4
tramore_cpr,block_power_mw,63.5688
tramore_cpr,cell_area_um2,16354.5
tramore_cpr,core_area_um2,31843.2
tramore_cpr,die_area_um2,32640.7
tramore_cpr,excepted_endpoints,1368
tramore_cpr,exceptions,17
tramore_cpr,hold_slack_ns,0.012099
tramore_cpr,max_delays_ns,15.941
tramore_cpr,period_ns,0.941
tramore_cpr,power_mw,122.85
tramore_cpr,setup_slack_ns,0.005048
tramore_cpr,synth_cells,104884
tramore_cpr,timed_endpoints,77317
tramore_cpr,wire_length_um,487048
