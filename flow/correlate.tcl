# ============================================================================
# correlate.tcl
# Endpoint slacks of a routed level on the flow's parasitics
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set mode   $::env(MODE)
set kind   $::env(PARASITICS)
load_stage final/final $corner $mode

set out  $::env(OUT)
set spef [file rootname $out].spef

# Release 1.2 read the router's extraction as it came, without the cut
# resistances and with nominal capacitance at every corner.
if {$kind eq "plain"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} elseif {$kind eq "scaled"} {
    extract $spef
} else {
    error "correlate: parasitics $kind is neither plain nor scaled"
}

set delay [expr {$corner eq "fast" ? "min" : "max"}]
set file  [open $out w]
foreach end [find_timing_paths -path_delay $delay -endpoint_path_count 1 \
                 -group_path_count 1000000 -sort_by_slack] {
    puts $file [join [list $delay [format %.4f [sta::time_sta_ui [$end slack]]] \
        [get_full_name [$end endpoint]] [get_full_name [$end startpoint]]] \t]
}
close $file
file delete $spef {*}[glob -nocomplain [file rootname $spef].*.spef]
