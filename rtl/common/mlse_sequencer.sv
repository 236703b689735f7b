// ============================================================================
// mlse_sequencer.sv
// Symbol schedule, issues and seed loads
// ============================================================================

module mlse_sequencer
  import mlse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                fabric_rst_n,

  // Register set
  input  config_t                             cfg,
  input  logic                                cfg_update,

  // Sample buffer
  input  logic                                rd_valid,
  input  logic [83:0]                         rd_data,
  output logic                                rd_pop,

  // Decision accounting
  input  logic [3:0]                          queue_free,
  input  logic                                dec_push,

  // Issues
  output logic                                cmd_valid,
  output logic [5:0]                          cmd_state,
  output logic                                cmd_slice,
  output logic                                cmd_page,
  output logic [BRANCHES-1:0][19:0]           cmd_sample,
  output logic [STEP_W-1:0]                   cmd_step,

  // Seed words
  output logic                                seed_valid,
  output logic [1:0]                          seed_tap,
  output logic [BRANCHES-1:0][TAP_WORD_W-1:0] seed_data,

  // Symbol in progress
  output logic                                sym_train,
  output logic [2:0]                          sym_known,
  output logic                                sym_forced,
  output logic [2:0]                          sym_forced_known,
  output logic                                sym_first,
  output logic                                sym_mark,
  output logic                                sym_decide,
  output logic [7:0]                          sym_row,
  output logic [3:0]                          sym_rel_shift,
  output logic [DEPTH_W-1:0]                  depth,
  output logic                                restart,

  // Register set held in the core's copy
  output logic                                cfg_hold
);

  localparam int ISSUE_W   = $clog2(ISSUE_CYCLES);
  localparam int DRAIN     = SYMBOL_CYCLES + 8;
  localparam int GAP_W     = $clog2(DRAIN + 1);
  localparam int SEED_GAP  = 66;
  localparam int SEED_LAST = 3 * SEED_GAP - 1;

  logic                 start_pending;
  logic                 start_request;
  logic                 start_wanted;
  logic                 start_valid;
  logic                 started;
  logic                 seeding;
  logic [7:0]           seed_time;
  logic                 seed_begin;
  logic                 seed_load;
  logic [1:0]           seed_next;
  logic                 seed_done;
  logic [GAP_W-1:0]     gap;
  logic [2:0]           inflight;
  logic [ISSUE_W-1:0]   issue;
  logic [7:0]           count;
  logic [DEPTH_W-1:0]   warm;
  logic                 decide_next;
  logic                 room;
  logic                 drained;
  logic                 symbol_start;
  logic                 prev_train;
  logic [2:0]           prev_known;

  // --------------------------------------------------------------------------
  // Start conditions
  // --------------------------------------------------------------------------
  assign decide_next  = warm >= depth;
  assign room         = ({1'b0, inflight} + {3'b000, decide_next}) <= queue_free;
  assign drained      = gap == GAP_W'(DRAIN) && inflight == 3'd0;
  // A start counts from the cycle in which its set lands
  assign start_request = cfg_update && cfg.load;
  assign start_wanted  = start_pending || start_request;
  assign seed_begin    = start_wanted && !seeding && drained;
  assign seed_done     = seeding && seed_time == 8'(SEED_LAST);

  assign symbol_start = started && cfg.run && rd_valid && !start_wanted
                        && !seeding && gap >= GAP_W'(SYMBOL_CYCLES - 1) && room;
  assign rd_pop       = symbol_start;

  // A seed load takes DEPTH and every seed word from one set, so no set
  // lands from its first cycle to its last
  assign cfg_hold = seed_begin || seeding;

  // --------------------------------------------------------------------------
  // Start requests and seed load
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_valid   <= 1'b0;
      started       <= 1'b0;
      seeding       <= 1'b0;
      seed_time     <= '0;
      depth         <= DEPTH_W'(32);
      restart       <= 1'b0;
    end else begin
      restart <= seed_done;

      if (seed_begin) begin
        start_pending <= 1'b0;
      end else if (start_request) begin
        start_pending <= 1'b1;
      end

      if (seed_begin) begin
        seeding   <= 1'b1;
        seed_time <= '0;
        depth     <= cfg.depth;
      end else if (seeding) begin
        seed_time <= seed_time + 8'd1;
        if (seed_done) begin
          seeding <= 1'b0;
        end
      end

      if (seed_begin) begin
        start_valid <= 1'b1;
      end

      if (seed_done) begin
        started <= start_valid;
      end

      // A fabric reset voids the register set, so a start must be asked again
      if (!fabric_rst_n) begin
        start_pending <= 1'b0;
        start_valid   <= 1'b0;
        started       <= 1'b0;
      end
    end
  end

  assign seed_load = seed_begin
                     || (seeding && (seed_time == 8'(SEED_GAP - 1)
                                     || seed_time == 8'(2 * SEED_GAP - 1)));
  assign seed_next = seed_begin                         ? 2'd0 :
                     seed_time == 8'(SEED_GAP - 1)      ? 2'd1 :
                                                          2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
      seed_tap   <= 2'd0;
    end else begin
      seed_valid <= seed_load;
      if (seed_load) begin
        seed_tap <= seed_next;
      end
    end
  end

  // Seed data
  logic seed_gclk;

  mlse_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_load),
    .test_enable (scan_en),
    .gclk        (seed_gclk)
  );

  always_ff @(posedge seed_gclk or negedge rst_n) begin
    if (!rst_n) begin
      seed_data <= '0;
    end else begin
      for (int r = 0; r < BRANCHES; r++) begin
        seed_data[r] <= cfg.seed[3 * r + int'(seed_next)];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol spacing and decisions in flight
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap      <= GAP_W'(DRAIN);
      inflight <= 3'd0;
    end else begin
      if (symbol_start) begin
        gap <= '0;
      end else if (gap != GAP_W'(DRAIN)) begin
        gap <= gap + GAP_W'(1);
      end

      case ({symbol_start && decide_next, dec_push})
        2'b10:   inflight <= inflight + 3'd1;
        2'b01:   inflight <= inflight - 3'd1;
        default: inflight <= inflight;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Issue counter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      issue     <= '0;
    end else if (symbol_start) begin
      cmd_valid <= 1'b1;
      issue     <= '0;
    end else if (cmd_valid) begin
      issue <= issue + ISSUE_W'(1);
      if (issue == ISSUE_W'(ISSUE_CYCLES - 1)) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  if (SLICES == 1) begin : g_one_slice
    assign cmd_state = issue;
    assign cmd_slice = 1'b0;
  end else begin : g_two_slices
    assign cmd_state = issue[ISSUE_W-1:1];
    assign cmd_slice = issue[0];
  end

  // --------------------------------------------------------------------------
  // Symbol count and training history
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count            <= '0;
      warm             <= '0;
      cmd_page         <= 1'b0;
      sym_row          <= '0;
      sym_first        <= 1'b0;
      sym_decide       <= 1'b0;
      sym_train        <= 1'b0;
      sym_known        <= 3'd0;
      prev_train       <= 1'b0;
      prev_known       <= 3'd0;
      sym_forced       <= 1'b0;
      sym_forced_known <= 3'd0;
      sym_mark         <= 1'b0;
    end else if (seed_done) begin
      count      <= '0;
      warm       <= '0;
      sym_train  <= 1'b0;
      prev_train <= 1'b0;
    end else if (symbol_start) begin
      count            <= count + 8'd1;
      warm             <= (&warm) ? warm : warm + DEPTH_W'(1);
      cmd_page         <= count[0];
      sym_row          <= count;
      sym_first        <= warm == '0;
      sym_decide       <= decide_next;
      sym_train        <= rd_data[83];
      sym_known        <= rd_data[82:80];
      prev_train       <= sym_train;
      prev_known       <= sym_known;
      sym_forced       <= prev_train;
      sym_forced_known <= prev_known;
      sym_mark         <= rd_data[83] && !sym_train;
    end
  end

  // --------------------------------------------------------------------------
  // Sample and shifts of the symbol
  // --------------------------------------------------------------------------
  logic symbol_gclk;

  mlse_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_start),
    .test_enable (scan_en),
    .gclk        (symbol_gclk)
  );

  always_ff @(posedge symbol_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_sample    <= '0;
      cmd_step      <= '0;
      sym_rel_shift <= '0;
    end else begin
      for (int r = 0; r < BRANCHES; r++) begin
        cmd_sample[r] <= rd_data[20*r +: 20];
      end
      cmd_step      <= cfg.step;
      sym_rel_shift <= cfg.rel_shift;
    end
  end

endmodule
