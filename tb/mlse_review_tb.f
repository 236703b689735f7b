// ============================================================================
// mlse_review_tb.f
// Sources of the detector and its review testbench, four-lane grade
// ============================================================================

+define+MLSE_LANES=4
-f tb/rtl.f
tb/mlse_tb_pkg.sv
tb/mlse_tb_clocks.sv
tb/mlse_tb_fabric.sv
tb/mlse_review_tb.sv
