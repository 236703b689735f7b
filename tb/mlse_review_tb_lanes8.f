// ============================================================================
// mlse_review_tb_lanes8.f
// Sources of the detector and its review testbench, eight-lane grade
// ============================================================================

-f tb/grade_lanes8.f
-f tb/harness.f
tb/mlse_review_tb.sv
