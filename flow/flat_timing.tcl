# ============================================================================
# flat_timing.tcl
# Top and partitions timed flat, one corner and mode
# ============================================================================

source flow/common.tcl

set corner     $::env(CORNER)
set mode       $::env(MODE)
set parasitics $::env(PARASITICS)
set out        $::env(REPORT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are linked from their own netlist, so their timing views
# must stay unread.
set partitions {}
read_corner $corner

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $level

set instances [lsort [lmap cell [get_cells * -filter "ref_name == mlse_branch"] { get_full_name $cell }]]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The port budgets of the constraints count from the registers' mean clock
# arrival, which needs the parasitics read first, and the constraints' port
# loads are only timed right once the parasitics are read again.
proc read_parasitics {} {
    global instances
    read_spef $::env(TOP_SPEF)
    foreach inst $instances { read_spef -path $inst $::env(PARTITION_SPEF) }
}

source flow/top_registers.tcl

read_parasitics

# A routed layout has its clock trees. The placed one is timed with ideal
# clocks.
if {$parasitics eq "extracted"} { set clock_tree_built 1 }
read_top_constraints constraints/$level.$mode.sdc
if {$parasitics eq "extracted"} { set_propagated_clock [all_clocks] }

read_parasitics

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
set report [open $out w]
set tag "corner=$corner mode=$mode parasitics=$parasitics"

proc record {kind args} {
    global report tag
    puts $report [join [list $kind $tag {*}$args] " "]
}

proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }

record session top=$level instances=[join $instances ,] cells=[llength [get_cells -hier *]]

set warnings [llength [regexp -all -inline -line {^\[?WARNING.*$} $sdc_messages]]
record constraints warnings=$warnings

# The register that each clock's port budgets count from, as applied.
# Before the clock trees they count from the ideal edge and name none.
set applied [file rootname $out].sdc
write_sdc $applied
set file [open $applied]
set lines [split [read $file] \n]
close $file

record_budgets $lines

# Drivers without parasitics only count where they lie on a timed path.
# Tie cells, unused memory outputs and unused ports have none. A name that
# cannot be found again counts as timed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set timed {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr bare
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins]} { lappend timed $name }
    foreach pin $pins {
        if {[get_property $pin slack_max] ne "INF"} { lappend timed $name }
    }
}
regexp {Found (\d+) partially unannotated} $annotation -> partial
record annotation unannotated=$bare timed_unannotated=[llength $timed] partial=$partial
foreach name [lrange $timed 0 9] { record unannotated pin=$name }

# ----------------------------------------------------------------------------
# Slack by capture clock
# ----------------------------------------------------------------------------
# Each endpoint counts once, at its worst path, as in the design's totals.
foreach check {setup hold} delay {max min} {
    set design_worst [format %.3f [worst_slack -$delay]]
    set clocked_worst {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set worst {}
        foreach end $ends {
            set pin [get_full_name [$end endpoint]]
            set slack [$end slack]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
        set slacks [dict values $worst]
        set wns none
        if {[llength $slacks]} { set wns [ns [tcl::mathfunc::min {*}$slacks]] }
        set tns 0.0
        set failing 0
        foreach slack $slacks {
            if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
        }
        record clock clock=$clock check=$check wns=$wns tns=[ns $tns] \
            endpoints=[llength $slacks] failing=$failing
        if {$wns ne "none"} { lappend clocked_worst $wns }
    }
    set worst_of_clocks none
    if {[llength $clocked_worst]} { set worst_of_clocks [format %.3f [tcl::mathfunc::min {*}$clocked_worst]] }
    record design check=$check wns=$design_worst tns=[format %.3f [total_negative_slack -$delay]] \
        clock_wns=$worst_of_clocks
}

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------
# Hierarchical pins are not points of a path, so the crossing is read off
# the owners of its leaf pins from the startpoint on, as in u_branch2>top.
proc path_units {end} {
    global instances
    set names [lmap pin [[$end path] pins] { get_full_name $pin }]
    if {[lindex $names 0] eq [get_full_name [$end endpoint]]} { set names [lreverse $names] }
    set names [lrange $names [lsearch -exact $names [get_full_name [$end startpoint]]] end]
    set units {}
    foreach name $names {
        set unit top
        foreach inst $instances {
            if {[string match $inst/* $name]} { set unit $inst }
        }
        if {[lindex $units end] ne $unit} { lappend units $unit }
    }
    join $units >
}

set file [open $out.paths w]
foreach check {setup hold} delay {max min} {
    puts $file "# ---- $check, $tag"
    foreach inst $instances {
        foreach direction {input output} {
            set pins {}
            foreach pin [get_pins $inst/* -filter "direction == $direction"] {
                if {[get_name $pin] ne "clk"} { lappend pins $pin }
            }
            set ends [find_timing_paths -path_delay $delay -through $pins \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                record crossing check=$check instance=$inst direction=$direction slack=none
                continue
            }
            set end [lindex $ends 0]
            record crossing check=$check instance=$inst direction=$direction \
                slack=[ns [$end slack]] units=[path_units $end] \
                start=[get_full_name [$end startpoint]] end=[get_full_name [$end endpoint]]
            with_output_to_variable text { sta::report_path_end $end }
            puts $file $text
        }
    }
}
close $file

# ----------------------------------------------------------------------------
# Paths from and to the ports
# ----------------------------------------------------------------------------
# Each row takes the clock of the block's own register: the capture clock
# of paths from the inputs, the launch clock of paths to the outputs.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

foreach check {setup hold} delay {max min} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach direction {input output} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -path_delay $delay -from $inputs -to [get_clocks $clock] \
                    -group_path_count 1 -sort_by_slack]
            } else {
                set ends [find_timing_paths -path_delay $delay -from [get_clocks $clock] -to $outputs \
                    -group_path_count 1 -sort_by_slack]
            }
            if {![llength $ends]} {
                record port check=$check clock=$clock direction=$direction slack=none
                continue
            }
            set end [lindex $ends 0]
            record port check=$check clock=$clock direction=$direction slack=[ns [$end slack]] \
                start=[get_full_name [$end startpoint]] end=[get_full_name [$end endpoint]]
        }
    }
}

record end
close $report
