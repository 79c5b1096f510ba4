// ===========================================================================
// four_state_tb.sv : no unknown control outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam int CYCLES     = 400;
  localparam int MAX_REPORT = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [63:0] in_tdata = 64'd0;
  logic [7:0]  in_tkeep = 8'hFF;
  logic        in_tlast = 1'b0;
  logic        in_tvalid = 1'b0;
  logic        in_tready;

  logic [63:0] seq_tdata;
  logic        seq_tlast;
  logic        seq_tvalid;
  logic        seq_tready = 1'b1;

  logic [63:0] lit_tdata;
  logic [7:0]  lit_tkeep;
  logic        lit_tlast;
  logic        lit_tvalid;
  logic        lit_tready = 1'b1;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  sandperch_mf dut (.*);

  always #0.5 clk = ~clk;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int beats_sent = 0;

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // register reads of ID and STATUS
    @(negedge clk);
    cfg_req  = 1'b1;
    cfg_addr = 8'h00;
    @(negedge clk);
    cfg_addr = 8'h08;
    @(negedge clk);
    cfg_req  = 1'b0;

    // short frame of four beats, the last one partial
    wait (in_tready === 1'b1);
    @(negedge clk);
    while (beats_sent < 4) begin
      in_tvalid = 1'b1;
      in_tdata  = {8{8'h41 + 8'(beats_sent)}} ^ 64'h0706050403020100;
      in_tlast  = (beats_sent == 3);
      in_tkeep  = (beats_sent == 3) ? 8'h1F : 8'hFF;
      @(posedge clk);
      if (in_tready === 1'b1) begin
        beats_sent++;
      end
      @(negedge clk);
    end
    in_tvalid = 1'b0;
    in_tlast  = 1'b0;
    in_tkeep  = 8'hFF;

    // final register read once traffic has drained
    repeat (60) @(negedge clk);
    cfg_req  = 1'b1;
    cfg_addr = 8'h10;
    @(negedge clk);
    cfg_req  = 1'b0;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int low_edges = 0;
  int edges     = 0;
  int checks    = 0;
  int failures  = 0;

  task automatic check(input string name, input logic value_unknown);
    checks++;
    if (value_unknown) begin
      failures++;
      if (failures <= MAX_REPORT) begin
        $display("four_state: cycle %0d %s is unknown", edges, name);
      end
    end
  endtask

  always @(posedge clk) begin
    edges++;
    if (low_edges >= 2) begin
      check("in_tready",  (^in_tready)  === 1'bx);
      check("seq_tvalid", (^seq_tvalid) === 1'bx);
      check("seq_tlast",  (^seq_tlast)  === 1'bx);
      check("lit_tvalid", (^lit_tvalid) === 1'bx);
      check("lit_tlast",  (^lit_tlast)  === 1'bx);
      check("lit_tkeep",  (^lit_tkeep)  === 1'bx);
      check("cfg_ack",    (^cfg_ack)    === 1'bx);
    end
    if (rst_n === 1'b0) begin
      low_edges++;
    end

    if (edges == CYCLES) begin
      $display("four_state: %0d checks over %0d edges, %0d beats sent, %0d failures",
               checks, edges, beats_sent, failures);
      if (failures == 0 && checks > 0 && beats_sent == 4) begin
        $display("FOUR_STATE PASS");
      end else begin
        $display("FOUR_STATE FAIL");
      end
      $finish;
    end
  end

endmodule
