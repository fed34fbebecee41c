name,figure,value
wcb,bench_cycles,7832
wcb,bench_ingress_mbps,1066.7
wcb,cell_area_um2,959496
wcb,core_area_um2,3.89422e+06
wcb,die_area_um2,4.07089e+06
wcb,excepted_endpoints,4560
wcb,exceptions,11
wcb,hold_slack_ns,0.016368
wcb,max_delays_ns,67.5
wcb,period_ns,7.5
wcb,power_mw,50.8874
wcb,setup_slack_ns,0.080948
wcb,synth_cells,31833
wcb,timed_endpoints,44564
wcb,wire_length_um,4.1998e+06
wcb_150,bench_cycles,7843
wcb_150,bench_ingress_mbps,1199.9
wcb_150,cell_area_um2,958901
wcb_150,core_area_um2,3.89422e+06
wcb_150,die_area_um2,4.07089e+06
wcb_150,excepted_endpoints,4564
wcb_150,exceptions,11
wcb_150,hold_slack_ns,0.030784
wcb_150,max_delays_ns,66.667
wcb_150,period_ns,6.667
wcb_150,power_mw,57.1883
wcb_150,setup_slack_ns,0.035461
wcb_150,synth_cells,32023
wcb_150,timed_endpoints,44704
wcb_150,wire_length_um,4.28581e+06
wcb_eco,bench_cycles,7832
wcb_eco,bench_ingress_mbps,1066.7
wcb_eco,cell_area_um2,961948
wcb_eco,core_area_um2,3.89422e+06
wcb_eco,die_area_um2,4.07089e+06
wcb_eco,excepted_endpoints,4560
wcb_eco,exceptions,11
wcb_eco,hold_slack_ns,0.019979
wcb_eco,max_delays_ns,67.5
wcb_eco,period_ns,7.5
wcb_eco,power_mw,50.8286
wcb_eco,setup_slack_ns,0.165619
wcb_eco,synth_cells,31833
wcb_eco,timed_endpoints,44564
wcb_eco,wire_length_um,4.17734e+06
wcb_eco_fix,bench_cycles,7832
wcb_eco_fix,bench_ingress_mbps,1066.7
wcb_eco_fix,cell_area_um2,965979
wcb_eco_fix,core_area_um2,3.89422e+06
wcb_eco_fix,die_area_um2,4.07089e+06
wcb_eco_fix,excepted_endpoints,4566
wcb_eco_fix,exceptions,11
wcb_eco_fix,hold_slack_ns,0.020992
wcb_eco_fix,max_delays_ns,67.5
wcb_eco_fix,period_ns,7.5
wcb_eco_fix,power_mw,50.8752
wcb_eco_fix,setup_slack_ns,0.15451
wcb_eco_fix,synth_cells,31901
wcb_eco_fix,timed_endpoints,44705
wcb_eco_fix,wire_length_um,4.23139e+06
wcb_fix,bench_cycles,7832
wcb_fix,bench_ingress_mbps,1066.7
wcb_fix,cell_area_um2,963528
wcb_fix,core_area_um2,3.89422e+06
wcb_fix,die_area_um2,4.07089e+06
wcb_fix,excepted_endpoints,4566
wcb_fix,exceptions,11
wcb_fix,hold_slack_ns,0.015116
wcb_fix,max_delays_ns,67.5
wcb_fix,period_ns,7.5
wcb_fix,power_mw,50.934
wcb_fix,setup_slack_ns,0.139517
wcb_fix,synth_cells,31901
wcb_fix,timed_endpoints,44705
wcb_fix,wire_length_um,4.25345e+06
wcb_m512,bench_cycles,7832
wcb_m512,bench_ingress_mbps,1066.7
wcb_m512,cell_area_um2,946420
wcb_m512,core_area_um2,3.57863e+06
wcb_m512,die_area_um2,3.74811e+06
wcb_m512,excepted_endpoints,4840
wcb_m512,exceptions,13
wcb_m512,hold_slack_ns,0.023549
wcb_m512,max_delays_ns,67.5
wcb_m512,multicycles,3
wcb_m512,period_ns,7.5
wcb_m512,power_mw,54.2873
wcb_m512,setup_slack_ns,0.235604
wcb_m512,synth_cells,30998
wcb_m512,timed_endpoints,44016
wcb_m512,wire_length_um,3.87221e+06
wcb_metal,bench_cycles,7832
wcb_metal,bench_ingress_mbps,1066.7
wcb_metal,cell_area_um2,959496
wcb_metal,core_area_um2,3.89422e+06
wcb_metal,die_area_um2,4.07089e+06
wcb_metal,excepted_endpoints,4568
wcb_metal,exceptions,11
wcb_metal,hold_slack_ns,0.016368
wcb_metal,max_delays_ns,67.5
wcb_metal,period_ns,7.5
wcb_metal,power_mw,50.9027
wcb_metal,setup_slack_ns,0.080947
wcb_metal,synth_cells,31892
wcb_metal,timed_endpoints,44574
wcb_metal,wire_length_um,4.20637e+06
