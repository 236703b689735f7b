name,figure,value
mlse_branch,bench_lanes,4
mlse_branch,bench_symbol_cycles,144
mlse_branch,cell_area_um2,421650
mlse_branch,core_area_um2,1.35085e+06
mlse_branch,die_area_um2,1.3713e+06
mlse_branch,excepted_endpoints,0
mlse_branch,exceptions,6
mlse_branch,hold_slack_ns,0.054475
mlse_branch,period_ns,7.3
mlse_branch,power_mw,19.8446
mlse_branch,setup_slack_ns,0.709614
mlse_branch,synth_cells,17524
mlse_branch,timed_endpoints,33864
mlse_branch,wire_length_um,1.30957e+06
mlse_branch_lanes8,bench_lanes,8
mlse_branch_lanes8,bench_symbol_cycles,80
mlse_branch_lanes8,cell_area_um2,456215
mlse_branch_lanes8,core_area_um2,1.41806e+06
mlse_branch_lanes8,die_area_um2,1.43904e+06
mlse_branch_lanes8,excepted_endpoints,0
mlse_branch_lanes8,exceptions,6
mlse_branch_lanes8,hold_slack_ns,0.059141
mlse_branch_lanes8,period_ns,7.3
mlse_branch_lanes8,power_mw,36.4918
mlse_branch_lanes8,setup_slack_ns,0.646779
mlse_branch_lanes8,synth_cells,19752
mlse_branch_lanes8,timed_endpoints,35664
mlse_branch_lanes8,wire_length_um,1.40538e+06
mlse_top,bench_lanes,4
mlse_top,bench_symbol_cycles,144
mlse_top,cell_area_um2,489638
mlse_top,core_area_um2,7.14802e+06
mlse_top,die_area_um2,7.19485e+06
mlse_top,excepted_endpoints,22184
mlse_top,exceptions,33
mlse_top,hold_slack_ns,0.019221
mlse_top,max_delays_ns,57.3
mlse_top,period_ns,7.3
mlse_top,power_mw,95.6434
mlse_top,setup_slack_ns,0.456001
mlse_top,symbol_cycles_over_lane_count,0
mlse_top,synth_cells,13186
mlse_top,timed_endpoints,51260
mlse_top,wire_length_um,2.19031e+06
mlse_top_lanes8,bench_lanes,8
mlse_top_lanes8,bench_symbol_cycles,80
mlse_top_lanes8,cell_area_um2,541620
mlse_top_lanes8,core_area_um2,7.49444e+06
mlse_top_lanes8,die_area_um2,7.54243e+06
mlse_top_lanes8,excepted_endpoints,23710
mlse_top_lanes8,exceptions,33
mlse_top_lanes8,hold_slack_ns,0.065376
mlse_top_lanes8,max_delays_ns,57.3
mlse_top_lanes8,period_ns,7.3
mlse_top_lanes8,power_mw,171.665
mlse_top_lanes8,setup_slack_ns,0.102639
mlse_top_lanes8,symbol_cycles_over_lane_count,0
mlse_top_lanes8,synth_cells,14860
mlse_top_lanes8,timed_endpoints,54689
mlse_top_lanes8,wire_length_um,2.54171e+06
