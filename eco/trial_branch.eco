# ============================================================================
# trial_branch.eco
# Register clone and inverter pair on the partition's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_tap_hold.s1_group[10]
# ----------------------------------------------------------------------------
# The spare flip-flop stands 69 um from the register on another leaf of
# the ungated clock and takes two of its three data loads. The register's
# reset leaf already holds 8 loads, so the clone takes its reset from the
# nearest leaf of the same tree with room (tree_net_1520, 6 loads). Its
# scan inputs stay tied low, so it is not on a chain.
net eco_s1_group_10_clone
connect spare_c03_dff_0/D        cmd_sample_q[5]
connect spare_c03_dff_0/RESET_B  tree_net_1520
connect spare_c03_dff_0/Q        eco_s1_group_10_clone
connect u_tap_hold.g_group[1].stored[10]$_DFF_PN0_/D  eco_s1_group_10_clone
connect u_tap_hold.g_group[2].stored[10]$_DFF_PN0_/D  eco_s1_group_10_clone

# ----------------------------------------------------------------------------
# Inverter pair on net958
# ----------------------------------------------------------------------------
# The buffer rebuffer958 drives five loads about 1,050 um away. The pair
# stands beside it and takes three of them.
net eco_net958_inverted
net eco_net958_far
connect spare_c18_inv_0/A  net958
connect spare_c18_inv_0/Y  eco_net958_inverted
connect spare_c18_inv_1/A  eco_net958_inverted
connect spare_c18_inv_1/Y  eco_net958_far
connect _21984_/B          eco_net958_far
connect _22061_/A          eco_net958_far
connect _21997_/A2         eco_net958_far
