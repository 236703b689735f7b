# ============================================================================
# top_registers.tcl
# Constraints of a flat top, budgeted on its own registers
# ============================================================================

# Flat, all_registers also returns the partitions' registers, and the port
# budgets would count from the mean clock arrival of them all rather than
# of the top's own registers, which alone the views leave visible. Their
# pins are kept out of all_registers while the constraints are read, so
# that the flat top applies the budgets of the top through the views.
proc top_registers {args} {
    global instances
    set pins {}
    foreach pin [design_registers {*}$args] {
        set head [lindex [split [get_full_name $pin] /] 0]
        if {$head ni $instances} { lappend pins $pin }
    }
    return $pins
}

proc read_top_constraints {file} {
    rename ::all_registers ::design_registers
    rename ::top_registers ::all_registers
    read_constraints $file
    rename ::all_registers ::top_registers
    rename ::design_registers ::all_registers
}

# Each clock's port budgets by the reference register that the applied
# constraints name, one report line a clock and register
proc record_budgets {lines} {
    set pattern {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]}
    set budgets {}
    foreach line $lines {
        if {[regexp -- $pattern $line -> clock pin]} { dict incr budgets [list $clock $pin] }
    }
    dict for {key count} $budgets {
        lassign $key clock pin
        record budget clock=$clock reference=$pin delays=$count
    }
}
