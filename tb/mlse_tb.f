// ============================================================================
// mlse_tb.f
// Sources of the detector and its testbench, four-lane grade
// ============================================================================

-f tb/grade_lanes4.f
-f tb/harness.f
tb/mlse_tb.sv
