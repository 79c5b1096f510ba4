// ===========================================================================
// fakeregfile_128x64.v : simulation model of the row-table macro
// ===========================================================================

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wen_in,
  wmask_in,
  wdata_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input      [63:0] wdata_in;
  input             wclk;

  reg [63:0] mem [0:127];
  integer    word;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  // A word read and written at one edge returns X, so the design must never
  // rely on it. Both clocks are the same net in the block.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ((^raddr_in) === 1'bx) begin
        rdata_out <= {64{1'bx}};
      end else if (wen_in !== 1'b0 && raddr_in == waddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1) begin
      assert (raddr_in != waddr_in);
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end
  end

endmodule
