# ============================================================================
# views_compare.tcl
# Port figures of a routed level or of its timing view
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set model  $::env(MODEL)
set out    $::env(REPORT)
set views  $build/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The level is timed from its routed database and a SPEF, the view as the
# one cell of a wrapper whose ports meet its pins with no wire.
if {$model eq "level"} {
    set source $::env(SPEF)
    set ::clock_tree_built 1
    read_db $build/final/final.odb
    read_corner $corner
    read_sdc $views/views.sdc
    set_propagated_clock [all_clocks]
    read_spef $source
} elseif {$model eq "view"} {
    set source $::env(VIEW)
    read_liberty $source
    set library [get_name [lindex [get_libs *] end]]

    set buses {}
    foreach pin [get_lib_pins $library/$level/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range ""
        if {[llength $bits]} {
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set file [open $out.v w]
    puts $file "module ${level}_view ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $level u_view (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file

    read_verilog $out.v
    link_design ${level}_view
    read_sdc $views/views.sdc
    set_propagated_clock [all_clocks]
} else {
    error "views_compare: model '$model' is neither level nor view"
}

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
set report [open $out w]
set tag "level=$level model=$model corner=$corner"

proc record {kind args} {
    global report tag
    puts $report [join [list $kind $tag {*}$args] " "]
}

# Drivers without parasitics only count where they lie on a timed path.
if {$model eq "level"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set timed 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        foreach pin [get_pins -quiet $name] {
            if {[get_property $pin slack_max] ne "INF"} { incr timed }
        }
    }
    regexp {Found (\d+) partially unannotated} $annotation -> partial
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# Every port starts or ends at the clock's edge with no budget, and the
# uncertainty is left to the level above, as in the view. A figure is then
# the period less the slack of the port's worst path.
set clock [all_clocks]
if {[llength $clock] != 1} {
    error "views_compare: $level has [llength $clock] clocks, where one is handled"
}
set period [get_property $clock period]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_clock_uncertainty -setup 0.0 $clock
set_input_delay  0.0 -clock $clock $inputs
set_output_delay 0.0 -clock $clock $outputs

proc figure {ends} {
    global period
    if {![llength $ends]} { return none }
    format %.4f [expr {$period - [sta::time_sta_ui [[lindex $ends 0] slack]]}]
}

record session source=$source clock=[get_name $clock] period=[format %.3f $period]
if {$model eq "level"} { record annotation timed_unannotated=$timed partial=$partial }

foreach port $inputs {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    record input port=[get_full_name $port] setup=[figure $ends]
}
foreach port $outputs {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    record output port=[get_full_name $port] delay=[figure $ends]
}

record end
close $report
