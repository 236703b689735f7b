# ============================================================================
# global_place.tcl
# First global placement, ahead of scan stitching
# ============================================================================

source flow/common.tcl
load_stage 3_pdn
set_layers
set_dont_use $dont_use

global_placement -density $place_density -random_seed 1

save_stage 4_gplace
