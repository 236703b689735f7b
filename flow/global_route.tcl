# ============================================================================
# global_route.tcl
# Global routes, repair on their wires and antenna diodes
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_cts {slow fast}
set_layers
set_dont_use $dont_use
connect_supplies

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------
# The next level's wires to a hardened level's inputs can be long, and the
# kit's stricter antenna deck does not count a gate inside the block as
# protected by its abstract. Each input gets a diode beside its pin.
if {$port_diodes} {
    keep_port_buffers 0
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $diode_cell]
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [set net [$port getNet]] eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set box  [$port getBBox]
        set inst [odb::dbInst_create $block $diode port_diode_$count]
        $inst setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
        $inst setPlacementStatus PLACED
        [$inst findITerm $diode_pin] connect $net
        incr count
    }
    puts "diodes: $count input ports"
    keep_port_buffers 1
    connect_supplies
    detailed_placement
}

# ----------------------------------------------------------------------------
# Routes and repair
# ----------------------------------------------------------------------------
global_route -guide_file $build/8_groute.guide \
    -congestion_report_file $build/reports/8_groute.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -cap_margin $cap_margin
share_ties
size_repeaters
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -guide_file $build/8_groute.guide \
    -congestion_report_file $build/reports/8_groute.congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
keep_port_buffers 0
repair_antennas $diode_cell -ratio_margin $antenna_margin
keep_port_buffers 1
connect_supplies
check_placement
check_antennas -report_file $build/reports/8_groute.antenna.rpt

save_stage 8_groute

estimate_parasitics -global_routing
set ::env(STAGE_NAME) 8_groute
source flow/report.tcl
