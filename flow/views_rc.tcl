# ============================================================================
# views_rc.tcl
# Parasitics of a routed level at one RC corner
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)

# The router's extraction differs from sign-off's by several per cent on
# most nets, and its database holds a tenth of the kit's resistance of
# Via1 to TopVia2. OpenROAD extracts here from the routed DEF, as sign-off
# does, and the cut layers keep the technology LEF's resistances.
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] { read_lef $lef }
read_def $build/final/final.def

# ----------------------------------------------------------------------------
# RC corner
# ----------------------------------------------------------------------------
# Sign-off extracts once with the platform's rules and scales every
# capacitance, couplings included, by the corner's factor. Resistance is
# the same at every corner.
dict set cap_factor slow 1.12
dict set cap_factor typ  1.00
dict set cap_factor fast 0.88

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor [dict get $cap_factor $corner] \
    -gndc_factor [dict get $cap_factor $corner]
write_spef $build/views/${level}_$corner.spef
