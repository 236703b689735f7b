// ============================================================================
// harness.f
// Package, clocks and fabric model of the testbenches
// ============================================================================

tb/mlse_tb_pkg.sv
tb/mlse_tb_clocks.sv
tb/mlse_tb_fabric.sv
