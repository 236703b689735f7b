# ============================================================================
# trial_top.eco
# Register clone and inverter pair on the top's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_survivor.state[3]
# ----------------------------------------------------------------------------
# The spare flip-flop shares the register's clock leaf (clknet_leaf_56_clk)
# and takes three of its five loads. Its scan inputs stay tied low, because
# the scan enable leaf of the register (tree_net_1402) is at the fanout
# limit of 8. The clone therefore loads D in shift mode too, which the test
# patterns must allow for.
net eco_state_3_clone
connect spare_c09_dff_0/D        _01779_
connect spare_c09_dff_0/RESET_B  tree_net_561
connect spare_c09_dff_0/Q        eco_state_3_clone
connect _09317_/A                eco_state_3_clone
connect _09321_/A                eco_state_3_clone
connect _09345_/A                eco_state_3_clone

# ----------------------------------------------------------------------------
# Inverter pair on net1446
# ----------------------------------------------------------------------------
# The buffer rebuffer1446 drives four path metric registers 295 to 516 um
# away. The pair stands beside the buffer and takes the two farthest.
net eco_net1446_inverted
net eco_net1446_far
connect spare_c05_inv_0/A  net1446
connect spare_c05_inv_0/Y  eco_net1446_inverted
connect spare_c05_inv_1/A  eco_net1446_inverted
connect spare_c05_inv_1/Y  eco_net1446_far
connect u_acs.g_bank[0].g_group[6].metric[97]$_DFF_PP0_/D  eco_net1446_far
connect u_acs.g_bank[0].g_group[7].metric[97]$_DFF_PP0_/D  eco_net1446_far
