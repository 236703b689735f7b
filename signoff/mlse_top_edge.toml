# ============================================================================
# mlse_top_edge.toml
# Top level drop, fed at the TopMetal2 strap ends
# ============================================================================

# The level's own configuration, with the supplies fed only at both ends of
# each TopMetal2 strap. Each partition counts with the power of its own run.
include = [
    "signoff/mlse_top.limits.toml",
    "signoff/mlse_top.toml",
    "signoff/mlse_top_edge.sources.toml",
]
