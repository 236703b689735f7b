# ============================================================================
# clock_slew.tcl
# Slew at every clock tree pin, one corner and mode
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set spef   $::env(SPEF)
set out    $::env(REPORT)
set sdc    constraints/$level.$mode.sdc

foreach file [list $build/final/final.odb $spef $sdc] {
    if {![file exists $file]} { error "clock slew: $file is missing" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_db $build/final/final.odb
read_corner $corner
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

set extraction other
if {[string match */signoff/* $spef]} { set extraction signoff }
if {[file normalize $spef] eq [file normalize $build/final/final.spef]} { set extraction router }

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The clock-path limit of each clock is read back from the constraints as
# the timer holds them, so that a limit lost in the SDC shows as missing.
set written $out.sdc
write_sdc -no_timestamp -digits 4 $written
set file [open $written]
set text [read $file]
close $file
file delete $written

set limits [dict create]
foreach line [split $text \n] {
    if {![string match set_max_transition* $line] || [string match *-data_path* $line]} continue
    if {![regexp {([0-9.]+)\s+\[get_clocks \{?([^\}\]]+)\}?\]} $line -> value names]} continue
    foreach clock $names {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    }
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

# Pins from a clock port through buffers, inverters, clock gates and other
# combinational cells, as {kind pin} pairs. The walk stops at register
# clock pins, memories and partitions. A clock that reaches any other pin
# of a sequential cell stops the report.
proc clock_network {port} {
    global partitions diode_cell
    set found [list [list port [get_ports $port]]]
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $diode_cell} continue
            set pin  [sta_pin $iterm]
            set cell [get_lib_cells -quiet */$master]

            if {[[$inst getMaster] isBlock]} {
                lappend found [list [expr {$master in $partitions ? "partition" : "memory"}] $pin]
                continue
            }
            if {$cell eq ""} { error "clock slew: no timing view of $master [$inst getName]" }
            if {[get_property $cell is_clock_gate]} {
                set kind gate
            } elseif {[get_property $pin is_register_clock]} {
                lappend found [list register $pin]
                continue
            } elseif {[get_property $cell is_sequential]} {
                error "clock slew: clock net [$net getName] reaches [get_full_name $pin], not a clock pin"
            } elseif {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            } else {
                set kind logic
            }
            lappend found [list ${kind}_in $pin]
            foreach output [output_pins $inst] {
                lappend found [list ${kind}_out [sta_pin $output]]
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} { error "clock slew: $level has no clock in $sdc" }

foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} { error "clock slew: $clock has [llength $sources] sources" }
    dict set networks $clock [clock_network [get_full_name [lindex $sources 0]]]
}

# Drivers on a clock network without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [lmap line [split $annotation \n] { string trim $line }]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $out.tmp w]
set tag "level=$level corner=$corner mode=$mode"

proc record {kind args} {
    global report tag
    puts $report [join [list $kind $tag {*}$args] " "]
}

proc ns {value} { format %.3f $value }

record session extraction=$extraction parasitics=$spef database=$build/final/final.odb constraints=$sdc

foreach clock $clocks {
    if {[dict exists $limits $clock]} {
        record limit clock=$clock value=[ns [dict get $limits $clock]]
    } else {
        record limit clock=$clock value=none
    }
}

set count 0
foreach clock $clocks {
    set pins  [dict create]
    set worst [dict create]
    foreach item [dict get $networks $clock] {
        lassign $item kind pin
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { error "clock slew: no slew at $name" }
        record pin clock=$clock kind=$kind slew=[ns $slew] pin=$name
        incr count
        if {($kind eq "port" || [string match *_out $kind]) && $name in $bare} {
            record unannotated clock=$clock pin=$name
        }
        dict incr pins $kind
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $name]
        }
    }
    foreach kind [lsort [dict keys $worst]] {
        lassign [dict get $worst $kind] slew name
        record worst clock=$clock kind=$kind pins=[dict get $pins $kind] slew=[ns $slew] pin=$name
    }
}

# The timer's own check of every limit, data pins included
with_output_to_variable violations { report_check_types -max_slew -violators -digits 3 }
foreach line [split $violations \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
        record timer pin=$name limit=$limit slew=$slew
    }
}

record end pins=$count
close $report
file rename -force $out.tmp $out
