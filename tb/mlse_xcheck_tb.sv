// ============================================================================
// mlse_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module mlse_xcheck_tb;

  import mlse_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  SCAN_CHAINS = 48;
  localparam int  PRINT_LIMIT = 50;

  // Case words, as written by the case generator
  localparam int CFG_SAMPLES  = 0;
  localparam int CFG_STEP     = 2;
  localparam int CFG_DEPTH    = 3;
  localparam int CFG_RELSHIFT = 4;
  localparam int CFG_SEED0    = 5;
  localparam int CFG_COUNT    = 19;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk;
  logic fe_clk;
  logic hclk;

  mlse_tb_clocks clocks (
    .clk    (clk),
    .fe_clk (fe_clk),
    .hclk   (hclk)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                   rst_n        = 1'b0;
  logic                   fe_rst_n     = 1'b0;
  logic                   hresetn;
  logic                   smp_valid    = 1'b0;
  logic [83:0]            smp_data     = '0;
  logic                   dec_valid;
  logic                   dec_ready    = 1'b0;
  logic [11:0]            dec_data;
  logic                   ahb_sel;
  logic [7:0]             ahb_addr;
  logic [1:0]             ahb_trans;
  logic                   ahb_write;
  logic [2:0]             ahb_size;
  logic [31:0]            ahb_wdata;
  logic                   ahb_readyout;
  logic [31:0]            ahb_rdata;
  logic                   ahb_resp;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The detector is the only slave, and reads carry no write data
  mlse_tb_fabric #(
    .RESET_START (1'b1),
    .READ_WDATA  (32'h0)
  ) host (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .ahb_sel     (ahb_sel),
    .ahb_addr    (ahb_addr),
    .ahb_trans   (ahb_trans),
    .ahb_write   (ahb_write),
    .ahb_size    (ahb_size),
    .ahb_wdata   (ahb_wdata),
    .ahb_ready   (ahb_readyout),
    .ahb_rdata   (ahb_rdata),
    .bus_own     (),
    .other_ready ()
  );

  // Ports connect by name, but for the tied test inputs and the bus ready
  mlse_top dut (
    .*,
    .ahb_ready (ahb_readyout),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}})
  );

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  bit checking    = 1'b0;
  int unknown     = 0;
  int clk_cycles  = 0;
  int hclk_cycles = 0;
  int reads       = 0;
  int decisions   = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknown = unknown + 1;
    if (unknown <= PRINT_LIMIT) begin
      $display("XCHECK UNKNOWN %0.3f %s %h", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      clk_cycles = clk_cycles + 1;
      if ($isunknown(dec_valid)) begin
        report_unknown("dec_valid", 32'(dec_valid));
      end else if (dec_valid && $isunknown(dec_data)) begin
        report_unknown("dec_data", 32'(dec_data));
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1) decisions = decisions + 1;
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      hclk_cycles = hclk_cycles + 1;
      if ($isunknown(ahb_readyout)) report_unknown("ahb_readyout", 32'(ahb_readyout));
      if ($isunknown(ahb_resp)) report_unknown("ahb_resp", 32'(ahb_resp));
    end
  end

  // ==========================================================================
  // Register transfers
  // ==========================================================================
  task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    if (write) begin
      host.reg_write(addr, wdata);
    end else begin
      host.reg_read(addr, rdata);
      reads = reads + 1;
      if ($isunknown(rdata)) report_unknown($sformatf("ahb_rdata@%02h", addr), rdata);
    end
  endtask

  task automatic read_all();
    for (int address = 0; address <= 8'h10; address += 4) ahb_transfer(1'b0, 8'(address), '0);
    for (int k = 0; k < 12; k++) ahb_transfer(1'b0, A_SEED0 + 8'(4 * k), '0);
    ahb_transfer(1'b0, 8'hfc, '0);
  endtask

  // ==========================================================================
  // Samples and sink
  // ==========================================================================
  logic [83:0] samples [0:1023];
  logic [31:0] settings [0:31];
  int          fed      = 0;
  bit          feeding  = 1'b0;
  logic [15:0] lfsr     = 16'hb5e1;

  always @(posedge fe_clk) begin
    smp_valid <= 1'b0;
    if (feeding && fed < int'(settings[CFG_SAMPLES])) begin
      smp_valid <= 1'b1;
      smp_data  <= samples[fed];
      fed = fed + 1;
    end
  end

  // The sink takes about half of the offered decisions
  always @(posedge clk) begin
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    dec_ready <= lfsr[0];
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int guard;
    $readmemh("tests/cases/min_a_cfg.hex", settings);
    $readmemh("tests/cases/min_a_smp.hex", samples);

    // Every reset held, then the outputs are judged
    #(RESET_MIN);
    checking = 1'b1;
    #(2.0 * RESET_MIN);
    #0.4;
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    host.release_reset();
    repeat (8) @(posedge clk);
    read_all();

    // Settings, start and samples
    ahb_transfer(1'b1, A_STEP, settings[CFG_STEP]);
    ahb_transfer(1'b1, A_DEPTH, settings[CFG_DEPTH]);
    ahb_transfer(1'b1, A_RELSHIFT, settings[CFG_RELSHIFT]);
    for (int k = 0; k < 12; k++) ahb_transfer(1'b1, A_SEED0 + 8'(4 * k), settings[CFG_SEED0 + k]);
    ahb_transfer(1'b1, A_CTRL, 32'h3);
    feeding = 1'b1;

    // Reads while symbols run
    guard = 0;
    while (decisions < int'(settings[CFG_COUNT]) && guard < 4000) begin
      ahb_transfer(1'b0, A_STATUS, '0);
      guard = guard + 1;
    end
    read_all();

    // Every reset again in traffic, then reads
    rst_n    = 1'b0;
    fe_rst_n = 1'b0;
    host.assert_reset();
    #(RESET_MIN);
    #0.4;
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    host.release_reset();
    repeat (20) @(posedge clk);
    read_all();

    checking = 1'b0;
    $display("XCHECK SUMMARY clk_cycles=%0d hclk_cycles=%0d reads=%0d decisions=%0d expected=%0d unknown=%0d",
             clk_cycles, hclk_cycles, reads, decisions, settings[CFG_COUNT], unknown);
    $display("XCHECK END");
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("XCHECK WATCHDOG %0.3f", $realtime);
    $finish;
  end

endmodule
