# ============================================================================
# trial_top.eco
# Register clone and inverter pair on the top's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_decision_queue.read_ptr[1]
# ----------------------------------------------------------------------------
# The spare flip-flop shares the register's clock leaf (clknet_leaf_58_clk)
# and takes three of its six logic loads. The register's reset leaf holds
# 8 loads, so the clone takes its reset from the nearest leaf of the same
# tree with room (tree_net_2131, 4 loads). Its scan inputs stay tied low,
# so it is not on a chain.
net eco_read_ptr_1_clone
connect spare_c11_dff_1/D        _01484_
connect spare_c11_dff_1/RESET_B  tree_net_2131
connect spare_c11_dff_1/Q        eco_read_ptr_1_clone
connect _09200_/C                eco_read_ptr_1_clone
connect _09199_/A                eco_read_ptr_1_clone
connect _09195_/A                eco_read_ptr_1_clone

# ----------------------------------------------------------------------------
# Inverter pair on _01638_
# ----------------------------------------------------------------------------
# The gate _09433_ drives three loads about 280 um away. The pair stands
# beside it and takes two of them.
net eco_01638_inverted
net eco_01638_far
connect spare_c09_inv_0/A  _01638_
connect spare_c09_inv_0/Y  eco_01638_inverted
connect spare_c09_inv_1/A  eco_01638_inverted
connect spare_c09_inv_1/Y  eco_01638_far
connect _09509_/A1         eco_01638_far
connect _09537_/A1         eco_01638_far
