name,figure,value
acr,bench_cycles_per_sample,11
acr,bench_latency_cycles,4
acr,cell_area_um2,1.32699e+06
acr,core_area_um2,3.87025e+06
acr,die_area_um2,4.11546e+06
acr,excepted_endpoints,15268
acr,exceptions,28
acr,hold_slack_ns,0.095299
acr,latency_spread_cycles,0
acr,max_delays_ns,118.48
acr,period_ns,8.4796
acr,power_mw,119.737
acr,setup_slack_ns,0.238128
acr,synth_cells,75465
acr,timed_endpoints,70161
acr,wire_length_um,5.40529e+06
acr_eco1,bench_cycles_per_sample,11
acr_eco1,bench_latency_cycles,4
acr_eco1,cell_area_um2,1.32317e+06
acr_eco1,core_area_um2,3.87025e+06
acr_eco1,die_area_um2,4.11546e+06
acr_eco1,excepted_endpoints,15244
acr_eco1,exceptions,26
acr_eco1,hold_slack_ns,0.089838
acr_eco1,latency_spread_cycles,0
acr_eco1,max_delays_ns,118.48
acr_eco1,period_ns,8.4796
acr_eco1,power_mw,119.137
acr_eco1,setup_slack_ns,0.164583
acr_eco1,synth_cells,75833
acr_eco1,timed_endpoints,70117
acr_eco1,wire_length_um,5.41329e+06
