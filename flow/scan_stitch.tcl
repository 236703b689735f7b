# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock per chain
# ============================================================================

source flow/common.tcl
source flow/spare_cells.tcl
load_stage 4_gplace

set block [ord::get_db_block]

# Spare clusters go in first, fixed, so that the placer spreads the logic
# around them, and their flip-flops join the chains of their clocks.
insert_spare_cells $build/reports/spare_cells.txt

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
    return 0
}

# Removes the logic that only drove a net, such as the tie cells that held
# the scan outputs before stitching.
proc sweep {net} {
    if {[$net isSpecial] || [has_loads $net]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isOutputSignal] && [has_loads $other]} { set used 1 }
            if {[$iterm isInputSignal]} { lappend inputs $other }
        }
        if {$used} continue
        odb::dbInst_destroy $inst
        foreach other $inputs { sweep $other }
    }
}

# Location along a serpentine of rows chain_row high
proc serpentine_key {inst} {
    global chain_row
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $chain_row)}]
    if {$row % 2} { set x [expr {-$x}] }
    format "%06d %012d" $row [expr {$x + 100000000000}]
}

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------
set flops [scan_flops]
set is_flop {}
foreach inst $flops { dict set is_flop $inst 1 }

set chained {}
set chains  {}
dict for {clock ports} $scan_chains {
    set members {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $is_flop $inst] && ![dict exists $chained $inst]} {
            lappend members $inst
            dict set chained $inst 1
        }
    }
    set keyed [lmap inst $members { list [serpentine_key $inst] $inst }]
    set ordered [lmap pair [lsort -index 0 $keyed] { lindex $pair 1 }]

    set count [llength $ports]
    set total [llength $ordered]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($total * ($index + 1)) / $count}]
        set chain [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        # A chain must not end on the first stage of a synchronizer. That
        # stage may go metastable on capture, and at a chain's end nothing
        # stands between it and the scan output. Names keep the netlist's
        # escaped brackets, so they are matched without the escapes.
        set last [expr {[llength $chain] - 1}]
        for {set turn 0} {$turn < $last} {incr turn} {
            if {![string match $sync_first_stage [string map {\\ {}} [[lindex $chain end] getName]]]} break
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        }
        if {[string match $sync_first_stage [string map {\\ {}} [[lindex $chain end] getName]]]} {
            error "scan: chain [lindex $ports $index] holds only synchronizer first stages"
        }
        if {[llength $chain] > $chain_max} {
            error "scan: chain [lindex $ports $index] of $clock holds [llength $chain] flip-flops, more than $chain_max"
        }
        lappend chains [list [lindex $ports $index] $clock $chain]
    }
}

set left [expr {[llength $flops] - [dict size $chained]}]
if {$left} { error "scan: $left flip-flops have no clock of the scan chains" }

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $build/reports/scan_chains.txt w]
foreach entry $chains {
    lassign $entry port clock chain
    set previous [port_net scan_in\[$port\]]
    foreach inst $chain {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getId]_q"]
            $output connect $previous
        }
    }
    set out [$block findBTerm scan_out\[$port\]]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} { sweep $old }
    $out connect $previous

    puts $report "chain $port $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    puts [format "scan: chain %2d on %-6s %4d flip-flops" $port $clock [llength $chain]]
}
close $report

set cells_legal 0
source flow/checks.tcl

save_stage 5_stitch 1
write_verilog $build/5_stitch.v
