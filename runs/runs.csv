date,level,stage,commit,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,record
2026-12-23,mlse_branch,synthesis,cce6355,,,,,,605889,2026-12-23_first_synthesis.rst
2026-12-23,mlse_branch,placement,5bbf756,0.370,0.0,-0.59,,,605889,2026-12-23_placement.rst
2026-12-23,mlse_top,placement,5bbf756,0.329,0.0,-0.84,,,,2026-12-23_placement.rst
