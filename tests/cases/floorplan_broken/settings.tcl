# ============================================================================
# settings.tcl
# Partition settings for the broken floorplan case
# ============================================================================

set utilization           0.52
set utilization_tolerance 0.015
set core_margin_x         4.32
set core_margin_y         3.78
set macro_halo            40.0
set macro_orients         {RM_IHPSG13_2P_256x32_c2_bm_bist {R0 R0 MX}}
set pin_window            500.0
set pin_groups            {
    scan {bottom {scan_in* scan_out*}}
}
set max_route_layer  Metal5
set scan_chains      {clk {0}}
set chain_max        2
set sync_first_stage {*stage\[0\]*}
