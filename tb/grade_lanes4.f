// ============================================================================
// grade_lanes4.f
// Sources of the detector at 4 lanes
// ============================================================================

+define+MLSE_LANES=4
-f tb/rtl.f
