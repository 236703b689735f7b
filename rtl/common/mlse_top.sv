// ============================================================================
// mlse_top.sv
// Four-branch diversity MLSE detector, top level
// ============================================================================

module mlse_top
  import mlse_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fe_clk,
  input  logic                   fe_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // Samples
  input  logic                   smp_valid,
  input  logic [83:0]            smp_data,

  // Decisions
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [11:0]            dec_data,

  // AHB-Lite
  input  logic                   ahb_sel,
  input  logic [7:0]             ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic                   ahb_write,
  input  logic [2:0]             ahb_size,
  input  logic [31:0]            ahb_wdata,
  input  logic                   ahb_ready,
  output logic                   ahb_readyout,
  output logic [31:0]            ahb_rdata,
  output logic                   ahb_resp,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ISSUE_W = $clog2(ISSUE_CYCLES);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic fe_rst_n_sync;
  logic fabric_rst_n;

  mlse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mlse_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_n     (fe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n_sync)
  );

  // The fabric reset voids a start, so the sequencer sees it through its own
  // synchronizer
  mlse_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_fabric_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (hresetn),
    .q     (fabric_rst_n)
  );

  // --------------------------------------------------------------------------
  // Sample buffer
  // --------------------------------------------------------------------------
  logic        overflow_toggle;
  logic        rd_valid;
  logic [83:0] rd_data;
  logic        rd_pop;

  mlse_sample_buffer u_sample_buffer (
    .fe_clk          (fe_clk),
    .fe_rst_n        (fe_rst_n_sync),
    .core_rst_n_raw  (rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .overflow_toggle (overflow_toggle),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fe_rst_n_raw    (fe_rst_n),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .scan_en         (scan_en)
  );

  // --------------------------------------------------------------------------
  // Registers and their transfer to the core
  // --------------------------------------------------------------------------
  config_t cfg_hclk;
  config_t cfg_core;
  logic    cfg_send;
  logic    cfg_busy;
  logic    cfg_update;
  logic    cfg_hold;

  mlse_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_rdata       (ahb_rdata),
    .ahb_resp        (ahb_resp),
    .overflow_toggle (overflow_toggle),
    .fe_rst_n_raw    (fe_rst_n),
    .cfg             (cfg_hclk),
    .cfg_send        (cfg_send),
    .cfg_busy        (cfg_busy),
    .scan_en         (scan_en)
  );

  mlse_config_cdc u_config_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .core_rst_n_raw (rst_n),
    .cfg_hclk       (cfg_hclk),
    .cfg_send       (cfg_send),
    .cfg_busy       (cfg_busy),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hresetn_raw    (hresetn),
    .cfg_hold       (cfg_hold),
    .cfg_core       (cfg_core),
    .cfg_update     (cfg_update),
    .scan_en        (scan_en)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                                cmd_valid;
  logic [5:0]                          cmd_state;
  logic                                cmd_slice;
  logic                                cmd_page;
  logic [BRANCHES-1:0][19:0]           cmd_sample;
  logic [STEP_W-1:0]                   cmd_step;
  logic                                seed_valid;
  logic [1:0]                          seed_tap;
  logic [BRANCHES-1:0][TAP_WORD_W-1:0] seed_data;
  logic                                sym_train;
  logic [2:0]                          sym_known;
  logic                                sym_forced;
  logic [2:0]                          sym_forced_known;
  logic                                sym_first;
  logic                                sym_mark;
  logic                                sym_decide;
  logic [7:0]                          sym_row;
  logic [3:0]                          sym_rel_shift;
  logic [DEPTH_W-1:0]                  depth;
  logic                                restart;
  logic [3:0]                          queue_free;
  logic                                push;
  logic [11:0]                         push_data;

  mlse_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fabric_rst_n     (fabric_rst_n),
    .cfg              (cfg_core),
    .cfg_update       (cfg_update),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_pop           (rd_pop),
    .queue_free       (queue_free),
    .dec_push         (push),
    .cmd_valid        (cmd_valid),
    .cmd_state        (cmd_state),
    .cmd_slice        (cmd_slice),
    .cmd_page         (cmd_page),
    .cmd_sample       (cmd_sample),
    .cmd_step         (cmd_step),
    .seed_valid       (seed_valid),
    .seed_tap         (seed_tap),
    .seed_data        (seed_data),
    .sym_train        (sym_train),
    .sym_known        (sym_known),
    .sym_forced       (sym_forced),
    .sym_forced_known (sym_forced_known),
    .sym_first        (sym_first),
    .sym_mark         (sym_mark),
    .sym_decide       (sym_decide),
    .sym_row          (sym_row),
    .sym_rel_shift    (sym_rel_shift),
    .depth            (depth),
    .restart          (restart),
    .cfg_hold         (cfg_hold)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [BRANCHES-1:0]                 contrib_valid;
  logic [BRANCHES-1:0][16*LANES-1:0]   contrib_data;
  logic                                win_valid;
  logic [2:0]                          win_group;
  logic [23:0]                         win_select;

  mlse_branch u_branch0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .cmd_valid     (cmd_valid),
    .cmd_state     (cmd_state),
    .cmd_slice     (cmd_slice),
    .cmd_page      (cmd_page),
    .cmd_sample    (cmd_sample[0]),
    .cmd_step      (cmd_step),
    .contrib_valid (contrib_valid[0]),
    .contrib_data  (contrib_data[0]),
    .win_valid     (win_valid),
    .win_group     (win_group),
    .win_select    (win_select),
    .seed_valid    (seed_valid),
    .seed_tap      (seed_tap),
    .seed_data     (seed_data[0])
  );

  mlse_branch u_branch1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .cmd_valid     (cmd_valid),
    .cmd_state     (cmd_state),
    .cmd_slice     (cmd_slice),
    .cmd_page      (cmd_page),
    .cmd_sample    (cmd_sample[1]),
    .cmd_step      (cmd_step),
    .contrib_valid (contrib_valid[1]),
    .contrib_data  (contrib_data[1]),
    .win_valid     (win_valid),
    .win_group     (win_group),
    .win_select    (win_select),
    .seed_valid    (seed_valid),
    .seed_tap      (seed_tap),
    .seed_data     (seed_data[1])
  );

  mlse_branch u_branch2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .cmd_valid     (cmd_valid),
    .cmd_state     (cmd_state),
    .cmd_slice     (cmd_slice),
    .cmd_page      (cmd_page),
    .cmd_sample    (cmd_sample[2]),
    .cmd_step      (cmd_step),
    .contrib_valid (contrib_valid[2]),
    .contrib_data  (contrib_data[2]),
    .win_valid     (win_valid),
    .win_group     (win_group),
    .win_select    (win_select),
    .seed_valid    (seed_valid),
    .seed_tap      (seed_tap),
    .seed_data     (seed_data[2])
  );

  mlse_branch u_branch3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .cmd_valid     (cmd_valid),
    .cmd_state     (cmd_state),
    .cmd_slice     (cmd_slice),
    .cmd_page      (cmd_page),
    .cmd_sample    (cmd_sample[3]),
    .cmd_step      (cmd_step),
    .contrib_valid (contrib_valid[3]),
    .contrib_data  (contrib_data[3]),
    .win_valid     (win_valid),
    .win_group     (win_group),
    .win_select    (win_select),
    .seed_valid    (seed_valid),
    .seed_tap      (seed_tap),
    .seed_data     (seed_data[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:BRANCHES*BRANCH_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Combiner and compare-select
  // --------------------------------------------------------------------------
  logic                        issue_valid;
  logic [ISSUE_W-1:0]          issue_index;
  logic                        bm_valid;
  logic [ISSUE_W-1:0]          bm_index;
  logic [LANES-1:0][BM_W-1:0]  bm;
  logic                        best_valid;
  logic [5:0]                  best_state;
  logic [PM_W-1:0]             best_margin;

  mlse_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .contrib_valid (contrib_valid),
    .contrib_data  (contrib_data),
    .sym_train     (sym_train),
    .sym_known     (sym_known),
    .issue_valid   (issue_valid),
    .issue_index   (issue_index),
    .bm_valid      (bm_valid),
    .bm_index      (bm_index),
    .bm            (bm)
  );

  mlse_acs u_acs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sym_page         (cmd_page),
    .sym_first        (sym_first),
    .sym_forced       (sym_forced),
    .sym_forced_known (sym_forced_known),
    .restart          (restart),
    .issue_valid      (issue_valid),
    .issue_index      (issue_index),
    .bm_valid         (bm_valid),
    .bm_index         (bm_index),
    .bm               (bm),
    .win_valid        (win_valid),
    .win_group        (win_group),
    .win_select       (win_select),
    .best_valid       (best_valid),
    .best_state       (best_state),
    .best_margin      (best_margin)
  );

  // --------------------------------------------------------------------------
  // Survivors and decisions
  // --------------------------------------------------------------------------
  mlse_survivor u_survivor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .win_valid     (win_valid),
    .win_group     (win_group),
    .win_select    (win_select),
    .sym_row       (sym_row),
    .sym_rel_shift (sym_rel_shift),
    .sym_mark      (sym_mark),
    .sym_decide    (sym_decide),
    .depth         (depth),
    .best_valid    (best_valid),
    .best_state    (best_state),
    .best_margin   (best_margin),
    .push          (push),
    .push_data     (push_data)
  );

  mlse_decision_queue u_decision_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .free      (queue_free),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data)
  );

endmodule
