// ============================================================================
// mlse_survivor.sv
// Survivor memory, traceback and decisions
// ============================================================================

module mlse_survivor
  import mlse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Winners
  input  logic                win_valid,
  input  logic [2:0]          win_group,
  input  logic [23:0]         win_select,

  // Symbol in progress
  input  logic [7:0]          sym_row,
  input  logic [3:0]          sym_rel_shift,
  input  logic                sym_mark,
  input  logic                sym_decide,
  input  logic [DEPTH_W-1:0]  depth,

  // Best state of the symbol
  input  logic                best_valid,
  input  logic [5:0]          best_state,
  input  logic [PM_W-1:0]     best_margin,

  // Decisions
  output logic                push,
  output logic [11:0]         push_data
);

  localparam int MARKS = 65;

  // --------------------------------------------------------------------------
  // Symbol bookkeeping
  // --------------------------------------------------------------------------
  // Taken at the write of a symbol's first group, while the sequencer still
  // holds that symbol. The traceback of the symbol starts later, once the
  // next symbol may already have started.
  logic                   first_write;
  logic                   book_gclk;
  logic [7:0]             pending_row;
  logic [3:0]             pending_shift;
  logic                   pending_decide;
  logic [MARKS-1:0]       marks;

  assign first_write = win_valid && win_group == 3'd0;

  mlse_clock_gate u_book_gate (
    .clk         (clk),
    .enable      (first_write),
    .test_enable (scan_en),
    .gclk        (book_gclk)
  );

  always_ff @(posedge book_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_row    <= '0;
      pending_shift  <= '0;
      pending_decide <= 1'b0;
      marks          <= '0;
    end else begin
      pending_row    <= sym_row;
      pending_shift  <= sym_rel_shift;
      pending_decide <= sym_decide;
      marks          <= {marks[MARKS-2:0], sym_mark};
    end
  end

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------
  logic [DEPTH_W-1:0]     reads_left;
  logic [7:0]             read_row;
  logic                   read;
  logic                   read_q;
  logic                   mem_en;
  logic [7:0]             mem_addr;
  logic [7:0]             byte_mask;
  logic [2:0][63:0]       mem_wr_data;
  logic [2:0][63:0]       mem_rd_data;

  // Writes go first and the traceback read waits a cycle
  assign read      = reads_left != '0 && !win_valid;
  assign mem_en    = win_valid || read;
  assign mem_addr  = win_valid ? sym_row : read_row;
  assign byte_mask = 8'd1 << win_group;

  // Every byte carries the group's winners and the mask picks byte a
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 8; c++) begin
        for (int a = 0; a < 8; a++) begin
          mem_wr_data[k][8*a + c] = win_select[3*c + k];
        end
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_macro
    mlse_sram_1p256x64 u_sram (
      .clk          (clk),
      .en           (mem_en),
      .wr           (win_valid),
      .addr         (mem_addr),
      .wr_data      (mem_wr_data[k]),
      .wr_byte_mask (byte_mask),
      .rd_data      (mem_rd_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read data at the macro pins
  // --------------------------------------------------------------------------
  logic             pin_gclk;
  logic [2:0][63:0] pins;
  logic             pins_valid;

  mlse_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (pin_gclk)
  );

  always_ff @(posedge pin_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pins <= '0;
    end else begin
      pins <= mem_rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Traceback
  // --------------------------------------------------------------------------
  // Rows are read back to back from the symbol's own row. Only the bit
  // select depends on the data, so a step closes in one cycle from the pins.
  logic [DEPTH_W-1:0]     steps_left;
  logic [5:0]             state;
  logic [5:0]             position;
  logic [2:0]             pred;
  logic [REL_W-1:0]       reliability;
  logic [REL_W-1:0]       trace_reliability;
  logic                   trace_mark;
  logic [PM_W-1:0]        shifted_margin;
  logic                   trace_start;
  logic [6:0]             mark_index;

  // Depth is 8 to 64, so bit 6 alone selects the oldest mark
  assign mark_index     = depth[6] ? 7'd64 : {1'b0, depth[5:0]};
  assign trace_start    = best_valid && pending_decide;
  assign shifted_margin = best_margin >> pending_shift;
  assign reliability    = |shifted_margin[PM_W-1:REL_W] ? '1 : shifted_margin[REL_W-1:0];
  assign position       = {state[2:0], state[5:3]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pred[k] = pins[k][position];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left        <= '0;
      read_row          <= '0;
      read_q            <= 1'b0;
      pins_valid        <= 1'b0;
      steps_left        <= '0;
      state             <= '0;
      trace_reliability <= '0;
      trace_mark        <= 1'b0;
      push              <= 1'b0;
      push_data         <= '0;
    end else begin
      read_q     <= read;
      pins_valid <= read_q;
      push       <= 1'b0;

      if (trace_start) begin
        reads_left        <= depth;
        read_row          <= pending_row;
        steps_left        <= depth;
        state             <= best_state;
        trace_reliability <= reliability;
        trace_mark        <= marks[mark_index];
      end else begin
        if (read) begin
          reads_left <= reads_left - DEPTH_W'(1);
          read_row   <= read_row - 8'd1;
        end
        if (pins_valid) begin
          state      <= {state[2:0], pred};
          steps_left <= steps_left - DEPTH_W'(1);
          if (steps_left == DEPTH_W'(1)) begin
            push      <= 1'b1;
            push_data <= {trace_mark, trace_reliability, state[2:0]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && trace_start) begin
      assert (steps_left == '0)
        else $error("traceback started before the previous one ended");
    end
  end

endmodule
