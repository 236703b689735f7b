# ============================================================================
# final.tcl
# Final database, netlist, parasitics and router check
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 10_eco {slow fast}
set_layers

set final $build/final
file mkdir $final

# The database and DEF go out ahead of extraction, which drops the
# router's patches.
write_db  $final/final.odb
write_def $final/final.def
write_verilog -remove_cells $fill_cells $final/final.v
write_verilog -include_pwr_gnd $final/final.pg.v

# ----------------------------------------------------------------------------
# Router and antenna check
# ----------------------------------------------------------------------------
set markers  [route_markers $build/reports/final.drc.rpt]
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
puts "final: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
    error "final: $markers router markers and $antennas antenna violations left"
}

extract $final/final.spef

set ::env(STAGE_NAME) final
source flow/report.tcl
report_clock_skew
