name,figure,value
mlse_branch,bench_lanes,4
mlse_branch,bench_symbol_cycles,144
mlse_branch,cell_area_um2,427181
mlse_branch,core_area_um2,1.35085e+06
mlse_branch,die_area_um2,1.3713e+06
mlse_branch,excepted_endpoints,0
mlse_branch,exceptions,6
mlse_branch,hold_slack_ns,0.071575
mlse_branch,period_ns,7.3
mlse_branch,power_mw,19.7522
mlse_branch,setup_slack_ns,0.743638
mlse_branch,synth_cells,17524
mlse_branch,timed_endpoints,34152
mlse_branch,wire_length_um,1.30759e+06
mlse_branch_eco_trial,bench_lanes,4
mlse_branch_eco_trial,bench_symbol_cycles,144
mlse_branch_eco_trial,cell_area_um2,425894
mlse_branch_eco_trial,core_area_um2,1.35085e+06
mlse_branch_eco_trial,die_area_um2,1.3713e+06
mlse_branch_eco_trial,excepted_endpoints,0
mlse_branch_eco_trial,exceptions,6
mlse_branch_eco_trial,hold_slack_ns,0.055303
mlse_branch_eco_trial,period_ns,7.3
mlse_branch_eco_trial,power_mw,19.726
mlse_branch_eco_trial,setup_slack_ns,0.315323
mlse_branch_eco_trial,synth_cells,17524
mlse_branch_eco_trial,timed_endpoints,34155
mlse_branch_eco_trial,wire_length_um,1.32431e+06
mlse_branch_lanes8,bench_lanes,8
mlse_branch_lanes8,bench_symbol_cycles,80
mlse_branch_lanes8,cell_area_um2,463175
mlse_branch_lanes8,core_area_um2,1.41806e+06
mlse_branch_lanes8,die_area_um2,1.43904e+06
mlse_branch_lanes8,excepted_endpoints,0
mlse_branch_lanes8,exceptions,6
mlse_branch_lanes8,hold_slack_ns,0.075106
mlse_branch_lanes8,period_ns,7.3
mlse_branch_lanes8,power_mw,36.4649
mlse_branch_lanes8,setup_slack_ns,0.724874
mlse_branch_lanes8,synth_cells,19752
mlse_branch_lanes8,timed_endpoints,35988
mlse_branch_lanes8,wire_length_um,1.39295e+06
mlse_branch_lanes8_eco_trial,bench_lanes,8
mlse_branch_lanes8_eco_trial,bench_symbol_cycles,80
mlse_branch_lanes8_eco_trial,cell_area_um2,459430
mlse_branch_lanes8_eco_trial,core_area_um2,1.41806e+06
mlse_branch_lanes8_eco_trial,die_area_um2,1.43904e+06
mlse_branch_lanes8_eco_trial,excepted_endpoints,0
mlse_branch_lanes8_eco_trial,exceptions,6
mlse_branch_lanes8_eco_trial,hold_slack_ns,0.04804
mlse_branch_lanes8_eco_trial,period_ns,7.3
mlse_branch_lanes8_eco_trial,power_mw,36.5924
mlse_branch_lanes8_eco_trial,setup_slack_ns,0.444659
mlse_branch_lanes8_eco_trial,synth_cells,19752
mlse_branch_lanes8_eco_trial,timed_endpoints,35991
mlse_branch_lanes8_eco_trial,wire_length_um,1.421e+06
mlse_top,bench_lanes,4
mlse_top,bench_symbol_cycles,144
mlse_top,cell_area_um2,514112
mlse_top,core_area_um2,7.14802e+06
mlse_top,die_area_um2,7.19485e+06
mlse_top,excepted_endpoints,22306
mlse_top,exceptions,33
mlse_top,hold_slack_ns,0.055804
mlse_top,max_delays_ns,57.3
mlse_top,period_ns,7.3
mlse_top,power_mw,96.2497
mlse_top,setup_slack_ns,0.615826
mlse_top,symbol_cycles_over_lane_count,0
mlse_top,synth_cells,13176
mlse_top,timed_endpoints,51473
mlse_top,wire_length_um,2.28682e+06
mlse_top_eco_trial,bench_lanes,4
mlse_top_eco_trial,bench_symbol_cycles,144
mlse_top_eco_trial,cell_area_um2,504392
mlse_top_eco_trial,core_area_um2,7.14802e+06
mlse_top_eco_trial,die_area_um2,7.19485e+06
mlse_top_eco_trial,excepted_endpoints,22298
mlse_top_eco_trial,exceptions,33
mlse_top_eco_trial,hold_slack_ns,0.029828
mlse_top_eco_trial,max_delays_ns,57.3
mlse_top_eco_trial,period_ns,7.3
mlse_top_eco_trial,power_mw,95.8921
mlse_top_eco_trial,setup_slack_ns,0.560695
mlse_top_eco_trial,symbol_cycles_over_lane_count,0
mlse_top_eco_trial,synth_cells,13175
mlse_top_eco_trial,timed_endpoints,51476
mlse_top_eco_trial,wire_length_um,2.32241e+06
mlse_top_lanes8,bench_lanes,8
mlse_top_lanes8,bench_symbol_cycles,80
mlse_top_lanes8,cell_area_um2,565026
mlse_top_lanes8,core_area_um2,7.49444e+06
mlse_top_lanes8,die_area_um2,7.54243e+06
mlse_top_lanes8,excepted_endpoints,23846
mlse_top_lanes8,exceptions,33
mlse_top_lanes8,hold_slack_ns,0.068777
mlse_top_lanes8,max_delays_ns,57.3
mlse_top_lanes8,period_ns,7.3
mlse_top_lanes8,power_mw,172.622
mlse_top_lanes8,setup_slack_ns,0.634127
mlse_top_lanes8,symbol_cycles_over_lane_count,0
mlse_top_lanes8,synth_cells,14884
mlse_top_lanes8,timed_endpoints,54929
mlse_top_lanes8,wire_length_um,2.6079e+06
mlse_top_lanes8_eco_trial,bench_lanes,8
mlse_top_lanes8_eco_trial,bench_symbol_cycles,80
mlse_top_lanes8_eco_trial,cell_area_um2,554065
mlse_top_lanes8_eco_trial,core_area_um2,7.49444e+06
mlse_top_lanes8_eco_trial,die_area_um2,7.54243e+06
mlse_top_lanes8_eco_trial,excepted_endpoints,23854
mlse_top_lanes8_eco_trial,exceptions,33
mlse_top_lanes8_eco_trial,hold_slack_ns,0.023392
mlse_top_lanes8_eco_trial,max_delays_ns,57.3
mlse_top_lanes8_eco_trial,period_ns,7.3
mlse_top_lanes8_eco_trial,power_mw,172.442
mlse_top_lanes8_eco_trial,setup_slack_ns,0.480407
mlse_top_lanes8_eco_trial,symbol_cycles_over_lane_count,0
mlse_top_lanes8_eco_trial,synth_cells,14872
mlse_top_lanes8_eco_trial,timed_endpoints,54932
mlse_top_lanes8_eco_trial,wire_length_um,2.4855e+06
