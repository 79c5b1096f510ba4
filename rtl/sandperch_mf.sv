// ===========================================================================
// sandperch_mf.sv : Sandperch-MF match finder top level
// ===========================================================================

module sandperch_mf #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // input stream
  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  // sequence stream
  output logic [63:0] seq_tdata,
  output logic        seq_tlast,
  output logic        seq_tvalid,
  input  logic        seq_tready,

  // literal stream
  output logic [63:0] lit_tdata,
  output logic [7:0]  lit_tkeep,
  output logic        lit_tlast,
  output logic        lit_tvalid,
  input  logic        lit_tready,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int HITS = LANES - 1;

  // ===========================================================================
  // Reset and scan
  // ===========================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // The flow stitches the chains and connects both ports.
  assign scan_out = 8'd0;

  // ===========================================================================
  // Front half
  // ===========================================================================

  logic [3:0]            window_log;
  logic                  clear_done;
  logic                  front_empty;
  logic                  ingress_idle;
  logic                  queue_credit;

  logic                  f0_valid;
  logic [15:0]           f0_pos;
  logic [31:0]           f0_bytes;
  logic                  f0_frame_first;
  logic [14:0]           f0_limit;
  logic [4:0]            f0_block_room;

  logic                  f2_valid;
  logic [15:0]           f2_pos;
  logic [7:0]            f2_row;
  logic [7:0]            f2_tag;
  logic                  f2_frame_first;
  logic [14:0]           f2_limit;
  logic [4:0]            f2_block_room;

  logic                  f3_valid;
  logic [15:0]           f3_pos;
  logic [7:0]            f3_tag;
  logic [3:0]            f3_slot;
  logic [127:0]          f3_row_tags;
  logic [255:0]          f3_row_positions;

  logic                  lookup_valid;
  logic [15:0]           lookup_pos;
  logic                  lookup_frame_first;
  logic [14:0]           lookup_limit;
  logic [4:0]            lookup_block_room;
  logic [HITS-1:0]       lookup_hit_valid;
  logic [16*HITS-1:0]    lookup_hit_pos;

  logic                  b0_issue;
  logic [15:0]           b0_pos;
  logic                  b0_frame_first;
  logic                  b0_frame_last;
  logic                  b0_block_last;
  logic [14:0]           b0_limit;
  logic [4:0]            b0_clip;
  logic                  b0_can_start;
  logic [HITS-1:0]       b0_hit_valid;
  logic [16*HITS-1:0]    b0_hit_pos;
  logic [7:0]            head_pos;
  logic [1:0]            probe_lookahead_ok;
  logic [9:0]            probe_frame_room;
  logic [255:0]          b0_cur_lines;
  logic [15:0]           issued_pos;
  logic [2:0]            issued_frame;

  logic [2:0]            start_valid;
  logic [47:0]           start_offset;
  logic [2:0]            start_settled;
  logic [8:0]            start_low;
  logic [2:0]            parse_frame;
  logic [1:0]            seq_release;
  logic [1:0]            lit_release;

  logic [11:0]           writer_line;
  logic [127:0]          writer_data;
  logic [127:0]          writer_next_data;
  logic [2*LANES*12-1:0] splice_line;
  logic [2*LANES*128-1:0] splice_data;

  mf_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                (clk),
    .reset              (reset),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .in_tdata           (in_tdata),
    .in_tkeep           (in_tkeep),
    .in_tlast           (in_tlast),
    .in_tvalid          (in_tvalid),
    .in_tready          (in_tready),
    .cfg_window_log     (window_log),
    .clear_done         (clear_done),
    .front_empty        (front_empty),
    .ingress_idle       (ingress_idle),
    .queue_credit       (queue_credit),
    .f0_valid           (f0_valid),
    .f0_pos             (f0_pos),
    .f0_bytes           (f0_bytes),
    .f0_frame_first     (f0_frame_first),
    .f0_limit           (f0_limit),
    .f0_block_room      (f0_block_room),
    .probe_pos          ({lookup_pos[7:0], head_pos}),
    .probe_lookahead_ok (probe_lookahead_ok),
    .probe_frame_room   (probe_frame_room),
    .b0_pos             (b0_pos),
    .b0_issue           (b0_issue),
    .b0_frame_last      (b0_frame_last),
    .b0_cur_lines       (b0_cur_lines),
    .writer_line        (writer_line),
    .writer_data        (writer_data),
    .writer_next_data   (writer_next_data),
    .splice_line        (splice_line),
    .splice_data        (splice_data)
  );

  mf_hash u_hash (
    .clk            (clk),
    .reset          (reset),
    .f0_valid       (f0_valid),
    .f0_pos         (f0_pos),
    .f0_bytes       (f0_bytes),
    .f0_frame_first (f0_frame_first),
    .f0_limit       (f0_limit),
    .f0_block_room  (f0_block_room),
    .f2_valid       (f2_valid),
    .f2_pos         (f2_pos),
    .f2_row         (f2_row),
    .f2_tag         (f2_tag),
    .f2_frame_first (f2_frame_first),
    .f2_limit       (f2_limit),
    .f2_block_room  (f2_block_room)
  );

  mf_row_table u_row_table (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .f2_valid         (f2_valid),
    .f2_pos           (f2_pos),
    .f2_row           (f2_row),
    .f2_tag           (f2_tag),
    .f3_valid         (f3_valid),
    .f3_pos           (f3_pos),
    .f3_tag           (f3_tag),
    .f3_slot          (f3_slot),
    .f3_row_tags      (f3_row_tags),
    .f3_row_positions (f3_row_positions),
    .clear_done       (clear_done)
  );

  mf_tag_filter #(
    .LANES (LANES)
  ) u_tag_filter (
    .clk                (clk),
    .reset              (reset),
    .f2_pos             (f2_pos),
    .f2_frame_first     (f2_frame_first),
    .f2_limit           (f2_limit),
    .f2_block_room      (f2_block_room),
    .f3_valid           (f3_valid),
    .f3_pos             (f3_pos),
    .f3_tag             (f3_tag),
    .f3_slot            (f3_slot),
    .f3_row_tags        (f3_row_tags),
    .f3_row_positions   (f3_row_positions),
    .lookup_valid       (lookup_valid),
    .lookup_pos         (lookup_pos),
    .lookup_frame_first (lookup_frame_first),
    .lookup_limit       (lookup_limit),
    .lookup_block_room  (lookup_block_room),
    .lookup_hit_valid   (lookup_hit_valid),
    .lookup_hit_pos     (lookup_hit_pos)
  );

  mf_candidate_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .f0_valid           (f0_valid),
    .queue_credit       (queue_credit),
    .front_empty        (front_empty),
    .lookup_valid       (lookup_valid),
    .lookup_pos         (lookup_pos),
    .lookup_frame_first (lookup_frame_first),
    .lookup_limit       (lookup_limit),
    .lookup_block_room  (lookup_block_room),
    .lookup_hit_valid   (lookup_hit_valid),
    .lookup_hit_pos     (lookup_hit_pos),
    .lookahead_ok       (probe_lookahead_ok),
    .frame_room         (probe_frame_room),
    .seq_release        (seq_release),
    .lit_release        (lit_release),
    .head_pos           (head_pos),
    .b0_issue           (b0_issue),
    .b0_pos             (b0_pos),
    .b0_frame_first     (b0_frame_first),
    .b0_frame_last      (b0_frame_last),
    .b0_block_last      (b0_block_last),
    .b0_limit           (b0_limit),
    .b0_clip            (b0_clip),
    .b0_can_start       (b0_can_start),
    .b0_hit_valid       (b0_hit_valid),
    .b0_hit_pos         (b0_hit_pos),
    .issued_pos         (issued_pos),
    .issued_frame       (issued_frame)
  );

  // ===========================================================================
  // Back half
  // ===========================================================================

  logic [LANES-1:0]      b3_lane_valid;
  logic [LANES*256-1:0]  b3_lane_lines;
  logic [LANES*4-1:0]    b3_lane_shift;
  logic [LANES*16-1:0]   b3_lane_offset;

  logic                  b4_valid;
  logic [2:0]            b4_pos_low;
  logic                  b4_frame_first;
  logic                  b4_frame_last;
  logic                  b4_block_last;
  logic                  b4_can_start;
  logic [4:0]            b4_clip;
  logic [135:0]          b4_cur_bytes;

  logic [LANES*5-1:0]    b5_lane_length;
  logic [LANES*16-1:0]   b5_lane_offset;

  logic [2:0]            dropped_count;
  logic                  window_busy;
  logic                  emitter_busy;
  logic                  positions_inc;
  logic                  literals_inc;
  logic                  matches_inc;
  logic                  frames_inc;

  mf_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .reset            (reset),
    .b0_issue         (b0_issue),
    .b0_pos           (b0_pos),
    .b0_frame_first   (b0_frame_first),
    .b0_frame_last    (b0_frame_last),
    .b0_block_last    (b0_block_last),
    .b0_limit         (b0_limit),
    .b0_clip          (b0_clip),
    .b0_can_start     (b0_can_start),
    .b0_hit_valid     (b0_hit_valid),
    .b0_hit_pos       (b0_hit_pos),
    .b0_cur_lines     (b0_cur_lines),
    .issued_pos       (issued_pos),
    .issued_frame     (issued_frame),
    .start_valid      (start_valid),
    .start_offset     (start_offset),
    .start_settled    (start_settled),
    .start_low        (start_low),
    .parse_frame      (parse_frame),
    .writer_line      (writer_line),
    .writer_data      (writer_data),
    .writer_next_data (writer_next_data),
    .splice_line      (splice_line),
    .splice_data      (splice_data),
    .b3_lane_valid    (b3_lane_valid),
    .b3_lane_lines    (b3_lane_lines),
    .b3_lane_shift    (b3_lane_shift),
    .b3_lane_offset   (b3_lane_offset),
    .b4_valid         (b4_valid),
    .b4_pos_low       (b4_pos_low),
    .b4_frame_first   (b4_frame_first),
    .b4_frame_last    (b4_frame_last),
    .b4_block_last    (b4_block_last),
    .b4_can_start     (b4_can_start),
    .b4_clip          (b4_clip),
    .b4_cur_bytes     (b4_cur_bytes),
    .dropped_count    (dropped_count),
    .busy             (window_busy)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mf_verify_lane u_lane (
      .clk          (clk),
      .reset        (reset),
      .b3_valid     (b3_lane_valid[i]),
      .b3_lines     (b3_lane_lines[256*i +: 256]),
      .b3_shift     (b3_lane_shift[4*i +: 4]),
      .b3_offset    (b3_lane_offset[16*i +: 16]),
      .b4_cur_bytes (b4_cur_bytes),
      .b4_clip      (b4_clip),
      .b5_length    (b5_lane_length[5*i +: 5]),
      .b5_offset    (b5_lane_offset[16*i +: 16])
    );
  end

  mf_emitter #(
    .LANES (LANES)
  ) u_emitter (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .issued_low      (issued_pos[2:0]),
    .start_valid     (start_valid),
    .start_offset    (start_offset),
    .start_settled   (start_settled),
    .start_low       (start_low),
    .parse_frame     (parse_frame),
    .seq_release     (seq_release),
    .lit_release     (lit_release),
    .b4_valid        (b4_valid),
    .b4_pos_low      (b4_pos_low),
    .b4_frame_first  (b4_frame_first),
    .b4_frame_last   (b4_frame_last),
    .b4_block_last   (b4_block_last),
    .b4_can_start    (b4_can_start),
    .b4_literal      (b4_cur_bytes[7:0]),
    .b5_lane_length  (b5_lane_length),
    .b5_lane_offset  (b5_lane_offset),
    .seq_tdata       (seq_tdata),
    .seq_tlast       (seq_tlast),
    .seq_tvalid      (seq_tvalid),
    .seq_tready      (seq_tready),
    .lit_tdata       (lit_tdata),
    .lit_tkeep       (lit_tkeep),
    .lit_tlast       (lit_tlast),
    .lit_tvalid      (lit_tvalid),
    .lit_tready      (lit_tready),
    .positions_inc   (positions_inc),
    .literals_inc    (literals_inc),
    .matches_inc     (matches_inc),
    .frames_inc      (frames_inc),
    .busy            (emitter_busy)
  );

  mf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .window_log    (window_log),
    .ready         (clear_done),
    .idle          (ingress_idle & ~window_busy & ~emitter_busy),
    .positions_inc (positions_inc),
    .literals_inc  (literals_inc),
    .matches_inc   (matches_inc),
    .dropped_inc   (dropped_count),
    .frames_inc    (frames_inc)
  );

endmodule
