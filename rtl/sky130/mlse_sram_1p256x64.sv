// ============================================================================
// mlse_sram_1p256x64.sv
// Single-port 256x64 memory, two sky130 reference macros
// ============================================================================

module mlse_sram_1p256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_byte_mask,
  output logic [63:0] rd_data
);

  logic [31:0] unused_read_port_low;
  logic [31:0] unused_read_port_high;

  // Low word
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~wr),
    .wmask0 (wr_byte_mask[3:0]),
    .addr0  (addr),
    .din0   (wr_data[31:0]),
    .dout0  (rd_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_read_port_low)
  );

  // High word
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~wr),
    .wmask0 (wr_byte_mask[7:4]),
    .addr0  (addr),
    .din0   (wr_data[63:32]),
    .dout0  (rd_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_read_port_high)
  );

endmodule
