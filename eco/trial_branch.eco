# ============================================================================
# trial_branch.eco
# Register clone and spare buffer on the partition's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_tap_store.write_entry[0]
# ----------------------------------------------------------------------------
# The register's clock is ungated, and spare_c12_dff_0 stands 24 um from it
# on the same clock leaf (clknet_leaf_21_clk). The spare's reset leaf
# (tree_net_1455) and the register's (tree_net_1466) are both driven from
# net4026 of the rst_n tree, so the clone keeps its reset, its scan enable
# and its place on the chain. Its Q already drives scan_17769_q to
# spare_c12_dff_1/SCD, and the two data loads that stand nearest the spare
# (11 and 13 um) join that net. _22554_, which feeds the register's D back
# from its Q, and rebuffer388, 241 um away, stay on the register.
connect spare_c12_dff_0/D  _08751_
connect _22555_/A1         scan_17769_q
connect _22545_/A          scan_17769_q

# ----------------------------------------------------------------------------
# Spare buffer on net2613
# ----------------------------------------------------------------------------
# The inverter rebuffer2613 (sg13g2_inv_2) drives one load 26 um away and
# three about 750 um away. spare_c09_buf_0 stands 14 um from it and takes
# the three far loads.
net eco_net2613_far
connect spare_c09_buf_0/A  net2613
connect spare_c09_buf_0/X  eco_net2613_far
connect _20660_/A2         eco_net2613_far
connect _20718_/B1         eco_net2613_far
connect _20690_/A1         eco_net2613_far
