// ============================================================================
// mlse_branch.sv
// Diversity branch partition: taps, predictions, LMS
// ============================================================================

module mlse_branch
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [BRANCH_CHAINS-1:0] scan_in,
  output logic [BRANCH_CHAINS-1:0] scan_out,

  // Issues
  input  logic                  cmd_valid,
  input  logic [5:0]            cmd_state,
  input  logic                  cmd_slice,
  input  logic                  cmd_page,
  input  logic [19:0]           cmd_sample,
  input  logic [STEP_W-1:0]     cmd_step,

  // Squared errors
  output logic                  contrib_valid,
  output logic [16*LANES-1:0]   contrib_data,

  // Winners
  input  logic                  win_valid,
  input  logic [2:0]            win_group,
  input  logic [23:0]           win_select,

  // Seed words
  input  logic                  seed_valid,
  input  logic [1:0]            seed_tap,
  input  logic [TAP_WORD_W-1:0] seed_data
);

endmodule
