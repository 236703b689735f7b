# ============================================================================
# laypnr_hooks.tcl
# laypnr's own commands in place of the flow's plain steps
# ============================================================================

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# repair_routed_timing extracts, repairs, routes and extracts again in one
# call, and takes back a round that made timing worse.
proc repair_routed {} {
    global eco_hold_margin platform min_route_layer max_route_layer spef
    repair_routed_timing -setup_margin 0.0 -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer]
    extract $spef
}
