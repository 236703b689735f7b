# ============================================================================
# mlse_branch_lanes8_edge.toml
# Eight-lane partition drop, fed where the top's straps cross
# ============================================================================

# The level's own configuration, with the supplies fed only where the top's
# TopMetal2 straps cross the partition's TopMetal1 straps. The north pair
# (u_branch0, u_branch1) and the south pair (u_branch2, u_branch3) see
# different crossings, so each pair is run, with -D instance=u_branch0 or
# -D instance=u_branch2.
include = [
    "signoff/mlse_branch_lanes8.limits.toml",
    "signoff/mlse_branch_lanes8.toml",
    "signoff/mlse_branch_lanes8_edge.$instance.sources.toml",
]

[vars]
instance = "u_branch0"
