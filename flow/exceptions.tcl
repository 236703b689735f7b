# ============================================================================
# exceptions.tcl
# Endpoints that each timing exception covers, one mode
# ============================================================================

source flow/common.tcl

set mode  $::env(MODE)
set sdc   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
set spef  $::env(SPEF)
set table $::env(TABLE)

foreach file [list $build/final/final.odb $sdc $spef] {
    if {![file exists $file]} { error "missing $file" }
}

# ----------------------------------------------------------------------------
# Exceptions as the constraints give them
# ----------------------------------------------------------------------------
# Each exception is recorded with its SDC line and its evaluated arguments,
# and held back, so that its paths are found as if it were not there. The
# constraints are sourced, because read_sdc keeps no line numbers.
set exceptions {}

proc sdc_line {} {
    for {set depth [info frame]} {$depth > 0} {incr depth -1} {
        set frame [info frame $depth]
        if {[dict exists $frame file] && [file tail [dict get $frame file]] eq [file tail $::sdc]} {
            return [dict get $frame line]
        }
    }
    error "exception outside $::sdc"
}

foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename ::sta::$command ::sta::held_$command
    if {[info commands ::$command] ne ""} { rename ::$command {} }
    proc ::sta::$command {args} [format {
        lappend ::exceptions [list [::sdc_line] %s $args]
    } $command]
    interp alias {} ::$command {} ::sta::$command
}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
read_db $build/final/final.odb
read_corner slow
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set kinds {reset D scan gate_enable memory partition port diode stopped other}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match RM_IHPSG13_* $master]} { return memory }
    if {[get_property $inst is_macro]} { return partition }
    if {[string match *lgcp* $master]} { return gate_enable }
    if {$master eq $::diode_cell} { return diode }
    switch -- $name {
        RESET_B - SET_B { return reset }
        D               { return D }
        SCD - SCE       { return scan }
    }
    if {![$pin is_load]} { return other }
    return stopped
}

proc pin_module {pin} {
    if {[$pin is_top_level_port]} { return (port) }
    set inst [get_full_name [$pin instance]]
    if {[string match *.* $inst]} { return [lindex [split $inst .] 0] }
    if {[get_property [$pin instance] is_macro]} { return $inst }
    return (top)
}

proc arguments {command words} {
    set checks {}
    set points {}
    set text {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -setup { lappend checks max }
            -hold  { lappend checks min }
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to -
            -rise_through - -fall_through {
                set objects [lindex $words [incr index]]
                lappend points $word $objects
                set names [lsort -unique [lmap object $objects { get_full_name $object }]]
                if {[llength $names] > 3} { set names [concat [lrange $names 0 1] "(+[expr {[llength $names] - 2}])"] }
                lappend text "$word [join $names ,]"
            }
            -ignore_clock_latency - -start - -end - -rise - -fall {}
            -comment { incr index }
            default {
                if {![string is double -strict $word]} { error "unparsed argument $word of $command" }
            }
        }
    }
    if {![llength $checks]} {
        set checks [expr {$command eq "set_false_path" ? {max min} : {max}}]
    }
    if {![llength $points]} { error "$command without -from, -to or -through" }
    list $checks $points [join $text " "]
}

set rows {}
set listing {}
set empty {}
foreach exception $exceptions {
    lassign $exception line command words
    lassign [arguments $command $words] checks points text

    set found {}
    foreach check $checks {
        set ends [find_timing_paths -path_delay $check {*}$points \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            set pin [[$end path] pin]
            dict set found [get_full_name $pin] $pin
        }
    }

    # Case analysis can stop a path short of any check, as at the test-mode
    # bypass of a reset synchronizer. Such a pin ends the exception's paths
    # too, but only a path delay shows it, so one is set for the search.
    if {[lsort -unique [dict keys $points]] eq "-from"} {
        ::sta::held_set_max_delay 1000 {*}$points
        set ends [find_timing_paths -path_delay max {*}$points \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            set pin [[$end path] pin]
            if {[pin_kind $pin] in {stopped diode}} { dict set found [get_full_name $pin] $pin }
        }
        unset_path_exceptions {*}$points
    }

    set counts [dict create]
    foreach kind $kinds { dict set counts $kind 0 }
    set modules [dict create]
    dict for {name pin} $found {
        set kind [pin_kind $pin]
        set module [pin_module $pin]
        dict incr counts $kind
        dict incr modules $module
        lappend listing [list $line $kind $module $name]
    }
    lappend rows [list $line $command [join $checks /] [dict size $found] $counts $modules $text]
    if {![dict size $found]} { lappend empty "$sdc:$line $command" }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
file mkdir [file dirname $table]
set file [open $table w]
puts $file "# Generated by flow/exceptions.tcl from $sdc on $build/final/final.odb, slow corner"
puts $file [format "%-5s %-15s %-7s %9s %s" line command check endpoints [join [lmap kind $kinds { format %12s $kind }] ""]]
set total 0
foreach row $rows {
    lassign $row line command checks count counts
    incr total $count
    puts $file [format "%-5s %-15s %-7s %9d %s" $line $command $checks $count \
        [join [lmap kind $kinds { format %12d [dict get $counts $kind] }] ""]]
}
if {![llength $rows]} { puts $file "none" }
puts $file [format "%-29s %9d" total $total]

puts $file "\n# Arguments"
foreach row $rows {
    lassign $row line command checks count counts modules text
    puts $file [format "%-5s %s" $line $text]
}

puts $file "\n# Modules"
foreach row $rows {
    lassign $row line command checks count counts modules
    set parts [lmap {module number} [lsort -stride 2 -index 1 -integer -decreasing $modules] { string cat $module=$number }]
    puts $file [format "%-5s %s" $line [join $parts " "]]
}
close $file

set file [open $table.ends w]
foreach entry $listing { puts $file [join $entry \t] }
close $file

puts "exceptions: [llength $rows] in $sdc, $total excepted endpoints"
if {[llength $empty]} {
    puts "FAIL exceptions that cover no endpoint: [join $empty {, }]"
    exit 1
}
