# ============================================================================
# floorplan.tcl
# Die, macros, halos and pins of one level
# ============================================================================

source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] { read_lef $lef }
read_corner slow

read_verilog $build/synth/netlist.v
link_design $level
read_constraints constraints/$level.func.sdc
set_wire_values
set_dont_use $dont_use

source flow/$level.floorplan.tcl

set_layers
save_stage 1_floorplan
