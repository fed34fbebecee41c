name,figure,value
wcb,bench_cycles,7832
wcb,bench_ingress_mbps,1066.7
wcb,cell_area_um2,945235
wcb,core_area_um2,3.89422e+06
wcb,die_area_um2,4.07089e+06
wcb,excepted_endpoints,4560
wcb,exceptions,11
wcb,hold_slack_ns,0.020844
wcb,max_delays_ns,67.5
wcb,period_ns,7.5
wcb,power_mw,51.1603
wcb,setup_slack_ns,0.049797
wcb,synth_cells,31833
wcb,timed_endpoints,44564
wcb,wire_length_um,4.16425e+06
wcb_eco,bench_cycles,7832
wcb_eco,bench_ingress_mbps,1066.7
wcb_eco,cell_area_um2,947892
wcb_eco,core_area_um2,3.89422e+06
wcb_eco,die_area_um2,4.07089e+06
wcb_eco,excepted_endpoints,4560
wcb_eco,exceptions,11
wcb_eco,hold_slack_ns,0.020844
wcb_eco,max_delays_ns,67.5
wcb_eco,period_ns,7.5
wcb_eco,power_mw,51.1015
wcb_eco,setup_slack_ns,0.099673
wcb_eco,synth_cells,31833
wcb_eco,timed_endpoints,44564
wcb_eco,wire_length_um,4.14177e+06
