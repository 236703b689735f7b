// ============================================================================
// mlse_config_cdc.sv
// Register set handshake from hclk to clk
// ============================================================================

module mlse_config_cdc
  import mlse_pkg::*;
(
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    core_rst_n_raw,
  input  config_t cfg_hclk,
  input  logic    cfg_send,
  output logic    cfg_busy,
  input  logic    clk,
  input  logic    rst_n,
  input  logic    hresetn_raw,
  input  logic    cfg_hold,
  output config_t cfg_core,
  output logic    cfg_update,
  input  logic    scan_en
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic    core_running;
  logic    acknowledge_hclk;
  logic    request;
  logic    pending;
  logic    startup;
  logic    load_permit;
  logic    in_flight;
  logic    start;

  logic    fabric_running;
  logic    request_clk;
  logic    acknowledge;
  logic    take;
  logic    copy_clk;
  config_t copy_next;

  // ---------------------------------------------------------------------------
  // Fabric end, hclk
  // ---------------------------------------------------------------------------
  mlse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n_raw),
    .q     (core_running)
  );

  mlse_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  assign in_flight = request != acknowledge_hclk;
  assign start     = core_running && !in_flight && (cfg_send || pending || startup);

  // Busy is dropped while the core is in reset, so that register writes are
  // not held for the length of a core reset. The set is sent after it. A
  // send counts as busy in its own cycle, before the handshake shows it.
  assign cfg_busy  = core_running && (in_flight || pending || cfg_send);

  // A send that cannot start at once waits in pending. The first cycle of a
  // core reset drops it, because that reset cancels a start asked for before
  // it. A send made while the core is in reset, or in the first cycle after
  // hresetn, is kept and joins the set sent after the release. Only a joined
  // send lets that set carry load.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request     <= 1'b0;
      pending     <= 1'b0;
      startup     <= 1'b1;
      load_permit <= 1'b0;
    end else if (!core_running) begin
      request     <= 1'b0;
      pending     <= cfg_send || (pending && startup);
      startup     <= 1'b1;
      load_permit <= 1'b0;
    end else if (start) begin
      request     <= !request;
      pending     <= 1'b0;
      startup     <= 1'b0;
      load_permit <= cfg_send || pending;
    end else if (cfg_send) begin
      pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core end, clk
  // ---------------------------------------------------------------------------
  mlse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn_raw),
    .q     (fabric_running)
  );

  mlse_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_clk)
  );

  // A set waits while the sequencer holds the copy for a seed load
  assign take = fabric_running && (request_clk != acknowledge) && !cfg_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_update  <= 1'b0;
    end else if (!fabric_running) begin
      acknowledge <= 1'b0;
      cfg_update  <= 1'b0;
    end else begin
      if (!cfg_hold) begin
        acknowledge <= request_clk;
      end
      cfg_update <= take;
    end
  end

  // ---------------------------------------------------------------------------
  // Core copy
  // ---------------------------------------------------------------------------

  // cfg_hclk and load_permit are held by the fabric end from the request
  // toggle to its acknowledge, so they are read here without synchronizers.
  always_comb begin
    copy_next      = cfg_hclk;
    copy_next.load = cfg_hclk.load && load_permit;
    if (!fabric_running) begin
      copy_next = CONFIG_RESET;
    end
  end

  mlse_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take || !fabric_running),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_core <= CONFIG_RESET;
    end else begin
      cfg_core <= copy_next;
    end
  end

endmodule
