# ============================================================================
# place.tcl
# Placement with the chains, repair and legalization
# ============================================================================

source flow/common.tcl
load_stage 5_stitch
set_layers
set_dont_use $dont_use

# The reset and scan enable nets get trees ahead of the placer, whose own
# buffering made them long chains, and new ones on the placed registers.
# Without a tree the placer's timing took these nets as one slow wire and
# left a 3 ns setup miss behind, and with the first tree kept the leaf
# nets span as far as the placer took their registers.
set tree_roots [tree_candidates]
build_fanout_trees $tree_roots
keep_trees 1
foreach net $tree_roots { $net setDoNotTouch 1 }
global_placement -incremental -timing_driven -density $place_density -random_seed 1
keep_trees 0
foreach net $tree_roots {
    $net setDoNotTouch 0
    remove_tree $net
}
set tree_nets {}
build_fanout_trees $tree_roots
keep_trees 1

estimate_parasitics -placement

# Every port that switches gets a buffer of its own, which sign-off asks
# for and which keeps the outside load off the logic. Inputs whose nets run
# far or into the trees have it at the pin.
buffer_ports
pin_buffers $build/reports/pin_buffers.txt
size_trees
size_port_buffers

# Later repairs could hang logic on a port's own net beside its buffer, or
# take the buffer out, which sign-off fails.
keep_port_buffers 1

# The scan enable and test mode stay under case analysis in both modes, so
# their nets are only buffered when asked for.
repair_design_ports
share_ties
size_repeaters
repair_setup
detailed_placement
check_placement

set cells_legal 1
source flow/checks.tcl

save_stage 6_place 1
write_verilog $build/6_place.v

estimate_parasitics -placement
set ::env(STAGE_NAME) 6_place
source flow/report.tcl
