// ============================================================================
// mlse_ahb_regs.sv
// AHB-Lite slave and register file
// ============================================================================

module mlse_ahb_regs
  import mlse_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,
  input  logic        overflow_toggle,
  input  logic        fe_rst_n_raw,
  output config_t     cfg,
  output logic        cfg_send,
  input  logic        cfg_busy,
  input  logic        scan_en
);

  // ---------------------------------------------------------------------------
  // Register map, word index ahb_addr[7:2]
  // ---------------------------------------------------------------------------
  localparam logic [5:0] INDEX_CTRL     = 6'h00;
  localparam logic [5:0] INDEX_STEP     = 6'h01;
  localparam logic [5:0] INDEX_DEPTH    = 6'h02;
  localparam logic [5:0] INDEX_RELSHIFT = 6'h03;
  localparam logic [5:0] INDEX_STATUS   = 6'h04;
  localparam logic [5:0] INDEX_SEED0    = 6'h10;
  localparam int         SEEDS          = 12;
  localparam int         DEPTH_MIN      = 8;
  localparam int         DEPTH_MAX      = 64;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                             address_clk;
  logic                             active_q;
  logic                             write_q;
  logic [5:0]                       index_q;
  logic [5:0]                       unused_inputs;

  logic                             set_register;
  logic                             hold;
  logic                             commit;
  logic                             write_ctrl;
  logic                             write_step;
  logic                             write_depth;
  logic                             write_relshift;
  logic                             write_status;
  logic [SEEDS-1:0]                 write_seed;
  logic [DEPTH_W-1:0]               depth_clamped;

  logic                             control_clk;
  logic                             run;
  logic [STEP_W-1:0]                step;
  logic [DEPTH_W-1:0]               depth;
  logic [3:0]                       rel_shift;
  logic [SEEDS-1:0]                 seed_clk;
  logic [SEEDS-1:0][TAP_WORD_W-1:0] seed;
  logic                             load;
  logic                             busy_q;
  logic                             transfer_done;

  logic                             toggle_hclk;
  logic                             toggle_last;
  logic                             fe_running;
  logic [2:0]                       settle;
  logic                             overflow_event;
  logic                             overflow;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  mlse_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (ahb_ready),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk or negedge hresetn) begin
    if (!hresetn) begin
      active_q <= 1'b0;
      write_q  <= 1'b0;
      index_q  <= '0;
    end else begin
      active_q <= ahb_sel && ahb_trans[1];
      write_q  <= ahb_write;
      index_q  <= ahb_addr[7:2];
    end
  end

  // Every transfer is taken as a word
  assign unused_inputs = {ahb_size, ahb_trans[0], ahb_addr[1:0]};

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------
  assign set_register = (index_q <= INDEX_RELSHIFT) ||
                        (index_q >= INDEX_SEED0 && index_q < INDEX_SEED0 + 6'(SEEDS));

  assign hold         = active_q && write_q && set_register && cfg_busy;
  assign commit       = active_q && write_q && !hold;

  assign ahb_readyout = !hold;
  assign ahb_resp     = 1'b0;

  assign write_ctrl     = commit && index_q == INDEX_CTRL;
  assign write_step     = commit && index_q == INDEX_STEP;
  assign write_depth    = commit && index_q == INDEX_DEPTH;
  assign write_relshift = commit && index_q == INDEX_RELSHIFT;
  assign write_status   = commit && index_q == INDEX_STATUS;

  always_comb begin
    for (int k = 0; k < SEEDS; k++) begin
      write_seed[k] = commit && index_q == INDEX_SEED0 + 6'(k);
    end
  end

  // The whole written word is compared, so 0x80 stores 64
  always_comb begin
    if (ahb_wdata < DEPTH_MIN) begin
      depth_clamped = DEPTH_W'(DEPTH_MIN);
    end else if (ahb_wdata > DEPTH_MAX) begin
      depth_clamped = DEPTH_W'(DEPTH_MAX);
    end else begin
      depth_clamped = ahb_wdata[DEPTH_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  mlse_clock_gate u_control_gate (
    .clk         (hclk),
    .enable      (write_ctrl || write_step || write_depth || write_relshift),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge hresetn) begin
    if (!hresetn) begin
      run       <= CONFIG_RESET.run;
      step      <= CONFIG_RESET.step;
      depth     <= CONFIG_RESET.depth;
      rel_shift <= CONFIG_RESET.rel_shift;
    end else begin
      if (write_ctrl) begin
        run <= ahb_wdata[0];
      end
      if (write_step) begin
        step <= ahb_wdata[STEP_W-1:0];
      end
      if (write_depth) begin
        depth <= depth_clamped;
      end
      if (write_relshift) begin
        rel_shift <= ahb_wdata[3:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Seed words
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < SEEDS; k++) begin : g_seed
    logic [TAP_WORD_W-1:0] word;

    mlse_clock_gate u_seed_gate (
      .clk         (hclk),
      .enable      (write_seed[k]),
      .test_enable (scan_en),
      .gclk        (seed_clk[k])
    );

    always_ff @(posedge seed_clk[k] or negedge hresetn) begin
      if (!hresetn) begin
        word <= '0;
      end else begin
        word <= ahb_wdata;
      end
    end

    assign seed[k] = word;
  end

  // ---------------------------------------------------------------------------
  // Load request and send
  // ---------------------------------------------------------------------------

  // LOAD stays set until the transfer that carries it has ended. A write
  // released in the cycle that busy falls belongs to the next transfer.
  assign transfer_done = busy_q && !cfg_busy;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      busy_q   <= 1'b0;
      load     <= 1'b0;
      cfg_send <= 1'b0;
    end else begin
      busy_q   <= cfg_busy;
      load     <= (write_ctrl && ahb_wdata[1]) || (load && !transfer_done);
      cfg_send <= commit && set_register;
    end
  end

  always_comb begin
    cfg.run       = run;
    cfg.load      = load;
    cfg.step      = step;
    cfg.depth     = depth;
    cfg.rel_shift = rel_shift;
    cfg.seed      = seed;
  end

  // ---------------------------------------------------------------------------
  // Overflow flag
  // ---------------------------------------------------------------------------
  mlse_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_toggle_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (overflow_toggle),
    .q     (toggle_hclk)
  );

  mlse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fe_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (fe_rst_n_raw),
    .q     (fe_running)
  );

  // Toggle changes are ignored while the front end is in reset and for three
  // cycles after, and after hresetn, because the toggle is cleared by
  // fe_rst_n but not by hresetn and its synchronizer lags by up to a cycle.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle      <= '0;
      toggle_last <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      settle      <= fe_running ? {settle[1:0], 1'b1} : 3'b000;
      toggle_last <= toggle_hclk;
      overflow    <= overflow_event || (overflow && !(write_status && ahb_wdata[0]));
    end
  end

  assign overflow_event = (toggle_hclk != toggle_last) && fe_running && settle[2];

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    ahb_rdata = '0;
    case (index_q)
      INDEX_CTRL:     ahb_rdata[0]          = run;
      INDEX_STEP:     ahb_rdata[STEP_W-1:0]  = step;
      INDEX_DEPTH:    ahb_rdata[DEPTH_W-1:0] = depth;
      INDEX_RELSHIFT: ahb_rdata[3:0]        = rel_shift;
      INDEX_STATUS:   ahb_rdata[1:0]        = {cfg_busy, overflow};
      default: begin
        for (int k = 0; k < SEEDS; k++) begin
          if (index_q == INDEX_SEED0 + 6'(k)) begin
            ahb_rdata = seed[k];
          end
        end
      end
    endcase
  end

endmodule
