# ============================================================================
# common.tcl
# Libraries, settings and database hand-over for every stage
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)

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
    global sram macro_names partitions
    set files [lmap name $macro_names { file join $sram lef $name.lef }]
    foreach name $partitions { lappend files build/$name/views/$name.lef }
    return $files
}

proc corner_libs {corner} {
    global sram macro_names macro_suffix cell_libs partitions
    set files [list [dict get $cell_libs $corner]]
    foreach name $macro_names {
        lappend files [file join $sram lib ${name}_[dict get $macro_suffix $corner].lib]
    }
    foreach name $partitions { lappend files build/$name/views/${name}_$corner.lib }
    return $files
}

proc read_corner {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
proc load_stage {name {corner slow} {mode func}} {
    global build level
    read_db $build/$name.odb
    read_corner $corner
    read_constraints constraints/$level.$mode.sdc
    source $::platform/setRC.tcl
}

# The constraints' own warnings are kept for the checks of a stage.
proc read_constraints {file} {
    global sdc_messages
    with_output_to_variable sdc_messages { read_sdc $file }
    puts -nonewline $sdc_messages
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
