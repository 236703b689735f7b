// ============================================================================
// mlse_pkg.sv
// Parameters shared by the detector's units
// ============================================================================

package mlse_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // The lane count is the speed grade: 4 or 8, given by the define
  // MLSE_LANES in every file list and build, with no default.
  localparam int LANES          = `MLSE_LANES;
  localparam int SLICES         = 8 / LANES;
  localparam int ISSUE_CYCLES   = 64 * SLICES;
  localparam int SYMBOL_CYCLES  = ISSUE_CYCLES + 16;
  localparam int BRANCHES       = 4;

  // ---------------------------------------------------------------------------
  // Number formats
  // ---------------------------------------------------------------------------
  localparam int SAMPLE_W       = 10;
  localparam int TAP_W          = 16;
  localparam int TAP_WORD_W     = 2 * TAP_W;
  localparam int SQERR_W        = 16;
  localparam int SQERR_MAX      = 32767;
  localparam int BM_W           = 17;
  localparam int BM_PENALTY     = 131068;
  localparam int PM_W           = 20;
  localparam int SCALE_K        = 181;
  localparam int STEP_W         = 4;
  localparam int DEPTH_W        = 7;
  localparam int REL_W          = 8;

  // ---------------------------------------------------------------------------
  // Partition interface latencies, in clock edges
  // ---------------------------------------------------------------------------
  localparam int CMD_TO_CONTRIB = 5;
  localparam int WIN_TO_WRITE   = 5;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int BRANCH_CHAINS  = 8;
  localparam int TOP_CHAINS     = 16;
  localparam int SCAN_CHAINS    = BRANCHES * BRANCH_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------------------
  // Register set sent from the fabric domain to the core
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                        run;
    logic                        load;
    logic [STEP_W-1:0]           step;
    logic [DEPTH_W-1:0]          depth;
    logic [3:0]                  rel_shift;
    logic [11:0][TAP_WORD_W-1:0] seed;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    run:       1'b0,
    load:      1'b0,
    step:      4'd6,
    depth:     7'd32,
    rel_shift: 4'd4,
    seed:      '0
  };

  // ---------------------------------------------------------------------------
  // Tap rotation
  // ---------------------------------------------------------------------------
  // A tap times a symbol of the constellation is formed from the tap itself
  // for even symbols, or from the difference and sum of its components
  // scaled by 1/sqrt(2) for odd ones, then turned by quarter turns. The
  // predictor and the LMS update share these.
  localparam int PAIR_W = TAP_W + 1;

  typedef struct packed {
    logic signed [PAIR_W-1:0] x;
    logic signed [PAIR_W-1:0] y;
  } pair_t;

  // Minus a quarter-turn rotation, as inverted words and carries, so that
  // it adds into a sum without a separate negation
  typedef struct packed {
    logic signed [PAIR_W-1:0] x;
    logic signed [PAIR_W-1:0] y;
    logic                     carry_x;
    logic                     carry_y;
  } minus_t;

  function automatic logic signed [TAP_W-1:0] scale(input logic signed [TAP_W-1:0] value);
    logic signed [TAP_W+7:0] product;
    product = value * (TAP_W+8)'(SCALE_K);
    return product[TAP_W+7:8];
  endfunction

  function automatic logic [TAP_WORD_W-1:0] scale_word(input logic [TAP_WORD_W-1:0] word);
    return {scale(word[TAP_WORD_W-1:TAP_W]), scale(word[TAP_W-1:0])};
  endfunction

  function automatic pair_t even_pair(input logic [TAP_WORD_W-1:0] word);
    pair_t result;
    result.x = PAIR_W'($signed(word[TAP_W-1:0]));
    result.y = PAIR_W'($signed(word[TAP_WORD_W-1:TAP_W]));
    return result;
  endfunction

  function automatic pair_t odd_pair(input logic [TAP_WORD_W-1:0] scaled);
    logic signed [TAP_W-1:0] scaled_x;
    logic signed [TAP_W-1:0] scaled_y;
    pair_t                   result;
    scaled_x = scaled[TAP_W-1:0];
    scaled_y = scaled[TAP_WORD_W-1:TAP_W];
    result.x = PAIR_W'(scaled_x) - PAIR_W'(scaled_y);
    result.y = PAIR_W'(scaled_x) + PAIR_W'(scaled_y);
    return result;
  endfunction

  function automatic minus_t minus_quarter(input pair_t value, input logic [1:0] turn);
    logic                     negative_x;
    logic                     negative_y;
    logic signed [PAIR_W-1:0] source_x;
    logic signed [PAIR_W-1:0] source_y;
    minus_t                   result;
    negative_x     = turn == 2'd1 || turn == 2'd2;
    negative_y     = turn == 2'd2 || turn == 2'd3;
    source_x       = turn[0] ? value.y : value.x;
    source_y       = turn[0] ? value.x : value.y;
    result.x       = negative_x ? source_x : ~source_x;
    result.y       = negative_y ? source_y : ~source_y;
    result.carry_x = !negative_x;
    result.carry_y = !negative_y;
    return result;
  endfunction

endpackage
