// ===========================================================================
// mf_emitter.sv : greedy parse, records, literals and output FIFOs
// ===========================================================================

module mf_emitter #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n,

  // match starts for the repeat lane and FIFO credits
  input  logic [2:0]            issued_low,
  output logic [2:0]            start_valid,
  output logic [47:0]           start_offset,
  output logic [2:0]            start_settled,
  output logic [8:0]            start_low,
  output logic [2:0]            parse_frame,
  output logic [1:0]            seq_release,
  output logic [1:0]            lit_release,

  // position at B4
  input  logic                  b4_valid,
  input  logic [2:0]            b4_pos_low,
  input  logic                  b4_frame_first,
  input  logic                  b4_frame_last,
  input  logic                  b4_block_last,
  input  logic                  b4_can_start,
  input  logic [7:0]            b4_literal,

  // lane results at B5
  input  logic [LANES*5-1:0]    b5_lane_length,
  input  logic [LANES*16-1:0]   b5_lane_offset,

  // sequence stream
  output logic [63:0]           seq_tdata,
  output logic                  seq_tlast,
  output logic                  seq_tvalid,
  input  logic                  seq_tready,

  // literal stream
  output logic [63:0]           lit_tdata,
  output logic [7:0]            lit_tkeep,
  output logic                  lit_tlast,
  output logic                  lit_tvalid,
  input  logic                  lit_tready,

  // counter increments
  output logic                  positions_inc,
  output logic                  literals_inc,
  output logic                  matches_inc,
  output logic                  frames_inc,
  output logic                  busy
);

  localparam int SEQ_BITS = 50;
  localparam int LIT_BITS = 73;
  localparam int BODY     = 9;

  // ===========================================================================
  // Position at B5
  // ===========================================================================

  logic        b5_valid;
  logic [2:0]  b5_pos_low;
  logic        b5_frame_first;
  logic        b5_frame_last;
  logic        b5_block_last;
  logic        b5_can_start;
  logic [7:0]  b5_literal;

  always_ff @(posedge clk) begin
    if (reset) begin
      b5_valid <= 1'b0;
    end else begin
      b5_valid <= b4_valid;
    end
  end

  always_ff @(posedge clk) begin
    b5_pos_low     <= b4_pos_low;
    b5_frame_first <= b4_frame_first;
    b5_frame_last  <= b4_frame_last;
    b5_block_last  <= b4_block_last;
    b5_can_start   <= b4_can_start;
    b5_literal     <= b4_literal;
  end

  // ===========================================================================
  // Parse state
  // ===========================================================================

  logic [3:0]  skip;
  logic        open;
  logic [15:0] open_length;
  logic [15:0] open_value;
  logic [15:0] literal_run;
  logic [15:0] rep [3];

  // ===========================================================================
  // B5 : best lane and offset value
  // ===========================================================================

  logic [4:0]  lane_length [LANES];
  logic [15:0] lane_offset [LANES];
  logic        lane_rep0   [LANES];
  logic        lane_rep1   [LANES];
  logic        lane_rep2   [LANES];
  logic        lane_rep0_less [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_length[l]    = b5_lane_length[5*l +: 5];
      lane_offset[l]    = b5_lane_offset[16*l +: 16];
      lane_rep0[l]      = lane_offset[l] == rep[0];
      lane_rep1[l]      = lane_offset[l] == rep[1];
      lane_rep2[l]      = lane_offset[l] == rep[2];
      lane_rep0_less[l] = lane_offset[l] == rep[0] - 16'd1;
    end
  end

  logic [4:0]  best_length;
  logic [15:0] best_offset;
  logic        best_rep0;
  logic        best_rep1;
  logic        best_rep2;
  logic        best_rep0_less;

  // longest lane, the lower lane on a tie
  always_comb begin
    best_length    = lane_length[0];
    best_offset    = lane_offset[0];
    best_rep0      = lane_rep0[0];
    best_rep1      = lane_rep1[0];
    best_rep2      = lane_rep2[0];
    best_rep0_less = lane_rep0_less[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_length[l] > best_length) begin
        best_length    = lane_length[l];
        best_offset    = lane_offset[l];
        best_rep0      = lane_rep0[l];
        best_rep1      = lane_rep1[l];
        best_rep2      = lane_rep2[l];
        best_rep0_less = lane_rep0_less[l];
      end
    end
  end

  logic        literals_before;
  logic [15:0] offset_value;
  logic [15:0] rep_next [3];

  // Zstandard offset value and repeat offsets
  always_comb begin
    literals_before = literal_run != 16'd0;
    if (literals_before & best_rep0) begin
      offset_value = 16'd1;
    end else if (literals_before & best_rep1) begin
      offset_value = 16'd2;
    end else if (literals_before & best_rep2) begin
      offset_value = 16'd3;
    end else if (!literals_before & best_rep1) begin
      offset_value = 16'd1;
    end else if (!literals_before & best_rep2) begin
      offset_value = 16'd2;
    end else if (!literals_before & best_rep0_less) begin
      offset_value = 16'd3;
    end else begin
      offset_value = best_offset + 16'd3;
    end

    if (literals_before & best_rep0) begin
      rep_next[0] = rep[0];
      rep_next[1] = rep[1];
      rep_next[2] = rep[2];
    end else if (best_rep1) begin
      rep_next[0] = rep[1];
      rep_next[1] = rep[0];
      rep_next[2] = rep[2];
    end else begin
      rep_next[0] = best_offset;
      rep_next[1] = rep[0];
      rep_next[2] = rep[1];
    end
  end

  // ===========================================================================
  // B5 : parse step
  // ===========================================================================

  logic        covered;
  logic        chain;
  logic        start;
  logic        literal;
  logic        long_start;
  logic        short_start;
  logic        chain_continue;
  logic        chain_close;
  logic [4:0]  chain_span;
  logic        match_record;
  logic        end_record;
  logic        seq_push;
  logic [SEQ_BITS-1:0] record;

  always_comb begin
    covered        = skip != 4'd0;
    chain          = b5_valid & ~covered & open;
    start          = b5_valid & ~covered & ~open & b5_can_start & (best_length >= 5'd4);
    literal        = b5_valid & ~covered & ~open & ~start;
    long_start     = start & (best_length == 5'd17);
    short_start    = start & ~long_start;
    chain_continue = chain & (lane_length[0] == 5'd17);
    chain_close    = chain & ~chain_continue;
    chain_span     = (lane_length[0] == 5'd0) ? 5'd1 : lane_length[0];
    match_record   = short_start | chain_close;
    end_record     = b5_valid & b5_block_last & ~match_record;
    seq_push       = match_record | end_record;

    // record fields
    record[15:0]  = end_record ? literal_run + {15'd0, literal} : literal_run;
    record[31:16] = short_start ? {11'd0, best_length} :
                    chain_close ? open_length + {11'd0, chain_span} : 16'd0;
    record[47:32] = short_start ? offset_value : chain_close ? open_value : 16'd0;
    record[48]    = b5_block_last;
    record[49]    = b5_frame_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skip        <= 4'd0;
      open        <= 1'b0;
      literal_run <= 16'd0;
      rep[0]      <= 16'd1;
      rep[1]      <= 16'd4;
      rep[2]      <= 16'd8;
    end else if (b5_valid & b5_frame_last) begin
      skip        <= 4'd0;
      open        <= 1'b0;
      literal_run <= 16'd0;
      rep[0]      <= 16'd1;
      rep[1]      <= 16'd4;
      rep[2]      <= 16'd8;
    end else if (b5_valid) begin
      if (covered) begin
        skip <= skip - 4'd1;
      end else if (short_start) begin
        skip <= best_length[3:0] - 4'd1;
      end else if (long_start | chain_continue) begin
        skip <= 4'd15;
      end else if (chain_close) begin
        skip <= chain_span[3:0] - 4'd1;
      end
      open        <= (open & ~chain_close) | long_start;
      literal_run <= seq_push ? 16'd0 : literal_run + {15'd0, literal};
      if (start) begin
        rep[0] <= rep_next[0];
        rep[1] <= rep_next[1];
        rep[2] <= rep_next[2];
      end
    end
  end

  // A chained match takes its offset value at the start, so the repeat
  // offsets move at the start and stay put until the closing record.
  always_ff @(posedge clk) begin
    if (long_start) begin
      open_length <= 16'd16;
      open_value  <= offset_value;
    end else if (chain_continue) begin
      open_length <= open_length + 16'd16;
    end
  end

  // ===========================================================================
  // Literal packer
  // ===========================================================================

  logic [2:0]  pack_count;
  logic [63:0] pack_bytes;
  logic [3:0]  packed_count;
  logic [63:0] packed_bytes;
  logic [7:0]  packed_keep;
  logic        lit_push;
  logic [LIT_BITS-1:0] beat;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      packed_bytes[8*i +: 8] = (literal & (pack_count == 3'(i))) ? b5_literal : pack_bytes[8*i +: 8];
    end
    packed_count = {1'b0, pack_count} + {3'd0, literal};
    packed_keep  = ~(8'hff << packed_count);
    lit_push     = b5_valid & (packed_count[3] | b5_block_last);
    beat         = {b5_block_last, packed_keep, packed_bytes};
  end

  always_ff @(posedge clk) begin
    if (reset | lit_push) begin
      pack_count <= 3'd0;
      pack_bytes <= 64'd0;
    end else begin
      pack_count <= packed_count[2:0];
      pack_bytes <= packed_bytes;
    end
  end

  // ===========================================================================
  // Last match starts for the repeat lane
  // ===========================================================================

  // The last three match starts are kept with the low bits of their
  // position. A start is settled once the last issued position is five or
  // more past it. Until then the distance is at most five, so three bits of
  // position give it exactly, and the settled bit covers any distance after.
  logic [15:0] offset_q  [3];
  logic [2:0]  low_q     [3];
  logic [2:0]  settled_now;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      settled_now[e] = start_settled[e] | (3'(issued_low - low_q[e]) >= 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_frame <= 3'd0;
    end else if (b5_valid & b5_frame_first) begin
      parse_frame <= parse_frame + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (b5_valid & b5_frame_last)) begin
      start_valid   <= 3'd0;
      start_settled <= 3'd0;
    end else if (start) begin
      start_valid   <= {start_valid[1:0], 1'b1};
      start_settled <= {settled_now[1:0], 1'b0};
    end else begin
      start_settled <= settled_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset_q[0] <= best_offset;
      offset_q[1] <= offset_q[0];
      offset_q[2] <= offset_q[1];
      low_q[0]    <= b5_pos_low;
      low_q[1]    <= low_q[0];
      low_q[2]    <= low_q[1];
    end
  end

  assign start_offset = {offset_q[2], offset_q[1], offset_q[0]};
  assign start_low    = {low_q[2], low_q[1], low_q[0]};

  // ===========================================================================
  // Sequence FIFO
  // ===========================================================================

  logic                seq_out_valid;
  logic [SEQ_BITS-1:0] seq_out;
  logic [SEQ_BITS-1:0] seq_body [BODY];
  logic [3:0]          seq_read;
  logic [3:0]          seq_write;
  logic [3:0]          seq_count;
  logic                seq_load;
  logic                seq_from_body;
  logic                seq_to_body;

  always_comb begin
    seq_load      = ~seq_out_valid | seq_tready;
    seq_from_body = seq_load & (seq_count != 4'd0);
    seq_to_body   = seq_push & ~(seq_load & (seq_count == 4'd0));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_out_valid <= 1'b0;
      seq_read      <= 4'd0;
      seq_write     <= 4'd0;
      seq_count     <= 4'd0;
    end else begin
      if (seq_load) begin
        seq_out_valid <= rst_n & (seq_from_body | seq_push);
      end else begin
        seq_out_valid <= rst_n & seq_out_valid;
      end
      if (seq_from_body) begin
        seq_read <= (seq_read == 4'(BODY-1)) ? 4'd0 : seq_read + 4'd1;
      end
      if (seq_to_body) begin
        seq_write <= (seq_write == 4'(BODY-1)) ? 4'd0 : seq_write + 4'd1;
      end
      seq_count <= seq_count + {3'd0, seq_to_body} - {3'd0, seq_from_body};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_out <= '0;
    end else if (seq_from_body) begin
      seq_out <= seq_body[seq_read];
    end else if (seq_load & seq_push) begin
      seq_out <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_to_body) begin
      seq_body[seq_write] <= record;
    end
  end

  assign seq_tvalid = seq_out_valid;
  assign seq_tdata  = {14'd0, seq_out};
  assign seq_tlast  = seq_out[48];

  // ===========================================================================
  // Literal FIFO
  // ===========================================================================

  logic                lit_out_valid;
  logic [LIT_BITS-1:0] lit_out;
  logic [LIT_BITS-1:0] lit_body [BODY];
  logic [3:0]          lit_read;
  logic [3:0]          lit_write;
  logic [3:0]          lit_count;
  logic                lit_load;
  logic                lit_from_body;
  logic                lit_to_body;

  always_comb begin
    lit_load      = ~lit_out_valid | lit_tready;
    lit_from_body = lit_load & (lit_count != 4'd0);
    lit_to_body   = lit_push & ~(lit_load & (lit_count == 4'd0));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lit_out_valid <= 1'b0;
      lit_read      <= 4'd0;
      lit_write     <= 4'd0;
      lit_count     <= 4'd0;
    end else begin
      if (lit_load) begin
        lit_out_valid <= rst_n & (lit_from_body | lit_push);
      end else begin
        lit_out_valid <= rst_n & lit_out_valid;
      end
      if (lit_from_body) begin
        lit_read <= (lit_read == 4'(BODY-1)) ? 4'd0 : lit_read + 4'd1;
      end
      if (lit_to_body) begin
        lit_write <= (lit_write == 4'(BODY-1)) ? 4'd0 : lit_write + 4'd1;
      end
      lit_count <= lit_count + {3'd0, lit_to_body} - {3'd0, lit_from_body};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lit_out <= '0;
    end else if (lit_from_body) begin
      lit_out <= lit_body[lit_read];
    end else if (lit_load & lit_push) begin
      lit_out <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (lit_to_body) begin
      lit_body[lit_write] <= beat;
    end
  end

  assign lit_tvalid = lit_out_valid;
  assign lit_tdata  = lit_out[63:0];
  assign lit_tkeep  = lit_out[71:64];
  assign lit_tlast  = lit_out[72];

  // ===========================================================================
  // Credit returns
  // ===========================================================================

  // B5 returns the entry that a position does not fill, and the port returns
  // one per transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_release <= 2'd0;
      lit_release <= 2'd0;
    end else begin
      seq_release <= {1'b0, b5_valid & ~seq_push} + {1'b0, seq_out_valid & seq_tready};
      lit_release <= {1'b0, b5_valid & ~lit_push} + {1'b0, lit_out_valid & lit_tready};
    end
  end

  // ===========================================================================
  // Counter increments
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      positions_inc <= 1'b0;
      literals_inc  <= 1'b0;
      matches_inc   <= 1'b0;
      frames_inc    <= 1'b0;
    end else begin
      positions_inc <= b5_valid;
      literals_inc  <= literal;
      matches_inc   <= match_record;
      frames_inc    <= b5_valid & b5_frame_last;
    end
  end

  assign busy = b5_valid | seq_out_valid | lit_out_valid;

  // ===========================================================================
  // Checks
  // ===========================================================================

  seq_fifo_room : assert property (@(posedge clk) disable iff (reset) !(seq_to_body & (seq_count == 4'(BODY))));
  lit_fifo_room : assert property (@(posedge clk) disable iff (reset) !(lit_to_body & (lit_count == 4'(BODY))));
  chain_on_repeat_lane : assert property (@(posedge clk) disable iff (reset)
    !chain | (start_valid[0] & (lane_offset[0] == offset_q[0])));

endmodule
