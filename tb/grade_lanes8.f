// ============================================================================
// grade_lanes8.f
// Sources of the detector at 8 lanes
// ============================================================================

+define+MLSE_LANES=8
-f tb/rtl.f
