// ===========================================================================
// mf_hash.sv : multiplicative hash of four bytes
// ===========================================================================

module mf_hash (
  input  logic        clk,
  input  logic        reset,

  input  logic        f0_valid,
  input  logic [15:0] f0_pos,
  input  logic [31:0] f0_bytes,
  input  logic        f0_frame_first,
  input  logic [14:0] f0_limit,
  input  logic [4:0]  f0_block_room,

  output logic        f2_valid,
  output logic [15:0] f2_pos,
  output logic [7:0]  f2_row,
  output logic [7:0]  f2_tag,
  output logic        f2_frame_first,
  output logic [14:0] f2_limit,
  output logic [4:0]  f2_block_room
);

  // Sum of the -1 digits below, added once as a constant row
  localparam logic [31:0] NEGATIVE_ROWS = 32'h0208_8850;

  function automatic logic [63:0] carry_save(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    logic [31:0] sum;
    logic [31:0] carry;

    sum        = first ^ second ^ third;
    carry      = ((first & second) | (first & third) | (second & third)) << 1;
    carry_save = {carry, sum};
  endfunction

  // ---------------------------------------------------------------------------
  // F0 partial products and first carry-save level
  // ---------------------------------------------------------------------------

  // 2654435761 in signed digits: 2^0 - 2^4 - 2^6 + 2^9 - 2^11 - 2^15 - 2^19
  // + 2^22 - 2^25 + 2^29 + 2^31. A -1 digit adds the inverted word and one
  // unit at its weight, so each row is plain wiring.
  logic [31:0] word;
  logic [31:0] product_row [12];
  logic [31:0] level_1 [8];

  assign word = f0_bytes;

  assign product_row[0]  = word;
  assign product_row[1]  = ~word << 4;
  assign product_row[2]  = ~word << 6;
  assign product_row[3]  = word << 9;
  assign product_row[4]  = ~word << 11;
  assign product_row[5]  = ~word << 15;
  assign product_row[6]  = ~word << 19;
  assign product_row[7]  = word << 22;
  assign product_row[8]  = ~word << 25;
  assign product_row[9]  = word << 29;
  assign product_row[10] = word << 31;
  assign product_row[11] = NEGATIVE_ROWS;

  for (genvar group = 0; group < 4; group++) begin : g_level_1
    assign {level_1[2*group+1], level_1[2*group]} =
      carry_save(product_row[3*group], product_row[3*group+1], product_row[3*group+2]);
  end

  // ---------------------------------------------------------------------------
  // F1 sum
  // ---------------------------------------------------------------------------

  logic        f1_valid;
  logic [15:0] f1_pos;
  logic        f1_frame_first;
  logic [14:0] f1_limit;
  logic [4:0]  f1_block_room;
  logic [31:0] f1_row [8];
  logic [31:0] level_2 [6];
  logic [31:0] level_3 [4];
  logic [31:0] level_4 [3];
  logic [31:0] level_5 [2];
  logic [15:0] hash;
  logic [15:0] hash_low_unused;

  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_pos         <= f0_pos;
    f1_frame_first <= f0_frame_first;
    f1_limit       <= f0_limit;
    f1_block_room  <= f0_block_room;
    for (int row = 0; row < 8; row++) begin
      f1_row[row] <= level_1[row];
    end
  end

  // The byte read leaves F0 room for one carry-save level only
  for (genvar group = 0; group < 2; group++) begin : g_level_2
    assign {level_2[2*group+1], level_2[2*group]} =
      carry_save(f1_row[3*group], f1_row[3*group+1], f1_row[3*group+2]);
  end

  assign level_2[4] = f1_row[6];
  assign level_2[5] = f1_row[7];

  assign {level_3[1], level_3[0]} = carry_save(level_2[0], level_2[1], level_2[2]);
  assign {level_3[3], level_3[2]} = carry_save(level_2[3], level_2[4], level_2[5]);
  assign {level_4[1], level_4[0]} = carry_save(level_3[0], level_3[1], level_3[2]);
  assign level_4[2] = level_3[3];
  assign {level_5[1], level_5[0]} = carry_save(level_4[0], level_4[1], level_4[2]);

  assign {hash, hash_low_unused} = level_5[0] + level_5[1];

  // ---------------------------------------------------------------------------
  // F2 row and tag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_pos         <= f1_pos;
    f2_row         <= hash[15:8];
    f2_tag         <= hash[7:0];
    f2_frame_first <= f1_frame_first;
    f2_limit       <= f1_limit;
    f2_block_room  <= f1_block_room;
  end

endmodule
