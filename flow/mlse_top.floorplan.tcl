# ============================================================================
# mlse_top.floorplan.tcl
# Partitions, band memories and pin edges of the top
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} { set site $found }
}
set site_w [microns [$site getWidth]]
set row_h  [microns [$site getHeight]]

proc size_of {master} {
    set master [[ord::get_db] findMaster $master]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Band height from the top's own cells
# ----------------------------------------------------------------------------
# The band between the partition rows holds the top's cells at band_use of
# the room that its memories and their halos leave.
set cell_area  0.0
set band_macro 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    lassign [size_of [$master getName]] width height
    if {[$master isBlock]} {
        if {$name ni $partitions} {
            set band_macro [expr {$band_macro + ($height + $macro_halo) * $width}]
        }
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

lassign [size_of [lindex $partitions 0]] part_w part_h
set die_w  [snap [expr {2 * $part_w + $channel_width + 2 * $side_margin}] $site_w]
set band_h [expr {($cell_area * $cell_growth / $band_use + $band_macro) / $die_w}]
set band_h [snap [expr {max($band_min, $band_h) + $row_h / 2}] $row_h]
set die_h  [snap [expr {$south_margin + 2 * $part_h + $band_h + $north_strip + $row_h / 2}] $row_h]

puts [format "floorplan: cells %.0f um2, band memories with halos %.0f um2, band %.1f um, die %.2f x %.2f um (%.2f:1)" \
    $cell_area $band_macro $band_h $die_w $die_h [expr {$die_w / $die_h}]]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $side_margin $south_margin [expr {$die_w - $side_margin}] [expr {$die_h - $row_h}]]
make_layer_tracks
align_layer_tracks

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Two rows of two, mirrored so that every partition's pins lie on its band
# side next to the die's vertical centre line.
set west_x  $side_margin
set east_x  [expr {floor(($side_margin + $part_w + $channel_width) / $site_w) * $site_w}]
set south_y $south_margin
set north_y [snap [expr {$die_h - $north_strip - $part_h}] 0.01]
set band_y0 [expr {$south_y + $part_h}]
set band_y1 $north_y

foreach {name orient} $partition_orients {
    set inst [$block findInst $name]
    set x [expr {$orient in {R0 MX} ? $west_x : $east_x}]
    set y [expr {$orient in {R0 MY} ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# The strip along the north edge and the south channel carry the fabric's
# wires and hold no cells. The north channel holds none of the placer's
# own: the north edge's input buffers stand at its top, and the repair's
# repeaters on its long wires where the repair puts them. With the whole
# channel closed, those repeaters could stand only at its two ends, and the
# chains on the reset and port nets ran up and down it up to three times.
set channel_x0 [expr {$west_x + $part_w}]
set channel_x1 $east_x
foreach box [list \
    [list $channel_x0 0 $channel_x1 $band_y0] \
    [list 0 [expr {$north_y + $part_h}] $channel_x0 $die_h] \
    [list $channel_x1 [expr {$north_y + $part_h}] $die_w $die_h]] {
    odb::dbBlockage_create $block {*}[lmap value $box { dbu $value }]
}
set channel [odb::dbBlockage_create $block {*}[lmap value [list $channel_x0 $band_y1 $channel_x1 $die_h] { dbu $value }]]
$channel setSoft

# ----------------------------------------------------------------------------
# Band memories
# ----------------------------------------------------------------------------
# Sample buffer at the west end, survivor memory at the east end, all with
# their pins towards the band's centre. A memory in R0 has its pins at the
# bottom, in MX at the top. macro_inset leaves a lane for the edge pins'
# wires between the die edge and the memories.
proc place_band_macro {inst x y orient} {
    global macro_halo block
    lassign [size_of [[$inst getMaster] getName]] width height
    set x [snap $x 0.48]
    set y [snap $y 0.01]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if {$orient eq "R0"} {
        set halo [list $x [expr {$y - $macro_halo}] [expr {$x + $width}] $y]
    } else {
        set halo [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $macro_halo}]]
    }
    odb::dbBlockage_create $block {*}[lmap value $halo { dbu $value }]
}

foreach {master from} {RM_IHPSG13_2P_256x32_c2_bm_bist west RM_IHPSG13_1P_256x64_c2_bm_bist east} {
    lassign [size_of $master] width height
    set next(R0) [expr {$from eq "west" ? $side_margin + $macro_inset : $die_w - $side_margin - $macro_inset - $width}]
    set next(MX) $next(R0)
    set step [expr {($width + $macro_gap) * ($from eq "west" ? 1 : -1)}]
    foreach inst [macros_of $master] orient [dict get $macro_orients $master] {
        set y [expr {$orient eq "R0" ? $band_y1 - $macro_gap - $height : $band_y0 + $macro_gap}]
        place_band_macro $inst $next($orient) $y $orient
        set next($orient) [expr {$next($orient) + $step}]
    }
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
    # The fabric's pins sit on the north edge over the channel, the others on
    # the west and east edges within the band.
    set centre_x [expr {($channel_x0 + $channel_x1) / 2}]
    foreach {group place} $pin_groups {
        lassign $place edge patterns
        set names [get_ports $patterns]
        if {$edge eq "top"} {
            set region top:[expr {$centre_x - $north_pin_span / 2}]-[expr {$centre_x + $north_pin_span / 2}]
        } else {
            set region $edge:[expr {$band_y0 + $macro_gap}]-[expr {$band_y1 - $macro_gap}]
        }
        set_io_pin_constraint -pin_names $names -region $region
        puts [format "pins: %-8s %3d on %s" $group [llength $names] $region]
    }
    place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
        -min_distance $pin_pitch
}
