# ============================================================================
# image.tcl
# Picture of a placed level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# Rails and the lower layers would hide the cells.
save_image -width 900 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    $::env(BUILD_DIR)/$::env(STAGE).png
