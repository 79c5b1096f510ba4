// ===========================================================================
// mf_window.sv : window banks, bank arbitration and crossbars
// ===========================================================================

module mf_window #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,

  // issue stage
  input  logic                      b0_issue,
  input  logic [15:0]               b0_pos,
  input  logic                      b0_frame_first,
  input  logic                      b0_frame_last,
  input  logic                      b0_block_last,
  input  logic [14:0]               b0_limit,
  input  logic [4:0]                b0_clip,
  input  logic                      b0_can_start,
  input  logic [LANES-2:0]          b0_hit_valid,
  input  logic [(LANES-1)*16-1:0]   b0_hit_pos,
  input  logic [255:0]              b0_cur_lines,
  input  logic [15:0]               b0_rep_offset,

  // line writer
  output logic [11:0]               writer_line,
  input  logic [127:0]              writer_data,

  // byte-buffer lines for lanes
  output logic [LANES*24-1:0]       splice_line,
  input  logic [LANES*256-1:0]      splice_data,

  // lane lines at B3
  output logic [LANES-1:0]          b3_lane_valid,
  output logic [LANES*256-1:0]      b3_lane_lines,
  output logic [LANES*4-1:0]        b3_lane_shift,
  output logic [LANES*16-1:0]       b3_lane_offset,

  // position at B4
  output logic                      b4_valid,
  output logic [2:0]                b4_pos_low,
  output logic                      b4_frame_first,
  output logic                      b4_frame_last,
  output logic                      b4_block_last,
  output logic                      b4_can_start,
  output logic [4:0]                b4_clip,
  output logic [135:0]              b4_cur_bytes,

  output logic [2:0]                dropped_count,
  output logic                      busy
);

  localparam int HITS = LANES - 1;

  // ===========================================================================
  // Position pipeline
  // ===========================================================================

  typedef struct packed {
    logic [2:0]  pos_low;
    logic        frame_first;
    logic        frame_last;
    logic        block_last;
    logic        can_start;
    logic [4:0]  clip;
  } position_t;

  logic         b1_valid;
  logic         b2_valid;
  logic         b3_valid;
  logic [15:0]  b1_pos;
  logic [3:0]   b1_shift;
  position_t    b1_position;
  position_t    b2_position;
  position_t    b3_position;
  position_t    b4_position;
  logic [255:0] b1_cur_lines;
  logic [135:0] b1_cur_bytes;
  logic [135:0] b2_cur_bytes;
  logic [135:0] b3_cur_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      b1_pos   <= 16'd0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
    end else begin
      if (b0_issue) begin
        b1_pos <= b0_pos;
      end
      b1_valid <= b0_issue;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_position  <= {b0_pos[2:0], b0_frame_first, b0_frame_last, b0_block_last, b0_can_start, b0_clip};
    b2_position  <= b1_position;
    b3_position  <= b2_position;
    b4_position  <= b3_position;
    b1_shift     <= b0_pos[3:0];
    b1_cur_lines <= b0_cur_lines;
    b2_cur_bytes <= b1_cur_bytes;
    b3_cur_bytes <= b2_cur_bytes;
    b4_cur_bytes <= b3_cur_bytes;
  end

  // Current bytes from x. The rotate has its own copy of x[3:0] to keep its
  // fanout off the repeat source path.
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      b1_cur_bytes[8*i +: 8] = b1_cur_lines[8*({1'b0, b1_shift} + 5'(i)) +: 8];
    end
  end

  assign b4_pos_low     = b4_position.pos_low;
  assign b4_frame_first = b4_position.frame_first;
  assign b4_frame_last  = b4_position.frame_last;
  assign b4_block_last  = b4_position.block_last;
  assign b4_can_start   = b4_position.can_start;
  assign b4_clip        = b4_position.clip;

  assign busy = b1_valid | b2_valid | b3_valid | b4_valid;

  // ===========================================================================
  // B0 : lane requests into the bank request register
  // ===========================================================================

  logic [15:0] rep_source;
  logic        rep_in_window;
  logic [15:0] source        [LANES];
  logic        request       [LANES];
  logic [11:0] line0         [LANES];
  logic [11:0] line1         [LANES];
  logic [11:0] lag           [LANES];
  logic        banked0_now   [LANES];
  logic        banked0_next  [LANES];
  logic        banked1_now   [LANES];
  logic        banked1_next  [LANES];
  logic        writer_request_now;
  logic        writer_request_next;
  logic        writer_grant;

  // Within a frame x follows the last issued position, so the repeat source
  // is formed from registers. A first position has limit 0 and no repeat lane.
  assign rep_source    = b1_pos + 16'd1 - b0_rep_offset;
  assign rep_in_window = (b0_rep_offset != 16'd0) & (b0_rep_offset <= {1'b0, b0_limit});

  always_comb begin
    source[0]  = rep_source;
    request[0] = b0_issue & rep_in_window;
    for (int i = 0; i < HITS; i++) begin
      source[i+1]  = b0_hit_pos[16*i +: 16];
      request[i+1] = b0_issue & b0_hit_valid[i] & b0_can_start & (b0_hit_pos[16*i +: 16] != rep_source);
    end
  end

  // The writer of the position now in B1 may advance Lw at this edge, so each
  // line is classified against Lw and Lw + 1 and the edge picks one.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      line0[l]        = source[l][15:4];
      line1[l]        = line0[l] + 12'd1;
      lag[l]          = line0[l] - writer_line;
      banked0_now[l]  = lag[l] >= 12'd8;
      banked0_next[l] = (lag[l] == 12'd0) | (lag[l] >= 12'd9);
      banked1_now[l]  = (lag[l] >= 12'd7) & (lag[l] != 12'hfff);
      banked1_next[l] = lag[l] >= 12'd8;
    end
  end

  assign writer_request_now  = b0_issue & (writer_line != b0_pos[15:4]);
  assign writer_request_next = b0_issue & ((writer_line + 12'd1) != b0_pos[15:4]);

  // bank request register
  logic        b1_request      [LANES];
  logic [15:0] b1_source       [LANES];
  logic [11:0] b1_line1        [LANES];
  logic [7:0]  b1_mask0        [LANES];
  logic [7:0]  b1_mask1        [LANES];
  logic        b1_writer_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      b1_writer_request <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        b1_request[l] <= 1'b0;
      end
    end else begin
      b1_writer_request <= writer_grant ? writer_request_next : writer_request_now;
      for (int l = 0; l < LANES; l++) begin
        b1_request[l] <= request[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      b1_source[l] <= source[l];
      b1_line1[l]  <= line1[l];
      b1_mask0[l]  <= (writer_grant ? banked0_next[l] : banked0_now[l]) ? (8'd1 << line0[l][2:0]) : 8'd0;
      b1_mask1[l]  <= (writer_grant ? banked1_next[l] : banked1_now[l]) ? (8'd1 << line1[l][2:0]) : 8'd0;
    end
  end

  // ===========================================================================
  // B1 : arbitration and request crossbar
  // ===========================================================================

  logic [7:0]  writer_bank;
  logic [7:0]  bank_used;
  logic        grant      [LANES];
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr  [8];
  logic [127:0] bank_rdata [8];
  logic [2:0]  dropped;

  assign writer_bank = 8'd1 << writer_line[2:0];

  // repeat lane, writer, then hit lanes in order
  always_comb begin
    grant[0]     = b1_request[0];
    bank_used    = b1_request[0] ? (b1_mask0[0] | b1_mask1[0]) : 8'd0;
    writer_grant = b1_writer_request & ~|(bank_used & writer_bank);
    if (writer_grant) begin
      bank_used = bank_used | writer_bank;
    end
    dropped = 3'd0;
    for (int l = 1; l < LANES; l++) begin
      grant[l] = b1_request[l] & ~|(bank_used & (b1_mask0[l] | b1_mask1[l]));
      if (grant[l]) begin
        bank_used = bank_used | b1_mask0[l] | b1_mask1[l];
      end
      if (b1_request[l] & ~grant[l]) begin
        dropped = dropped + 3'd1;
      end
    end
  end

  // request crossbar onto the macro pins
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ce[b]   = bank_used[b];
      bank_we[b]   = writer_grant & writer_bank[b];
      bank_addr[b] = bank_we[b] ? writer_line[10:3] : 8'd0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[l] & b1_mask0[l][b]) begin
          bank_addr[b] = bank_addr[b] | b1_source[l][14:7];
        end
        if (grant[l] & b1_mask1[l][b]) begin
          bank_addr[b] = bank_addr[b] | b1_line1[l][10:3];
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mf_bank_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (writer_data),
      .rdata (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_line   <= 12'd0;
      dropped_count <= 3'd0;
    end else begin
      writer_line   <= writer_line + {11'd0, writer_grant};
      dropped_count <= dropped;
    end
  end

  // lane lines for B2
  logic        b2_granted [LANES];
  logic [15:0] b2_offset  [LANES];
  logic [3:0]  b2_shift   [LANES];
  logic [11:0] b2_line0   [LANES];
  logic [11:0] b2_line1   [LANES];
  logic [8:0]  b2_select0 [LANES];
  logic [8:0]  b2_select1 [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < LANES; l++) begin
        b2_granted[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        b2_granted[l] <= grant[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      b2_offset[l]  <= b1_pos - b1_source[l];
      b2_shift[l]   <= b1_source[l][3:0];
      b2_line0[l]   <= b1_source[l][15:4];
      b2_line1[l]   <= b1_line1[l];
      b2_select0[l] <= {~|b1_mask0[l], b1_mask0[l]};
      b2_select1[l] <= {~|b1_mask1[l], b1_mask1[l]};
    end
  end

  // ===========================================================================
  // B2 : return crossbar into the lane line registers
  // ===========================================================================

  logic [127:0] return0 [LANES];
  logic [127:0] return1 [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      splice_line[24*l +: 12]      = b2_line0[l];
      splice_line[24*l + 12 +: 12] = b2_line1[l];
      return0[l] = b2_select0[l][8] ? splice_data[256*l +: 128] : 128'd0;
      return1[l] = b2_select1[l][8] ? splice_data[256*l + 128 +: 128] : 128'd0;
      for (int b = 0; b < 8; b++) begin
        if (b2_select0[l][b]) begin
          return0[l] = return0[l] | bank_rdata[b];
        end
        if (b2_select1[l][b]) begin
          return1[l] = return1[l] | bank_rdata[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b3_lane_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        b3_lane_valid[l] <= b2_granted[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      b3_lane_lines[256*l +: 256] <= {return1[l], return0[l]};
      b3_lane_shift[4*l +: 4]     <= b2_shift[l];
      b3_lane_offset[16*l +: 16]  <= b2_offset[l];
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [7:0] bank_collision;

  always_comb begin
    bank_collision = 8'd0;
    if (writer_grant & b1_request[0]) begin
      bank_collision = writer_bank & (b1_mask0[0] | b1_mask1[0]);
    end
    for (int l = 1; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        if ((k < l) & grant[l] & grant[k]) begin
          bank_collision = bank_collision | ((b1_mask0[l] | b1_mask1[l]) & (b1_mask0[k] | b1_mask1[k]));
        end
      end
      if (grant[l] & writer_grant) begin
        bank_collision = bank_collision | ((b1_mask0[l] | b1_mask1[l]) & writer_bank);
      end
    end
  end

  logic [LANES-1:0] bank_class_wrong;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_class_wrong[l] = b1_request[l] &
                            (((|b1_mask0[l]) != ((b1_source[l][15:4] - writer_line) >= 12'd8)) |
                             ((|b1_mask1[l]) != ((b1_line1[l] - writer_line) >= 12'd8)));
    end
  end

  one_user_per_bank : assert property (@(posedge clk) disable iff (reset) bank_collision == 8'd0);
  banked_lines_written : assert property (@(posedge clk) disable iff (reset) bank_class_wrong == '0);

endmodule
