# ============================================================================
# trial_branch.eco
# Register clone and inverter pair on the partition's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_tap_store.write_entry[0]
# ----------------------------------------------------------------------------
# The spare flip-flop shares the register's clock leaf (clknet_leaf_24_clk)
# and takes two of its four loads. Its scan inputs stay tied low, because
# the scan enable leaf of the register (tree_net_918) is at the fanout limit
# of 8. The clone therefore loads D in shift mode too, which the test
# patterns must allow for.
net eco_write_entry_0_clone
connect spare_c12_dff_0/D        _08751_
connect spare_c12_dff_0/RESET_B  tree_net_388
connect spare_c12_dff_0/Q        eco_write_entry_0_clone
connect _22545_/A                eco_write_entry_0_clone
connect _22555_/A1               eco_write_entry_0_clone

# ----------------------------------------------------------------------------
# Inverter pair on _07159_
# ----------------------------------------------------------------------------
# The AND gate _20962_ drives six loads 530 um away. The pair stands beside
# the driver and takes three of them.
net eco_07159_inverted
net eco_07159_far
connect spare_c07_inv_0/A  _07159_
connect spare_c07_inv_0/Y  eco_07159_inverted
connect spare_c07_inv_1/A  eco_07159_inverted
connect spare_c07_inv_1/Y  eco_07159_far
connect _20963_/A          eco_07159_far
connect _26364_/A          eco_07159_far
connect _26384_/A1         eco_07159_far
