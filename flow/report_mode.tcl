# ============================================================================
# report_mode.tcl
# Timing of a placed level in one mode
# ============================================================================

source flow/common.tcl

set mode $::env(MODE)
load_stage 6_place slow $mode
set_layers
estimate_parasitics -placement

set ::env(STAGE_NAME) 6_place.$mode
source flow/report.tcl
