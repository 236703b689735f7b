# ============================================================================
# report.tcl
# Timing of a placed level, by unit
# ============================================================================

set stage_name $::env(STAGE_NAME)
set out $build/reports/${stage_name}

proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# Unit of a pin: the first level of its instance's name, or the level itself
proc unit_of {pin} {
    global level
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return ports }
    set cell [lindex [split $name /] 0]
    if {[string first . $cell] < 0} { return $level }
    lindex [split $cell .] 0
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
with_output_to_variable summary {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $clock]
        if {[llength $ends]} {
            puts "$name: setup [ns [[lindex $ends 0] slack]] at [get_full_name [[lindex $ends 0] endpoint]]"
        }
    }
}
set file [open $out.summary.rpt w]
puts $file $summary
close $file
puts $summary

# ----------------------------------------------------------------------------
# Worst paths by unit
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -endpoint_path_count 1 \
    -group_path_count 1000000 -sort_by_slack]
set worst {}
foreach end $ends {
    set unit [unit_of [$end endpoint]]
    if {![dict exists $worst $unit]} { dict set worst $unit {} }
    if {[llength [dict get $worst $unit]] < 3} { dict lappend worst $unit $end }
}

set file [open $out.units.rpt w]
puts $file [format "%-16s %8s %5s  %s" unit slack cells "start -> end"]
foreach unit [lsort [dict keys $worst]] {
    foreach end [dict get $worst $unit] {
        set start [get_full_name [$end startpoint]]
        set stop  [get_full_name [$end endpoint]]
        set cells {}
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            if {[string first / $name] >= 0} { dict set cells [file dirname $name] 1 }
        }
        foreach name [list $start $stop] {
            if {[string first / $name] >= 0} { dict unset cells [file dirname $name] }
        }
        puts $file [format "%-16s %8s %5d  %s -> %s" $unit [ns [$end slack]] \
            [dict size $cells] $start $stop]
    }
}
close $file

set file [open $out.paths.rpt w]
foreach unit [lsort [dict keys $worst]] {
    puts $file "# ---- $unit"
    with_output_to_variable text { sta::report_path_end [lindex [dict get $worst $unit] 0] }
    puts $file $text
}
close $file

report_checks -path_delay min -group_path_count 5 -format end > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
report_design_area
