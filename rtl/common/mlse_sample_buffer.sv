// ============================================================================
// mlse_sample_buffer.sv
// Sample FIFO from the front end to the core
// ============================================================================

module mlse_sample_buffer
  import mlse_pkg::*;
(
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        core_rst_n_raw,
  input  logic        smp_valid,
  input  logic [83:0] smp_data,
  output logic        overflow_toggle,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_rst_n_raw,
  output logic        rd_valid,
  output logic [83:0] rd_data,
  input  logic        rd_pop,
  input  logic        scan_en
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic        core_running;
  logic [8:0]  read_gray_fe;
  logic        full;
  logic        write;
  logic        drop;
  logic [7:0]  write_address;
  logic [8:0]  write_next;
  logic [8:0]  write_gray;
  logic        sample_clk;
  logic        write_pending;
  logic [7:0]  write_slot;
  logic [83:0] sample_word;
  logic [8:0]  written_gray;

  logic        fe_running;
  logic [2:0]  settle;
  logic        read_side_on;
  logic [8:0]  write_gray_core;
  logic        empty;
  logic        fetch;
  logic        pop;
  logic        read_pending;
  logic [7:0]  read_address;
  logic [8:0]  read_next;
  logic [8:0]  read_gray;
  logic        head_clk;
  logic [95:0] macro_data;
  logic [11:0] unused_macro_bits;

  // ---------------------------------------------------------------------------
  // Write side, fe_clk
  // ---------------------------------------------------------------------------

  // Core reset seen from the front end. It reads as running while this
  // synchronizer is itself held in reset, so that the word at the third edge
  // after fe_rst_n rises is taken.
  mlse_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (core_rst_n_raw),
    .q     (core_running)
  );

  mlse_sync #(
    .WIDTH  (9),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (read_gray),
    .q     (read_gray_fe)
  );

  // Accept or drop
  assign full       = write_gray == {~read_gray_fe[8:7], read_gray_fe[6:0]};
  assign write      = smp_valid && core_running && !full;
  assign drop       = smp_valid && core_running && full;
  assign write_next = {write_gray[8], write_address} + 9'd1;

  // Write pointer, the wrap bit held only in the Gray code
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_address <= '0;
      write_gray    <= '0;
    end else if (!core_running) begin
      write_address <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_address <= write_next[7:0];
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // Sample word register
  // The macro's data hold at the slow corner is longer than the port's
  // minimum input delay, so the write pins are driven from flip-flops and
  // the macro is written one edge after the word is taken.
  mlse_clock_gate u_sample_gate (
    .clk         (fe_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_slot  <= '0;
      sample_word <= '0;
    end else begin
      write_slot  <= write_address;
      sample_word <= smp_data;
    end
  end

  // Pointer sent to the core, advanced at the macro write so that it never
  // announces a word still held in the register. It clears at the same edge
  // as the write pointer, because the read side's eight settling cycles
  // would not cover a later clear.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_pending <= 1'b0;
      written_gray  <= '0;
    end else if (!core_running) begin
      write_pending <= write;
      written_gray  <= '0;
    end else begin
      write_pending <= write;
      written_gray  <= write_gray;
    end
  end

  // Overflow event
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (drop) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side, clk
  // ---------------------------------------------------------------------------
  mlse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fe_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_rst_n_raw),
    .q     (fe_running)
  );

  mlse_sync #(
    .WIDTH  (9),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (written_gray),
    .q     (write_gray_core)
  );

  // Hold the read side empty for eight cycles after rst_n releases. When the
  // front end leaves reset shortly before the core, the write side can take a
  // word or two before it sees the core reset and clears its pointer, and the
  // read side must not act on that pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  assign read_side_on = fe_running && (settle == 3'd7);

  // Fetch and pop
  assign empty     = read_gray == write_gray_core;
  assign fetch     = read_side_on && !empty && !rd_valid && !read_pending;
  assign pop       = rd_pop && rd_valid;
  assign read_next = {read_gray[8], read_address} + 9'd1;

  // The read pointer counts words taken by the core, so the head word still
  // occupies its slot and the buffer holds exactly 256 words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else if (!read_side_on) begin
      read_address <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_pending <= fetch;
      if (pop) begin
        read_address <= read_next[7:0];
        read_gray    <= read_next ^ (read_next >> 1);
      end
      if (read_pending) begin
        rd_valid <= 1'b1;
      end else if (pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  mlse_sram_2p256x32 u_sram_low (
    .wr_clk  (fe_clk),
    .wr_en   (write_pending),
    .wr_addr (write_slot),
    .wr_data (sample_word[31:0]),
    .rd_clk  (clk),
    .rd_en   (fetch),
    .rd_addr (read_address),
    .rd_data (macro_data[31:0])
  );

  mlse_sram_2p256x32 u_sram_middle (
    .wr_clk  (fe_clk),
    .wr_en   (write_pending),
    .wr_addr (write_slot),
    .wr_data (sample_word[63:32]),
    .rd_clk  (clk),
    .rd_en   (fetch),
    .rd_addr (read_address),
    .rd_data (macro_data[63:32])
  );

  mlse_sram_2p256x32 u_sram_high (
    .wr_clk  (fe_clk),
    .wr_en   (write_pending),
    .wr_addr (write_slot),
    .wr_data ({12'd0, sample_word[83:64]}),
    .rd_clk  (clk),
    .rd_en   (fetch),
    .rd_addr (read_address),
    .rd_data (macro_data[95:64])
  );

  assign unused_macro_bits = macro_data[95:84];

  // ---------------------------------------------------------------------------
  // Head word at the macro pins
  // ---------------------------------------------------------------------------
  mlse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_data[83:0];
    end
  end

endmodule
