// ===========================================================================
// fakeram_256x128.v : simulation model of the window bank macro
// ===========================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     word;

  // A write cycle leaves rd_out unknown, because the single port reads and
  // writes one word at one edge. Without ce_in the output holds.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {128{1'bx}};
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {128{1'bx}};
        end
      end
    end
  end

endmodule
