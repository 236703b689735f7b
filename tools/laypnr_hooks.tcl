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
#
# The repair weighs each step's slack against its area; a level that sets
# period_price pays that percent of area for 1 % of the period. At its
# default, on the eight-lane top, it stopped 0.2 ns short of setup_margin.
proc price_period {} {
    if {[info exists ::period_price] && $::period_price ne ""} { set_opt_config -area_per_period $::period_price }
}
proc size_setup {} {
    price_period
    repair_timing -setup -setup_margin $::setup_margin -sequence size,swap -few_cells
}
proc buffer_setup {} {
    price_period
    repair_timing -setup -setup_margin $::setup_margin -few_cells
}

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
