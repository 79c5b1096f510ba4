// ===========================================================================
// mf_row_table.sv : row table, head pointers and row buffer
// ===========================================================================

module mf_row_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         f2_valid,
  input  logic [15:0]  f2_pos,
  input  logic [7:0]   f2_row,
  input  logic [7:0]   f2_tag,

  output logic         f3_valid,
  output logic [15:0]  f3_pos,
  output logic [7:0]   f3_tag,
  output logic [3:0]   f3_slot,
  output logic [127:0] f3_row_tags,
  output logic [255:0] f3_row_positions,

  output logic         clear_done
);

  // ---------------------------------------------------------------------------
  // Clear after reset
  // ---------------------------------------------------------------------------

  logic [6:0] clear_word;
  logic       clearing;

  assign clearing = ~clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_word <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
      clear_done <= &clear_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Head pointers
  // ---------------------------------------------------------------------------

  logic [3:0] head [256];
  logic [3:0] f2_slot;
  logic [3:0] f2_slot_next;

  assign f2_slot      = head[f2_row];
  assign f2_slot_next = f2_slot + 4'd1;

  for (genvar group = 0; group < 16; group++) begin : g_head
    logic       group_clk;
    logic [3:0] head_q [16];

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (f2_valid & (f2_row[7:4] == 4'(group)))),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int row = 0; row < 16; row++) begin
        if (reset) begin
          head_q[row] <= '0;
        end else if (f2_valid && f2_row == 8'(16*group + row)) begin
          head_q[row] <= f2_slot_next;
        end
      end
    end

    for (genvar row = 0; row < 16; row++) begin : g_row
      assign head[16*group + row] = head_q[row];
    end
  end

  // ---------------------------------------------------------------------------
  // F3 stage registers
  // ---------------------------------------------------------------------------

  logic [7:0] f3_row;
  logic       f3_from_buffer;
  logic       f2_same_row;

  // An empty F3 counts as a different row
  assign f2_same_row = f2_valid & f3_valid & (f2_row == f3_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_pos         <= f2_pos;
    f3_tag         <= f2_tag;
    f3_row         <= f2_row;
    f3_slot        <= f2_slot;
    f3_from_buffer <= f2_same_row;
  end

  // ---------------------------------------------------------------------------
  // Row buffer
  // ---------------------------------------------------------------------------

  logic [7:0]  buffer_tag [16];
  logic [15:0] buffer_pos [16];
  logic [15:0] buffer_dirty;
  logic [15:0] f3_slot_select;
  logic        buffer_clk;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot_select
    assign f3_slot_select[slot] = f3_slot == 4'(slot);
  end

  mf_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (f3_valid),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  // The row buffer takes the row of F3 with its new slot
  always_ff @(posedge buffer_clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (f3_slot_select[slot]) begin
        buffer_tag[slot] <= f3_tag;
        buffer_pos[slot] <= f3_pos;
      end else begin
        buffer_tag[slot] <= f3_row_tags[8*slot +: 8];
        buffer_pos[slot] <= f3_row_positions[16*slot +: 16];
      end
    end
  end

  // Dirty slots stay only while the next position has the same row
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_dirty <= '0;
    end else if (f3_valid) begin
      if (f2_same_row) begin
        buffer_dirty <= buffer_dirty | f3_slot_select;
      end else begin
        buffer_dirty <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  // Write-back of the F3 row and read of the F2 row never share a row, and
  // the write data comes from flops only.
  logic        read_enable;
  logic        write_back;
  logic [15:0] write_slots;
  logic [7:0]  write_tag [16];
  logic [15:0] write_pos [16];
  logic [63:0] macro_rdata [12];
  logic [63:0] macro_wdata [6];
  logic [63:0] macro_wmask [6];

  assign read_enable = f2_valid & ~f2_same_row;
  assign write_back  = f3_valid & ~f2_same_row;
  assign write_slots = buffer_dirty | f3_slot_select;

  for (genvar slot = 0; slot < 16; slot++) begin : g_write_slot
    assign write_tag[slot] = f3_slot_select[slot] ? f3_tag : buffer_tag[slot];
    assign write_pos[slot] = f3_slot_select[slot] ? f3_pos : buffer_pos[slot];
  end

  // Word layout by macro position in a half
  for (genvar index = 0; index < 8; index++) begin : g_tag_word
    assign macro_wdata[0][8*index +: 8] = write_tag[index];
    assign macro_wdata[1][8*index +: 8] = write_tag[index + 8];
    assign macro_wmask[0][8*index +: 8] = {8{write_slots[index] | clearing}};
    assign macro_wmask[1][8*index +: 8] = {8{write_slots[index + 8] | clearing}};
  end

  for (genvar macro = 2; macro < 6; macro++) begin : g_position_word
    for (genvar index = 0; index < 4; index++) begin : g_slot
      assign macro_wdata[macro][16*index +: 16] = write_pos[4*(macro-2) + index];
      assign macro_wmask[macro][16*index +: 16] = {16{write_slots[4*(macro-2) + index] | clearing}};
    end
  end

  // Macro m holds half m / 6, word layout m % 6
  for (genvar macro = 0; macro < 12; macro++) begin : g_macro
    localparam int HALF = macro / 6;
    localparam int WORD = macro % 6;

    logic        ren;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;

    assign ren   = read_enable & (f2_row[7] == 1'(HALF));
    assign wen   = clearing | (write_back & (f3_row[7] == 1'(HALF)));
    assign waddr = clearing ? clear_word : f3_row[6:0];
    assign wdata = clearing ? 64'd0 : macro_wdata[WORD];

    mf_rf_128x64 u_rf (
      .rdata_out (macro_rdata[macro]),
      .raddr_in  (f2_row[6:0]),
      .ren_in    (ren),
      .rclk      (clk),
      .waddr_in  (waddr),
      .wen_in    (wen),
      .wmask_in  (macro_wmask[WORD]),
      .wdata_in  (wdata),
      .wclk      (clk)
    );
  end

  // ---------------------------------------------------------------------------
  // F3 row
  // ---------------------------------------------------------------------------

  logic [127:0] macro_tags [2];
  logic [255:0] macro_positions [2];
  logic [127:0] buffer_tags;
  logic [255:0] buffer_positions;

  for (genvar half = 0; half < 2; half++) begin : g_half_row
    assign macro_tags[half]      = {macro_rdata[6*half + 1], macro_rdata[6*half]};
    assign macro_positions[half] = {macro_rdata[6*half + 5], macro_rdata[6*half + 4],
                                    macro_rdata[6*half + 3], macro_rdata[6*half + 2]};
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_buffer_row
    assign buffer_tags[8*slot +: 8]       = buffer_tag[slot];
    assign buffer_positions[16*slot +: 16] = buffer_pos[slot];
  end

  assign f3_row_tags      = f3_from_buffer ? buffer_tags : macro_tags[f3_row[7]];
  assign f3_row_positions = f3_from_buffer ? buffer_positions : macro_positions[f3_row[7]];

endmodule
