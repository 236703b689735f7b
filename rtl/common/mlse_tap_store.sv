// ============================================================================
// mlse_tap_store.sv
// Tap memories with pin registers and write registers
// ============================================================================

module mlse_tap_store
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Port A, from the issue input registers
  input  logic                         read_enable,
  input  logic [6:0]                   read_entry,
  output logic [2:0][TAP_WORD_W-1:0]   read_taps,

  // Port B, successors
  input  logic                         update_valid,
  input  logic [6:0]                   update_entry,
  input  logic [2:0][TAP_WORD_W-1:0]   update_taps,

  // Port B, seed words
  input  logic                         seed_valid,
  input  logic [1:0]                   seed_tap,
  input  logic [TAP_WORD_W-1:0]        seed_data
);

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------
  // A seed word fills page 0 of one memory, one state per cycle. The data
  // register loads the word once and holds it for all 64 writes.
  logic                       seed_busy;
  logic [2:0]                 write_enable;
  logic [6:0]                 write_entry;
  logic [2:0][TAP_WORD_W-1:0] write_data;
  logic                       write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_busy    <= 1'b0;
      write_enable <= '0;
      write_entry  <= '0;
    end else if (seed_valid) begin
      seed_busy    <= 1'b1;
      write_enable <= 3'b001 << seed_tap;
      write_entry  <= '0;
    end else if (seed_busy) begin
      if (write_entry[5:0] == 6'd63) begin
        seed_busy    <= 1'b0;
        write_enable <= '0;
      end else begin
        write_entry  <= write_entry + 7'd1;
      end
    end else begin
      write_enable <= {3{update_valid}};
      write_entry  <= update_entry;
    end
  end

  mlse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid || seed_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (seed_valid) begin
      write_data <= {3{seed_data}};
    end else begin
      write_data <= update_taps;
    end
  end

  // --------------------------------------------------------------------------
  // Memories and pin registers
  // --------------------------------------------------------------------------
  logic                       read_enable_q;
  logic                       pin_clk;
  logic [2:0][TAP_WORD_W-1:0] macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
    end
  end

  for (genvar tap = 0; tap < 3; tap++) begin : g_tap
    mlse_sram_2p256x32 u_sram (
      .wr_clk  (clk),
      .wr_en   (write_enable[tap]),
      .wr_addr ({1'b0, write_entry}),
      .wr_data (write_data[tap]),
      .rd_clk  (clk),
      .rd_en   (read_enable),
      .rd_addr ({1'b0, read_entry}),
      .rd_data (macro_data[tap])
    );
  end

  mlse_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taps <= '0;
    end else begin
      read_taps <= macro_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read-before-write checks
  // --------------------------------------------------------------------------
  // One bit per entry {page, state}, set by a write and cleared by a read.
  // A seed write restarts the entry's state and its other page, unchecked.
  logic [127:0] unread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      if (read_enable) begin
        assert (unread[read_entry])
          else $error("tap entry %0d read before its write", read_entry);
        assert (!(write_enable != 3'b000 && write_entry == read_entry))
          else $error("tap entry %0d read and written in one cycle", read_entry);
        unread[read_entry] <= 1'b0;
      end
      if (write_enable != 3'b000) begin
        if (seed_busy) begin
          unread[{1'b0, write_entry[5:0]}] <= 1'b1;
          unread[{1'b1, write_entry[5:0]}] <= 1'b0;
        end else begin
          assert (!unread[write_entry])
            else $error("tap entry %0d written before its read", write_entry);
          unread[write_entry] <= 1'b1;
        end
      end
    end
  end

endmodule
