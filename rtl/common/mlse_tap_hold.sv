// ============================================================================
// mlse_tap_hold.sv
// Taps of predecessors in flight, three group slots
// ============================================================================

module mlse_tap_hold
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         restart,

  // Issue, as captured at the input registers
  input  logic                         issue_valid,
  input  logic [2:0]                   issue_pred,
  input  logic                         issue_slice,
  input  logic                         issue_page,
  input  logic [19:0]                  issue_sample,
  input  logic [STEP_W-1:0]            issue_step,

  // Taps from the pin registers, group sample back to the predictor
  input  logic [2:0][TAP_WORD_W-1:0]   read_taps,
  output logic [19:0]                  issue_group_sample,

  // Winner fetch
  input  logic                         fetch_first,
  input  logic [2:0]                   fetch_pred,
  output logic [2:0][TAP_WORD_W-1:0]   fetch_taps,
  output logic [19:0]                  fetch_sample,
  output logic [STEP_W-1:0]            fetch_step,
  output logic                         fetch_page
);

  localparam int SLOTS   = 3;
  localparam int ENTRIES = SLOTS * 8;

  typedef struct packed {
    logic [19:0]       sample;
    logic [STEP_W-1:0] step;
    logic              page;
  } group_t;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Slot pointers
  // --------------------------------------------------------------------------
  // Both pointers rest on the last slot, so the first group after a reset or
  // a seed load takes slot 0.
  logic       issue_first;
  logic [1:0] issue_slot;
  logic [1:0] win_slot;
  logic [1:0] fetch_slot;

  assign issue_first = issue_valid && issue_pred == 3'd0 && !(SLICES > 1 && issue_slice);
  assign fetch_slot  = fetch_first ? next_slot(win_slot) : win_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot <= 2'(SLOTS - 1);
      win_slot   <= 2'(SLOTS - 1);
    end else if (restart) begin
      issue_slot <= 2'(SLOTS - 1);
      win_slot   <= 2'(SLOTS - 1);
    end else begin
      if (issue_first) begin
        issue_slot <= next_slot(issue_slot);
      end
      if (fetch_first) begin
        win_slot <= next_slot(win_slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load enables
  // --------------------------------------------------------------------------
  logic               s1_read;
  logic [2:0]         s1_pred;
  group_t             s1_group;
  logic [SLOTS-1:0]   group_load;
  logic [ENTRIES-1:0] entry_load;
  logic [1:0]         s2_slot;
  logic [1:0]         s3_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_read    <= 1'b0;
      s1_pred    <= '0;
      s1_group   <= '0;
      group_load <= '0;
      entry_load <= '0;
      s2_slot    <= '0;
      s3_slot    <= '0;
    end else begin
      s1_read         <= issue_valid && !(SLICES > 1 && issue_slice);
      s1_pred         <= issue_pred;
      s1_group.sample <= issue_sample;
      s1_group.step   <= issue_step;
      s1_group.page   <= ~issue_page;
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_load[slot] <= issue_first && next_slot(issue_slot) == 2'(slot);
        for (int pred = 0; pred < 8; pred++) begin
          entry_load[slot*8+pred] <= s1_read && issue_slot == 2'(slot) && s1_pred == 3'(pred);
        end
      end
      s2_slot <= issue_slot;
      s3_slot <= s2_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Group slots
  // --------------------------------------------------------------------------
  group_t group_q [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_group
    logic   group_clk;
    group_t stored;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[slot]),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= s1_group;
      end
    end

    assign group_q[slot] = stored;
  end

  // --------------------------------------------------------------------------
  // Tap entries
  // --------------------------------------------------------------------------
  logic [2:0][TAP_WORD_W-1:0] entry_q [SLOTS][8];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                       entry_clk;
    logic [2:0][TAP_WORD_W-1:0] stored;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= read_taps;
      end
    end

    assign entry_q[entry/8][entry%8] = stored;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  // Slots are chosen by comparison, so that a pointer value past the last
  // slot selects slot 0 and no read leaves the arrays.
  group_t                     issue_group;
  group_t                     fetch_group;
  logic [2:0][TAP_WORD_W-1:0] fetch_row [8];

  always_comb begin
    issue_group = group_q[0];
    fetch_group = group_q[0];
    fetch_row   = entry_q[0];
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (s3_slot == 2'(slot)) begin
        issue_group = group_q[slot];
      end
      if (fetch_slot == 2'(slot)) begin
        fetch_group = group_q[slot];
        fetch_row   = entry_q[slot];
      end
    end
  end

  assign issue_group_sample = issue_group.sample;

  assign fetch_taps   = fetch_row[fetch_pred];
  assign fetch_sample = fetch_group.sample;
  assign fetch_step   = fetch_group.step;
  assign fetch_page   = fetch_group.page;

  // --------------------------------------------------------------------------
  // Slot checks
  // --------------------------------------------------------------------------
  // The LMS update fetches a group's eight successors on consecutive cycles
  // from fetch_first on. A slot is owed from the load of its last entry until
  // the last of these fetches. A load may share the edge of that last fetch,
  // which still takes the old contents.
  logic [2:0]       fetch_left;
  logic             fetch_last;
  logic [SLOTS-1:0] owed;

  // The checks start at the first reset. Before it, in a two-state run, the
  // slots, their copies and the flags hold unrelated values.
  logic armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else begin
      armed <= armed;
    end
  end

  assign fetch_last = !fetch_first && fetch_left == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left <= '0;
      owed       <= '0;
    end else begin
      if (fetch_first) begin
        fetch_left <= 3'd7;
      end else if (fetch_left != 3'd0) begin
        fetch_left <= fetch_left - 3'd1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (entry_load[slot*8+7]) begin
          owed[slot] <= 1'b1;
        end else if (fetch_last && fetch_slot == 2'(slot)) begin
          owed[slot] <= 1'b0;
        end
      end
    end
  end

  // Copies of the slots on the free-running clock, loaded with the enables of
  // the slots' own gates. A slot is compared from its first load after reset
  // on, because a gate whose latch starts high in a two-state run passes one
  // edge before it.
  group_t                     group_copy [SLOTS];
  logic [2:0][TAP_WORD_W-1:0] entry_copy [ENTRIES];
  logic [SLOTS-1:0]           group_seen;
  logic [ENTRIES-1:0]         entry_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_copy[slot] <= '0;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_copy[entry] <= '0;
      end
      group_seen <= '0;
      entry_seen <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (group_load[slot] || scan_en) begin
          group_copy[slot] <= s1_group;
          group_seen[slot] <= 1'b1;
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_load[entry] || scan_en) begin
          entry_copy[entry] <= read_taps;
          entry_seen[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && armed) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (group_load[slot] || entry_load[slot*8 +: 8] != '0) begin
          assert (!owed[slot] || (fetch_last && fetch_slot == 2'(slot)))
            else $error("tap hold slot %0d loaded before the last fetch of its group", slot);
        end
        if (group_seen[slot]) begin
          assert (group_q[slot] === group_copy[slot])
            else $error("tap hold slot %0d changed its group fields without a load", slot);
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_seen[entry]) assert (entry_q[entry/8][entry%8] === entry_copy[entry])
          else $error("tap hold slot %0d changed its entry %0d without a load", entry / 8, entry % 8);
      end
    end
  end

endmodule
