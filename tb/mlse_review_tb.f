// ============================================================================
// mlse_review_tb.f
// Sources of the detector and its review testbench, four-lane grade
// ============================================================================

-f tb/grade_lanes4.f
-f tb/harness.f
tb/mlse_review_tb.sv
