// ===========================================================================
// mf_ingress.sv : input stream, byte buffer and position walker
// ===========================================================================

module mf_ingress #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic [63:0]               in_tdata,
  input  logic [7:0]                in_tkeep,
  input  logic                      in_tlast,
  input  logic                      in_tvalid,
  output logic                      in_tready,

  input  logic [3:0]                cfg_window_log,
  input  logic                      clear_done,
  input  logic                      front_empty,
  output logic                      ingress_idle,

  input  logic                      queue_credit,
  output logic                      f0_valid,
  output logic [15:0]               f0_pos,
  output logic [31:0]               f0_bytes,
  output logic                      f0_frame_first,
  output logic [14:0]               f0_limit,
  output logic [4:0]                f0_block_room,

  input  logic [15:0]               probe_pos,
  output logic [1:0]                probe_lookahead_ok,
  output logic [9:0]                probe_frame_room,

  input  logic [15:0]               b0_pos,
  input  logic                      b0_issue,
  input  logic                      b0_frame_last,
  output logic [255:0]              b0_cur_lines,

  input  logic [11:0]               writer_line,
  output logic [127:0]              writer_data,
  output logic [127:0]              writer_next_data,
  input  logic [2*LANES*12-1:0]     splice_line,
  output logic [2*LANES*128-1:0]    splice_data
);

  localparam int SPLICES = 2 * LANES;

  // ---------------------------------------------------------------------------
  // Input handshake and beat counter
  // ---------------------------------------------------------------------------

  logic        in_tready_q;
  logic        handshake;
  logic [12:0] write_beat;
  logic [15:0] slot_open;
  logic        room_accept;
  logic        room_idle;

  assign in_tready = in_tready_q;
  assign handshake = in_tvalid & in_tready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= '0;
    end else if (handshake) begin
      write_beat <= write_beat + 13'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte buffer
  // ---------------------------------------------------------------------------

  logic [63:0]  beat_data [16];
  logic [7:0]   beat_keep [16];
  logic [15:0]  beat_last;
  logic [127:0] line_data [8];

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] data_q;
    logic [7:0]  keep_q;
    logic        last_q;

    // The open slot is clocked whether or not a beat arrives, because it
    // holds no data yet. in_tvalid then stays off the gate's enable, which
    // the tree clocks well ahead of the registers.
    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= in_tdata;
      keep_q <= in_tkeep;
      last_q <= in_tlast;
    end

    assign beat_data[slot] = data_q;
    assign beat_keep[slot] = keep_q;
    assign beat_last[slot] = last_q;
  end

  for (genvar line = 0; line < 8; line++) begin : g_line
    assign line_data[line] = {beat_data[2*line+1], beat_data[2*line]};
  end

  // ---------------------------------------------------------------------------
  // Kept lines and ready
  // ---------------------------------------------------------------------------

  logic [11:0] b0_next_line;
  logic        taken;
  logic [15:0] taken_pos;
  logic        taken_frame_last;
  logic [11:0] writer_line_d1;
  logic [11:0] writer_line_d2;
  logic [11:0] keep_line;
  logic [4:0]  buffer_fill;
  logic        ready_next;

  // The next line at B0 follows B0 by one cycle, which keeps a line one
  // cycle longer and is safe.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken          <= 1'b0;
      b0_next_line   <= '0;
      writer_line_d1 <= '0;
      writer_line_d2 <= '0;
    end else begin
      taken          <= b0_issue;
      writer_line_d1 <= writer_line;
      writer_line_d2 <= writer_line_d1;
      if (taken) begin
        b0_next_line <= taken_pos[15:4] + 12'(taken_frame_last ? taken_pos[3] : &taken_pos[3:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_pos        <= b0_pos;
    taken_frame_last <= b0_frame_last;
  end

  assign keep_line   = ($signed(12'(b0_next_line - writer_line_d2)) < 0) ? b0_next_line : writer_line_d2;
  assign buffer_fill = write_beat[4:0] - {keep_line[3:0], 1'b0};

  // in_tvalid arrives late, so the room for the next beat is registered one
  // cycle ahead, taking the beat of that cycle as accepted, and the pin only
  // selects between the two cases. The ready flop samples the raw rst_n so
  // that it falls at the first edge that sees it low.
  always_ff @(posedge clk) begin
    room_accept <= ~reset & clear_done & (buffer_fill < 5'd14);
    room_idle   <= ~reset & clear_done & (buffer_fill < 5'd15);
  end

  assign ready_next = handshake ? room_accept : room_idle;

  always_ff @(posedge clk) begin
    in_tready_q <= rst_n & ~reset & ready_next;
  end

  // Slot enables for the next cycle: ready and the slot of the next beat
  for (genvar slot = 0; slot < 16; slot++) begin : g_open
    always_ff @(posedge clk) begin
      if (handshake) begin
        slot_open[slot] <= rst_n & ~reset & room_accept & (write_beat[3:0] + 4'd1 == 4'(slot));
      end else begin
        slot_open[slot] <= rst_n & ~reset & room_idle & (write_beat[3:0] == 4'(slot));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // F0 walker
  // ---------------------------------------------------------------------------

  logic [15:0]  walk_pos;
  logic         walk_first;
  logic [14:0]  walk_offset;
  logic         history_full;
  logic [14:0]  frame_window;

  logic [3:0]   walk_slot;
  logic [3:0]   walk_next_slot;
  logic [2:0]   walk_byte;
  logic [4:0]   walk_fill;
  logic         walk_present;
  logic         walk_next_present;
  logic         walk_last;
  logic [7:0]   walk_keep;
  logic         walk_end;
  logic         walk_ready;
  logic [127:0] walk_window;
  logic [15:0]  walk_valid;
  logic [14:0]  history;
  logic [14:0]  window_size;

  assign walk_slot      = walk_pos[6:3];
  assign walk_next_slot = walk_slot + 4'd1;
  assign walk_byte      = walk_pos[2:0];
  assign walk_fill      = write_beat[4:0] - walk_pos[7:3];

  assign walk_present      = walk_fill != 5'd0;
  assign walk_next_present = walk_fill > 5'd1;
  assign walk_last         = beat_last[walk_slot];
  assign walk_keep         = beat_keep[walk_slot];

  // Bytes x..x+3 present, or the frame ends in this beat
  assign walk_ready = walk_present & ((walk_byte < 3'd5) | walk_next_present | walk_last);
  assign walk_end   = walk_last & ~(walk_byte != 3'd7 && walk_keep[walk_byte + 3'd1]);

  assign f0_valid       = walk_ready & queue_credit;
  assign f0_pos         = walk_pos;
  assign f0_frame_first = walk_first;

  // Hash bytes, zero beyond the frame end
  assign walk_window = {beat_data[walk_next_slot], beat_data[walk_slot]};

  for (genvar index = 0; index < 8; index++) begin : g_walk_valid
    assign walk_valid[index]     = ~walk_last | walk_keep[index];
    assign walk_valid[index + 8] = ~walk_last & (~beat_last[walk_next_slot] | beat_keep[walk_next_slot][index]);
  end

  for (genvar index = 0; index < 4; index++) begin : g_walk_byte
    logic [3:0] byte_index;

    assign byte_index = {1'b0, walk_byte} + 4'(index);
    assign f0_bytes[8*index +: 8] = walk_window[8*byte_index +: 8] & {8{walk_valid[byte_index]}};
  end

  // History, window and block room
  assign history = history_full ? 15'h7fff : walk_offset;

  assign f0_limit = (history < frame_window) ? history : frame_window;

  assign f0_block_room = (&walk_offset[14:4]) ? (5'd16 - {1'b0, walk_offset[3:0]}) : 5'd17;

  assign window_size = (cfg_window_log == 4'd15) ? 15'd32752 : (15'd1 << cfg_window_log);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pos     <= '0;
      walk_first   <= 1'b1;
      walk_offset  <= '0;
      history_full <= 1'b0;
    end else if (f0_valid) begin
      walk_first <= walk_end;
      if (walk_end) begin
        walk_pos     <= {walk_pos[15:3] + 13'd1, 3'd0};
        walk_offset  <= '0;
        history_full <= 1'b0;
      end else begin
        walk_pos     <= walk_pos + 16'd1;
        walk_offset  <= walk_offset + 15'd1;
        history_full <= history_full | (&walk_offset);
      end
    end
  end

  // Window size of the frame, sampled by its first position
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_window <= '0;
    end else if (f0_valid && walk_first) begin
      frame_window <= window_size;
    end
  end

  assign ingress_idle = front_empty & ~walk_present;

  // ---------------------------------------------------------------------------
  // B0 lookahead and frame room
  // ---------------------------------------------------------------------------

  // Both B0 candidates are tested, the queue head (probe 0) and the lookup
  // register (probe 1), and the queue picks one after the test.
  logic [3:0] kept [16];

  function automatic logic [3:0] kept_count(input logic [7:0] keep);
    kept_count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      kept_count = kept_count + 4'(keep[index]);
    end
  endfunction

  // Kept bytes per slot, ahead of the slot select
  for (genvar slot = 0; slot < 16; slot++) begin : g_kept
    assign kept[slot] = kept_count(beat_keep[slot]);
  end

  for (genvar probe = 0; probe < 2; probe++) begin : g_probe
    logic [7:0]  pos;
    logic [3:0]  slot_0;
    logic [3:0]  slot_1;
    logic [3:0]  slot_2;
    logic [2:0]  first_byte;
    logic [4:0]  fill;
    logic        last_0;
    logic        last_1;
    logic        last_2;
    logic [3:0]  room_0;
    logic [4:0]  room_1;
    logic [5:0]  room_2;
    logic        room_2_short;

    assign pos        = probe_pos[8*probe +: 8];
    assign slot_0     = pos[6:3];
    assign slot_1     = slot_0 + 4'd1;
    assign slot_2     = slot_0 + 4'd2;
    assign first_byte = pos[2:0];
    assign fill       = write_beat[4:0] - pos[7:3];

    assign last_0 = beat_last[slot_0];
    assign last_1 = (fill > 5'd1) & beat_last[slot_1];
    assign last_2 = (fill > 5'd2) & beat_last[slot_2];

    // Byte x+16 present, or the frame's last beat is
    assign probe_lookahead_ok[probe] = (fill > 5'd2) | last_0 | last_1;

    assign room_0 = kept[slot_0] - {1'b0, first_byte};
    assign room_1 = 5'd8 + {1'b0, kept[slot_1]} - {2'b0, first_byte};
    assign room_2 = 6'd16 + {2'b0, kept[slot_2]} - {3'b0, first_byte};

    assign room_2_short = last_2 & (room_2 < 6'd17);

    always_comb begin
      if (last_0) begin
        probe_frame_room[5*probe +: 5] = {1'b0, room_0};
      end else if (last_1) begin
        probe_frame_room[5*probe +: 5] = room_1;
      end else if (room_2_short) begin
        probe_frame_room[5*probe +: 5] = 5'(room_2);
      end else begin
        probe_frame_room[5*probe +: 5] = 5'd17;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line read ports
  // ---------------------------------------------------------------------------

  logic [11:0] b0_line;
  logic [11:0] b0_line_1;

  assign b0_line   = b0_pos[15:4];
  assign b0_line_1 = b0_line + 12'd1;

  assign b0_cur_lines     = {line_data[b0_line_1[2:0]], line_data[b0_line[2:0]]};
  assign writer_data      = line_data[writer_line[2:0]];
  assign writer_next_data = line_data[3'(writer_line[2:0] + 3'd1)];

  for (genvar index = 0; index < SPLICES; index++) begin : g_splice
    assign splice_data[128*index +: 128] = line_data[splice_line[12*index +: 3]];
  end

  // ---------------------------------------------------------------------------
  // Buffer extent checks
  // ---------------------------------------------------------------------------

  logic [11:0]        b0_line_age;
  logic [11:0]        b0_line_1_age;
  logic [11:0]        writer_age;
  logic [4:0]         writer_fill;
  logic [SPLICES-1:0] splice_from_buffer;
  logic [SPLICES-1:0] splice_kept;

  assign b0_line_age   = b0_line - keep_line;
  assign b0_line_1_age = b0_line_1 - keep_line;
  assign writer_age    = writer_line - keep_line;
  assign writer_fill   = write_beat[4:0] - {writer_line[3:0], 1'b0};

  for (genvar index = 0; index < SPLICES; index++) begin : g_splice_check
    logic [11:0] from_writer;
    logic [11:0] age;

    assign from_writer               = splice_line[12*index +: 12] - writer_line_d2;
    assign age                       = splice_line[12*index +: 12] - keep_line;
    assign splice_from_buffer[index] = from_writer < 12'd8;
    assign splice_kept[index]        = age < 12'd8;
  end

  // A beat never overwrites a kept line
  assert property (@(posedge clk) disable iff (reset)
    !handshake || (buffer_fill < 5'd16));

  // The slot enables follow ready and the beat counter
  assert property (@(posedge clk) disable iff (reset)
    slot_open == (in_tready_q ? (16'd1 << write_beat[3:0]) : 16'd0));

  // Current lines of a taken position are kept
  assert property (@(posedge clk) disable iff (reset)
    !b0_issue || ((b0_line_age < 12'd8) && (b0_line_1_age < 12'd8)));

  // A line for the writer is kept and complete
  assert property (@(posedge clk) disable iff (reset)
    !b0_issue || (writer_line == b0_line) ||
    ((writer_age < 12'd8) && (writer_fill >= 5'd2) && (writer_fill <= 5'd16)));

  // Lines taken from the buffer at B2 are kept
  assert property (@(posedge clk) disable iff (reset)
    (splice_from_buffer & ~splice_kept) == '0);

endmodule
