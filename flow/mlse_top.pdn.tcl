# ============================================================================
# mlse_top.pdn.tcl
# Top grid additions: TopMetal2 and the partitions
# ============================================================================

add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width \
    -pitch $strap_tm2_pitch -offset $strap_tm2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 straps are their supply pins.
define_pdn_grid -name partition -macro -cells [list $partitions] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
