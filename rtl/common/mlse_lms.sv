// ============================================================================
// mlse_lms.sv
// LMS tap update of the winning transitions
// ============================================================================

module mlse_lms
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Winners, as captured at the input registers
  input  logic                         win_valid,
  input  logic [2:0]                   win_group,
  input  logic [23:0]                  win_select,

  // Fetch from the hold
  output logic                         fetch_first,
  output logic [2:0]                   fetch_pred,
  input  logic [2:0][TAP_WORD_W-1:0]   fetch_taps,
  input  logic [19:0]                  fetch_sample,
  input  logic [STEP_W-1:0]            fetch_step,
  input  logic                         fetch_page,

  // Updated taps, to the write registers
  output logic                         update_valid,
  output logic [6:0]                   update_entry,
  output logic [2:0][TAP_WORD_W-1:0]   update_taps
);

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------
  localparam int ERROR_W = TAP_W + 3;
  localparam int SUM_W   = TAP_W + 4;

  typedef struct packed {
    logic signed [ERROR_W-1:0] x;
    logic signed [ERROR_W-1:0] y;
  } wide_t;

  // The error takes the conjugate rotation at its own wider format, with
  // the sign applied after the step shift, so it does not use the taps'
  // rotation of the package.
  function automatic logic signed [ERROR_W-1:0] scale_wide(input logic signed [ERROR_W-1:0] value);
    logic signed [ERROR_W+7:0] product;
    product = value * (ERROR_W+8)'(SCALE_K);
    return product[ERROR_W+7:8];
  endfunction

  // Error scaled by 2^-mu, with a flag for bits shifted out
  typedef struct packed {
    logic signed [ERROR_W-1:0] value;
    logic                      inexact;
  } shifted_t;

  function automatic shifted_t shift_down(input logic signed [ERROR_W-1:0] value,
                                          input logic [STEP_W-1:0]     step);
    logic [ERROR_W-1:0] lost;
    shifted_t           result;
    lost           = value & ~({ERROR_W{1'b1}} << step);
    result.value   = value >>> step;
    result.inexact = lost != '0;
    return result;
  endfunction

  // One component of the rotated, shifted error. Negation after the shift
  // must round toward minus infinity too: floor(-v / 2^mu) is the inverted
  // floor(v / 2^mu) plus one when no bits were shifted out.
  function automatic logic signed [SUM_W-1:0] update_step(input shifted_t value, input logic negative);
    if (negative) begin
      return SUM_W'(~value.value) + SUM_W'(!value.inexact);
    end
    return SUM_W'(value.value);
  endfunction

  function automatic logic [TAP_W-1:0] saturate(input logic signed [SUM_W-1:0] value);
    if (value > SUM_W'(32767)) begin
      return 16'h7fff;
    end
    if (value < -SUM_W'(32768)) begin
      return 16'h8000;
    end
    return value[TAP_W-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Successor sequence
  // --------------------------------------------------------------------------
  // The first successor is fetched straight from the winner input registers,
  // the other seven from a shift register loaded one edge later.
  logic        busy;
  logic [2:0]  count;
  logic [2:0]  group_q;
  logic [20:0] select_rest;
  logic        fetch_valid;
  logic [2:0]  fetch_symbol;
  logic [2:0]  fetch_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      count       <= '0;
      group_q     <= '0;
      select_rest <= '0;
    end else if (win_valid) begin
      busy        <= 1'b1;
      count       <= 3'd1;
      group_q     <= win_group;
      select_rest <= win_select[23:3];
    end else if (busy) begin
      busy        <= count != 3'd7;
      count       <= count + 3'd1;
      select_rest <= select_rest >> 3;
    end
  end

  assign fetch_valid  = win_valid || busy;
  assign fetch_first  = win_valid;
  assign fetch_symbol = win_valid ? 3'd0 : count;
  assign fetch_group  = win_valid ? win_group : group_q;
  assign fetch_pred   = win_valid ? win_select[2:0] : select_rest[2:0];

  // --------------------------------------------------------------------------
  // Stage 1: winner taps, and their components scaled
  // --------------------------------------------------------------------------
  logic                       l1_valid;
  logic                       l1_clk;
  logic [2:0][TAP_WORD_W-1:0] l1_taps;
  logic [2:0][TAP_WORD_W-1:0] l1_scaled;
  logic [2:0][2:0]            l1_symbol;
  logic [19:0]                l1_sample;
  logic [STEP_W-1:0]          l1_step;
  logic                       l1_page;
  logic [2:0][2:0]            fetch_symbols;

  assign fetch_symbols = {fetch_pred, fetch_group, fetch_symbol};

  mlse_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gclk        (l1_clk)
  );

  always_ff @(posedge l1_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_taps   <= '0;
      l1_scaled <= '0;
      l1_symbol <= '0;
      l1_sample <= '0;
      l1_step   <= '0;
      l1_page   <= 1'b0;
    end else begin
      l1_taps   <= fetch_taps;
      for (int tap = 0; tap < 3; tap++) begin
        l1_scaled[tap] <= scale_word(fetch_taps[tap]);
      end
      l1_symbol <= fetch_symbols;
      l1_sample <= fetch_sample;
      l1_step   <= fetch_step;
      l1_page   <= fetch_page;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: prediction and error of the winning transition
  // --------------------------------------------------------------------------
  logic                       l2_valid;
  logic                       l2_clk;
  wide_t                      l2_error;
  logic [2:0][TAP_WORD_W-1:0] l2_taps;
  logic [2:0][2:0]            l2_symbol;
  logic [STEP_W-1:0]          l2_step;
  logic                       l2_page;
  minus_t [2:0]               l1_minus;
  wide_t                      error;

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      l1_minus[tap] = minus_quarter(l1_symbol[tap][0] ? odd_pair(l1_scaled[tap]) : even_pair(l1_taps[tap]),
                                    l1_symbol[tap][2:1]);
    end
    error.x = ERROR_W'($signed({l1_sample[9:0], 4'b0000}))
            + ERROR_W'(l1_minus[0].x) + ERROR_W'(l1_minus[1].x) + ERROR_W'(l1_minus[2].x)
            + ERROR_W'(l1_minus[0].carry_x) + ERROR_W'(l1_minus[1].carry_x)
            + ERROR_W'(l1_minus[2].carry_x);
    error.y = ERROR_W'($signed({l1_sample[19:10], 4'b0000}))
            + ERROR_W'(l1_minus[0].y) + ERROR_W'(l1_minus[1].y) + ERROR_W'(l1_minus[2].y)
            + ERROR_W'(l1_minus[0].carry_y) + ERROR_W'(l1_minus[1].carry_y)
            + ERROR_W'(l1_minus[2].carry_y);
  end

  mlse_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gclk        (l2_clk)
  );

  always_ff @(posedge l2_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_error  <= '0;
      l2_taps   <= '0;
      l2_symbol <= '0;
      l2_step   <= '0;
      l2_page   <= 1'b0;
    end else begin
      l2_error  <= error;
      l2_taps   <= l1_taps;
      l2_symbol <= l1_symbol;
      l2_step   <= l1_step;
      l2_page   <= l1_page;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: error and its scaled difference and sum, shifted by mu
  // --------------------------------------------------------------------------
  // The four words from which every conjugate rotation of the error is
  // chosen are shifted here. The choice and the sign follow in stage 4.
  logic                       l3_valid;
  logic                       l3_clk;
  shifted_t [3:0]             l3_error;
  logic [2:0][TAP_WORD_W-1:0] l3_taps;
  logic [2:0][2:0]            l3_symbol;
  logic                       l3_page;
  logic signed [ERROR_W-1:0]  error_scaled_x;
  logic signed [ERROR_W-1:0]  error_scaled_y;
  logic signed [ERROR_W-1:0]  error_odd_x;
  logic signed [ERROR_W-1:0]  error_odd_y;
  shifted_t [3:0]             error_shifted;

  always_comb begin
    error_scaled_x   = scale_wide(l2_error.x);
    error_scaled_y   = scale_wide(l2_error.y);
    error_odd_x      = error_scaled_x - error_scaled_y;
    error_odd_y      = error_scaled_x + error_scaled_y;
    error_shifted[0] = shift_down(l2_error.x, l2_step);
    error_shifted[1] = shift_down(l2_error.y, l2_step);
    error_shifted[2] = shift_down(error_odd_x, l2_step);
    error_shifted[3] = shift_down(error_odd_y, l2_step);
  end

  mlse_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gclk        (l3_clk)
  );

  always_ff @(posedge l3_clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_error  <= '0;
      l3_taps   <= '0;
      l3_symbol <= '0;
      l3_page   <= 1'b0;
    end else begin
      l3_error  <= error_shifted;
      l3_taps   <= l2_taps;
      l3_symbol <= l2_symbol;
      l3_page   <= l2_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
    end else begin
      l1_valid <= fetch_valid;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: tap update, loaded into the write registers
  // --------------------------------------------------------------------------
  assign update_valid = l3_valid;
  assign update_entry = {l3_page, l3_symbol[0], l3_symbol[1]};

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      logic [2:0]              conjugate;
      logic                    odd;
      logic                    negative_x;
      logic                    negative_y;
      shifted_t                source_x;
      shifted_t                source_y;
      logic signed [TAP_W-1:0] tap_x;
      logic signed [TAP_W-1:0] tap_y;
      conjugate  = 3'd0 - l3_symbol[tap];
      odd        = conjugate[0];
      negative_x = conjugate[2:1] == 2'd1 || conjugate[2:1] == 2'd2;
      negative_y = conjugate[2:1] == 2'd2 || conjugate[2:1] == 2'd3;
      source_x   = l3_error[{odd, conjugate[1]}];
      source_y   = l3_error[{odd, !conjugate[1]}];
      tap_x      = l3_taps[tap][TAP_W-1:0];
      tap_y      = l3_taps[tap][TAP_WORD_W-1:TAP_W];
      update_taps[tap][TAP_W-1:0]          = saturate(SUM_W'(tap_x) + update_step(source_x, negative_x));
      update_taps[tap][TAP_WORD_W-1:TAP_W] = saturate(SUM_W'(tap_y) + update_step(source_y, negative_y));
    end
  end

endmodule
