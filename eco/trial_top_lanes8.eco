# ============================================================================
# trial_top_lanes8.eco
# Register clone and spare buffer on the eight-lane top's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_decision_queue.write_ptr[1]
# ----------------------------------------------------------------------------
# The register's clock is ungated, and spare_c12_dff_0 stands 21 um from it
# on the same clock leaf (clknet_leaf_20_clk) and the same leaf of the core
# reset tree (tree_net_2294, from _01329_), so the clone keeps its reset,
# its scan enable and its place on the chain. Its Q already drives
# scan_15124_q to spare_c12_dff_1/SCD, and the three data loads nearer the
# spare than the register (12 to 15 um) join that net. The other three stay
# on the register.
connect spare_c12_dff_0/D  _09796_
connect _10520_/A          scan_15124_q
connect _10519_/A          scan_15124_q
connect _10511_/A          scan_15124_q

# ----------------------------------------------------------------------------
# Spare buffer on net1444
# ----------------------------------------------------------------------------
# The buffer rebuffer1444 (sg13g2_buf_4) drives three loads 70 to 245 um
# away and three 376 to 444 um away. spare_c13_buf_1 stands 15 um from it
# and takes the three far loads.
net eco_net1444_far
connect spare_c13_buf_1/A  net1444
connect spare_c13_buf_1/X  eco_net1444_far
connect rebuffer1445/A     eco_net1444_far
connect u_acs.g_bank[1].g_group[0].metric[68]$_DFF_PP0_/D  eco_net1444_far
connect u_acs.g_bank[1].g_group[1].metric[68]$_DFF_PP0_/D  eco_net1444_far
