`timescale 1ns / 1ps

// ===========================================================================
// queue_fill_tb.sv : candidate queue filled behind stalled outputs
// ===========================================================================

module queue_fill_tb;

  // =========================================================================
  // Sizes and limits
  // =========================================================================

  localparam int FRAME_BEATS  = 96;
  localparam int FRAME_BYTES  = 8 * FRAME_BEATS;
  localparam int RESET_CYCLES = 6;
  localparam int STALL_CYCLES = 160;
  localparam int FREE_CYCLES  = 40;
  localparam int DRAIN_CYCLES = 64;
  localparam int CYCLE_LIMIT  = 4000;
  localparam int REPORT_LIMIT = 12;

  // =========================================================================
  // Ports and design
  // =========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic [63:0] in_tdata   = '0;
  logic [7:0]  in_tkeep   = '0;
  logic        in_tlast   = 1'b0;
  logic        in_tvalid  = 1'b0;
  logic        in_tready;
  logic [63:0] seq_tdata;
  logic        seq_tlast;
  logic        seq_tvalid;
  logic        seq_tready = 1'b0;
  logic [63:0] lit_tdata;
  logic [7:0]  lit_tkeep;
  logic        lit_tlast;
  logic        lit_tvalid;
  logic        lit_tready = 1'b0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  sandperch_mf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .seq_tdata  (seq_tdata),
    .seq_tlast  (seq_tlast),
    .seq_tvalid (seq_tvalid),
    .seq_tready (seq_tready),
    .lit_tdata  (lit_tdata),
    .lit_tkeep  (lit_tkeep),
    .lit_tlast  (lit_tlast),
    .lit_tvalid (lit_tvalid),
    .lit_tready (lit_tready),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'h00),
    .cfg_wdata  (32'h0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // =========================================================================
  // Clock
  // =========================================================================

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // =========================================================================
  // Check accounting
  // =========================================================================

  int unsigned checks = 0;
  int unsigned errors = 0;
  int          cycle  = 0;

  function automatic void verify(bit ok, string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("MISMATCH cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d, cycles %0d", checks, errors, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // =========================================================================
  // Random source
  // =========================================================================

  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // =========================================================================
  // Frame bytes
  // =========================================================================

  // Half of the beats repeat earlier bytes, so that records fill the
  // sequence FIFO while the outputs stall.
  logic [7:0] frame_bytes [FRAME_BYTES];
  int         bytes_made = 0;

  function automatic logic [63:0] next_beat();
    logic [63:0] beat;
    int unsigned draw;
    int          distance;

    draw     = random_word();
    distance = 4 + int'(draw[15:8]);
    for (int k = 0; k < 8; k++) begin
      if (draw[0] && bytes_made >= distance)
        frame_bytes[bytes_made] = frame_bytes[bytes_made - distance];
      else
        frame_bytes[bytes_made] = 8'(random_word());
      beat[8 * k +: 8] = frame_bytes[bytes_made];
      bytes_made++;
    end
    return beat;
  endfunction

  // =========================================================================
  // Gated clock timing
  // =========================================================================

  // The checker is bound to the kit's gate cell rather than to the queue
  // entries, because the mutant check flattens the design and renames its
  // registers. Only the cell keeps its module name in every form.
  bind ICGx1_ASAP7_75t_R gate_phase_check u_gate_check (
    .clk       ($root.queue_fill_tb.clk),
    .gated_clk (GCLK)
  );

  // =========================================================================
  // Stimulus and outputs
  // =========================================================================

  // Bench actions happen at the falling edge, as in the top-level testbench.
  int          beats_sent   = 0;
  int          bytes_sent   = 0;
  int          bytes_coded  = 0;
  int          literal_sum  = 0;
  int          literal_kept = 0;
  int          records      = 0;
  bit          frame_closed = 1'b0;
  bit          stalled      = 1'b1;

  logic        seen_in_tready  = 1'b0;
  logic        seen_seq_tvalid = 1'b0;
  logic [63:0] seen_seq_tdata  = '0;
  logic        seen_lit_tvalid = 1'b0;
  logic [7:0]  seen_lit_tkeep  = '0;

  always @(negedge clk) begin
    bit taken;

    cycle++;

    // transfers at the last edge
    taken = in_tvalid && seen_in_tready;
    if (taken) begin
      beats_sent++;
      bytes_sent += 8;
    end
    if (seen_seq_tvalid && seq_tready) begin
      records++;
      literal_sum += int'(seen_seq_tdata[15:0]);
      bytes_coded += int'(seen_seq_tdata[15:0]) + int'(seen_seq_tdata[31:16]);
      if (seen_seq_tdata[49])
        frame_closed = 1'b1;
    end
    if (seen_lit_tvalid && lit_tready)
      for (int k = 0; k < 8; k++)
        literal_kept += int'(seen_lit_tkeep[k]);

    seen_in_tready  = in_tready;
    seen_seq_tvalid = seq_tvalid;
    seen_seq_tdata  = seq_tdata;
    seen_lit_tvalid = lit_tvalid;
    seen_lit_tkeep  = lit_tkeep;

    // outputs stall and run in turns
    seq_tready = !stalled;
    lit_tready = !stalled;

    // one frame, offered every cycle
    if (rst_n && beats_sent < FRAME_BEATS) begin
      if (!in_tvalid || taken)
        in_tdata = next_beat();
      in_tkeep  = 8'hFF;
      in_tlast  = beats_sent == FRAME_BEATS - 1;
      in_tvalid = 1'b1;
    end else begin
      in_tdata  = '0;
      in_tkeep  = '0;
      in_tlast  = 1'b0;
      in_tvalid = 1'b0;
    end

    if (cycle > CYCLE_LIMIT) begin
      verify(1'b0, $sformatf("watchdog: %0d beats in, %0d records out", beats_sent, records));
      finish_run();
    end
  end

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    int seed;
    int held;

    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    random_state = 32'h2545F491 ^ (32'h9E3779B9 * (32'(seed) + 1));
    if (random_state == 0)
      random_state = 32'h2545F491;
    $display("queue fill, seed %0d", seed);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // fill the queue behind stalled outputs, then let it drain
    while (beats_sent < FRAME_BEATS) begin
      stalled = 1'b1;
      repeat (STALL_CYCLES) @(negedge clk);
      stalled = 1'b0;
      held = FREE_CYCLES / 2 + int'(random_word() % FREE_CYCLES);
      repeat (held) @(negedge clk);
    end
    while (!frame_closed)
      @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);

    // frame coded in full
    verify(bytes_coded == bytes_sent,
           $sformatf("records cover %0d bytes of %0d", bytes_coded, bytes_sent));
    verify(literal_kept == literal_sum,
           $sformatf("literal stream holds %0d bytes, records ask for %0d", literal_kept, literal_sum));
    $display("%0d beats, %0d records, %0d literal bytes", beats_sent, records, literal_kept);
    finish_run();
  end

endmodule
