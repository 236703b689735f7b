// ============================================================================
// mlse_acs.sv
// Path metrics, compare-select and best state
// ============================================================================

module mlse_acs
  import mlse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Symbol in progress
  input  logic                               sym_page,
  input  logic                               sym_first,
  input  logic                               sym_forced,
  input  logic [2:0]                         sym_forced_known,
  input  logic                               restart,

  // Issue at the contribution input register
  input  logic                               issue_valid,
  input  logic [$clog2(ISSUE_CYCLES)-1:0]    issue_index,

  // Branch metrics
  input  logic                               bm_valid,
  input  logic [$clog2(ISSUE_CYCLES)-1:0]    bm_index,
  input  logic [LANES-1:0][BM_W-1:0]         bm,

  // Winners
  output logic                               win_valid,
  output logic [2:0]                         win_group,
  output logic [23:0]                        win_select,

  // Best state of the symbol
  output logic                               best_valid,
  output logic [5:0]                         best_state,
  output logic [PM_W-1:0]                    best_margin
);

  localparam int ISSUE_W = $clog2(ISSUE_CYCLES);

  typedef logic [PM_W-1:0] metric_t;

  // Modulo compare: u is less than v
  function automatic logic less(metric_t u, metric_t v);
    metric_t diff;
    diff = u - v;
    return diff[PM_W-1];
  endfunction

  // --------------------------------------------------------------------------
  // Path metric storage
  // --------------------------------------------------------------------------
  // Entry [bank][8c + g] is successor (c, g) and is written with its group.
  metric_t       stored [2][64];
  metric_t       acc_metric [8];
  logic          acc_last;
  logic [2:0]    acc_group;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < 8; group++) begin : g_group
      logic              gclk;
      logic [7:0][PM_W-1:0] metric;

      mlse_clock_gate u_gate (
        .clk         (clk),
        .enable      (acc_last && acc_group == 3'(group) && sym_page != 1'(bank)),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          metric <= '0;
        end else begin
          for (int c = 0; c < 8; c++) begin
            metric[c] <= acc_metric[c];
          end
        end
      end

      for (genvar c = 0; c < 8; c++) begin : g_entry
        assign stored[bank][8*c + group] = metric[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Path metric read, once per predecessor
  // --------------------------------------------------------------------------
  logic [5:0]    issue_state;
  logic          issue_first_slice;
  metric_t       pm_read;
  logic          read_gclk;

  if (SLICES == 1) begin : g_one_slice_read
    assign issue_state       = issue_index;
    assign issue_first_slice = 1'b1;
  end else begin : g_two_slices_read
    assign issue_state       = issue_index[ISSUE_W-1:1];
    assign issue_first_slice = !issue_index[0];
  end

  mlse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_valid && issue_first_slice),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  // Every metric is 0 for the first symbol after a start
  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pm_read <= '0;
    end else begin
      pm_read <= sym_first ? '0 : stored[sym_page][issue_state];
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  metric_t                 cand [LANES];
  logic                    cand_valid;
  logic [ISSUE_W-1:0]      cand_index;
  logic                    cand_gclk;

  mlse_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (bm_valid),
    .test_enable (scan_en),
    .gclk        (cand_gclk)
  );

  always_ff @(posedge cand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        cand[l] <= '0;
      end
      cand_index <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        cand[l] <= pm_read + PM_W'(bm[l]);
      end
      cand_index <= bm_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= bm_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Running compare-select
  // --------------------------------------------------------------------------
  logic          cand_slice;
  logic [2:0]    cand_pred;
  logic [2:0]    cand_group;
  logic [2:0]    acc_select [8];

  if (SLICES == 1) begin : g_one_slice_cand
    assign cand_slice = 1'b0;
    assign cand_pred  = cand_index[2:0];
    assign cand_group = cand_index[5:3];
  end else begin : g_two_slices_cand
    assign cand_slice = cand_index[0];
    assign cand_pred  = cand_index[3:1];
    assign cand_group = cand_index[6:4];
  end

  // Lane l holds successor c = s * LANES + l of slice s. Equal candidates keep
  // the earlier predecessor, and a forced symbol takes b = k[n-2] whatever the
  // metrics.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic gclk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (cand_valid && cand_slice == 1'(s)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic       take;
      metric_t    metric;
      logic [2:0] select;

      assign take = cand_pred == 3'd0
                    || (sym_forced ? cand_pred == sym_forced_known
                                   : less(cand[l], metric));

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          metric <= '0;
          select <= '0;
        end else if (take) begin
          metric <= cand[l];
          select <= cand_pred;
        end
      end

      assign acc_metric[s*LANES + l] = metric;
      assign acc_select[s*LANES + l] = select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_last  <= 1'b0;
      acc_group <= '0;
    end else begin
      acc_last <= cand_valid && cand_pred == 3'd7 && cand_slice == 1'(SLICES - 1);
      if (cand_valid) begin
        acc_group <= cand_group;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Winner output register
  // --------------------------------------------------------------------------
  logic win_gclk;

  mlse_clock_gate u_win_gate (
    .clk         (clk),
    .enable      (acc_last),
    .test_enable (scan_en),
    .gclk        (win_gclk)
  );

  always_ff @(posedge win_gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_group  <= '0;
      win_select <= '0;
    end else begin
      win_group <= acc_group;
      for (int c = 0; c < 8; c++) begin
        win_select[3*c +: 3] <= acc_select[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= acc_last;
    end
  end

  // --------------------------------------------------------------------------
  // Best state and margin
  // --------------------------------------------------------------------------
  // The group's new metrics are staged and shifted out one per cycle in order
  // of bit position 8g + c, so a later equal metric never displaces the best.
  // Shifting keeps the 8:1 select off the compare path.
  metric_t       staged [8];
  logic          stage_gclk;
  logic          scan_active;
  logic [2:0]    scan_group;
  logic [2:0]    scan_c;
  metric_t       best_metric;
  metric_t       second_metric;
  logic          second_valid;
  logic [5:0]    best_position;
  logic          scan_gclk;
  logic          scan_done;

  mlse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (acc_last || scan_active),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        staged[c] <= '0;
      end
    end else if (acc_last) begin
      for (int c = 0; c < 8; c++) begin
        staged[c] <= acc_metric[c];
      end
    end else begin
      for (int c = 0; c < 7; c++) begin
        staged[c] <= staged[c+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_group  <= '0;
      scan_c      <= '0;
      scan_done   <= 1'b0;
    end else begin
      scan_done <= scan_active && scan_c == 3'd7 && scan_group == 3'd7;
      if (acc_last) begin
        scan_active <= 1'b1;
        scan_group  <= acc_group;
        scan_c      <= '0;
      end else if (scan_active) begin
        scan_c <= scan_c + 3'd1;
        if (scan_c == 3'd7) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  mlse_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_active),
    .test_enable (scan_en),
    .gclk        (scan_gclk)
  );

  always_ff @(posedge scan_gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric   <= '0;
      second_metric <= '0;
      second_valid  <= 1'b0;
      best_position <= '0;
    end else if (scan_group == 3'd0 && scan_c == 3'd0) begin
      best_metric   <= staged[0];
      best_position <= 6'd0;
      second_valid  <= 1'b0;
    end else if (less(staged[0], best_metric)) begin
      best_metric   <= staged[0];
      best_position <= {scan_group, scan_c};
      second_metric <= best_metric;
      second_valid  <= 1'b1;
    end else if (!second_valid || less(staged[0], second_metric)) begin
      second_metric <= staged[0];
      second_valid  <= 1'b1;
    end
  end

  // Result register, so that the margin's subtraction and the reliability
  // shift after it fall in separate cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid  <= 1'b0;
      best_state  <= '0;
      best_margin <= '0;
    end else begin
      best_valid <= scan_done;
      if (scan_done) begin
        best_state  <= {best_position[2:0], best_position[5:3]};
        best_margin <= second_metric - best_metric;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-before-write checks
  // --------------------------------------------------------------------------
  // One bit per entry, set by a write and cleared by the next read. A start
  // fills bank 0, which the first symbol reads as zero metrics.
  logic [1:0][63:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (restart) begin
      written[0] <= '1;
      written[1] <= '0;
    end else begin
      if (issue_valid && issue_first_slice) begin
        written[sym_page][issue_state] <= 1'b0;
      end
      if (acc_last) begin
        for (int c = 0; c < 8; c++) begin
          written[!sym_page][8*c + int'(acc_group)] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !restart) begin
      if (issue_valid && issue_first_slice) begin
        assert (written[sym_page][issue_state])
          else $error("path metric %0d of bank %0d read before its write",
                      issue_state, sym_page);
      end
      if (acc_last) begin
        for (int c = 0; c < 8; c++) begin
          assert (!written[!sym_page][8*c + int'(acc_group)])
            else $error("path metric %0d of bank %0d written before its read",
                        8*c + int'(acc_group), !sym_page);
        end
      end
    end
  end

endmodule
