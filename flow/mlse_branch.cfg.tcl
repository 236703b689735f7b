# ============================================================================
# mlse_branch.cfg.tcl
# Layout settings of the diversity branch partition
# ============================================================================

set partitions {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization           0.52
set utilization_tolerance 0.015
set cell_growth           1.09
set core_aspect           2.60
set core_margin_x         4.32
set core_margin_y         3.78
set macro_halo            40.0
set macro_gap             10.0
set edge_gap              10.0
set macro_orients         {RM_IHPSG13_2P_256x32_c2_bm_bist {R0 R0 MX}}

# Rows stop this far from a memory's sides, so that the cells' NWell keeps
# the kit's 3.2 um from the memory's buried n-layer (NBL.c), which sign-off
# draws up to the memory's edge.
set row_halo 4.0

set pin_layers  {Metal3 Metal4}
set pin_end_gap 20.0
set pin_window  500.0
set pin_groups  {
    contrib {bottom {contrib_*}}
    control {bottom {clk rst_n scan_en test_mode}}
    command {bottom {cmd_*}}
    winner  {bottom {win_*}}
    seed    {bottom {seed_*}}
    scan    {bottom {scan_in* scan_out*}}
}
set pin_pitch 0.96

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_route_layer Metal2
set max_route_layer Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.44
set strap_m5_width    2.2
set strap_m5_pitch    20.0
set strap_tm1_width   2.2
set strap_tm1_pitch   75.6
set strap_tm1_offset  13.6
set supply_pin_layers {TopMetal1}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1
set scan_chains       {clk {0 1 2 3 4 5 6 7}}
set chain_max         500
set chain_row         20.0
set sync_first_stage  {*.stage\[0\]*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
set dont_use      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The cells' fanout limit of 8 holds on clock nets too.
set cts_cluster_size    8
set cts_max_skew        0.20

# The memories' clocks lead the registers, which eases their address and
# data hold and adds read time.
set memory_lead   0.50
set memory_buffer sg13g2_buf_8
set memory_step   0.10
set memory_stages 8

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set hold_margin 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Sparing the lower layers in global routing keeps the detailed router
# out of crowded Metal2, which costs it most of its time.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

set diode_cell     sg13g2_antennanp
set diode_pin      A
set port_diodes    1
set antenna_margin 10
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Hold into the memories needs this margin at sign-off, whose fast corner
# takes the wires about 11% lighter than nominal.
set eco_hold_margin 0.10
set eco_rounds      3
