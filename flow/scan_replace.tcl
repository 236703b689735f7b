# ============================================================================
# scan_replace.tcl
# Every flip-flop swapped for its scan twin
# ============================================================================

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------
# The twins have the same pins plus SCD and SCE, so the cell is made anew
# under its old name rather than swapped in place. SCD stays open until the
# chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $pins { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The gates' test enable follows scan_en, so that every register clocks
# while the chains shift.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne $enable} {
        $pin disconnect
        $pin connect $enable
        incr gates
    }
}

puts "scan: $swapped flip-flops swapped, $gates clock gates moved to scan_en"
save_stage 2_scan
