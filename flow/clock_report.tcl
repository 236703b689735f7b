# ============================================================================
# clock_report.tcl
# Clock trees of a routed level, one corner
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set spef   $::env(SPEF)
set out    $::env(REPORT)

foreach file [list $build/final/final.odb $spef constraints/$level.func.sdc] {
    if {![file exists $file]} { error "clock report: $file is missing" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_db $build/final/final.odb
read_corner $corner
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
proc ns {value} { format %.3f $value }

# Mean of the early and late arrival of the clock's rising edge at a pin
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock report: no rising $clock edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc lib_cell {inst} {
    get_lib_cells -quiet */[[$inst getMaster] getName]
}

# Clock pins reached from a port through buffers, inverters and clock gates,
# sorted by kind: register, gate, memory, partition, buffer. Antenna diodes
# are passed over. Any other cell on a clock net stops the report, since its
# pins would go unmeasured. The cells passed on the way to each pin, in
# order from the port, are kept in ways.
proc clock_network {port} {
    global partitions ways gates
    set network [dict create register {} gate {} memory {} partition {} buffer {}]
    set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] {}]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net way
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set cell   [lib_cell $inst]
            if {$master eq $::diode_cell} continue
            if {[[$inst getMaster] isBlock]} {
                set kind [expr {$master in $partitions ? "partition" : "memory"}]
            } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
                set kind register
            } elseif {$cell ne "" && [get_property $cell is_clock_gate]} {
                set kind gate
            } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                set kind buffer
            } else {
                error "clock report: $master [$inst getName] on clock net [$net getName]"
            }
            set pin [sta_pin $iterm]
            dict lappend network $kind $pin
            dict set ways [get_full_name $pin] $way
            if {$kind eq "gate"} { dict set gates [$inst getName] 1 }
            if {$kind in {gate buffer}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [concat $way [list [$inst getName]]]]
                    }
                }
            }
        }
    }
    return $network
}

# Hold buffers of the router's repair, named hold*, that lie on the chains
# of single-input cells ahead of the given pins
proc hold_buffers {pins} {
    set found {}
    foreach pin $pins {
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set inputs [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            if {[llength $inputs] != 1} break
            if {[string match hold* [$inst getName]]} { dict set found [$inst getName] 1 }
            set net [[lindex $inputs 0] getNet]
        }
    }
    dict keys $found
}

# Worst setup and hold slack over the timed inputs of a memory's port
proc port_slacks {inst letter} {
    set setup {}
    set hold {}
    set timed {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![string match ${letter}_* $name] || $name eq "${letter}_CLK"} continue
        set pin [sta_pin $iterm]
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {![string is double -strict $max] || ![string is double -strict $min]} continue
        if {abs($max) > 1e6 || abs($min) > 1e6} continue
        lappend setup $max
        lappend hold $min
        lappend timed $pin
    }
    if {![llength $timed]} { error "clock report: no timed input on port $letter of [$inst getName]" }
    list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] [hold_buffers $timed]
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} { error "clock report: $level has no clock" }
set ways  [dict create]
set gates [dict create]

foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} { error "clock report: $clock has [llength $sources] sources" }
    set port [get_full_name [lindex $sources 0]]
    dict set ports $clock $port
    dict set networks $clock [clock_network $port]

    set registers [dict get $networks $clock register]
    if {![llength $registers]} { error "clock report: $clock reaches no register" }
    set expected 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { incr expected }
    }
    if {$expected != [llength $registers]} {
        error "clock report: $clock reaches [llength $registers] registers, the timer finds $expected"
    }
}

# Every net of a clock network must carry parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [lmap line [split $annotation \n] { string trim $line }]
foreach clock $clocks {
    set drivers [list [dict get $ports $clock]]
    foreach pin [concat [dict get $networks $clock buffer] [dict get $networks $clock gate]] {
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            lappend drivers [get_full_name $output]
        }
    }
    foreach driver $drivers {
        if {$driver in $bare} { error "clock report: no parasitics on the net of $driver" }
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set report [open $out.tmp w]
puts $report "# Clock trees of $level, $corner corner"
puts $report "# Generated by flow/clock_report.tcl from $build/final/final.odb"
if {[string match */signoff/* $spef]} {
    puts $report "# Parasitics: $spef, from the sign-off extraction"
} else {
    puts $report "# Parasitics: $spef, from the router's extraction"
}
puts $report "# Arrival: mean of the early and late arrival of the rising edge, ns"
puts $report ""

puts $report "Registers"
puts $report [format "%-8s %-8s %6s %7s %7s %7s %7s" clock port sinks min mean max skew]
foreach clock $clocks {
    set arrivals {}
    foreach pin [dict get $networks $clock register] {
        set at [arrival $pin $clock]
        dict set insertion [get_full_name $pin] $at
        lappend arrivals $at
    }
    set min  [tcl::mathfunc::min {*}$arrivals]
    set max  [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $clock $mean
    puts $report [format "%-8s %-8s %6d %7s %7s %7s %7s" $clock [dict get $ports $clock] \
        [llength $arrivals] [ns $min] [ns $mean] [ns $max] [ns [expr {$max - $min}]]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The lead is the clock's mean register arrival less the memory's pin
# arrival. Slack and hold buffers cover the inputs of the same port.
puts $report "Memories"
puts $report [format "%-44s %-6s %-7s %8s %7s %7s %7s %5s" \
    memory pin clock latency lead setup hold holds]
set memories 0
set holders {}
foreach clock $clocks {
    foreach pin [lsort -command {apply {{a b} {
        string compare [get_full_name $a] [get_full_name $b]
    }}} [dict get $networks $clock memory]] {
        set inst    [$block findInst [get_full_name [$pin instance]]]
        set name    [get_name $pin]
        set latency [arrival $pin $clock]
        lassign [port_slacks $inst [string index $name 0]] setup hold holds
        puts $report [format "%-44s %-6s %-7s %8s %7s %7s %7s %5d" \
            [$inst getName] $name $clock [ns $latency] \
            [ns [expr {[dict get $means $clock] - $latency}]] [ns $setup] [ns $hold] [llength $holds]]
        foreach holder $holds { dict set holders $clock $holder 1 }
        incr memories
    }
}
if {!$memories} { puts $report "none" }
foreach clock [dict keys $holders] {
    puts $report "$clock: [dict size [dict get $holders $clock]] hold buffers ahead of its memories, each counted once"
}
puts $report ""

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's registers sit its own insertion delay behind its clock pin,
# as the partition's report at the same corner gives it. Only its Registers
# section is read, because the later tables also hold a line per clock.
proc partition_registers {file port} {
    if {![file exists $file]} { error "clock report: partition report $file is missing" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {(?:^|\n)Registers\n(.*?)(?:\n\n|$)} $text -> section]} {
        error "clock report: no Registers section in $file"
    }
    if {![regexp -line "^\\S+\\s+$port\\s+\\d+\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+\\S+$" $section -> min mean max]} {
        error "clock report: no register line for port $port in $file"
    }
    list $min $mean $max
}

if {[llength $partitions]} {
    puts $report "Partitions"
    puts $report [format "%-20s %-7s %8s %7s %7s %7s" pin clock arrival min mean max]
    foreach clock $clocks {
        set pins [dict get $networks $clock partition]
        if {![llength $pins]} continue
        set arrivals {}
        set inner_min {}
        set inner_mean {}
        set inner_max {}
        foreach pin $pins {
            lassign [partition_registers $::env(PARTITION_REPORT) [get_name $pin]] min mean max
            set at [arrival $pin $clock]
            lappend arrivals $at
            lappend inner_min [expr {$at + $min}]
            lappend inner_mean [expr {$at + $mean}]
            lappend inner_max [expr {$at + $max}]
            puts $report [format "%-20s %-7s %8s %7s %7s %7s" [get_full_name $pin] $clock [ns $at] \
                [ns [expr {$at + $min}]] [ns [expr {$at + $mean}]] [ns [expr {$at + $max}]]]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set low  [tcl::mathfunc::min {*}$inner_min]
        set high [tcl::mathfunc::max {*}$inner_max]
        set mean [expr {[tcl::mathop::+ {*}$inner_mean] / [llength $inner_mean]}]
        puts $report "$clock: pin spread [ns $spread], partition registers [ns $low] to [ns $high],\
mean [ns $mean] against [ns [dict get $means $clock]] at the top's own registers"
    }
    if {![info exists spread]} { error "clock report: no clock reaches a partition" }
    puts $report ""
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
puts $report "Clock pin slew, worst, ns"
puts $report "# The constraints limit the slew at every clock-path pin to 0.250 ns, which make clock-slew measures at every corner and mode."
set kinds {register gate memory partition buffer}
puts $report [format "%-8s %8s %8s %8s %9s %8s  %s" clock {*}$kinds worst]
foreach clock $clocks {
    set row {}
    set worst 0
    set worst_pin {}
    foreach kind $kinds {
        set slews {}
        foreach pin [dict get $networks $clock $kind] {
            set slew [get_property $pin slew_max]
            lappend slews $slew
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {[llength $slews]} {
            lappend row [ns [tcl::mathfunc::max {*}$slews]]
        } else {
            lappend row -
        }
    }
    puts $report [format "%-8s %8s %8s %8s %9s %8s  %s" $clock {*}$row $worst_pin]
}
puts $report ""

# ----------------------------------------------------------------------------
# First clock buffers
# ----------------------------------------------------------------------------
# Each clock port must drive exactly one cell, its first clock buffer.
puts $report "First clock buffers"
puts $report [format "%-8s %-8s %-16s %-14s %8s %8s %8s" port clock buffer cell arrival slew_in slew_out]
foreach clock $clocks {
    set port  [dict get $ports $clock]
    set loads [net_loads [[$block findBTerm $port] getNet]]
    if {[llength $loads] != 1 || ![string match clk_port_* [[[lindex $loads 0] getInst] getName]]} {
        error "clock report: port $port drives [llength $loads] cells, not one first clock buffer"
    }
    set inst [[lindex $loads 0] getInst]
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/X]
    set slews  [list [get_property $input slew_max] [get_property $output slew_max]]
    foreach slew $slews {
        if {![string is double -strict $slew]} { error "clock report: no slew at [$inst getName]" }
    }
    puts $report [format "%-8s %-8s %-16s %-14s %8s %8s %8s" $port $clock [$inst getName] \
        [[$inst getMaster] getName] [ns [arrival $output $clock]] [ns [lindex $slews 0]] [ns [lindex $slews 1]]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Memory branches
# ----------------------------------------------------------------------------
# Cells between the port and a pin by kind: first clock buffer, root delay,
# memory branch, clock gate, other tree cells
proc stages_of {way} {
    set counts [dict create first 0 root 0 branch 0 gate 0 tree 0]
    foreach name $way {
        if {[string match clk_port_* $name]} {
            dict incr counts first
        } elseif {[string match clk_root_* $name]} {
            dict incr counts root
        } elseif {[string match clk_memory_* $name]} {
            dict incr counts branch
        } elseif {[dict exists $::gates $name]} {
            dict incr counts gate
        } else {
            dict incr counts tree
        }
    }
    return $counts
}

puts $report "Memory branches"
puts $report "# Stages from the port: all cells, first clock buffer, root delay, clk_memory branch, other tree cells"
puts $report "# Lead against the clock's mean register arrival, aim from the flow settings (lead_of)"
puts $report [format "%-44s %-6s %-7s %6s %6s %5s %4s %6s %5s %9s %7s %7s" \
    memory pin clock branch stages first root chain other insertion lead aim]
set rows 0
foreach clock $clocks {
    foreach pin [lsort -command {apply {{a b} {
        string compare [get_full_name $a] [get_full_name $b]
    }}} [dict get $networks $clock memory]] {
        set way    [dict get $ways [get_full_name $pin]]
        set counts [stages_of $way]
        set ids    [lsort -unique [lmap name $way {
            if {![regexp {^clk_memory_(\d+)_\d+_} $name -> id]} continue
            set id
        }]]
        set branch [expr {[llength $ids] ? [join $ids ,] : "-"}]
        set at     [arrival $pin $clock]
        puts $report [format "%-44s %-6s %-7s %6s %6d %5d %4d %6d %5d %9s %7s %7s" \
            [[$block findInst [get_full_name [$pin instance]]] getName] [get_name $pin] $clock \
            $branch [llength $way] \
            [dict get $counts first] [dict get $counts root] [dict get $counts branch] \
            [expr {[dict get $counts gate] + [dict get $counts tree]}] \
            [ns $at] [ns [expr {[dict get $means $clock] - $at}]] [ns [lead_of $clock]]]
        incr rows
    }
}
if {!$rows} { puts $report "none" }
puts $report ""

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# Registers are grouped by the nearest clock gate ahead of them, and at the
# top the partitions' clock pins form a group of their own. Stages count
# every cell from the port, gates included.
set width 44
foreach gate [dict keys $gates] { set width [expr {max($width, [string length $gate])}] }
set line "%-8s %-${width}s %6s %7s %7s %7s %7s"
puts $report "Register groups"
puts $report [format $line clock group sinks min mean max stages]
set delayed {}
foreach clock $clocks {
    set groups [dict create]
    foreach pin [dict get $networks $clock register] {
        set name  [get_full_name $pin]
        set way   [dict get $ways $name]
        set group ungated
        foreach cell $way {
            if {[dict exists $gates $cell]} { set group $cell }
        }
        dict lappend groups $group [list [dict get $insertion $name] [llength $way]]
        set root [dict get [stages_of $way] root]
        if {$root} { dict set delayed $clock $root 1 }
    }
    set order [lsort -dictionary [dict keys $groups]]
    if {"ungated" in $order} {
        set order [concat ungated [lsearch -all -inline -exact -not $order ungated]]
    }
    foreach pin [dict get $networks $clock partition] {
        dict lappend groups partitions [list [arrival $pin $clock] [llength [dict get $ways [get_full_name $pin]]]]
    }
    if {[dict exists $groups partitions]} { lappend order partitions }

    foreach group $order {
        set members  [dict get $groups $group]
        set arrivals [lmap member $members { lindex $member 0 }]
        set depths   [lmap member $members { lindex $member 1 }]
        set low  [tcl::mathfunc::min {*}$depths]
        set high [tcl::mathfunc::max {*}$depths]
        puts $report [format $line $clock $group [llength $members] \
            [ns [tcl::mathfunc::min {*}$arrivals]] \
            [ns [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
            [ns [tcl::mathfunc::max {*}$arrivals]] [expr {$low == $high ? $low : "$low-$high"}]]
    }
}
dict for {clock counts} $delayed {
    puts $report "$clock: [join [lsort -integer [dict keys $counts]] ,] root delay stages ahead of its registers"
}
close $report
file rename -force $out.tmp $out
