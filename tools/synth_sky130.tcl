# ============================================================================
# synth_sky130.tcl
# Whole-design synthesis for the kit comparison
# ============================================================================

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read_rtl -top mlse_top {*}$::env(SYNTH_RTL)
link_design mlse_top

# Clock gates held open by a constant enable would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates]} { set_dont_touch $gates }

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize
write_netlist -flat $out/netlist.v

report_results                > $out/results.rpt
report_cell_usage -flat       > $out/cells.rpt
report_checks -path_count 10  > $out/paths.rpt
