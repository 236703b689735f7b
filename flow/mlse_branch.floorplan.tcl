# ============================================================================
# mlse_branch.floorplan.tcl
# Partition size, tap memories and pin window
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set site  [[lindex [$db getLibs] 0] findSite CoreSite]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} { set site $found }
}
set site_w [microns [$site getWidth]]
set row_h  [microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Size from the netlist
# ----------------------------------------------------------------------------
# Flip-flops count at the size of their scan twins, and the cells grow by
# cell_growth for repair and the clock tree, so the placed partition lands
# on the target utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set core_h    [snap [expr {sqrt($core_area / $core_aspect)}] $row_h]
set core_w    [snap [expr {$core_area / $core_h}] $site_w]
set die_w     [expr {$core_w + 2 * $core_margin_x}]
set die_h     [expr {$core_h + 2 * $core_margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_w $core_h $die_w $die_h]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_w - $core_margin_x}] [expr {$die_h - $core_margin_y}]]
make_layer_tracks
align_layer_tracks

# ----------------------------------------------------------------------------
# Tap memories
# ----------------------------------------------------------------------------
# The macros' pins lie on one long edge, at the bottom in R0. Taps 0 and 1
# stand on the north edge in R0, so their pins face the logic below. Tap 2
# stands at the west end of the south edge in MX, so its pins face up.
set taps    [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set tap_w   [microns [[[lindex $taps 0] getMaster] getWidth]]
set tap_h   [microns [[[lindex $taps 0] getMaster] getHeight]]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]

set north_y [snap [expr {$core_y1 - $edge_gap - $tap_h}] $row_h]
set north_x [snap [expr {$core_x0 + ($core_w - 2 * $tap_w - $macro_gap) / 2}] $site_w]
set south_y [snap [expr {$core_y0 + $edge_gap}] $row_h]
set south_x [snap [expr {$core_x0 + $edge_gap}] $site_w]

lassign [dict get $macro_orients RM_IHPSG13_2P_256x32_c2_bm_bist] north_orient - south_orient
set places [list \
    [list [lindex $taps 0] $north_x $north_y $north_orient] \
    [list [lindex $taps 1] [snap [expr {$north_x + $tap_w + $macro_gap}] $site_w] $north_y $north_orient] \
    [list [lindex $taps 2] $south_x $south_y $south_orient]]

foreach place $places {
    lassign $place inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    # Halo in front of the pin edge, kept free of cells for the pin wiring
    if {$orient eq "R0"} {
        set halo [list $x [expr {$y - $macro_halo}] [expr {$x + $tap_w}] $y]
    } else {
        set halo [list $x [expr {$y + $tap_h}] [expr {$x + $tap_w}] [expr {$y + $tap_h + $macro_halo}]]
    }
    odb::dbBlockage_create $block {*}[lmap value $halo { dbu $value }]
}

cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The chip's floorplan holds the pins of the released layout, which the
# pin placer, reading a new netlist, would not give again.
if {[info exists ::env(RELEASED_PINS)]} {
    place_released_pins $::env(RELEASED_PINS)
} else {
    # Interfaces stand side by side on the south edge, from its east end
    # westwards, in the order of pin_groups.
    set right [expr {$die_w - $pin_end_gap}]
    foreach {group place} $pin_groups {
        lassign $place edge patterns
        set names [get_ports $patterns]
        set width [expr {([llength $names] + 2) * $pin_pitch}]
        set left  [expr {$right - $width}]
        set_io_pin_constraint -pin_names $names -region $edge:$left-$right
        puts [format "pins: %-8s %3d on %s %.1f-%.1f" $group [llength $names] $edge $left $right]
        set right [expr {$left - $pin_pitch}]
    }
    place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
        -min_distance $pin_pitch
}
