# ============================================================================
# detail_route.tcl
# Fill cells and detailed routes
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_groute {slow fast}
set_layers
connect_supplies

# Decap cells break the kit's Metal1 spacing rule, so rows get fill alone.
filler_placement $fill_cells
connect_supplies
check_placement

# The router cures antennas on port nets too, so their buffers are free
# while it runs.
keep_port_buffers 0
detailed_route -output_drc $build/reports/9_route.drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -verbose 1
keep_port_buffers 1

check_antennas -report_file $build/reports/9_route.antenna.rpt
save_stage 9_route
