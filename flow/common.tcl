# ============================================================================
# common.tcl
# Libraries, settings and database hand-over for every stage
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)

# ----------------------------------------------------------------------------
# Settings of both levels
# ----------------------------------------------------------------------------
# Floorplan
# Rows stop this far from a memory's sides, so that the cells' NWell keeps
# the kit's 3.2 um from the memory's buried n-layer (NBL.c), which sign-off
# draws up to the memory's edge.
set row_halo 4.0

# Scan
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1

# Placement
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Clock tree
# The cells' fanout limit of 8 holds on clock nets too.
set cts_cluster_size 8

# The memories' clocks lead the registers, which eases their address and
# data hold and adds read time.
set memory_lead   0.50
set memory_buffer sg13g2_buf_8
set memory_step   0.10
set memory_stages 8

# Repair
set hold_margin 0.10

# Routing
# Sparing the lower layers in global routing keeps the detailed router
# out of crowded Metal2, which costs it most of its time.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

set diode_cell     sg13g2_antennanp
set diode_pin      A
set antenna_margin 10
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed repair
# Hold into the memories needs this margin at sign-off, whose fast corner
# takes the wires about 11% lighter than nominal.
set eco_hold_margin 0.10
set eco_rounds      3

# The level's own file is read last, so that it can override any of these.
source flow/$level.cfg.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set tech_lef     $platform/lef/sg13g2_tech.lef
set cell_lef     $platform/lef/sg13g2_stdcell.lef
set macro_names  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner_names {slow fast typ}

dict set cell_libs slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
dict set cell_libs fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
dict set cell_libs typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

dict set macro_suffix slow slow_1p08V_125C
dict set macro_suffix fast fast_1p32V_m55C
dict set macro_suffix typ  typ_1p20V_25C

proc macro_lefs {} {
    global sram macro_names partitions build
    set files [lmap name $macro_names { file join $sram lef $name.lef }]
    foreach name $partitions { lappend files [file join [file dirname $build] $name views $name.lef] }
    return $files
}

proc corner_libs {corner} {
    global sram macro_names macro_suffix cell_libs partitions build
    set files [list [dict get $cell_libs $corner]]
    foreach name $macro_names {
        lappend files [file join $sram lib ${name}_[dict get $macro_suffix $corner].lib]
    }
    foreach name $partitions { lappend files [file join [file dirname $build] $name views ${name}_$corner.lib] }
    return $files
}

proc read_corner {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

# Several corners in one session, for repair. Views and reports that
# stand for one corner are written in a session of their own.
proc read_corners {corners} {
    if {[llength $corners] == 1} { return [read_corner $corners] }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Behind the clock tree the port budgets follow the registers' mean
# arrival, which the constraints find only with clock_tree_built set.
proc load_stage {name {corners slow} {mode func}} {
    global build level
    read_db $build/$name.odb
    read_corners $corners
    read_constraints constraints/$level.$mode.sdc
    source $::platform/setRC.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The constraints' own warnings are kept for the checks of a stage.
proc read_constraints {file} {
    global sdc_messages
    with_output_to_variable sdc_messages { read_sdc $file }
    puts -nonewline $sdc_messages
}

# Supply pins of every cell, also of those added after the grid
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Extracted parasitics reach the timer only through a SPEF file.
proc extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc save_stage {name {def 0}} {
    global build
    write_db $build/$name.odb
    if {$def} { write_def $build/$name.def }
}

# Flip-flops by master, as the scan swap left them
proc scan_flops {} {
    global scan_twins
    set masters [dict values $scan_twins]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} { lappend flops $inst }
    }
    return $flops
}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------
# The platform's tracks miss the cells' 0.48 x 0.42 grid, which slows the
# router, so every routing layer up to Metal5 gets tracks on that grid.
proc make_layer_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

proc set_layers {} {
    global min_route_layer max_route_layer channel_adjustment partitions
    set_routing_layers -signal $min_route_layer-$max_route_layer
    if {![info exists channel_adjustment]} return

    # The channel between the first two partitions, up to the die's edge
    set block [ord::get_db_block]
    set parts [concat {*}[lmap name $partitions { macros_of $name }]]
    set west [[lindex $parts 0] getBBox]
    set east [[lindex $parts 1] getBBox]
    set box [list [$west xMax] [$west yMin] [$east xMin] [[$block getDieArea] yMax]]
    foreach {layer adjustment} $channel_adjustment {
        set_global_routing_region_adjustment [lmap value $box { microns $value }] \
            -layer $layer -adjustment $adjustment
    }
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {round($value / $step) * $step} }

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Mean of the early and late arrival of a rising clock edge at one pin
proc pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Mean latency of a clock's own registers, macros left out
proc register_latency {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set total [expr {$total + [pin_latency $pin $corner]}]
        incr count
    }
    expr {$total / $count}
}

proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} { return [get_name $clock] }
        }
    }
    error "no clock on port $port"
}

# Port nets that hold one buffer, antenna diodes aside, and those buffers
# are kept out of repairs while keep is 1. Diodes and the router's antenna
# cures need them free.
proc keep_port_buffers {keep} {
    global diode_cell
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set cells {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $diode_cell} { lappend cells $inst }
        }
        if {[llength $cells] != 1} continue
        if {![string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} continue
        $net setDoNotTouch $keep
        [lindex $cells 0] setDoNotTouch $keep
    }
}

# Centre of the boxes of pins or ports, in microns
proc centre_of {objects} {
    set xs [lmap item $objects { expr {([[$item getBBox] xMin] + [[$item getBBox] xMax]) / 2} }]
    set ys [lmap item $objects { expr {([[$item getBBox] yMin] + [[$item getBBox] yMax]) / 2} }]
    list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
         [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Block masters of one name, sorted by instance name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -dictionary -command {apply {{a b} {
        string compare -nocase [$a getName] [$b getName]
    }}} $found
}

# ----------------------------------------------------------------------------
# Steps that a tool hook may replace
# ----------------------------------------------------------------------------
# These are written with OpenROAD's commands. The file that PNR_HOOKS names
# puts the layout tool's own commands in their place.
proc align_layer_tracks {} {}

proc repair_design_ports {} { repair_design }

proc build_clock_tree {} {
    global cts_cluster_size
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr none
}

# Router markers on the routed level, written to report and counted
proc route_markers {report} {
    file delete $report
    drt::check_drc -output_file $report
    count_markers $report
}

# Repair of a routed level, which reroute routes and extracts again
proc repair_routed {} {
    global eco_hold_margin
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin $eco_hold_margin
    reroute
}

proc count_markers {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
