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

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic                  cmd_valid_q;
  logic [5:0]            cmd_state_q;
  logic                  cmd_slice_q;
  logic                  cmd_page_q;
  logic [19:0]           cmd_sample_q;
  logic [STEP_W-1:0]     cmd_step_q;
  logic                  win_valid_q;
  logic [2:0]            win_group_q;
  logic [23:0]           win_select_q;
  logic                  seed_valid_q;
  logic [1:0]            seed_tap_q;
  logic [TAP_WORD_W-1:0] seed_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q  <= 1'b0;
      cmd_state_q  <= '0;
      cmd_slice_q  <= 1'b0;
      cmd_page_q   <= 1'b0;
      cmd_sample_q <= '0;
      cmd_step_q   <= '0;
      win_valid_q  <= 1'b0;
      win_group_q  <= '0;
      win_select_q <= '0;
      seed_valid_q <= 1'b0;
      seed_tap_q   <= '0;
      seed_data_q  <= '0;
    end else begin
      cmd_valid_q  <= cmd_valid;
      cmd_state_q  <= cmd_state;
      cmd_slice_q  <= cmd_slice;
      cmd_page_q   <= cmd_page;
      cmd_sample_q <= cmd_sample;
      cmd_step_q   <= cmd_step;
      win_valid_q  <= win_valid;
      win_group_q  <= win_group;
      win_select_q <= win_select;
      seed_valid_q <= seed_valid;
      seed_tap_q   <= seed_tap;
      seed_data_q  <= seed_data;
    end
  end

  // --------------------------------------------------------------------------
  // Tap memories
  // --------------------------------------------------------------------------
  // At four lanes a predecessor is issued twice. Only the slice 0 issue reads
  // the taps, and the slice 1 issue uses them from the pin registers.
  logic                       read_enable;
  logic [2:0][TAP_WORD_W-1:0] read_taps;
  logic                       update_valid;
  logic [6:0]                 update_entry;
  logic [2:0][TAP_WORD_W-1:0] update_taps;

  assign read_enable = cmd_valid_q && !(SLICES > 1 && cmd_slice_q);

  mlse_tap_store u_tap_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_entry   ({cmd_page_q, cmd_state_q}),
    .read_taps    (read_taps),
    .update_valid (update_valid),
    .update_entry (update_entry),
    .update_taps  (update_taps),
    .seed_valid   (seed_valid_q),
    .seed_tap     (seed_tap_q),
    .seed_data    (seed_data_q)
  );

  // --------------------------------------------------------------------------
  // Predictions
  // --------------------------------------------------------------------------
  logic [19:0] issue_group_sample;

  mlse_predictor u_predictor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_valid   (cmd_valid_q),
    .issue_state   (cmd_state_q),
    .issue_slice   (cmd_slice_q),
    .taps          (read_taps),
    .sample        (issue_group_sample),
    .contrib_valid (contrib_valid),
    .contrib_data  (contrib_data)
  );

  // --------------------------------------------------------------------------
  // Tap hold
  // --------------------------------------------------------------------------
  logic                       fetch_first;
  logic [2:0]                 fetch_pred;
  logic [2:0][TAP_WORD_W-1:0] fetch_taps;
  logic [19:0]                fetch_sample;
  logic [STEP_W-1:0]          fetch_step;
  logic                       fetch_page;

  mlse_tap_hold u_tap_hold (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .restart            (seed_valid_q),
    .issue_valid        (cmd_valid_q),
    .issue_pred         (cmd_state_q[2:0]),
    .issue_slice        (cmd_slice_q),
    .issue_page         (cmd_page_q),
    .issue_sample       (cmd_sample_q),
    .issue_step         (cmd_step_q),
    .read_taps          (read_taps),
    .issue_group_sample (issue_group_sample),
    .fetch_first        (fetch_first),
    .fetch_pred         (fetch_pred),
    .fetch_taps         (fetch_taps),
    .fetch_sample       (fetch_sample),
    .fetch_step         (fetch_step),
    .fetch_page         (fetch_page)
  );

  // --------------------------------------------------------------------------
  // LMS update
  // --------------------------------------------------------------------------
  mlse_lms u_lms (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .win_valid    (win_valid_q),
    .win_group    (win_group_q),
    .win_select   (win_select_q),
    .fetch_first  (fetch_first),
    .fetch_pred   (fetch_pred),
    .fetch_taps   (fetch_taps),
    .fetch_sample (fetch_sample),
    .fetch_step   (fetch_step),
    .fetch_page   (fetch_page),
    .update_valid (update_valid),
    .update_entry (update_entry),
    .update_taps  (update_taps)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched after placement. Until then scan_in and test_mode
  // are unused and scan_out is held low.
  assign scan_out = '0;

endmodule
