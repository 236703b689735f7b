// ============================================================================
// mlse_scan_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module mlse_scan_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
`ifdef SCAN_BRANCH
  localparam string LEVEL  = "mlse_branch";
  localparam int    CHAINS = 8;
`else
  localparam string LEVEL  = "mlse_top";
  localparam int    CHAINS = 48;
`endif
  localparam real SHIFT_PERIOD = 40.0;
  localparam real SAMPLE_LEAD  = 5.0;
  localparam int  PATTERN_BITS = 64;

  // Flush and watch each last twice the 500-flop chain limit, so that a
  // chain that is too long is still measured rather than lost.
  localparam int WINDOW = 1000;
  localparam int CYCLES = 2 * WINDOW;

  // ==========================================================================
  // Test inputs
  // ==========================================================================
  // The tester drives one shift clock into every clock port and holds the
  // resets inactive.
  logic              shift_clk = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic              reset_n   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // ==========================================================================
  // Netlist
  // ==========================================================================
`ifdef SCAN_BRANCH
  wire        contrib_valid;
  wire [16*`MLSE_LANES-1:0] contrib_data;

  mlse_branch dut (
    .clk           (shift_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_page      (1'b0),
    .cmd_slice     (1'b0),
    .cmd_sample    (20'd0),
    .cmd_state     (6'd0),
    .cmd_step      (4'd0),
    .win_valid     (1'b0),
    .win_group     (3'd0),
    .win_select    (24'd0),
    .seed_valid    (1'b0),
    .seed_tap      (2'd0),
    .seed_data     (32'd0),
    .contrib_valid (contrib_valid),
    .contrib_data  (contrib_data)
  );
`else
  wire        ahb_readyout;
  wire        ahb_resp;
  wire [31:0] ahb_rdata;
  wire        dec_valid;
  wire [11:0] dec_data;

  mlse_top dut (
    .clk          (shift_clk),
    .fe_clk       (shift_clk),
    .hclk         (shift_clk),
    .rst_n        (reset_n),
    .fe_rst_n     (reset_n),
    .hresetn      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (1'b0),
    .smp_data     (84'd0),
    .dec_ready    (1'b0),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .ahb_sel      (1'b0),
    .ahb_addr     (8'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own pattern, which opens with a one so that its
  // arrival after the flush of zeros can be timed.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  logic                    seen    [CHAINS][CYCLES];

  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(chain + 1) * 64'hBF58_476D_1CE4_E5B9);
    for (int step = 0; step < 8; step++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return PATTERN_BITS'(state) | PATTERN_BITS'(1);
  endfunction

  function automatic logic bit_in(int chain, int cycle);
    int offset = cycle - WINDOW;
    if (offset < 0 || offset >= PATTERN_BITS) return 1'b0;
    return pattern[chain][offset];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change on the falling edge. Outputs are sampled just before the
  // rising edge, so a sample at cycle n holds what entered at cycle n - L
  // for a chain of L flip-flops.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) pattern[chain] = make_pattern(chain);
    $display("SCAN BEGIN level=%s chains=%0d window=%0d pattern=%0d period=%.1f",
             LEVEL, CHAINS, WINDOW, PATTERN_BITS, SHIFT_PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = bit_in(chain, cycle);
      #(SHIFT_PERIOD / 2 - SAMPLE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) report_chain(chain);
    $display("SCAN END level=%s chains=%0d cycles=%0d", LEVEL, CHAINS, CYCLES);
    $finish;
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================
  // The length is the delay of the pattern's leading one. Every sample after
  // the flush is then compared with the pattern delayed by that length, and
  // zeros elsewhere.
  task automatic report_chain(int chain);
    int length     = -1;
    int unknown    = 0;
    int mismatches = 0;
    logic expected;

    for (int cycle = WINDOW; cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[chain][cycle])) unknown++;
      else if (length < 0 && seen[chain][cycle] === 1'b1) length = cycle - WINDOW;
    end

    if (length >= 0) begin
      for (int cycle = WINDOW; cycle < CYCLES; cycle++) begin
        expected = bit_in(chain, cycle - length);
        if (seen[chain][cycle] !== expected) mismatches++;
      end
      $display("SCAN chain=%0d length=%0d unknown=%0d mismatches=%0d", chain, length, unknown,
               mismatches);
    end else begin
      $display("SCAN chain=%0d length=none unknown=%0d mismatches=%0d", chain, unknown,
               WINDOW);
    end
  endtask

endmodule
