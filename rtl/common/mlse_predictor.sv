// ============================================================================
// mlse_predictor.sv
// Predictions and squared errors of one issue
// ============================================================================

module mlse_predictor
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Issue, as captured at the input registers
  input  logic                         issue_valid,
  input  logic [5:0]                   issue_state,
  input  logic                         issue_slice,

  // Taps from the pin registers, group sample from the hold
  input  logic [2:0][TAP_WORD_W-1:0]   taps,
  input  logic [19:0]                  sample,

  // Squared errors
  output logic                         contrib_valid,
  output logic [16*LANES-1:0]          contrib_data
);

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------
  localparam int ERROR_W   = TAP_W + 3;
  localparam int ROUND_W   = ERROR_W - 4;

  // Largest rounded error component whose square stays below the limit
  localparam int MAG_LIMIT = 181;

  typedef struct packed {
    logic signed [ROUND_W-1:0] q;
    logic signed [ROUND_W-1:0] i;
  } round_t;

  // Sum of two squares from folded partial products
  function automatic logic [16:0] square_sum(input logic [7:0] mag_i, input logic [7:0] mag_q);
    logic [16:0] total;
    total = '0;
    for (int row = 0; row < 8; row++) begin
      logic [16:0] row_i;
      logic [16:0] row_q;
      row_i = '0;
      row_q = '0;
      row_i[2*row] = mag_i[row];
      row_q[2*row] = mag_q[row];
      for (int column = row + 1; column < 8; column++) begin
        row_i[row+column+1] = mag_i[row] & mag_i[column];
        row_q[row+column+1] = mag_q[row] & mag_q[column];
      end
      total = total + row_i + row_q;
    end
    return total;
  endfunction

  // Saturated sum of squares. A rounded component beyond MAG_LIMIT saturates
  // on its own, so only eight magnitude bits are squared.
  function automatic logic [SQERR_W-1:0] square_error(input round_t error);
    logic        over_i;
    logic        over_q;
    logic [7:0]  mag_i;
    logic [7:0]  mag_q;
    logic [16:0] sum;
    over_i   = (error.i > ROUND_W'(MAG_LIMIT)) || (error.i < -ROUND_W'(MAG_LIMIT));
    over_q   = (error.q > ROUND_W'(MAG_LIMIT)) || (error.q < -ROUND_W'(MAG_LIMIT));
    mag_i    = error.i[ROUND_W-1] ? 8'(-error.i) : error.i[7:0];
    mag_q    = error.q[ROUND_W-1] ? 8'(-error.q) : error.q[7:0];
    sum      = square_sum(mag_i, mag_q);
    if (over_i || over_q || sum > 17'(SQERR_MAX)) begin
      return SQERR_W'(SQERR_MAX);
    end
    return sum[SQERR_W-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Issue pipeline
  // --------------------------------------------------------------------------
  logic       s1_valid;
  logic [5:0] s1_state;
  logic       s1_slice;
  logic       s2_valid;
  logic [5:0] s2_state;
  logic       s2_slice;
  logic       s3_valid;
  logic       s4_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_state      <= '0;
      s1_slice      <= 1'b0;
      s2_valid      <= 1'b0;
      s2_state      <= '0;
      s2_slice      <= 1'b0;
      s3_valid      <= 1'b0;
      s4_valid      <= 1'b0;
      contrib_valid <= 1'b0;
    end else begin
      s1_valid      <= issue_valid;
      s1_state      <= issue_state;
      s1_slice      <= issue_slice;
      s2_valid      <= s1_valid;
      s2_state      <= s1_state;
      s2_slice      <= s1_slice;
      s3_valid      <= s2_valid;
      s4_valid      <= s3_valid;
      contrib_valid <= s4_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Scaled taps
  // --------------------------------------------------------------------------
  logic  s3_clk;
  pair_t s3_h0_even;
  pair_t s3_h0_odd;
  pair_t s3_h1;
  pair_t s3_h2;
  logic [1:0] s3_turn1;
  logic [1:0] s3_turn2;
  logic       s3_slice;

  mlse_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_h0_even <= '0;
      s3_h0_odd  <= '0;
      s3_h1      <= '0;
      s3_h2      <= '0;
      s3_turn1   <= '0;
      s3_turn2   <= '0;
      s3_slice   <= 1'b0;
    end else begin
      s3_h0_even <= even_pair(taps[0]);
      s3_h0_odd  <= odd_pair(scale_word(taps[0]));
      s3_h1      <= s2_state[3] ? odd_pair(scale_word(taps[1])) : even_pair(taps[1]);
      s3_h2      <= s2_state[0] ? odd_pair(scale_word(taps[2])) : even_pair(taps[2]);
      s3_turn1   <= s2_state[5:4];
      s3_turn2   <= s2_state[2:1];
      s3_slice   <= s2_slice;
    end
  end

  // --------------------------------------------------------------------------
  // Predictions and errors
  // --------------------------------------------------------------------------
  minus_t                      minus1;
  minus_t                      minus2;
  logic signed [ERROR_W-1:0]   base_x;
  logic signed [ERROR_W-1:0]   base_y;
  round_t [LANES-1:0]          lane_error;

  // Sixteen times the sample, plus the rounding half step, less the part
  // that all lanes share
  assign minus1 = minus_quarter(s3_h1, s3_turn1);
  assign minus2 = minus_quarter(s3_h2, s3_turn2);
  assign base_x = ERROR_W'($signed({sample[9:0], 4'b1000}))
                + ERROR_W'(minus1.x) + ERROR_W'(minus2.x)
                + ERROR_W'(minus1.carry_x) + ERROR_W'(minus2.carry_x);
  assign base_y = ERROR_W'($signed({sample[19:10], 4'b1000}))
                + ERROR_W'(minus1.y) + ERROR_W'(minus2.y)
                + ERROR_W'(minus1.carry_y) + ERROR_W'(minus2.carry_y);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]                symbol;
      minus_t                    minus0;
      logic signed [ERROR_W-1:0] error_x;
      logic signed [ERROR_W-1:0] error_y;
      symbol   = (SLICES == 1) ? 3'(lane) : 3'(int'(s3_slice) * LANES + lane);
      minus0   = minus_quarter(symbol[0] ? s3_h0_odd : s3_h0_even, symbol[2:1]);
      error_x  = base_x + ERROR_W'(minus0.x) + ERROR_W'(minus0.carry_x);
      error_y  = base_y + ERROR_W'(minus0.y) + ERROR_W'(minus0.carry_y);
      lane_error[lane].i = error_x[ERROR_W-1:4];
      lane_error[lane].q = error_y[ERROR_W-1:4];
    end
  end

  logic               s4_clk;
  round_t [LANES-1:0] s4_error;

  mlse_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_error <= '0;
    end else begin
      s4_error <= lane_error;
    end
  end

  // --------------------------------------------------------------------------
  // Squared errors, output register
  // --------------------------------------------------------------------------
  logic s5_clk;

  mlse_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gclk        (s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      contrib_data <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        contrib_data[16*lane +: 16] <= square_error(s4_error[lane]);
      end
    end
  end

endmodule
