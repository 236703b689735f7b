# ============================================================================
# views.tcl
# Abstract and timing view of a hardened level, one corner
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set views  $build/views
file mkdir $views

read_db $build/$::env(VIEW_STAGE).odb
read_corner $corner
read_sdc $views/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
