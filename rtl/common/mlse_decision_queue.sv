// ============================================================================
// mlse_decision_queue.sv
// Eight-entry decision queue and output register
// ============================================================================

module mlse_decision_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Decisions from the traceback
  input  logic        push,
  input  logic [11:0] push_data,
  output logic [3:0]  free,

  // Decision port
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [11:0] dec_data
);

  localparam int ENTRIES = 8;

  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  stored;
  logic        nonempty;
  logic        load;
  logic [11:0] entry [ENTRIES];

  assign stored   = write_ptr - read_ptr;
  assign nonempty = write_ptr != read_ptr;
  assign free     = 4'(ENTRIES) - stored - {3'b000, dec_valid};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gclk;
    logic [11:0] value;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // dec_ready arrives late in the cycle. It reaches only the output register's
  // clock gate and the read pointer's enable.
  logic out_gclk;

  assign load = dec_ready || !dec_valid;

  mlse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data  <= '0;
    end else begin
      dec_valid <= nonempty;
      dec_data  <= entry[read_ptr[2:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (load && nonempty) begin
      read_ptr <= read_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (free != 4'd0)
        else $error("decision queue overflow");
    end
  end

endmodule
