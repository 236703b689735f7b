// ============================================================================
// rtl.f
// Sources of the detector's RTL
// ============================================================================

// The grade's list gives MLSE_LANES before these, because they need it.

rtl/common/mlse_pkg.sv
rtl/common/mlse_sync.sv
rtl/ihp/mlse_clock_gate.sv
rtl/ihp/mlse_sram_2p256x32.sv
rtl/common/mlse_tap_store.sv
rtl/common/mlse_predictor.sv
rtl/common/mlse_tap_hold.sv
rtl/common/mlse_lms.sv
rtl/common/mlse_branch.sv
rtl/common/mlse_reset_sync.sv
rtl/ihp/mlse_sram_1p256x64.sv
rtl/common/mlse_sample_buffer.sv
rtl/common/mlse_ahb_regs.sv
rtl/common/mlse_config_cdc.sv
rtl/common/mlse_sequencer.sv
rtl/common/mlse_combiner.sv
rtl/common/mlse_acs.sv
rtl/common/mlse_survivor.sv
rtl/common/mlse_decision_queue.sv
rtl/common/mlse_top.sv
