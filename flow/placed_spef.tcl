# ============================================================================
# placed_spef.tcl
# Estimated parasitics of a placed level, one corner
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set out    $::env(SPEF_OUT)

read_db $build/6_place.odb
read_corner $corner
source $platform/setRC.tcl

estimate_parasitics -placement -spef_file $out
