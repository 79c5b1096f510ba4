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
  input  logic [15:0]               issued_pos,
  input  logic [2:0]                issued_frame,

  // last match starts from the parse
  input  logic [2:0]                start_valid,
  input  logic [47:0]               start_offset,
  input  logic [2:0]                start_settled,
  input  logic [8:0]                start_low,
  input  logic [2:0]                parse_frame,

  // line writer
  output logic [11:0]               writer_line,
  input  logic [127:0]              writer_data,
  input  logic [127:0]              writer_next_data,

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
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
    end else begin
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

  logic [15:0] rep_offset;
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
  logic        writer_blocked_now;
  logic        writer_blocked_next;
  logic        writer_urgent_now;
  logic        writer_urgent_next;
  logic        writer_grant;

  // Repeat offset: the newest settled start of the frame at B0. While the
  // parse still works on an earlier frame, none of its starts count.
  always_comb begin
    rep_offset = 16'd1;
    for (int e = 2; e >= 0; e--) begin
      if (start_valid[e] & (start_settled[e] | (3'(issued_pos[2:0] - start_low[3*e +: 3]) >= 3'd5))) begin
        rep_offset = start_offset[16*e +: 16];
      end
    end
    if (issued_frame != parse_frame) begin
      rep_offset = 16'd1;
    end
  end

  // Within a frame x follows the last issued position, so the repeat source
  // is formed from registers. A first position has limit 0 and no repeat lane.
  assign rep_source    = issued_pos + 16'd1 - rep_offset;
  assign rep_in_window = (rep_offset != 16'd0) & (rep_offset <= {1'b0, b0_limit});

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

  // A writer four lines behind line(x) takes its bank from the repeat lane.
  // Offsets that move with x can hold one bank for good, and the byte buffer
  // stops accepting beats once the writer is seven lines behind.
  logic [11:0] writer_lag;

  assign writer_lag         = b0_pos[15:4] - writer_line;
  assign writer_urgent_now  = writer_lag >= 12'd4;
  assign writer_urgent_next = writer_lag >= 12'd5;

  // The repeat lane's hold on the writer's bank is decided here for both
  // values of Lw, so that the writer grant in B1 is a single gate. It drives
  // the bank enables and the write-data register beside the banks. The issue
  // term is left out because the writer requests only for an issued position.
  always_comb begin
    logic [2:0] bank_now;
    logic [2:0] bank_next;

    bank_now            = writer_line[2:0];
    bank_next           = writer_line[2:0] + 3'd1;
    writer_blocked_now  = rep_in_window &
                          ((banked0_now[0] & (line0[0][2:0] == bank_now)) |
                           (banked1_now[0] & (line1[0][2:0] == bank_now)));
    writer_blocked_next = rep_in_window &
                          ((banked0_next[0] & (line0[0][2:0] == bank_next)) |
                           (banked1_next[0] & (line1[0][2:0] == bank_next)));
  end

  // bank request register
  logic        b1_request      [LANES];
  logic [15:0] b1_source       [LANES];
  logic [11:0] b1_line1        [LANES];
  logic [7:0]  b1_mask0        [LANES];
  logic [7:0]  b1_mask1        [LANES];
  logic        b1_writer_request;
  logic        b1_writer_blocked;
  logic        b1_repeat_yields;

  always_ff @(posedge clk) begin
    if (reset) begin
      b1_writer_request <= 1'b0;
      b1_writer_blocked <= 1'b0;
      b1_repeat_yields  <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        b1_request[l] <= 1'b0;
      end
    end else begin
      b1_writer_request <= writer_grant ? writer_request_next : writer_request_now;
      b1_writer_blocked <= writer_grant ? (writer_blocked_next & ~writer_urgent_next) :
                                          (writer_blocked_now & ~writer_urgent_now);
      b1_repeat_yields  <= writer_grant ? (writer_request_next & writer_blocked_next & writer_urgent_next) :
                                          (writer_request_now & writer_blocked_now & writer_urgent_now);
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
  logic [127:0] bank_wdata;
  logic [2:0]  dropped;

  assign writer_bank = 8'd1 << writer_line[2:0];

  // repeat lane, writer, then hit lanes in order
  always_comb begin
    grant[0]     = b1_request[0] & ~b1_repeat_yields;
    bank_used    = grant[0] ? (b1_mask0[0] | b1_mask1[0]) : 8'd0;
    writer_grant = b1_writer_request & ~b1_writer_blocked;
    if (writer_grant) begin
      bank_used = bank_used | writer_bank;
    end
    dropped = {2'd0, b1_request[0] & ~grant[0]};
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
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // The write data is registered from the byte buffer a cycle early, so the
  // line that Lw moves to at this edge is taken when the writer is granted.
  // The line is complete by then because it precedes the issued position.
  always_ff @(posedge clk) begin
    bank_wdata <= writer_grant ? writer_next_data : writer_data;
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
      b2_offset[l]  <= issued_pos - b1_source[l];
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
    if (writer_grant & grant[0]) begin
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

  logic b1_repeat_holds_writer;
  logic b1_writer_urgent;

  assign b1_repeat_holds_writer = b1_request[0] & |((b1_mask0[0] | b1_mask1[0]) & writer_bank);
  assign b1_writer_urgent       = (issued_pos[15:4] - writer_line) >= 12'd4;

  writer_grant_exact : assert property (@(posedge clk) disable iff (reset)
    writer_grant == (b1_writer_request & ~(b1_repeat_holds_writer & ~b1_writer_urgent)));
  repeat_yields_exact : assert property (@(posedge clk) disable iff (reset)
    b1_repeat_yields == (b1_writer_request & b1_repeat_holds_writer & b1_writer_urgent));
  writer_lag_bounded : assert property (@(posedge clk) disable iff (reset)
    !b0_issue | (writer_lag <= 12'd4) | ((writer_lag == 12'd5) & writer_grant));
  one_user_per_bank : assert property (@(posedge clk) disable iff (reset) bank_collision == 8'd0);
  banked_lines_written : assert property (@(posedge clk) disable iff (reset) bank_class_wrong == '0);

endmodule
