# ============================================================================
# cts.tcl
# Clock tree, early memory clocks, setup and hold repair
# ============================================================================

source flow/common.tcl
load_stage 6_place {slow fast}
set_layers
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The memories' clock pins leave the tree and get a branch of their own
# after it, or the tree builder would balance them against the registers.
set branches {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        if {![llength [$net getBTerms]]} continue
        $iterm disconnect
        dict lappend branches [list [$inst getName] [$net getName]] $pin
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
build_clock_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory branches
# ----------------------------------------------------------------------------

# The first buffer of a branch stands at the clock port and drives the
# long wire, the others stand beside the memory, one at a time until the
# memory's clock arrives memory_lead ahead of the registers' mean at the
# slow corner. Every branch has at least one beside the memory, because
# the port's buffer alone left the memory's clock pins with 210 to 250 ps
# of slew.
set report [open $build/reports/memory_clocks.txt w]
set index 0
set built {}
dict for {key pins} $branches {
    lassign $key name net_name
    set inst   [$block findInst $name]
    set net    [$block findNet $net_name]
    set clock  [clock_of_port [[lindex [$net getBTerms] 0] getName]]
    set target [expr {[register_latency $clock slow] - $memory_lead}]
    set iterms [lmap pin $pins { $inst findITerm $pin }]
    foreach iterm $iterms { $iterm connect $net }
    set loads  [lmap pin $pins { get_pins $name/$pin }]

    set port [lindex [$net getBTerms] 0]
    set stages 0
    set at [centre_of [list $port]]
    while {1} {
        insert_buffer -buffer_cell $memory_buffer -load_pins $loads \
            -buffer_name clk_memory_${index}_${stages}_ -net_name clk_memory_${index}_${stages}_ \
            -location $at
        incr stages
        estimate_parasitics -placement
        set latency [pin_latency [lindex $loads 0] slow]
        if {$stages >= 2 && $latency >= $target - $memory_step / 2} break
        if {$stages >= $memory_stages} break
        set at [centre_of $iterms]
    }
    puts $report [format "%-48s %-6s %2d stages, %.3f ns against %.3f" \
        $name $clock $stages $latency $target]
    dict set built $index [list $name $clock $loads $iterms $stages]
    incr index
}

# ----------------------------------------------------------------------------
# Delayed register trees
# ----------------------------------------------------------------------------
# A clock whose register tree is shallower than two branch stages gets a
# chain of buffers at the root of that tree, one at a time until its latest
# memory leads the registers by memory_lead at the slow corner. Its other
# memories then get stages beside them as in the first pass.
if {![info exists root_delay_clocks]} { set root_delay_clocks {} }
foreach clock $root_delay_clocks {
    set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    set roots {}
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isInputSignal] || [string match clk_memory_* [[$iterm getInst] getName]]} continue
        lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set members [dict filter $built script {index record} { expr {[lindex $record 1] eq $clock} }]
    if {![llength $roots] || ![dict size $members]} {
        error "cts: $clock has no register tree or no memory branch to delay against"
    }

    set stages 0
    while {1} {
        set latest [tcl::mathfunc::max {*}[lmap record [dict values $members] {
            pin_latency [lindex $record 2 0] slow }]]
        set registers [register_latency $clock slow]
        if {$registers - $latest >= $memory_lead - $memory_step / 2} break
        if {$stages >= $memory_stages} break
        insert_buffer -buffer_cell $memory_buffer -load_pins $roots \
            -buffer_name clk_root_${clock}_${stages}_ -net_name clk_root_${clock}_${stages}_ \
            -location [centre_of [list $port]]
        incr stages
        estimate_parasitics -placement
    }
    puts $report [format "%-48s %-6s %2d stages, registers at %.3f ns" \
        "register tree" $clock $stages $registers]

    set target [expr {$registers - $memory_lead}]
    dict for {index record} $members {
        lassign $record name - loads iterms stages
        set latency [pin_latency [lindex $loads 0] slow]
        while {$latency < $target - $memory_step / 2 && $stages < $memory_stages} {
            insert_buffer -buffer_cell $memory_buffer -load_pins $loads \
                -buffer_name clk_memory_${index}_${stages}_ -net_name clk_memory_${index}_${stages}_ \
                -location [centre_of $iterms]
            incr stages
            estimate_parasitics -placement
            set latency [pin_latency [lindex $loads 0] slow]
        }
        puts $report [format "%-48s %-6s %2d stages, %.3f ns against %.3f" \
            $name $clock $stages $latency $target]
    }
}
close $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The port budgets follow the tree once the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 7_cts

estimate_parasitics -placement
set ::env(STAGE_NAME) 7_cts
source flow/report.tcl
report_clock_skew
