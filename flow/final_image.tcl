# ============================================================================
# final_image.tcl
# Small picture of a routed level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(BUILD_DIR)/final/final.def

# Fill cells and the lower layers would hide the memories, the grid and
# the upper wires.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
