// ============================================================================
// mlse_regset_tb.sv
// Directed runs of the register set against starts and core resets
// ============================================================================

`timescale 1ns/1ps

module mlse_regset_tb;

  import mlse_pkg::*;
  import mlse_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int SYMBOL_PERIOD = 64 * 8 / LANES + 16;

  localparam int SMP_SIZE = 256;
  localparam int DEC_SIZE = 256;
  localparam int CFG_SIZE = 48;

  // Case configuration words, as written by tests/gen_regset_cases.py
  localparam int CFG_SAMPLES  = 0;
  localparam int CFG_STEP     = 1;
  localparam int CFG_DEPTH    = 2;
  localparam int CFG_RELSHIFT = 3;
  localparam int CFG_SEED0    = 4;
  localparam int CFG_STREAMS  = 16;
  localparam int CFG_STRIDE   = 17;
  localparam int CFG_VALUE0   = 18;
  localparam int CFG_LENGTH0  = 40;

  // Seed set case
  localparam int VALUE_SEED0   = 0;
  localparam int VALUE_SEED2   = 1;
  localparam int VALUE_DEPTH   = 2;
  localparam int VALUE_SEED5   = 3;
  localparam int STREAM_OLD    = 0;
  localparam int STREAM_A_ONE  = 1;
  localparam int STREAM_A_BOTH = 2;
  localparam int STREAM_B_ONE  = 3;
  localparam int STREAM_B_BOTH = 4;
  localparam int STREAM_C_ONE  = 5;
  localparam int PAIR_A        = 0;    // SEED0, then SEED2
  localparam int PAIR_B        = 1;    // DEPTH, then SEED5
  localparam int PAIR_C        = 2;    // SEED2, then SEED0

  // Restart case
  localparam int VALUE_SEGMENTS = 0;
  localparam int VALUE_SEGMENT0 = 1;
  localparam int ONE_WRITE_RESTARTS = 4;

  // Reset case
  localparam int VALUE_SEED3     = 0;
  localparam int VALUE_NEW_STEP  = 1;
  localparam int VALUE_NEW_DEPTH = 2;
  localparam int BURSTS          = 12;

  // Offsets of the seed set case's writes after the start's write, in clk
  // cycles: 0 to 120 in steps of 8 for pairs A and B, and in steps of 16
  // for pair C
  localparam int OFFSET_STEP  = 8;
  localparam int OFFSET_COUNT = 16;

  // A seed load lasts this many clk cycles from the cycle in which its set
  // lands, which follows the start's write (Ports, Registers and Rules,
  // section 4). A write whose data phase ends sooner after the start's
  // write lands after the load.
  localparam int SEED_LOAD_CLK = 199;

  // Longest time from a set write's data phase to BUSY reading 0 (Ports,
  // Registers and Rules, section 4), with one hclk cycle for the STATUS read
  localparam int BUSY_HCLK = 5;
  localparam int BUSY_CLK  = 203;

  localparam logic [31:0] CTRL_LOAD = 32'h2;
  localparam logic [31:0] CTRL_STOP = 32'h0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  clk_period = clock_period();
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
  logic                   rst_n        = 1'b1;
  logic                   fe_rst_n     = 1'b1;
  logic                   hresetn;
  logic                   smp_valid    = 1'b0;
  logic [83:0]            smp_data     = '0;
  logic                   dec_valid;
  logic                   dec_ready    = 1'b1;
  logic [11:0]            dec_data;
  logic                   ahb_sel;
  logic [7:0]             ahb_addr;
  logic [1:0]             ahb_trans;
  logic                   ahb_write;
  logic [2:0]             ahb_size;
  logic [31:0]            ahb_wdata;
  logic                   ahb_ready;
  logic                   ahb_readyout;
  logic [31:0]            ahb_rdata;
  logic                   ahb_resp;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign ahb_ready = ahb_readyout;

  mlse_tb_fabric host (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .ahb_sel     (ahb_sel),
    .ahb_addr    (ahb_addr),
    .ahb_trans   (ahb_trans),
    .ahb_write   (ahb_write),
    .ahb_size    (ahb_size),
    .ahb_wdata   (ahb_wdata),
    .ahb_ready   (ahb_ready),
    .ahb_rdata   (ahb_rdata),
    .bus_own     (),
    .other_ready ()
  );

  mlse_top dut (
    .*,
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}})
  );

  bit    judge     = 1'b0;
  string test_name = "";

  // ==========================================================================
  // Case
  // ==========================================================================
  logic [83:0] smp_mem [0:SMP_SIZE-1];
  logic [11:0] dec_mem [0:DEC_SIZE-1];
  logic [31:0] cfg_mem [0:CFG_SIZE-1];

  task automatic load_case(input string name);
    for (int i = 0; i < CFG_SIZE; i++) cfg_mem[i] = '0;
    $readmemh($sformatf("tests/cases/%s_cfg.hex", name), cfg_mem);
    $readmemh($sformatf("tests/cases/%s_smp.hex", name), smp_mem);
    $readmemh($sformatf("tests/cases/%s_dec.hex", name), dec_mem);
    if (cfg_mem[CFG_STRIDE] == 0 || $isunknown(cfg_mem[CFG_STRIDE])) begin
      fail($sformatf("case %s could not be read from tests/cases", name));
      finish_run(test_name);
    end
  endtask

  function automatic int cfg(input int field);
    return int'(cfg_mem[field]);
  endfunction

  function automatic int value(input int k);
    return cfg(CFG_VALUE0 + k);
  endfunction

  function automatic int stream_length(input int s);
    return cfg(CFG_LENGTH0 + s);
  endfunction

  function automatic logic [11:0] stream_word(input int s, input int i);
    return dec_mem[s * cfg(CFG_STRIDE) + i];
  endfunction

  function automatic real symbol_ns();
    return SYMBOL_PERIOD * clk_period;
  endfunction

  task automatic write_set();
    host.reg_write(A_STEP, cfg(CFG_STEP));
    host.reg_write(A_DEPTH, cfg(CFG_DEPTH));
    host.reg_write(A_RELSHIFT, cfg(CFG_RELSHIFT));
    for (int k = 0; k < 12; k++) host.reg_write(A_SEED0 + 8'(4 * k), cfg(CFG_SEED0 + k));
  endtask

  // ==========================================================================
  // Samples: words feed_next .. feed_end-1 on consecutive fe_clk edges
  // ==========================================================================
  int feed_next = 0;
  int feed_end  = 0;

  always @(posedge fe_clk) begin
    smp_valid <= 1'b0;
    if (feed_next < feed_end) begin
      smp_valid <= 1'b1;
      smp_data  <= smp_mem[feed_next];
      feed_next = feed_next + 1;
    end
  end

  task automatic offer(input int first, input int last);
    feed_next = first;
    feed_end  = last;
    while (feed_next < feed_end) @(posedge fe_clk);
    repeat (2) @(posedge fe_clk);
  endtask

  // ==========================================================================
  // Decisions, recorded as they leave
  // ==========================================================================
  logic [11:0] rec_mem [0:DEC_SIZE-1];
  int          rec_count = 0;

  always @(posedge clk) begin
    if (judge) begin
      if ($isunknown(dec_valid)) begin
        fail("dec_valid is unknown");
      end else if (dec_valid && dec_ready) begin
        if ($isunknown(dec_data)) fail("dec_data is unknown in a transfer");
        if (rec_count < DEC_SIZE) rec_mem[rec_count] = dec_data;
        rec_count = rec_count + 1;
      end
    end
  end

  always @(posedge hclk) begin
    if (judge) begin
      if ($isunknown(ahb_readyout)) fail("ahb_readyout is unknown");
      if (ahb_resp !== 1'b0) fail("ahb_resp is not OKAY");
    end
  end

  // Waits for count decisions, or for limit symbol periods
  task automatic wait_count(input int count, input int limit);
    real deadline;
    deadline = $realtime + limit * symbol_ns();
    while (rec_count < count && $realtime < deadline) @(posedge clk);
  endtask

  // Whether the decisions recorded from first on are stream s, whole
  function automatic bit recorded_is(input int first, input int s);
    if (rec_count - first != stream_length(s)) return 1'b0;
    for (int i = 0; i < stream_length(s); i++) begin
      if (rec_mem[first + i] !== stream_word(s, i)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // First difference between the recorded decisions from first on and stream s
  function automatic string difference(input int first, input int s);
    for (int i = 0; i < stream_length(s) && first + i < rec_count; i++) begin
      if (rec_mem[first + i] !== stream_word(s, i)) begin
        return $sformatf("decision %0d is %03h, want %03h", i, rec_mem[first + i], stream_word(s, i));
      end
    end
    return $sformatf("%0d decisions, want %0d", rec_count - first, stream_length(s));
  endfunction

  // ==========================================================================
  // Seed set: a start with RUN 0, then two set writes back to back, k clk
  // cycles after the start's write. The run must follow the old set, the
  // set with the first write, or the set with both.
  // ==========================================================================
  real busy_longest = 0.0;

  task automatic check_busy(input real length, input real bound, input int offset, input string pair,
                            input string which);
    if (length > busy_longest) busy_longest = length;
    if (length > bound) begin
      fail($sformatf("offset %0d, %s: BUSY read 1 for %0.1f ns after the %s write, longer than %0d hclk and %0d clk cycles",
                     offset, pair, length, which, BUSY_HCLK, BUSY_CLK));
    end
  endtask

  task automatic seed_round(input int offset, input int pair_index);
    logic [7:0]  first_addr;
    logic [7:0]  second_addr;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] status;
    real         started;
    real         first_end;
    real         written;
    real         bound;
    int          first;
    int          one;
    int          both;
    bit          loading;
    string       pair;

    case (pair_index)
      PAIR_A: begin
        first_addr  = A_SEED0;
        first_data  = value(VALUE_SEED0);
        second_addr = A_SEED0 + 8'(4 * 2);
        second_data = value(VALUE_SEED2);
        one         = STREAM_A_ONE;
        both        = STREAM_A_BOTH;
        pair        = "SEED0, SEED2";
      end
      PAIR_B: begin
        first_addr  = A_DEPTH;
        first_data  = value(VALUE_DEPTH);
        second_addr = A_SEED0 + 8'(4 * 5);
        second_data = value(VALUE_SEED5);
        one         = STREAM_B_ONE;
        both        = STREAM_B_BOTH;
        pair        = "DEPTH, SEED5";
      end
      default: begin
        first_addr  = A_SEED0 + 8'(4 * 2);
        first_data  = value(VALUE_SEED2);
        second_addr = A_SEED0;
        second_data = value(VALUE_SEED0);
        one         = STREAM_C_ONE;
        both        = STREAM_A_BOTH;
        pair        = "SEED2, SEED0";
      end
    endcase

    // The old set, and the start
    host.reg_write(A_DEPTH, cfg(CFG_DEPTH));
    host.reg_write(A_SEED0, cfg(CFG_SEED0));
    host.reg_write(A_SEED0 + 8'(4 * 2), cfg(CFG_SEED0 + 2));
    host.reg_write(A_SEED0 + 8'(4 * 5), cfg(CFG_SEED0 + 5));
    host.wait_not_busy("old set");
    host.reg_write(A_CTRL, CTRL_LOAD);
    started = $realtime;
    #(offset * clk_period);

    // The two writes, the second held until the first's transfer ends
    host.set_xfer(0, 1'b1, 1'b1, first_addr, first_data, 0);
    host.set_xfer(1, 1'b1, 1'b1, second_addr, second_data, 0);
    host.ahb_do(2, 1'b0);
    written = $realtime;
    first_end = written - (host.x_waits[1] + 1) * HCLK_PERIOD;
    loading = first_end - started < SEED_LOAD_CLK * clk_period;
    status = 32'h2;
    while (status[1] !== 1'b0 && $realtime - written < 20_000.0) host.reg_read(A_STATUS, status);

    // The first write's transfer ends in the cycle that releases the second
    bound = BUSY_HCLK * HCLK_PERIOD + BUSY_CLK * clk_period;
    check_busy((host.x_waits[1] + 1) * HCLK_PERIOD, bound, offset, pair, "first");
    if (status[1] !== 1'b0) begin
      fail($sformatf("offset %0d, %s: STATUS.BUSY stays set", offset, pair));
    end else begin
      check_busy($realtime - written, bound, offset, pair, "second");
    end

    // The run, with the decisions recorded from the start of the record
    rec_count = 0;
    first = 0;
    host.reg_write(A_CTRL, CTRL_RUN);
    offer(0, cfg(CFG_SAMPLES));
    wait_count(first + stream_length(STREAM_OLD), cfg(CFG_SAMPLES) + 4);
    #(3.0 * symbol_ns());
    if (recorded_is(first, STREAM_OLD)) begin
      note($sformatf("offset %0d, %s: the start used the old set", offset, pair));
    end else if (loading) begin
      fail($sformatf("offset %0d, %s: the first write ended %0.1f ns after the start's, within its seed load, and the run follows no old set (%s)",
                     offset, pair, first_end - started, difference(first, STREAM_OLD)));
    end else if (recorded_is(first, one)) begin
      note($sformatf("offset %0d, %s: the start used the set with the first write", offset, pair));
    end else if (recorded_is(first, both)) begin
      note($sformatf("offset %0d, %s: the start used the set with both writes", offset, pair));
    end else begin
      fail($sformatf("offset %0d, %s: the run follows no set that stood in the registers (against the old set: %s)",
                     offset, pair, difference(first, STREAM_OLD)));
    end

    host.reg_write(A_CTRL, CTRL_STOP);
    host.wait_not_busy("stop");
  endtask

  task automatic test_seed_set();
    load_case("regset_seed_set");
    write_set();
    for (int k = 0; k < OFFSET_COUNT; k++) begin
      seed_round(k * OFFSET_STEP, PAIR_A);
      seed_round(k * OFFSET_STEP, PAIR_B);
      if (k % 2 == 0) seed_round(k * OFFSET_STEP, PAIR_C);
    end
    note($sformatf("BUSY read 1 for at most %0.1f ns after a write", busy_longest));
  endtask

  // ==========================================================================
  // Restart: a paused detector with a segment's words waiting is started
  // again by one write of RUN and LOAD, or by LOAD and then RUN. The new
  // run begins with the first waiting word.
  // ==========================================================================
  int seg_checked = 0;

  task automatic check_segment(input int k);
    int from;
    int to;
    from = (k == 0) ? 0 : value(VALUE_SEGMENT0 + 2 * (k - 1) + 1);
    to   = value(VALUE_SEGMENT0 + 2 * k + 1);
    wait_count(to, to - from + cfg(CFG_DEPTH) + 4);
    #(3.0 * symbol_ns());
    if (rec_count != to) begin
      fail($sformatf("segment %0d: %0d decisions, want %0d", k, rec_count - from, to - from));
    end
    for (int i = from; i < to && i < rec_count; i++) begin
      if (rec_mem[i] !== stream_word(0, i)) begin
        fail($sformatf("segment %0d decision %0d: got %03h (symbol %0d, mark %0d), want %03h (symbol %0d, mark %0d)",
                       k, i - from, rec_mem[i], rec_mem[i][2:0], rec_mem[i][11],
                       stream_word(0, i), stream_word(0, i)[2:0], stream_word(0, i)[11]));
        break;
      end
    end
  endtask

  task automatic test_restart();
    int segments;
    load_case("regset_restart");
    segments = value(VALUE_SEGMENTS);
    write_set();
    host.reg_write(A_CTRL, CTRL_START);
    offer(0, value(VALUE_SEGMENT0));
    check_segment(0);

    for (int k = 1; k < segments; k++) begin
      host.reg_write(A_CTRL, CTRL_STOP);
      host.wait_not_busy("pause");
      #(2.0 * symbol_ns());
      offer(value(VALUE_SEGMENT0 + 2 * (k - 1)), value(VALUE_SEGMENT0 + 2 * k));
      #(1.0 * symbol_ns());
      if (k <= ONE_WRITE_RESTARTS) begin
        host.reg_write(A_CTRL, CTRL_START);
      end else begin
        host.reg_write(A_CTRL, CTRL_LOAD);
        host.reg_write(A_CTRL, CTRL_RUN);
      end
      check_segment(k);
    end
  endtask

  // ==========================================================================
  // Set writes while the core is in reset are not held, and BUSY reads 0.
  // The last set written, with a start, runs after the release.
  // ==========================================================================
  task automatic test_reset_writes();
    int          held;
    int          busy_reads;
    logic [31:0] seed3;
    logic [31:0] step;
    logic [31:0] depth;
    load_case("regset_reset_writes");
    write_set();
    host.wait_not_busy("set before the reset");

    @(posedge clk);
    #(1.0);
    rst_n = 1'b0;
    repeat (10) @(posedge hclk);

    held = 0;
    busy_reads = 0;
    for (int b = 0; b < BURSTS; b++) begin
      seed3 = (b == BURSTS - 1) ? value(VALUE_SEED3) : cfg(CFG_SEED0 + 3) ^ (32'h0001_0001 << b);
      step  = (b == BURSTS - 1) ? value(VALUE_NEW_STEP) : b % 16;
      depth = (b == BURSTS - 1) ? value(VALUE_NEW_DEPTH) : 8 + b;
      host.set_xfer(0, 1'b1, 1'b1, A_SEED0 + 8'(4 * 3), seed3, 0);
      host.set_xfer(1, 1'b1, 1'b0, A_STATUS, 32'h0, 0);
      host.set_xfer(2, 1'b1, 1'b1, A_STEP, step, 0);
      host.set_xfer(3, 1'b1, 1'b1, A_DEPTH, depth, 0);
      host.ahb_do(4, 1'b0);
      for (int i = 0; i < 4; i++) begin
        if (host.x_waits[i] != 0) held++;
      end
      if (host.x_rdata[1][1] !== 1'b0) busy_reads++;
      repeat (b % 3) @(posedge hclk);
    end
    host.reg_write(A_CTRL, CTRL_START);
    if (host.x_waits[0] != 0) held++;
    host.reg_read(A_STATUS, seed3);
    if (seed3[1] !== 1'b0) busy_reads++;
    if (held != 0) fail($sformatf("%0d of %0d transfers held while the core is in reset", held, 4 * BURSTS + 1));
    if (busy_reads != 0) fail($sformatf("STATUS.BUSY read 1 in %0d of %0d reads while the core is in reset",
                                        busy_reads, BURSTS + 1));

    @(posedge fe_clk);
    #(FE_PERIOD / 4.0);
    rst_n = 1'b1;
    host.wait_not_busy("after the release");
    repeat (4) @(posedge fe_clk);
    offer(0, cfg(CFG_SAMPLES));
    wait_count(stream_length(0), cfg(CFG_SAMPLES) + 4);
    #(3.0 * symbol_ns());
    if (!recorded_is(0, 0)) begin
      fail($sformatf("the run after the release does not follow the set written in reset: %s", difference(0, 0)));
    end
  endtask

  // ==========================================================================
  // Decision port in core reset: dec_valid reads 0 from the assertion of
  // rst_n (specification, section 5.3) until the next run's first decision,
  // whether a decision waits at the port with dec_ready low or is being
  // taken when rst_n falls. The next run gives its whole stream, with no
  // decision ahead of it.
  // ==========================================================================
  bit  port_quiet  = 1'b0;      // dec_valid must read 0
  int  quiet_reads = 0;         // clk edges at which it did not
  real quiet_first = 0.0;

  always @(posedge clk) begin
    if (port_quiet && dec_valid !== 1'b0) begin
      if (quiet_reads == 0) quiet_first = $realtime;
      quiet_reads = quiet_reads + 1;
    end
  end

  task automatic set_ready(input bit ready);
    @(posedge clk);
    #(1.0);
    dec_ready = ready;
  endtask

  // rst_n falls 1 ns after a clk edge and is held for 10 hclk cycles. The
  // port is judged from 1 ns after the fall until the next start's write
  // has ended, with dec_ready low until then when ready_after is 0.
  task automatic core_reset(input string what, input bit ready_after);
    rst_n = 1'b0;
    port_quiet = 1'b1;
    quiet_reads = 0;
    #(1.0);
    if (dec_valid !== 1'b0) fail($sformatf("%s: dec_valid reads %b 1 ns after rst_n falls", what, dec_valid));
    repeat (10) @(posedge hclk);
    @(posedge fe_clk);
    #(FE_PERIOD / 4.0);
    rst_n = 1'b1;
    rec_count = 0;
    host.wait_not_busy("after the release");
    #(4.0 * symbol_ns());
    if (!ready_after) set_ready(1'b1);
    host.reg_write(A_CTRL, CTRL_START);
    port_quiet = 1'b0;
    if (quiet_reads != 0) begin
      fail($sformatf("%s: dec_valid read 1 at %0d clk edges from rst_n falling to the next start, first at %0.1f ns",
                     what, quiet_reads, quiet_first));
    end

    // The next run
    offer(0, cfg(CFG_SAMPLES));
    wait_count(stream_length(0), cfg(CFG_SAMPLES) + 4);
    #(3.0 * symbol_ns());
    if (!recorded_is(0, 0)) begin
      fail($sformatf("%s: the run after the release is not the case's stream: %s", what, difference(0, 0)));
    end else begin
      note($sformatf("%s: dec_valid read 0 in reset, and the next run gave its %0d decisions", what, rec_count));
    end
  endtask

  task automatic test_port_reset();
    int taken;
    load_case("regset_port_reset");
    write_set();
    host.wait_not_busy("set");

    // A decision waits at the port with dec_ready low
    set_ready(1'b0);
    rec_count = 0;
    host.reg_write(A_CTRL, CTRL_START);
    offer(0, cfg(CFG_SAMPLES));
    #(real'(cfg(CFG_DEPTH) + 16) * symbol_ns());
    if (dec_valid !== 1'b1) begin
      fail("no decision waits at the port with dec_ready low");
    end else if (dec_data !== stream_word(0, 0)) begin
      fail($sformatf("the decision waiting at the port is %03h, want %03h", dec_data, stream_word(0, 0)));
    end
    @(posedge clk);
    #(1.0);
    core_reset("decision waiting", 1'b0);

    // A decision is offered with dec_ready high when rst_n falls, after
    // three have been taken
    host.reg_write(A_CTRL, CTRL_STOP);
    host.wait_not_busy("stop");
    rec_count = 0;
    host.reg_write(A_CTRL, CTRL_START);
    offer(0, cfg(CFG_SAMPLES));
    do begin
      @(posedge clk);
      #(1.0);
    end while (!(rec_count >= 3 && dec_valid === 1'b1) && rec_count < stream_length(0));
    taken = rec_count;
    if (rec_count >= stream_length(0)) begin
      fail("no decision stood at the port after the third");
    end else begin
      for (int i = 0; i < taken; i++) begin
        if (rec_mem[i] !== stream_word(0, i)) fail($sformatf("decision %0d before the reset is %03h, want %03h",
                                                             i, rec_mem[i], stream_word(0, i)));
      end
      core_reset($sformatf("decision offered after %0d taken", taken), 1'b1);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "seed_set";

    // Power-on reset; outputs are judged once it has acted
    #1.0;
    rst_n    = 1'b0;
    fe_rst_n = 1'b0;
    host.assert_reset();
    #(150.0);
    @(posedge fe_clk);
    #(FE_PERIOD / 4.0);
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    host.release_reset();
    repeat (6) @(posedge clk);
    judge = 1'b1;

    case (test_name)
      "seed_set":     test_seed_set();
      "restart":      test_restart();
      "reset_writes": test_reset_writes();
      "port_reset":   test_port_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    #(1000.0);
    finish_run(test_name);
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish");
    finish_run(test_name);
  end

endmodule
