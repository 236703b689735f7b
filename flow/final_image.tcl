# ============================================================================
# final_image.tcl
# Labelled picture of a routed level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(BUILD_DIR)/final/final.def

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# Wires, the grid and the instances' own shapes are left out, so only the
# outlines of cells and blocks remain. The detailed view draws every cell
# even below a pixel, which gives the logic its texture.
gui::set_display_controls {Shape Types/Routing/*}         visible false
gui::set_display_controls {Shape Types/Special Routing/*} visible false
gui::set_display_controls Layers/TopMetal1                visible false
gui::set_display_controls Layers/TopMetal2                visible false
gui::set_display_controls Nets/Power                      visible false
gui::set_display_controls Nets/Ground                     visible false
gui::set_display_controls Blockages/*                     visible false
gui::set_display_controls Misc/Instances/*                visible false
gui::set_display_controls Instances/Physical/*            visible false
gui::set_display_controls {Misc/Detailed view}            visible true

# ----------------------------------------------------------------------------
# Blocks by role
# ----------------------------------------------------------------------------
# Name pattern, label, highlight colour group and text size
set roles {
    {^(u_branch\d)$}                      {\1}                  2  11
    {^u_sample_buffer\..*}                {sample buffer}       4  10
    {^u_survivor\..*}                     {survivor memory}     7  10
    {^u_tap_store\.g_tap\\?\[(\d+).*}     {tap memory \1}       1  11
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    foreach {pattern label group size} $roles {
        if {![regsub $pattern $name $label text]} { continue }
        set box [$inst getBBox]
        gui::highlight_inst $name $group
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -color white -size $size $text
        break
    }
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Pin markers are drawn outside the die, so the picture keeps a margin for
# them and for these labels.
# Spare cells
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { gui::highlight_inst [$inst getName] 3 }
}

set ports [dict create \
    mlse_top    {smp_* samples dec_* decisions ahb_* AHB-Lite} \
    mlse_branch {* ports}]

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set margin [expr {0.03 * max($die_x1 - $die_x0, $die_y1 - $die_y0)}]

foreach {pattern label} [dict get $ports $design] {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
        if {![string match $pattern [$bterm getName]]} { continue }
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
            lappend ys [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
        }
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    if {$x1 <= $die_x0 + 1} {
        set position [list [expr {$die_x0 - 0.9 * $margin}] [expr {($y0 + $y1) / 2}]]
        set anchor   {right center}
    } elseif {$x0 >= $die_x1 - 1} {
        set position [list [expr {$die_x1 + 0.9 * $margin}] [expr {($y0 + $y1) / 2}]]
        set anchor   {left center}
    } elseif {$y0 >= $die_y1 - 1} {
        set position [list [expr {$x1 + $margin}] [expr {$die_y1 + 0.5 * $margin}]]
        set anchor   {left center}
    } else {
        set position [list [expr {$x0 - 0.5 * $margin}] [expr {$die_y0 - 0.5 * $margin}]]
        set anchor   {right center}
    }
    add_label -position $position -anchor $anchor -color white -size 10 $label
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The side margins hold the west and east port labels. Saving fails until
# the view has been fitted once.
set side [expr {$design eq "mlse_top" ? 4.5 * $margin : 2 * $margin}]
gui::fit
save_image -width $::env(IMAGE_WIDTH) \
    -area [list [expr {$die_x0 - $side}] [expr {$die_y0 - 1.5 * $margin}] \
                [expr {$die_x1 + $side}] [expr {$die_y1 + 1.5 * $margin}]] \
    $::env(IMAGE)
