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
