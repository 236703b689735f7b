# ============================================================================
# spare_cells.tcl
# Spare gate and flip-flop clusters for metal-only fixes
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# One cluster: kind, cell, count
set spare_kinds {
    inv    sg13g2_inv_2      2
    nand2  sg13g2_nand2_2    2
    nor2   sg13g2_nor2_2     2
    aoi21  sg13g2_a21oi_2    1
    oai21  sg13g2_o21ai_1    1
    mux2   sg13g2_mux2_2     2
    xor2   sg13g2_xor2_1     1
    buf    sg13g2_buf_4      2
    dff    sg13g2_sdfrbpq_1  2
}
set spare_per_cluster 15

# Spare cells per synthesized cell, rounded up to whole clusters
set spare_share       0.02

# Distance of a cluster's middle from the die edge and from every memory or
# partition, which keeps the pin windows, port buffers, memory pin sides and
# memory clock stages clear
set spare_margin      60.0

set spare_rows        3
set spare_bin         20.0
set spare_bin_fill    0.25
set spare_gap         10.0
set spare_neighbours  64

# A spare flip-flop's reset and scan enable pins join the nets that its
# clock domain's registers beside the cluster use, and so hang on a leaf of
# those trees once they are built; its scan input joins a chain when the
# chains are stitched. The reset is tied high only where no register near
# by has one. Every other input but the clock is tied low.
set spare_reset_pin   RESET_B
set spare_enable_pin  SCE
set spare_scan_pin    SCD
set spare_high_pins   {RESET_B}
set spare_clock_pin   CLK
set spare_tie_fanout  8

# ----------------------------------------------------------------------------
# Placement grid
# ----------------------------------------------------------------------------
proc spare_rows_by_y {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

proc spare_blocked {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Whether a net is held by a tie cell
proc spare_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Most common net among pins, ties and open pins left out
proc spare_common_net {iterms} {
    set counts [dict create]
    foreach iterm $iterms {
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [spare_tied $net]} continue
        dict incr counts [$net getName]
    }
    if {![dict size $counts]} return
    lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

# Registers' clock domains: the port that a clock pin reaches through
# clock gates, before the tree is built
proc spare_domain_of {net {depth 0}} {
    global spare_clock_pin
    if {$net eq "NULL" || $depth > 4} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set gate [[$iterm getInst] findITerm $spare_clock_pin]
        if {$gate eq "NULL"} { return "" }
        return [spare_domain_of [$gate getNet] [expr {$depth + 1}]]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
proc insert_spare_cells {report_file} {
    global spare_kinds spare_per_cluster spare_share spare_margin spare_rows spare_bin \
        spare_bin_fill spare_gap spare_neighbours spare_high_pins spare_clock_pin \
        spare_tie_fanout spare_units spare_reset_pin spare_enable_pin spare_scan_pin

    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set die    [$block getDieArea]
    set rows   [spare_rows_by_y]
    set first  [lindex [$block getRows] 0]
    set site_w [microns [[$first getSite] getWidth]]
    set row_h  [microns [[$first getSite] getHeight]]
    set x_origin [microns [lindex [$first getOrigin] 0]]

    # Cells, registers and blocked boxes
    set blocked [list [list -1e9 -1e9 1e9 [expr {[microns [$die yMin]] + $spare_margin}]] \
        [list -1e9 [expr {[microns [$die yMax]] - $spare_margin}] 1e9 1e9] \
        [list -1e9 -1e9 [expr {[microns [$die xMin]] + $spare_margin}] 1e9] \
        [list [expr {[microns [$die xMax]] - $spare_margin}] -1e9 1e9 1e9]]
    set cells {}
    set registers {}
    set domains [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend blocked [list [expr {[microns [$box xMin]] - $spare_margin}] \
                [expr {[microns [$box yMin]] - $spare_margin}] \
                [expr {[microns [$box xMax]] + $spare_margin}] \
                [expr {[microns [$box yMax]] + $spare_margin}]]
            continue
        }
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend cells [list $inst $x $y $area]
        set clock [$inst findITerm $spare_clock_pin]
        if {$clock ne "NULL" && [$master getName] ne $::clock_gate_master} {
            set net [$clock getNet]
            if {$net eq "NULL"} continue
            set name [$net getName]
            if {![dict exists $domains $name]} { dict set domains $name [spare_domain_of $net] }
            set domain [dict get $domains $name]
            if {$domain ne ""} { lappend registers [list $inst $x $y $domain] }
        }
    }
    set clusters [expr {int(ceil($spare_share * [llength $cells] / double($spare_per_cluster)))}]

    # The scan enable net that most registers use
    set enable_name [spare_common_net [lmap reg $registers { [lindex $reg 0] findITerm $spare_enable_pin }]]
    if {$enable_name eq ""} { error "spares: no register has a scan enable net" }
    set enable_net [$block findNet $enable_name]

    # Standard-cell area, in bins
    set bins [dict create]
    foreach cell $cells {
        lassign $cell inst x y area
        set key [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]]
        if {[dict exists $bins $key]} { set area [expr {[dict get $bins $key] + $area}] }
        dict set bins $key $area
    }
    set free {}
    set least [expr {$spare_bin_fill * $spare_bin * $spare_bin}]
    dict for {key area} $bins {
        lassign $key i j
        set x [expr {($i + 0.5) * $spare_bin}]
        set y [expr {($j + 0.5) * $spare_bin}]
        if {$area < $least || [spare_blocked $x $y $blocked]} continue
        lappend free [list $x $y]
    }
    if {![llength $free]} { error "spares: no standard-cell area clear of the margins" }

    # Clusters amid the units where fixes are likeliest
    set targets {}
    foreach {unit count} $spare_units {
        set members [lsort -real -index 1 [lsearch -all -inline -glob -index 0 \
            [lmap cell $cells { list [[lindex $cell 0] getName] {*}[lrange $cell 1 2] }] "$unit.*"]]
        if {[llength $members] < $count} { error "spares: unit $unit has [llength $members] cells" }
        set size [expr {int(ceil([llength $members] / double($count)))}]
        for {set part 0} {$part < $count} {incr part} {
            set group [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 2 }]] / [llength $group]}]
            lappend targets [list $x $y $unit]
        }
    }

    # The rest on a square lattice over the standard-cell area
    set lattice_count [expr {$clusters - [llength $targets]}]
    set area [expr {[llength $free] * $spare_bin * $spare_bin}]
    set pitch [expr {int(sqrt($area / double(max($lattice_count, 1))) * 1.5)}]
    set xs [lmap point $free { lindex $point 0 }]
    set ys [lmap point $free { lindex $point 1 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_high [tcl::mathfunc::max {*}$ys]
    set free_keys [dict create]
    foreach point $free { dict set free_keys [list [expr {int([lindex $point 0] / $spare_bin)}] \
        [expr {int([lindex $point 1] / $spare_bin)}]] 1 }
    while {$pitch > $spare_bin} {
        set lattice {}
        for {set y [expr {$y_low + $pitch / 2.0}]} {$y <= $y_high} {set y [expr {$y + $pitch}]} {
            for {set x [expr {$x_low + $pitch / 2.0}]} {$x <= $x_high} {set x [expr {$x + $pitch}]} {
                if {[dict exists $free_keys [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]]]} {
                    lappend lattice [list $x $y lattice]
                }
            }
        }
        if {[llength $lattice] >= $lattice_count} break
        incr pitch -1
    }

    # Surplus lattice points nearest the unit clusters go
    while {[llength $lattice] > $lattice_count} {
        set best 0
        set nearest 1e12
        foreach point $lattice candidate [lsearch -all $lattice *] {
            foreach target $targets {
                set d [expr {hypot([lindex $point 0] - [lindex $target 0], [lindex $point 1] - [lindex $target 1])}]
                if {$d < $nearest} { set nearest $d; set best $candidate }
            }
        }
        set lattice [lreplace $lattice $best $best]
    }
    set targets [concat $targets $lattice]

    # Each target moves to the nearest free bin with room for its cluster
    set masters [dict create]
    set width 0.0
    foreach {kind name count} $spare_kinds {
        dict set masters $kind [$db findMaster $name]
        set width [expr {$width + $count * [microns [[dict get $masters $kind] getWidth]]}]
    }
    set tie_lo [$db findMaster sg13g2_tielo]
    set tie_hi [$db findMaster sg13g2_tiehi]
    set width [expr {$width + 6 * [microns [$tie_lo getWidth]]}]
    set span [expr {ceil($width / $spare_rows / $site_w) * $site_w + 2 * $site_w}]
    set taken {}
    set placed {}
    foreach target $targets {
        lassign $target tx ty role
        set choices [lsort -real -index 2 [lmap point $free {
            list {*}$point [expr {hypot([lindex $point 0] - $tx, [lindex $point 1] - $ty)}] }]]
        set spot {}
        foreach choice $choices {
            lassign $choice cx cy
            set x0 [expr {$x_origin + round(($cx - $span / 2 - $x_origin) / $site_w) * $site_w}]
            set row_keys [lsort -integer [dict keys $rows]]
            set y_dbu [dbu [expr {$cy - $spare_rows * $row_h / 2}]]
            set start [lsearch -sorted -integer -bisect $row_keys $y_dbu]
            if {$start < 0 || $start + $spare_rows > [llength $row_keys]} continue
            set fits 1
            for {set r 0} {$r < $spare_rows} {incr r} {
                set row_y [lindex $row_keys [expr {$start + $r}]]
                set inside 0
                foreach span_row [dict get $rows $row_y] {
                    lassign $span_row xmin xmax
                    if {[dbu $x0] >= $xmin && [dbu [expr {$x0 + $span}]] <= $xmax} { set inside 1 }
                }
                if {!$inside} { set fits 0 }
            }
            if {!$fits} continue
            set y0 [microns [lindex $row_keys $start]]
            set box [list $x0 $y0 [expr {$x0 + $span}] [expr {$y0 + $spare_rows * $row_h}]]
            foreach other $taken {
                lassign $other ox0 oy0 ox1 oy1
                if {[lindex $box 0] < $ox1 + $spare_gap && [lindex $box 2] > $ox0 - $spare_gap &&
                    [lindex $box 1] < $oy1 + $spare_gap && [lindex $box 3] > $oy0 - $spare_gap} { set fits 0 }
            }
            foreach other $blocked {
                lassign $other bx0 by0 bx1 by1
                if {[lindex $box 0] < $bx1 && [lindex $box 2] > $bx0 && [lindex $box 1] < $by1 && [lindex $box 3] > $by0
                    && ($bx1 - $bx0) < 1e8 && ($by1 - $by0) < 1e8} { set fits 0 }
            }
            if {!$fits} continue
            set spot [list $x0 $start $box]
            break
        }
        if {$spot eq ""} { error "spares: no room for a cluster near $tx $ty" }
        lappend taken [lindex $spot 2]
        lappend placed [list {*}$spot $role $tx $ty]
    }

    # Names run from the lower left, row by row of clusters
    set placed [lsort -command {apply {{a b} {
        set ya [lindex $a 2 1]
        set yb [lindex $b 2 1]
        if {abs($ya - $yb) > 50.0} { return [expr {$ya < $yb ? -1 : 1}] }
        expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}
    }}} $placed]

    # Clock domain of each cluster's flip-flops: the most common among the
    # nearest registers, the second flip-flop the next most common where
    # the cluster sits amid a crossing
    set report [open $report_file w]
    puts $report "# Spare cells: $clusters clusters of $spare_per_cluster, [expr {$clusters * $spare_per_cluster}] cells, for [llength $cells] synthesized cells"
    puts $report [format "%-8s %9s %9s  %-18s %-14s %s" cluster x y placed_for flip-flop_clocks flip-flop_resets]
    set row_keys [lsort -integer [dict keys $rows]]
    set cluster_domains {}
    foreach spot $placed {
        lassign $spot x0 start box role tx ty
        set pool $registers
        if {$role ne "lattice"} {
            set pool [lmap reg $registers { expr {[string match $role.* [[lindex $reg 0] getName]] ? $reg : [continue]} }]
        }
        set near [lrange [lsort -real -index 4 [lmap reg $pool {
            list {*}$reg [expr {hypot([lindex $reg 1] - $tx, [lindex $reg 2] - $ty)}] }]] 0 $spare_neighbours-1]
        set counts [dict create]
        foreach reg $near { dict incr counts [lindex $reg 3] }
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
        set first [lindex $ranked 0]
        set second [expr {[llength $ranked] > 2 && $role ne "lattice" ? [lindex $ranked 2] : $first}]
        lappend cluster_domains [list $first $second]
    }

    # Every clock domain gets flip-flops in two clusters at least
    set all_domains [lsort -unique [lmap reg $registers { lindex $reg 3 }]]
    foreach domain $all_domains {
        set held [llength [lsearch -all [concat {*}$cluster_domains] $domain]]
        if {$held >= 2} continue
        set best -1
        set share -1
        foreach spot $placed candidate [lsearch -all $placed *] {
            if {[lindex $spot 3] ne "lattice"} continue
            lassign $spot - - - - tx ty
            set near [lrange [lsort -real -index 4 [lmap reg $registers {
                list {*}$reg [expr {hypot([lindex $reg 1] - $tx, [lindex $reg 2] - $ty)}] }]] 0 [expr {4 * $spare_neighbours - 1}]]
            set mine [llength [lsearch -all -index 3 $near $domain]]
            if {$mine > $share} { set share $mine; set best $candidate }
        }
        if {$best < 0} { error "spares: no cluster for clock domain $domain" }
        lset cluster_domains $best [list $domain $domain]
    }

    # Reset of each cluster's flip-flops: the net that most registers of
    # their domain nearest the cluster have on their reset pins
    set cluster_resets {}
    foreach spot $placed domains $cluster_domains {
        lassign $spot x0 start box
        set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set resets {}
        foreach domain $domains {
            set pool [lmap reg $registers { expr {[lindex $reg 3] eq $domain ? $reg : [continue]} }]
            set near [lrange [lsort -real -index 4 [lmap reg $pool {
                list {*}$reg [expr {hypot([lindex $reg 1] - $cx, [lindex $reg 2] - $cy)}] }]] 0 $spare_neighbours-1]
            lappend resets [spare_common_net [lmap reg $near { [lindex $reg 0] findITerm $spare_reset_pin }]]
        }
        lappend cluster_resets $resets
    }

    # Cells, ties and clocks
    set index 0
    set total 0
    foreach spot $placed domains $cluster_domains resets $cluster_resets {
        lassign $spot x0 start box role
        set name [format c%02d $index]
        set insts {}
        foreach {kind master_name count} $spare_kinds {
            for {set n 0} {$n < $count} {incr n} {
                lappend insts [odb::dbInst_create $block [dict get $masters $kind] spare_${name}_${kind}_$n]
            }
        }
        set lows {}
        set highs {}
        set flop 0
        foreach inst $insts {
            set is_flop [expr {[$inst findITerm $spare_clock_pin] ne "NULL"}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq $spare_clock_pin} continue
                if {$is_flop && $pin eq $spare_scan_pin} continue
                if {$is_flop && $pin eq $spare_enable_pin} {
                    $iterm connect $enable_net
                } elseif {$is_flop && $pin eq $spare_reset_pin && [lindex $resets $flop] ne ""} {
                    $iterm connect [$block findNet [lindex $resets $flop]]
                } elseif {$pin in $spare_high_pins} {
                    lappend highs $iterm
                } else {
                    lappend lows $iterm
                }
            }
            if {$is_flop} { incr flop }
        }
        set ties {}
        foreach {kind master pins} [list lo $tie_lo $lows hi $tie_hi $highs] {
            set count [expr {int(ceil([llength $pins] / double($spare_tie_fanout)))}]
            for {set n 0} {$n < $count} {incr n} {
                set tie [odb::dbInst_create $block $master spare_${name}_tie${kind}_$n]
                set net [odb::dbNet_create $block spare_${name}_${kind}_$n]
                [$tie findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
                foreach iterm [lrange $pins [expr {$n * $spare_tie_fanout}] [expr {($n + 1) * $spare_tie_fanout - 1}]] {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
                lappend ties $tie
            }
        }

        # Widest first, each into the shortest row
        set all [lsort -integer -decreasing -command {apply {{a b} {
            expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
        }}} [concat $insts $ties]]
        set lengths [lrepeat $spare_rows 0]
        set members [lrepeat $spare_rows {}]
        foreach inst $all {
            set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
            lset lengths $shortest [expr {[lindex $lengths $shortest] + [[$inst getMaster] getWidth]}]
            lset members $shortest [concat [lindex $members $shortest] [list $inst]]
        }
        for {set r 0} {$r < $spare_rows} {incr r} {
            set row_y [lindex $row_keys [expr {$start + $r}]]
            set orient [lindex [dict get $rows $row_y] 0 2]
            set x [dbu [expr {$x0 + $site_w}]]
            foreach inst [lindex $members $r] {
                $inst setOrient $orient
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                set x [expr {$x + [[$inst getMaster] getWidth]}]
            }
        }

        set flop 0
        foreach inst $insts {
            set clock [$inst findITerm $spare_clock_pin]
            if {$clock eq "NULL"} {
                $inst setDoNotTouch 1
                continue
            }
            set port [$block findBTerm [lindex $domains $flop]]
            $clock connect [$port getNet]
            incr flop
        }
        foreach tie $ties { $tie setDoNotTouch 1 }
        incr total [llength $insts]
        puts $report [format "%-8s %9.1f %9.1f  %-18s %-14s %s" $name [expr {[lindex $box 0] + ([lindex $box 2] - [lindex $box 0]) / 2}] \
            [expr {([lindex $box 1] + [lindex $box 3]) / 2}] $role [join $domains " "] \
            [join [lmap reset $resets { expr {$reset eq "" ? "tied" : $reset} }] " "]]
        incr index
    }
    close $report
    connect_supplies
    puts "spares: $index clusters, $total cells"
}
