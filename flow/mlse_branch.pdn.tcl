# ============================================================================
# mlse_branch.pdn.tcl
# Partition grid additions
# ============================================================================

# The partition's TopMetal1 straps are its supply pins, which the top's
# TopMetal2 straps meet. Nothing is added here.
