# ============================================================================
# mlse_top.sky130.sdc
# Input drivers of the sky130 reference synthesis
# ============================================================================

# Read after the functional constraints, whose driving cell is an IHP cell.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
