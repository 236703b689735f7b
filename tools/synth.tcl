# ============================================================================
# synth.tcl
# Synthesis of one level, or of the whole design
# ============================================================================

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# A whole-design run, for the kit comparison, writes a flat netlist and no
# stage hints, which only the equivalence checks of the levels read.
set whole [expr {[info exists ::env(SYNTH_WHOLE)] && $::env(SYNTH_WHOLE)}]

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# Scan flip-flops are left to the layout, which swaps them in after the
# floorplan.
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
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend boxes -blackbox $module }
}
# The lane count of the speed grade comes as a define, which the sources
# need: they give it no default.
set defines {}
foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
read_rtl -top $top {*}$boxes {*}$defines {*}$::env(SYNTH_RTL)
link_design $top

# Clock gates held open by a constant enable would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates]} { set_dont_touch $gates }

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
if {$whole} {
    synthesize
    write_netlist -flat $out/netlist.v
    report_results               > $out/results.rpt
    report_cell_usage -flat      > $out/cells.rpt
    report_checks -path_count 10 > $out/paths.rpt
} else {
    synthesize -stages $out/stages
    write_netlist $out/netlist.v
    report_results               > $out/results.rpt
    report_cell_usage            > $out/cells.rpt
    report_checks -path_count 20 > $out/paths.rpt
}
