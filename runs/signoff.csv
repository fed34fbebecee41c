name,figure,value
wcb,bench_cycles,7832
wcb,bench_ingress_mbps,1066.7
wcb,cell_area_um2,979495
wcb,core_area_um2,3.89422e+06
wcb,die_area_um2,4.07089e+06
wcb,excepted_endpoints,4538
wcb,exceptions,11
wcb,hold_slack_ns,0.029688
wcb,max_delays_ns,67.5
wcb,period_ns,7.5
wcb,power_mw,57.6191
wcb,setup_slack_ns,0.051565
wcb,synth_cells,31348
wcb,timed_endpoints,44542
wcb,wire_length_um,4.56532e+06
