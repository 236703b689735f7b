// ============================================================================
// mlse_pkg.sv
// Parameters shared by the detector's units
// ============================================================================

package mlse_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES          = 4;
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

endpackage
