// ============================================================================
// mlse_schedule_monitor.sv
// Measured margins of the symbol schedule
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One partition: tap memories and tap hold
// ============================================================================
module mlse_schedule_branch_monitor #(
  parameter int BRANCH = 0
) (
  input logic        clk,
  input logic        rst_n,

  // Tap memories, at the macro pins
  input logic        read_enable,
  input logic [6:0]  read_entry,
  input logic [2:0]  write_enable,
  input logic [6:0]  write_entry,
  input logic        seed_busy,

  // Tap hold
  input logic        restart,
  input logic        issue_first,
  input logic [2:0]  issue_group,
  input logic [2:0]  group_load,
  input logic [23:0] entry_load,
  input logic        fetch_valid,
  input logic        fetch_first,
  input logic [1:0]  fetch_slot
);

  localparam int SLOTS = 3;
  localparam int HISTORY = 4;

  localparam int TAP_WRITE_READ   = 0;
  localparam int HOLD_FIELDS      = 1;
  localparam int HOLD_TAPS        = 2;
  localparam int HOLD_SYMBOLS     = 3;
  localparam int HOLD_NEXT_SYMBOL = 4;
  localparam int FIGURES          = 5;

  localparam string NAMES [FIGURES] = '{"tap_write_read", "hold_fields", "hold_taps",
                                        "hold_symbols", "hold_next_symbol"};

  longint cycle = 0;
  int     least [FIGURES];
  int     count [FIGURES];
  int     unmatched_reads = 0;

  initial begin
    for (int figure = 0; figure < FIGURES; figure++) begin
      least[figure] = 0;
      count[figure] = 0;
    end
  end

  function automatic void note_margin(input int figure, input longint margin);
    if (count[figure] == 0 || margin < least[figure]) least[figure] = int'(margin);
    count[figure]++;
  endfunction

  // --------------------------------------------------------------------------
  // Tap memories
  // --------------------------------------------------------------------------
  // An entry {page, state} is owed to a read from its successor write on.
  // Seed writes restart the state's entries as the tap store's own check
  // does, and a read of a seeded entry gives no margin.
  bit     written [128];
  bit     seeded  [128];
  longint write_cycle [128];

  // --------------------------------------------------------------------------
  // Tap hold
  // --------------------------------------------------------------------------
  // The groups of a slot are numbered from the last reset or restart. The
  // margins of group k count from the last fetch of group k-1, and are scored
  // once its loads and that fetch have been seen, in either order, so that a
  // load ahead of the fetch gives a negative margin.
  int     loaded  [SLOTS];
  int     fetched [SLOTS];
  longint load_cycle  [SLOTS][HISTORY];
  longint entry_cycle [SLOTS][HISTORY];
  bit     entry_seen  [SLOTS][HISTORY];
  bit     scored      [SLOTS][HISTORY];
  int     group_symbol [SLOTS][HISTORY];
  int     group_index  [SLOTS][HISTORY];
  longint done_cycle  [SLOTS][HISTORY];

  int     fetch_count = 0;
  int     symbol      = 0;
  int     next_group  = 0;
  int     next_symbol = 0;

  // Last fetch of the latest group 7, and the first load of the symbol after it
  int     last7_symbol    = -1;
  longint last7_cycle     = 0;
  bit     first_waiting   = 1'b0;
  int     first_symbol    = 0;
  longint first_cycle     = 0;

  function automatic void clear_hold();
    for (int slot = 0; slot < SLOTS; slot++) begin
      loaded[slot]  = 0;
      fetched[slot] = 0;
    end
    fetch_count   = 0;
    last7_symbol  = -1;
    first_waiting = 1'b0;
  endfunction

  // Margins of group k of a slot, once group k-1 is fetched and k has
  // loaded its fields and first entry
  function automatic void score(input int slot, input int k);
    longint done;
    int     now;
    if (k < 1 || k >= loaded[slot] || fetched[slot] < k) return;
    if (scored[slot][k % HISTORY] || !entry_seen[slot][k % HISTORY]) return;
    now  = k % HISTORY;
    done = done_cycle[slot][(k - 1) % HISTORY];
    note_margin(HOLD_FIELDS, load_cycle[slot][now] - done);
    note_margin(HOLD_TAPS, entry_cycle[slot][now] - done);
    if (group_symbol[slot][now] != group_symbol[slot][(k - 1) % HISTORY]) begin
      note_margin(HOLD_SYMBOLS, load_cycle[slot][now] - done);
    end
    scored[slot][now] = 1'b1;
  endfunction

  function automatic void score_next_symbol();
    if (first_waiting && last7_symbol == first_symbol - 1) begin
      note_margin(HOLD_NEXT_SYMBOL, first_cycle - last7_cycle);
      first_waiting = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Events of each edge
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 128; entry++) begin
        written[entry] = 1'b0;
        seeded[entry]  = 1'b0;
      end
      clear_hold();
    end else begin
      cycle++;

      // Port A before port B, since a write in the cycle of a read is later
      if (read_enable) begin
        if (written[read_entry]) note_margin(TAP_WRITE_READ, cycle - write_cycle[read_entry]);
        else if (!seeded[read_entry]) unmatched_reads++;
        written[read_entry] = 1'b0;
        seeded[read_entry]  = 1'b0;
      end
      if (write_enable != 3'b000) begin
        if (seed_busy) begin
          written[{1'b0, write_entry[5:0]}] = 1'b0;
          seeded[{1'b0, write_entry[5:0]}]  = 1'b1;
          written[{1'b1, write_entry[5:0]}] = 1'b0;
          seeded[{1'b1, write_entry[5:0]}]  = 1'b0;
        end else begin
          written[write_entry]     = 1'b1;
          write_cycle[write_entry] = cycle;
        end
      end

      // Fetches before loads, since a load in the cycle of a group's last
      // fetch comes after it
      if (restart) begin
        clear_hold();
      end else begin
        if (fetch_valid) begin
          fetch_count = fetch_first ? 1 : fetch_count + 1;
          if (fetch_count == 8) begin
            automatic int slot = int'(fetch_slot);
            automatic int k    = fetched[slot];
            if (k < loaded[slot]) begin
              done_cycle[slot][k % HISTORY] = cycle;
              fetched[slot]++;
              if (group_index[slot][k % HISTORY] == 7) begin
                last7_symbol = group_symbol[slot][k % HISTORY];
                last7_cycle  = cycle;
                score_next_symbol();
              end
              score(slot, k + 1);
            end
          end
        end

        for (int slot = 0; slot < SLOTS; slot++) begin
          if (group_load[slot]) begin
            automatic int k = loaded[slot];
            load_cycle[slot][k % HISTORY]   = cycle;
            entry_seen[slot][k % HISTORY]   = 1'b0;
            scored[slot][k % HISTORY]       = 1'b0;
            group_symbol[slot][k % HISTORY] = next_symbol;
            group_index[slot][k % HISTORY]  = next_group;
            loaded[slot]++;
            if (next_group == 0) begin
              first_waiting = 1'b1;
              first_symbol  = next_symbol;
              first_cycle   = cycle;
              score_next_symbol();
            end
          end
          if (entry_load[slot*8 +: 8] != 8'h00 && loaded[slot] > 0
              && !entry_seen[slot][(loaded[slot] - 1) % HISTORY]) begin
            entry_cycle[slot][(loaded[slot] - 1) % HISTORY] = cycle;
            entry_seen[slot][(loaded[slot] - 1) % HISTORY]  = 1'b1;
            score(slot, loaded[slot] - 1);
          end
        end

        if (issue_first) begin
          if (issue_group == 3'd0) symbol++;
          next_group  = int'(issue_group);
          next_symbol = symbol;
        end
      end
    end
  end

  final begin
    for (int figure = 0; figure < FIGURES; figure++) begin
      if (count[figure] == 0) begin
        $display("SCHEDULE figure=%s branch=%0d least=none count=0", NAMES[figure], BRANCH);
      end else begin
        $display("SCHEDULE figure=%s branch=%0d least=%0d count=%0d",
                 NAMES[figure], BRANCH, least[figure], count[figure]);
      end
    end
    $display("SCHEDULE figure=unmatched_reads branch=%0d count=%0d", BRANCH, unmatched_reads);
  end

endmodule

// ============================================================================
// Detector: four partitions and the traceback
// ============================================================================
// Bound into a testbench whose detector instance is named dut.
module mlse_schedule_monitor;

  import mlse_pkg::*;

  // ==========================================================================
  // Partitions
  // ==========================================================================
  // The partitions are instances of their own names, not an array, so each
  // is connected by the macro with its index pasted into the paths.
`define MLSE_SCHEDULE_BRANCH(index) \
  mlse_schedule_branch_monitor #(.BRANCH(index)) u_branch``index ( \
    .clk          (dut.u_branch``index.clk), \
    .rst_n        (dut.u_branch``index.rst_n), \
    .read_enable  (dut.u_branch``index.u_tap_store.read_enable), \
    .read_entry   (dut.u_branch``index.u_tap_store.read_entry), \
    .write_enable (dut.u_branch``index.u_tap_store.write_enable), \
    .write_entry  (dut.u_branch``index.u_tap_store.write_entry), \
    .seed_busy    (dut.u_branch``index.u_tap_store.seed_busy), \
    .restart      (dut.u_branch``index.u_tap_hold.restart), \
    .issue_first  (dut.u_branch``index.u_tap_hold.issue_first), \
    .issue_group  (dut.u_branch``index.cmd_state_q[5:3]), \
    .group_load   (dut.u_branch``index.u_tap_hold.group_load), \
    .entry_load   (dut.u_branch``index.u_tap_hold.entry_load), \
    .fetch_valid  (dut.u_branch``index.u_lms.fetch_valid), \
    .fetch_first  (dut.u_branch``index.u_tap_hold.fetch_first), \
    .fetch_slot   (dut.u_branch``index.u_tap_hold.fetch_slot) \
  );

  `MLSE_SCHEDULE_BRANCH(0)
  `MLSE_SCHEDULE_BRANCH(1)
  `MLSE_SCHEDULE_BRANCH(2)
  `MLSE_SCHEDULE_BRANCH(3)

`undef MLSE_SCHEDULE_BRANCH

  // ==========================================================================
  // Traceback
  // ==========================================================================
  // A traceback runs from the cycle of its start to the cycle of its push.
  // Its symbols were back to back when the symbol after its own started one
  // period after it, so that every group of that symbol writes a survivor
  // row while the traceback reads.
  logic             clk;
  logic             rst_n;
  logic             symbol_start;
  logic [7:0]       symbol_row;
  logic             trace_start;
  logic             push;
  logic             survivor_write;
  logic [7:0]       pending_row;
  logic [DEPTH_W-1:0] depth;

  assign clk            = dut.u_survivor.clk;
  assign rst_n          = dut.u_survivor.rst_n;
  assign symbol_start   = dut.u_sequencer.symbol_start;
  assign symbol_row     = dut.u_sequencer.count;
  assign trace_start    = dut.u_survivor.trace_start;
  assign push           = dut.u_survivor.push;
  assign survivor_write = dut.u_survivor.win_valid;
  assign depth          = dut.u_survivor.depth;
  assign pending_row    = dut.u_survivor.pending_row;

  longint cycle = 0;
  longint start_of_row [256];
  bit     tracing = 1'b0;
  longint trace_cycle;
  int     trace_depth;
  logic [7:0] trace_row;
  int     trace_writes;

  int tracebacks     = 0;
  int deep           = 0;
  int back_to_back   = 0;
  int most_cycles    = 0;
  int most_writes    = 0;

  initial begin
    for (int row = 0; row < 256; row++) start_of_row[row] = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracing = 1'b0;
    end else begin
      cycle++;
      if (symbol_start) start_of_row[symbol_row] = cycle;

      if (tracing && push) begin
        tracing = 1'b0;
        tracebacks++;
        if (trace_depth == 64) begin
          deep++;
          if (start_of_row[trace_row + 8'd1] - start_of_row[trace_row] == longint'(SYMBOL_CYCLES)) begin
            back_to_back++;
            if (cycle - trace_cycle > most_cycles) most_cycles = int'(cycle - trace_cycle);
            if (trace_writes > most_writes) most_writes = trace_writes;
          end
        end
      end else if (tracing && survivor_write) begin
        trace_writes++;
      end

      if (trace_start) begin
        tracing      = 1'b1;
        trace_cycle  = cycle;
        trace_depth  = int'(depth);
        trace_row    = pending_row;
        trace_writes = 0;
      end
    end
  end

  final begin
    $display("SCHEDULE lanes=%0d period=%0d", LANES, SYMBOL_CYCLES);
    $display("SCHEDULE figure=traceback depth=64 tracebacks=%0d deep=%0d back_to_back=%0d cycles=%0d writes=%0d",
             tracebacks, deep, back_to_back, most_cycles, most_writes);
  end

  // ==========================================================================
  // Faults
  // ==========================================================================
  // +schedule_fault=NAME upsets one register of partition 0 after the fourth
  // symbol, so that one of the RTL's schedule assertions must fire.
  string fault;

  initial begin
    if ($value$plusargs("schedule_fault=%s", fault)) begin
      $display("SCHEDULE fault=%s", fault);
      wait (dut.u_sequencer.count == 8'd4);
      repeat (3) @(posedge clk);
      case (fault)
        "write_read": begin
          force dut.u_branch0.u_tap_store.unread = '0;
          @(posedge clk);
          release dut.u_branch0.u_tap_store.unread;
        end
        "slot_rule": begin
          force dut.u_branch0.u_tap_hold.owed = '1;
          repeat (SYMBOL_CYCLES) @(posedge clk);
          release dut.u_branch0.u_tap_hold.owed;
        end
        "holding": begin
          force dut.u_branch0.u_tap_hold.g_group[0].stored = ~dut.u_branch0.u_tap_hold.group_copy[0];
          @(posedge clk);
          release dut.u_branch0.u_tap_hold.g_group[0].stored;
        end
        default: $display("SCHEDULE unknown fault %s", fault);
      endcase
    end
  end

endmodule
