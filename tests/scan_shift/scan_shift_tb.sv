`timescale 1ns / 1ps

// ===========================================================================
// scan_shift_tb.sv : scan shift through the eight chains of the netlist
// ===========================================================================

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 65536;

  // =========================================================================
  // Design in mode shift
  // =========================================================================

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sandperch_mf dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .in_tdata   (64'd0),
    .in_tkeep   (8'd0),
    .in_tlast   (1'b0),
    .in_tvalid  (1'b0),
    .in_tready  (),
    .seq_tdata  (),
    .seq_tlast  (),
    .seq_tvalid (),
    .seq_tready (1'b1),
    .lit_tdata  (),
    .lit_tkeep  (),
    .lit_tlast  (),
    .lit_tvalid (),
    .lit_tready (1'b1),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // 100 MHz shift clock, zero-delay netlist
  always #5 clk = ~clk;

  // =========================================================================
  // Chains from the trace
  // =========================================================================

  int length     [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  task automatic load_chains();
    string path;
    int    file;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains=<file> given");
      finish(1'b0);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      finish(1'b0);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d", length[k], inversions[k]) != 2 || length[k] < 1) begin
        $display("chain %0d: no length in %s", k, path);
        finish(1'b0);
      end
      if (length[k] > longest)
        longest = length[k];
    end
    $fclose(file);
  endtask

  // =========================================================================
  // Shift and compare
  // =========================================================================

  // xorshift32, so that every simulator shifts the same pattern
  int unsigned random_state = 32'h6C8E9CF5;

  function automatic logic [CHAINS-1:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[CHAINS-1:0];
  endfunction

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int compared    [CHAINS];
  int mismatches  [CHAINS];
  int first_wrong [CHAINS];

  // The chain inverts at every flop and at every inverter on its links.
  // scan_out after edge n shows scan_in of edge n - length + 1, so at the
  // falling edge that follows it is the value sent length edges before.
  task automatic shift(int cycles);
    logic expected;
    sent[0] = draw();
    scan_in = sent[0];
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= length[k]) begin
          expected = sent[edges - length[k]][k] ^ 1'((length[k] + inversions[k]) % 2);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0)
              first_wrong[k] = edges;
            mismatches[k]++;
          end
        end
      end
      sent[edges] = draw();
      scan_in     = sent[edges];
    end
  endtask

  task automatic finish(bit pass);
    $display("SCAN_SHIFT %s", pass ? "PASS" : "FAIL");
    $finish;
    forever @(negedge clk);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    int cycles;
    bit pass;

    load_chains();
    cycles = 3 * longest;
    if (cycles >= MAX_CYCLES) begin
      $display("chains of %0d flops exceed the pattern store", longest);
      finish(1'b0);
    end

    for (int k = 0; k < CHAINS; k++) begin
      compared[k]    = 0;
      mismatches[k]  = 0;
      first_wrong[k] = -1;
    end
    shift(cycles);

    // Every chain is compared for at least twice the longest chain.
    pass = 1'b1;
    $display("%-6s %7s %10s %9s %11s %12s  %s", "chain", "length", "inverters", "compared", "mismatches",
             "first wrong", "result");
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] > 0 || compared[k] < 2 * longest)
        pass = 1'b0;
      $display("%-6d %7d %10d %9d %11d %12d  %s", k, length[k], inversions[k], compared[k], mismatches[k],
               first_wrong[k], (mismatches[k] == 0 && compared[k] >= 2 * longest) ? "pass" : "FAIL");
    end
    $display("shifted %0d cycles at scan_en 1", cycles);
    finish(pass);
  end

endmodule
