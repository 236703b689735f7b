# ============================================================================
# laypnr_hooks.tcl
# laypnr's own commands in place of the flow's plain steps
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
# Tracks laid by make_tracks are moved into step with the rows where they
# miss the cells' pins.
proc align_layer_tracks {} { align_tracks }

# Ports under case analysis (scan_en, test_mode) keep all their loads
# unless asked for.
proc repair_design_ports {} { repair_design -case_ports }

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {} {
    global cts_cluster_size cts_max_skew
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
        -max_skew $cts_max_skew -apply_ndr none
}

# ----------------------------------------------------------------------------
# Routed level
# ----------------------------------------------------------------------------
# The router's own check, which leaves out the false markers at the edges
# of its tiles.
proc route_markers {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    count_markers $report
}

# repair_routed_timing extracts, repairs, routes and extracts again in one
# call, and takes back a round that made timing worse.
proc repair_routed {} {
    global eco_hold_margin platform min_route_layer max_route_layer spef
    repair_routed_timing -setup_margin 0.0 -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer]
    extract $spef
}
