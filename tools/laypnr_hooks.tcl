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

# -skip_buffering leaves on the buffering that the repair does for a margin
# of its own, so the moves are named instead. -few_cells keeps both passes
# to the cells of the paths that miss: without it one missed output port
# at the top resized 2,679 cells and rebuilt 600 buffers.
proc size_setup {} { repair_timing -setup -setup_margin 0.0 -sequence size,swap -few_cells }
proc buffer_setup {} { repair_timing -setup -setup_margin 0.0 -few_cells }

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder spends skew on timing unless -max_skew bounds it, and
# with -max_skew 0 it spends none.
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

# ----------------------------------------------------------------------------
# Metal-only changes
# ----------------------------------------------------------------------------
# The router's own antenna cure may add repeaters, which a metal-only change
# cannot take. -bridge_antennas keeps it to metal bridges.
proc route_change {report} {
    global min_route_layer max_route_layer
    detailed_route -output_drc $report -bridge_antennas \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
}
