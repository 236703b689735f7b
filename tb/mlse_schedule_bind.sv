// ============================================================================
// mlse_schedule_bind.sv
// Schedule monitor bound into the main testbench
// ============================================================================

bind mlse_tb mlse_schedule_monitor u_schedule_monitor ();
