# ============================================================================
# pdn.tcl
# Supply connections and power grid
# ============================================================================

source flow/common.tcl
load_stage 2_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on Metal1 join the upright TopMetal1 straps through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

source flow/$level.pdn.tcl

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------
# The memories' supply pins run upright on Metal4. Metal5 straps cross them
# and meet the TopMetal1 straps of the core grid above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
