// ============================================================================
// mlse_top.sv
// Four-branch diversity MLSE detector, top level
// ============================================================================

module mlse_top
  import mlse_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fe_clk,
  input  logic                   fe_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // Samples
  input  logic                   smp_valid,
  input  logic [83:0]            smp_data,

  // Decisions
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [11:0]            dec_data,

  // AHB-Lite
  input  logic                   ahb_sel,
  input  logic [7:0]             ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic                   ahb_write,
  input  logic [2:0]             ahb_size,
  input  logic [31:0]            ahb_wdata,
  input  logic                   ahb_ready,
  output logic                   ahb_readyout,
  output logic [31:0]            ahb_rdata,
  output logic                   ahb_resp,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
