# ============================================================================
# views_top.tcl
# Top through its partitions' views, or flat
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set model  $::env(MODEL)
set spef   $::env(SPEF)
set out    $::env(REPORT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions' views are named here, so that an older view can be timed
# in place of the build's own. Flat, each partition is linked from its
# netlist and takes its own SPEF.
set blocks $partitions
set partitions {}
read_corner $corner

if {$model eq "top"} {
    foreach view $::env(VIEWS) { read_liberty $view }
    read_db $build/final/final.odb
    set source "spef=$spef views=[join $::env(VIEWS) ,]"
} elseif {$model eq "flat"} {
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $level
    set source "spef=$spef partition_spef=$::env(PARTITION_SPEF)"
} else {
    error "views_top: model '$model' is neither top nor flat"
}

set instances {}
foreach block $blocks {
    lappend instances {*}[lmap cell [get_cells * -filter "ref_name == $block"] { get_full_name $cell }]
}
set instances [lsort $instances]

# The port budgets count from the registers' mean arrival, which needs the
# parasitics first, and the constraints' port loads are only timed right
# once the parasitics are read again.
proc read_parasitics {} {
    global model spef instances
    read_spef $spef
    if {$model eq "flat"} {
        foreach inst $instances { read_spef -path $inst $::env(PARTITION_SPEF) }
    }
}

source flow/top_registers.tcl

read_parasitics
set ::clock_tree_built 1
if {$model eq "flat"} {
    read_top_constraints constraints/$level.func.sdc
} else {
    read_constraints constraints/$level.func.sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
set report [open $out w]
set tag "level=$level model=$model corner=$corner"

proc record {kind args} {
    global report tag
    puts $report [join [list $kind $tag {*}$args] " "]
}

proc worst {ends} {
    if {![llength $ends]} { return none }
    format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

record session {*}$source instances=[join $instances ,]

# The comparison holds both models to the same constraints as applied, by
# the digest of what write_sdc gives without its comments and by the
# register that each clock's port budgets count from.
set applied [file rootname $out].sdc
write_sdc $applied
set file [open $applied]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)}]
close $file
record constraints sdc=$applied lines=[llength $lines] digest=[format %08x [zlib crc32 [join $lines \n]]]

record_budgets $lines

# Drivers without parasitics only count where they lie on a timed path.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set timed 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    foreach pin $pins {
        if {[get_property $pin slack_max] ne "INF"} { incr timed }
    }
}
regexp {Found (\d+) partially unannotated} $annotation -> partial
record annotation timed_unannotated=$timed partial=$partial

# ----------------------------------------------------------------------------
# Slack by clock and across the partitions
# ----------------------------------------------------------------------------
# Crossings are taken between registers alone. The whole-clock rows also
# take the paths inside the partitions, which only the flat session sees.
set launch  [all_registers -clock_pins]
set capture [all_registers -data_pins]

foreach check {setup hold} delay {max min} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
            -group_path_count 1 -sort_by_slack]
        record clock clock=$clock check=$check wns=[worst $ends]
    }
    foreach inst $instances {
        set inputs  [get_pins $inst/* -filter "direction == input"]
        set outputs [get_pins $inst/* -filter "direction == output"]
        if {$model eq "top"} {
            set into [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack \
                -from $launch -to $inputs]
            set out_of [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack \
                -through $outputs -to $capture]
        } else {
            set into [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack \
                -from $launch -through $inputs -to $capture]
            set out_of [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack \
                -from $launch -through $outputs -to $capture]
        }
        record crossing check=$check instance=$inst direction=input slack=[worst $into]
        record crossing check=$check instance=$inst direction=output slack=[worst $out_of]
    }
}

record end
close $report
