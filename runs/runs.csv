date,level,stage,commit,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,record
2026-12-23,mlse_branch,synthesis,cce6355,,,,,,605889,2026-12-23_first_synthesis.rst
2026-12-23,mlse_branch,placement,5bbf756,0.370,0.0,-0.59,,,605889,2026-12-23_placement.rst
2026-12-23,mlse_top,placement,5bbf756,0.329,0.0,-0.84,,,,2026-12-23_placement.rst
2026-12-23,mlse_branch,cts,006698c,0.274,0.0,0.10,,,705098,2026-12-23_mlse_branch_cts.rst
2026-12-23,mlse_branch,eco,22159e1,0.220,0.0,0.137,0,0,709117,2026-12-23_mlse_branch_eco.rst
2026-12-23,mlse_branch,final,c3f2b4c,0.220,0.0,0.130,0,0,709117,2026-12-23_mlse_branch_final.rst
2026-12-23,mlse_top,cts,22159e1,-0.615,-1.12,0.10,,,6456594,2026-12-23_mlse_top_cts.rst
2026-12-23,mlse_top,cts,c7f3f3d,0.748,0.0,0.10,,,6470300,2026-12-23_mlse_top_cts.rst
2026-12-23,mlse_top,final,c3f2b4c,0.505,0.0,0.086,0,0,6477548,2026-12-23_mlse_top_final.rst
2026-12-23,mlse_branch,drc,1bce702,0.463,0.0,0.123,0,0,706985,2026-12-23_mlse_branch_drc.rst
2026-12-23,mlse_top,electrical,1056d77,0.928,0.0,0.090,0,0,6460711,2026-12-23_mlse_top_electrical.rst
2026-12-23,mlse_branch,final,1056d77,0.499,0.0,0.137,0,0,705190,2026-12-23_mlse_branch_final.rst
2026-12-23,mlse_top,final,1056d77,0.928,0.0,0.090,0,0,6460711,2026-12-23_mlse_top_final.rst
2026-12-24,mlse_branch,signoff,7c236b3,0.424,0.0,0.114,0,0,705190,2026-12-24_mlse_branch_signoff.rst
2026-12-24,mlse_top,signoff,7c236b3,0.752,0.0,0.108,0,0,6460711,2026-12-24_mlse_top_signoff.rst
2026-12-24,mlse_top,clean signoff,5429e1c,0.540,0.0,0.097,0,0,,2026-12-24_clean_signoff.rst
2026-12-24,both,clean signoff,b7a6ad9,0.424,0.0,0.108,0,0,,2026-12-24_clean_signoff.rst
2026-12-24,mlse_branch,signoff,98cc1ed,0.217,0.0,0.116,0,0,707264,2026-12-24_closure_signoff.rst
2026-12-24,mlse_top,signoff,98cc1ed,0.993,0.0,0.110,0,0,6453372,2026-12-24_closure_signoff.rst
2026-12-24,both,clean signoff,547b969,0.217,0.0,0.110,0,0,,2026-12-24_release_1.0.rst
2026-12-24,both,clean signoff and hand-off,6b68c2a,0.217,0.0,0.110,0,0,,2026-12-24_release_1.0.rst
2026-12-24,both,release,6b68c2a,0.217,0.0,0.110,0,0,,2026-12-24_release_1.0.rst
2026-12-24,both,clean signoff,40408b7,0.323,0.0,0.105,0,0,,2026-12-24_release_1.1.rst
2026-12-24,both,clean signoff and hand-off,766bc27,0.323,0.0,0.105,0,0,,2026-12-24_release_1.1.rst
2026-12-24,both,release,766bc27,0.323,0.0,0.105,0,0,,2026-12-24_release_1.1.rst
2026-12-24,mlse_branch_lanes8,first pass sign-off,9e56fc4,0.120,0.0,0.125,0,0,451650,2026-12-24_lanes8_first_pass.rst
2026-12-24,mlse_top_lanes8,first pass sign-off,9e56fc4,0.715,0.0,0.118,0,0,533403,2026-12-24_lanes8_first_pass.rst
2026-12-24,mlse_branch_lanes8,sign-off within the outline,458cbd9,0.120,0.0,0.125,0,0,451650,2026-12-24_lanes8_signoff.rst
2026-12-24,mlse_top_lanes8,sign-off within the outline,458cbd9,0.715,0.0,0.118,0,0,533403,2026-12-24_lanes8_signoff.rst
2026-12-24,both,clean signoff and hand-off,b73043d,0.323,0.0,0.105,0,0,,2026-12-24_release_1.2.rst
2026-12-24,both_lanes8,clean signoff and hand-off,b73043d,0.120,0.0,0.118,0,0,,2026-12-24_release_1.2.rst
2026-12-24,both,release,b73043d,0.323,0.0,0.105,0,0,,2026-12-24_release_1.2.rst
2026-12-24,both_lanes8,release,b73043d,0.120,0.0,0.118,0,0,,2026-12-24_release_1.2.rst
2026-12-25,mlse_branch,recovered layout,9c6144c,0.357,0.0,0.053,0,0,413963,2026-12-25_area_power_recovery.rst
2026-12-25,mlse_top,recovered layout,9c6144c,0.605,0.0,0.066,0,0,486393,2026-12-25_area_power_recovery.rst
2026-12-25,mlse_branch_lanes8,recovered layout,9c6144c,0.282,0.0,0.051,0,0,446442,2026-12-25_area_power_recovery.rst
2026-12-25,mlse_top_lanes8,recovered layout,9c6144c,0.450,0.0,0.067,0,0,538851,2026-12-25_area_power_recovery.rst
2026-12-25,both,clean signoff and hand-off,b8aff0b,0.357,0.0,0.053,0,0,,2026-12-25_release_1.3.rst
2026-12-25,both_lanes8,clean signoff and hand-off,b8aff0b,0.282,0.0,0.051,0,0,,2026-12-25_release_1.3.rst
2026-12-25,both,release,b8aff0b,0.357,0.0,0.053,0,0,,2026-12-25_release_1.3.rst
2026-12-25,both_lanes8,release,b8aff0b,0.282,0.0,0.051,0,0,,2026-12-25_release_1.3.rst
2026-12-25,mlse_branch,spare cells,b0a48b4,0.710,0.0,0.054,0,0,421650,2026-12-25_spare_cells_eco.rst
2026-12-25,mlse_top,spare cells,b0a48b4,0.456,0.0,0.019,0,0,489638,2026-12-25_spare_cells_eco.rst
2026-12-25,mlse_branch_lanes8,spare cells,b0a48b4,0.647,0.0,0.059,0,0,456215,2026-12-25_spare_cells_eco.rst
2026-12-25,mlse_top_lanes8,spare cells,b0a48b4,0.103,0.0,0.065,0,0,541620,2026-12-25_spare_cells_eco.rst
2026-12-25,mlse_branch,trial metal-only change,2d777ad,0.264,0.0,0.054,0,0,421650,2026-12-25_spare_cells_eco.rst
2026-12-25,mlse_top,trial metal-only change,2d777ad,0.456,0.0,0.019,0,0,489638,2026-12-25_spare_cells_eco.rst
2026-12-25,both,clean signoff and hand-off,85e313e,0.456,0.0,0.019,0,0,,2026-12-25_release_1.4.rst
2026-12-25,both_lanes8,clean signoff and hand-off,85e313e,0.103,0.0,0.059,0,0,,2026-12-25_release_1.4.rst
2026-12-25,both,release,85e313e,0.456,0.0,0.019,0,0,,2026-12-25_release_1.4.rst
2026-12-25,both_lanes8,release,85e313e,0.103,0.0,0.059,0,0,,2026-12-25_release_1.4.rst
2026-12-25,mlse_branch,port buffers,7a5d944,0.316,0.0,0.055,0,0,425894,2026-12-25_port_buffers.rst
2026-12-25,mlse_top,port buffers,7a5d944,0.561,0.0,0.030,0,0,504392,2026-12-25_port_buffers.rst
2026-12-25,mlse_branch_lanes8,port buffers,7a5d944,0.445,0.0,0.048,0,0,459430,2026-12-25_port_buffers.rst
2026-12-25,mlse_top_lanes8,port buffers,7a5d944,0.480,0.0,0.023,0,0,554065,2026-12-25_port_buffers.rst
2026-12-25,both,clean signoff and hand-off,4b731c8,0.316,0.0,0.030,0,0,,2026-12-25_release_1.5.rst
2026-12-25,both_lanes8,clean signoff and hand-off,4b731c8,0.445,0.0,0.023,0,0,,2026-12-25_release_1.5.rst
2026-12-25,both,release,4b731c8,0.316,0.0,0.030,0,0,,2026-12-25_release_1.5.rst
2026-12-25,both_lanes8,release,4b731c8,0.445,0.0,0.023,0,0,,2026-12-25_release_1.5.rst
2026-12-25,mlse_branch,trial metal-only change,4b731c8,0.315,0.0,0.055,0,0,425894,2026-12-25_release_1.5.rst
2026-12-25,mlse_top,trial metal-only change,4b731c8,0.561,0.0,0.030,0,0,504392,2026-12-25_release_1.5.rst
2026-12-25,mlse_branch_lanes8,trial metal-only change,4b731c8,0.445,0.0,0.048,0,0,459430,2026-12-25_release_1.5.rst
2026-12-25,mlse_top_lanes8,trial metal-only change,4b731c8,0.480,0.0,0.023,0,0,554065,2026-12-25_release_1.5.rst
2026-12-26,mlse_branch,sign-off timing group,722cc7c,0.744,0.0,0.072,,,,2026-12-26_partition_setup.rst
2026-12-26,mlse_branch_lanes8,sign-off timing group,722cc7c,0.725,0.0,0.075,,,,2026-12-26_partition_setup.rst
2026-12-26,mlse_branch,sign-off whole run,f83f60a,0.744,0.0,0.072,,0,427180,2026-12-26_metal_fill.rst
2026-12-26,mlse_top,sign-off whole run,f83f60a,0.766,0.0,0.058,,0,517600,2026-12-26_metal_fill.rst
2026-12-26,mlse_branch_lanes8,sign-off whole run,f83f60a,0.725,0.0,0.075,,0,463170,2026-12-26_metal_fill.rst
2026-12-26,mlse_branch,trial metal-only change,f83f60a,0.744,0.0,0.072,0,0,427180,2026-12-26_metal_fill.rst
2026-12-26,mlse_top,trial metal-only change,f83f60a,0.765,0.0,0.058,0,0,517600,2026-12-26_metal_fill.rst
2026-12-26,mlse_branch_lanes8,trial metal-only change,f83f60a,0.725,0.0,0.075,0,0,463170,2026-12-26_metal_fill.rst
2026-12-26,mlse_top_lanes8,trial metal-only change,f83f60a,0.683,0.0,0.028,0,0,560700,2026-12-26_metal_fill.rst
2026-12-26,both,clean signoff and hand-off,c8647d6,0.744,0.0,0.058,0,0,,2026-12-26_release_1.7.rst
2026-12-26,both_lanes8,clean signoff and hand-off,c8647d6,0.683,0.0,0.028,0,0,,2026-12-26_release_1.7.rst
2026-12-26,both,release,c8647d6,0.744,0.0,0.058,0,0,,2026-12-26_release_1.7.rst
2026-12-26,both_lanes8,release,c8647d6,0.683,0.0,0.028,0,0,,2026-12-26_release_1.7.rst
2026-12-26,mlse_top,route and sign-off of the new RTL,a2d4ad8,0.616,0.0,0.056,0,0,514112,2026-12-26_register_set.rst
2026-12-26,mlse_top_lanes8,route and sign-off of the new RTL,a2d4ad8,0.634,0.0,0.069,0,0,565026,2026-12-26_register_set.rst
2026-12-26,both,clean signoff and hand-off,79b55fa,0.616,0.0,0.056,0,0,,2026-12-26_release_1.8.rst
2026-12-26,both_lanes8,clean signoff and hand-off,79b55fa,0.634,0.0,0.069,0,0,,2026-12-26_release_1.8.rst
2026-12-26,both,release,79b55fa,0.616,0.0,0.056,0,0,,2026-12-26_release_1.8.rst
2026-12-26,both_lanes8,release,79b55fa,0.634,0.0,0.069,0,0,,2026-12-26_release_1.8.rst
2026-12-27,mlse_top,decision port reset test,d29fa72,,,,,,,2026-12-27_decision_port_reset.rst
2026-12-27,both,clean signoff,25fbce6,0.616,0.0,0.056,0,0,,2026-12-27_decision_port_reset.rst
2026-12-27,both_lanes8,clean signoff,25fbce6,0.634,0.0,0.069,0,0,,2026-12-27_decision_port_reset.rst
