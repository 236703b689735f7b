name,figure,value
mlse_branch,bench_lanes,4
mlse_branch,bench_symbol_cycles,144
mlse_branch,cell_area_um2,416390
mlse_branch,core_area_um2,1.33225e+06
mlse_branch,die_area_um2,1.35259e+06
mlse_branch,excepted_endpoints,0
mlse_branch,exceptions,4
mlse_branch,hold_slack_ns,0.11437
mlse_branch,period_ns,7.3
mlse_branch,power_mw,19.2558
mlse_branch,setup_slack_ns,0.423515
mlse_branch,synth_cells,17614
mlse_branch,timed_endpoints,22576
mlse_branch,wire_length_um,1.30073e+06
mlse_top,bench_lanes,4
mlse_top,bench_symbol_cycles,144
mlse_top,cell_area_um2,481150
mlse_top,core_area_um2,7.06737e+06
mlse_top,die_area_um2,7.11396e+06
mlse_top,excepted_endpoints,11528
mlse_top,exceptions,25
mlse_top,hold_slack_ns,0.107645
mlse_top,max_delays_ns,57.3
mlse_top,period_ns,7.3
mlse_top,power_mw,93.0777
mlse_top,setup_slack_ns,0.751905
mlse_top,symbol_cycles_over_lane_count,0
mlse_top,synth_cells,13177
mlse_top,timed_endpoints,34172
mlse_top,wire_length_um,2.27283e+06
