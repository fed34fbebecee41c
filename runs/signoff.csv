name,figure,value
wcb,bench_cycles,7832
wcb,bench_ingress_mbps,1066.7
wcb,cell_area_um2,958284
wcb,core_area_um2,3.89422e+06
wcb,die_area_um2,4.07089e+06
wcb,excepted_endpoints,4562
wcb,exceptions,11
wcb,hold_slack_ns,0.019882
wcb,max_delays_ns,67.5
wcb,period_ns,7.5
wcb,power_mw,50.9372
wcb,setup_slack_ns,0.075052
wcb,synth_cells,31628
wcb,timed_endpoints,44282
wcb,wire_length_um,4.21092e+06
wcb_150,bench_cycles,7843
wcb_150,bench_ingress_mbps,1199.9
wcb_150,cell_area_um2,952934
wcb_150,core_area_um2,3.89422e+06
wcb_150,die_area_um2,4.07089e+06
wcb_150,excepted_endpoints,4562
wcb_150,exceptions,11
wcb_150,hold_slack_ns,0.006742
wcb_150,max_delays_ns,66.667
wcb_150,period_ns,6.667
wcb_150,power_mw,57.3469
wcb_150,setup_slack_ns,0.090121
wcb_150,synth_cells,31704
wcb_150,timed_endpoints,44282
wcb_150,wire_length_um,4.62253e+06
wcb_eco,bench_cycles,7832
wcb_eco,bench_ingress_mbps,1066.7
wcb_eco,cell_area_um2,958342
wcb_eco,core_area_um2,3.89422e+06
wcb_eco,die_area_um2,4.07089e+06
wcb_eco,excepted_endpoints,4562
wcb_eco,exceptions,11
wcb_eco,hold_slack_ns,0.019803
wcb_eco,max_delays_ns,67.5
wcb_eco,period_ns,7.5
wcb_eco,power_mw,50.8483
wcb_eco,setup_slack_ns,0.046801
wcb_eco,synth_cells,31628
wcb_eco,timed_endpoints,44282
wcb_eco,wire_length_um,4.18397e+06
wcb_eco_fix,bench_cycles,7832
wcb_eco_fix,bench_ingress_mbps,1066.7
wcb_eco_fix,cell_area_um2,958426
wcb_eco_fix,core_area_um2,3.89422e+06
wcb_eco_fix,die_area_um2,4.07089e+06
wcb_eco_fix,excepted_endpoints,4562
wcb_eco_fix,exceptions,11
wcb_eco_fix,hold_slack_ns,0.019819
wcb_eco_fix,max_delays_ns,67.5
wcb_eco_fix,period_ns,7.5
wcb_eco_fix,power_mw,50.8502
wcb_eco_fix,setup_slack_ns,0.046779
wcb_eco_fix,synth_cells,31494
wcb_eco_fix,timed_endpoints,44282
wcb_eco_fix,wire_length_um,4.18432e+06
wcb_fix,bench_cycles,7832
wcb_fix,bench_ingress_mbps,1066.7
wcb_fix,cell_area_um2,958368
wcb_fix,core_area_um2,3.89422e+06
wcb_fix,die_area_um2,4.07089e+06
wcb_fix,excepted_endpoints,4562
wcb_fix,exceptions,11
wcb_fix,hold_slack_ns,0.0199
wcb_fix,max_delays_ns,67.5
wcb_fix,period_ns,7.5
wcb_fix,power_mw,50.9391
wcb_fix,setup_slack_ns,0.075052
wcb_fix,synth_cells,31494
wcb_fix,timed_endpoints,44282
wcb_fix,wire_length_um,4.21127e+06
wcb_m512,bench_cycles,7832
wcb_m512,bench_ingress_mbps,1066.7
wcb_m512,cell_area_um2,946808
wcb_m512,core_area_um2,3.57863e+06
wcb_m512,die_area_um2,3.74811e+06
wcb_m512,excepted_endpoints,4838
wcb_m512,exceptions,13
wcb_m512,hold_slack_ns,0.037264
wcb_m512,max_delays_ns,67.5
wcb_m512,multicycles,3
wcb_m512,period_ns,7.5
wcb_m512,power_mw,54.1721
wcb_m512,setup_slack_ns,0.071451
wcb_m512,synth_cells,30630
wcb_m512,timed_endpoints,43594
wcb_m512,wire_length_um,3.6905e+06
wcb_metal,bench_cycles,7832
wcb_metal,bench_ingress_mbps,1066.7
wcb_metal,cell_area_um2,958284
wcb_metal,core_area_um2,3.89422e+06
wcb_metal,die_area_um2,4.07089e+06
wcb_metal,excepted_endpoints,4570
wcb_metal,exceptions,11
wcb_metal,hold_slack_ns,0.019548
wcb_metal,max_delays_ns,67.5
wcb_metal,period_ns,7.5
wcb_metal,power_mw,50.9546
wcb_metal,setup_slack_ns,0.075052
wcb_metal,synth_cells,31651
wcb_metal,timed_endpoints,44292
wcb_metal,wire_length_um,4.21658e+06
