# ============================================================================
# mlse_top_lanes8_edge.toml
# Top level drop of the eight-lane grade, fed at the strap ends
# ============================================================================

# The level's own configuration, with the supplies fed only at both ends of
# each TopMetal2 strap. Each partition counts with the power of its own run.
include = [
    "signoff/mlse_top_lanes8.limits.toml",
    "signoff/mlse_top_lanes8.toml",
    "signoff/mlse_top_lanes8_edge.sources.toml",
]
