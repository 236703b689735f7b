# ============================================================================
# trial_branch_lanes8.eco
# Register clone and spare buffer on the eight-lane partition's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_tap_hold.s1_pred[0]
# ----------------------------------------------------------------------------
# The register's clock is ungated, and spare_c12_dff_0 stands 26 um from it
# on the same clock leaf (clknet_leaf_22_clk). The spare's reset leaf
# (tree_net_1440) and the register's (tree_net_1461) are both driven from
# tree_net_1654 of the rst_n tree, so the clone keeps its reset, its scan
# enable and its place on the chain. Its Q already drives scan_19997_q to
# spare_c12_dff_1/SCD, and the two data loads nearer the spare than the
# register (20 and 28 um) join that net. The other three stay on the
# register.
connect spare_c12_dff_0/D  net278
connect _31889_/A          scan_19997_q
connect _31888_/B          scan_19997_q

# ----------------------------------------------------------------------------
# Spare buffer on net2147
# ----------------------------------------------------------------------------
# The inverter rebuffer2147 (sg13g2_inv_2) drives three loads 950 to
# 1,080 um away. spare_c24_buf_1 stands 29 um from it and takes all three,
# so the inverter drives only the buffer.
net eco_net2147_far
connect spare_c24_buf_1/A  net2147
connect spare_c24_buf_1/X  eco_net2147_far
connect _22447_/A          eco_net2147_far
connect rebuffer616/A      eco_net2147_far
connect rebuffer617/A      eco_net2147_far
