// ===========================================================================
// mf_verify_lane.sv : one lane, line rotate and 17-byte compare
// ===========================================================================

module mf_verify_lane (
  input  logic         clk,
  input  logic         reset,

  // lane lines at B3
  input  logic         b3_valid,
  input  logic [255:0] b3_lines,
  input  logic [3:0]   b3_shift,
  input  logic [15:0]  b3_offset,

  // current bytes at B4
  input  logic [135:0] b4_cur_bytes,
  input  logic [4:0]   b4_clip,

  // result at B5
  output logic [4:0]   b5_length,
  output logic [15:0]  b5_offset
);

  // ===========================================================================
  // B3 : rotate into the lane data register
  // ===========================================================================

  logic [135:0] rotated;
  logic         b4_valid;
  logic [135:0] b4_bytes;
  logic [15:0]  b4_offset;

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      rotated[8*i +: 8] = b3_lines[8*({1'b0, b3_shift} + 5'(i)) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    b4_bytes  <= rotated;
    b4_offset <= b3_offset;
  end

  // ===========================================================================
  // B4 : compare and length
  // ===========================================================================

  // Bytes at and beyond the clip are masked before the count, so unknown
  // bytes past a frame end never reach the length.
  logic [16:0] equal;
  logic [4:0]  length;

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      equal[i] = (5'(i) < b4_clip) & (b4_bytes[8*i +: 8] == b4_cur_bytes[8*i +: 8]);
    end
    length = 5'd17;
    for (int i = 16; i >= 0; i--) begin
      if (!equal[i]) begin
        length = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b5_length <= 5'd0;
    end else begin
      b5_length <= b4_valid ? length : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    b5_offset <= b4_offset;
  end

endmodule
