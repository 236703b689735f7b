# ============================================================================
# eco.tcl
# Memory clock lead and timing repair on extracted wires
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_route {slow fast}
set_layers
set_dont_use $dont_use
connect_supplies

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block  [ord::get_db_block]
set spef   $build/10_eco.spef
set report [open $build/reports/10_eco.txt w]

proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

proc slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc note_slacks {when} {
    lassign [slacks] setup hold
    note [format "%-10s setup %.3f ns, hold %.3f ns" $when $setup $hold]
}

proc reroute {} {
    global build min_route_layer max_route_layer fill_cells spef
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc $build/reports/10_eco.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    check_placement
    extract $spef
}


extract $spef
note_slacks routed

# ----------------------------------------------------------------------------
# Memory clock lead
# ----------------------------------------------------------------------------
# The branches were cut to length on estimated wires. A branch whose lead
# on extracted wires is off by more than memory_step loses or gains the
# stages that bring it nearest memory_lead. It keeps its first stage, at
# the port, and one beside the memory, and new stages stand beside the
# memory.
set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_memory_(\d+)_(\d+)_} [$inst getName] -> branch stage]} {
        dict set branches $branch $stage $inst
    }
}

set edits {}
dict for {branch stages} $branches {
    set chain [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
    set last  [lindex $chain end]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$last getName]/X]] -filter "direction == input"]
    set root  [[[lindex $chain 0] findITerm A] getNet]
    while {![llength [$root getBTerms]]} {
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { set root [[[$iterm getInst] findITerm A] getNet] }
        }
    }
    set clock [clock_of_port [[lindex [$root getBTerms] 0] getName]]
    set start [pin_latency [get_pins [[lindex $chain 0] getName]/A] slow]
    set end   [pin_latency [lindex $loads 0] slow]
    set stage [expr {($end - $start) / [llength $chain]}]
    set lead  [expr {[register_latency $clock slow] - $end}]
    set count [expr {int(round(($lead - $memory_lead) / $stage))}]
    if {abs($lead - $memory_lead) <= $memory_step} { set count 0 }
    set count [expr {max($count, 2 - [llength $chain])}]
    note [format "branch %s: %d stages of %.3f ns, lead %.3f ns, %+d stages" \
        $branch [llength $chain] $stage $lead $count]
    if {$count} { dict set edits $branch [list $count $chain $loads] }
}

if {[dict size $edits]} {
    remove_fillers
    global_route -start_incremental
    dict for {branch edit} $edits {
        lassign $edit count chain loads
        if {$count < 0} {
            remove_buffers [get_cells [lmap inst [lrange $chain end+[expr {$count + 1}] end] { $inst getName }]]
            continue
        }
        set pins {}
        foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
        set at [centre_of $pins]
        for {set added 0} {$added < $count} {incr added} {
            set stage [expr {[llength $chain] + $added}]
            insert_buffer -buffer_cell $memory_buffer -load_pins $loads \
                -buffer_name clk_memory_${branch}_${stage}_ -net_name clk_memory_${branch}_${stage}_ \
                -location $at
        }
    }
    reroute
    note_slacks "lead set"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [slacks] setup hold
    if {$setup >= 0 && $hold >= $eco_hold_margin - 0.005} break
    repair_routed
    note_slacks "round $round"
}

check_antennas -report_file $build/reports/10_eco.antenna.rpt
close $report
save_stage 10_eco
