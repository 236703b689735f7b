# ============================================================================
# checks.tcl
# Stage gate: constraints, macros and supplies
# ============================================================================

set faults {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing} $line]} { lappend faults "constraints: $line" }
}

with_output_to_variable setup { check_setup -unconstrained_endpoints -no_clock -verbose }
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup -> count]} {
    lappend faults "constraints: $count unconstrained endpoints"
    puts $setup
}
if {[regexp {(\d+) unclocked register} $setup -> count]} {
    lappend faults "constraints: $count unclocked registers"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [dbu 0.005]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "macro $name: not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro $name: off the manufacturing grid" }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro $name: overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} { lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
        }
    }
}
if {$open > 10} { lappend faults "supply: [expr {$open - 10}] more supply pins unconnected" }

# Cells reach the rails only once they are legal, so the grid with its cells
# is checked after detailed placement alone.
if {$cells_legal} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend faults "supply: $net $message" }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report [open $build/reports/checks.txt w]
foreach fault $faults { puts $report $fault }
close $report
if {[llength $faults]} {
    foreach fault $faults { puts "check: $fault" }
    error "checks: [llength $faults] faults, listed in $build/reports/checks.txt"
}
puts "checks: constraints, macros and supplies clean"
