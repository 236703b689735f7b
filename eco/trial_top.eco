# ============================================================================
# trial_top.eco
# Register clone and spare buffer on the top's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Clone of u_survivor.read_row[6]
# ----------------------------------------------------------------------------
# The register's clock is ungated, and spare_c15_dff_0 stands 12 um from it
# on the same clock leaf (clknet_leaf_55_clk). The spare's reset leaf
# (tree_net_2100) and the register's (tree_net_2098) both come from the
# core clock's reset _01072_ through tree_net_2226, so the clone keeps its
# reset, its scan enable and its place on the chain. Its Q already drives
# scan_13484_q to spare_c15_dff_1/SCD, and the two data loads nearer the
# spare than the register (14 and 17 um) join that net. The other two data
# loads stay on the register.
connect spare_c15_dff_0/D  _08159_
connect _15940_/B          scan_13484_q
connect _15941_/A1         scan_13484_q

# ----------------------------------------------------------------------------
# Spare buffer on _02807_
# ----------------------------------------------------------------------------
# The buffer _10591_ (sg13g2_buf_4) drives one load 89 um away and five
# 405 to 434 um away. spare_c00_buf_0 stands 19 um from it and takes the
# five far loads.
net eco_02807_far
connect spare_c00_buf_0/A  _02807_
connect spare_c00_buf_0/X  eco_02807_far
connect _10599_/B          eco_02807_far
connect _10597_/B          eco_02807_far
connect _10592_/B          eco_02807_far
connect _10603_/B          eco_02807_far
connect _10602_/B          eco_02807_far
