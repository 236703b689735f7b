// ============================================================================
// mlse_combiner.sv
// Four-branch metric sum and training penalty
// ============================================================================

module mlse_combiner
  import mlse_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Issues and the partitions' squared errors
  input  logic                                   cmd_valid,
  input  logic [BRANCHES-1:0]                    contrib_valid,
  input  logic [BRANCHES-1:0][16*LANES-1:0]      contrib_data,

  // Symbol in progress
  input  logic                                   sym_train,
  input  logic [2:0]                             sym_known,

  // Issue at the input register
  output logic                                   issue_valid,
  output logic [$clog2(ISSUE_CYCLES)-1:0]        issue_index,

  // Branch metrics
  output logic                                   bm_valid,
  output logic [$clog2(ISSUE_CYCLES)-1:0]        bm_index,
  output logic [LANES-1:0][BM_W-1:0]             bm
);

  localparam int ISSUE_W = $clog2(ISSUE_CYCLES);
  localparam int SQ_W    = $clog2(SQERR_MAX + 1);

  // --------------------------------------------------------------------------
  // Arrival of the squared errors
  // --------------------------------------------------------------------------
  // The partitions return an issue's errors a fixed time after it leaves, so
  // the issue valid is delayed here rather than taken from contrib_valid.
  logic [CMD_TO_CONTRIB:0] arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival     <= '0;
      issue_valid <= 1'b0;
      issue_index <= '1;
    end else begin
      arrival     <= {arrival[CMD_TO_CONTRIB-1:0], cmd_valid};
      issue_valid <= arrival[CMD_TO_CONTRIB];
      if (arrival[CMD_TO_CONTRIB]) begin
        issue_index <= issue_index + ISSUE_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < BRANCHES; r++) begin
        assert (contrib_valid[r] == arrival[CMD_TO_CONTRIB])
          else $error("partition %0d returned squared errors out of time", r);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Contribution input register
  // --------------------------------------------------------------------------
  logic                                    in_gclk;
  logic [BRANCHES-1:0][LANES-1:0][SQ_W-1:0] contrib;

  mlse_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (arrival[CMD_TO_CONTRIB]),
    .test_enable (scan_en),
    .gclk        (in_gclk)
  );

  // Bit 15 of each squared error is 0 after saturation and is not taken
  always_ff @(posedge in_gclk or negedge rst_n) begin
    if (!rst_n) begin
      contrib <= '0;
    end else begin
      for (int r = 0; r < BRANCHES; r++) begin
        for (int l = 0; l < LANES; l++) begin
          contrib[r][l] <= contrib_data[r][16*l +: SQ_W];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Branch sum and training penalty
  // --------------------------------------------------------------------------
  logic                           slice;
  logic [LANES-1:0][BM_W-1:0]     bm_next;

  if (SLICES == 1) begin : g_one_slice
    assign slice = 1'b0;
  end else begin : g_two_slices
    assign slice = issue_index[0];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] c;
      c = 3'(int'(slice) * LANES + l);
      bm_next[l] = '0;
      for (int r = 0; r < BRANCHES; r++) begin
        bm_next[l] = bm_next[l] + BM_W'(contrib[r][l]);
      end
      if (sym_train && c != sym_known) begin
        bm_next[l] = BM_W'(BM_PENALTY);
      end
    end
  end

  logic sum_gclk;

  mlse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gclk        (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bm       <= '0;
      bm_index <= '0;
    end else begin
      bm       <= bm_next;
      bm_index <= issue_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
    end else begin
      bm_valid <= issue_valid;
    end
  end

endmodule
