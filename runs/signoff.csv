name,figure,value
mlse_branch,bench_lanes,4
mlse_branch,bench_symbol_cycles,144
mlse_branch,cell_area_um2,415356
mlse_branch,core_area_um2,1.32951e+06
mlse_branch,die_area_um2,1.34981e+06
mlse_branch,excepted_endpoints,0
mlse_branch,exceptions,4
mlse_branch,hold_slack_ns,0.115899
mlse_branch,period_ns,7.3
mlse_branch,power_mw,19.1646
mlse_branch,setup_slack_ns,0.323081
mlse_branch,synth_cells,17524
mlse_branch,timed_endpoints,22576
mlse_branch,wire_length_um,1.33305e+06
mlse_branch_lanes8,bench_lanes,8
mlse_branch_lanes8,bench_symbol_cycles,80
mlse_branch_lanes8,cell_area_um2,451650
mlse_branch_lanes8,core_area_um2,1.39495e+06
mlse_branch_lanes8,die_area_um2,1.41573e+06
mlse_branch_lanes8,excepted_endpoints,0
mlse_branch_lanes8,exceptions,4
mlse_branch_lanes8,hold_slack_ns,0.125215
mlse_branch_lanes8,period_ns,7.3
mlse_branch_lanes8,power_mw,35.8896
mlse_branch_lanes8,setup_slack_ns,0.119582
mlse_branch_lanes8,synth_cells,19752
mlse_branch_lanes8,timed_endpoints,23776
mlse_branch_lanes8,wire_length_um,1.43015e+06
mlse_top,bench_lanes,4
mlse_top,bench_symbol_cycles,144
mlse_top,cell_area_um2,485339
mlse_top,core_area_um2,7.053e+06
mlse_top,die_area_um2,7.09953e+06
mlse_top,excepted_endpoints,11532
mlse_top,exceptions,25
mlse_top,hold_slack_ns,0.10496
mlse_top,max_delays_ns,57.3
mlse_top,period_ns,7.3
mlse_top,power_mw,92.7692
mlse_top,setup_slack_ns,0.985166
mlse_top,symbol_cycles_over_lane_count,0
mlse_top,synth_cells,13180
mlse_top,timed_endpoints,34174
mlse_top,wire_length_um,2.25753e+06
mlse_top_lanes8,bench_lanes,8
mlse_top_lanes8,bench_symbol_cycles,80
mlse_top_lanes8,cell_area_um2,533403
mlse_top_lanes8,core_area_um2,7.39676e+06
mlse_top_lanes8,die_area_um2,7.44439e+06
mlse_top_lanes8,excepted_endpoints,12294
mlse_top_lanes8,exceptions,25
mlse_top_lanes8,hold_slack_ns,0.117617
mlse_top_lanes8,max_delays_ns,57.3
mlse_top_lanes8,period_ns,7.3
mlse_top_lanes8,power_mw,168.917
mlse_top_lanes8,setup_slack_ns,0.715302
mlse_top_lanes8,symbol_cycles_over_lane_count,0
mlse_top_lanes8,synth_cells,14912
mlse_top_lanes8,timed_endpoints,36460
mlse_top_lanes8,wire_length_um,2.63597e+06
