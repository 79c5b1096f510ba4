// ===========================================================================
// mf_candidate_queue.sv : candidate queue and B0 decision
// ===========================================================================

module mf_candidate_queue #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  input  logic                      f0_valid,
  output logic                      queue_credit,
  output logic                      front_empty,

  input  logic                      lookup_valid,
  input  logic [15:0]               lookup_pos,
  input  logic                      lookup_frame_first,
  input  logic [14:0]               lookup_limit,
  input  logic [4:0]                lookup_block_room,
  input  logic [LANES-2:0]          lookup_hit_valid,
  input  logic [16*(LANES-1)-1:0]   lookup_hit_pos,

  input  logic [1:0]                lookahead_ok,
  input  logic [9:0]                frame_room,
  input  logic [1:0]                seq_release,
  input  logic [1:0]                lit_release,

  output logic [7:0]                head_pos,
  output logic                      b0_issue,
  output logic [15:0]               b0_pos,
  output logic                      b0_frame_first,
  output logic                      b0_frame_last,
  output logic                      b0_block_last,
  output logic [14:0]               b0_limit,
  output logic [4:0]                b0_clip,
  output logic                      b0_can_start,
  output logic [LANES-2:0]          b0_hit_valid,
  output logic [16*(LANES-1)-1:0]   b0_hit_pos,

  output logic [15:0]               issued_pos,
  output logic [2:0]                issued_frame
);

  localparam int HITS  = LANES - 1;
  localparam int WIDTH = 17 * HITS + 37;

  // ---------------------------------------------------------------------------
  // Positions between F0 and B0
  // ---------------------------------------------------------------------------

  // Counts F1 to F3, the lookup register and the queue, so the queue can
  // never overflow.
  logic [4:0] pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pending + 5'(f0_valid) - 5'(b0_issue);
    end
  end

  assign queue_credit = ~pending[4];
  assign front_empty  = pending == 5'd0;

  // ---------------------------------------------------------------------------
  // Queue head and storage
  // ---------------------------------------------------------------------------

  // The head entry sits in its own register so that B0 reads a flop. The
  // other 15 entries form a ring behind it.
  logic [WIDTH-1:0] lookup_entry;
  logic [WIDTH-1:0] head_entry;
  logic             head_valid;
  logic [WIDTH-1:0] ring [15];
  logic [3:0]       ring_read;
  logic [3:0]       ring_write;
  logic [3:0]       ring_count;
  logic             ring_empty;
  logic             head_take;
  logic             ring_push;
  logic             ring_pop;

  assign lookup_entry = {lookup_hit_pos, lookup_hit_valid, lookup_block_room,
                         lookup_limit, lookup_frame_first, lookup_pos};

  assign ring_empty = ring_count == 4'd0;
  assign head_take  = head_valid & b0_issue;
  assign ring_pop   = head_take & ~ring_empty;
  assign ring_push  = lookup_valid & head_valid & ~(head_take & ring_empty);

  for (genvar index = 0; index < 15; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_push & (ring_write == 4'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lookup_entry;
    end

    assign ring[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_read  <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      if (ring_push) begin
        ring_write <= (ring_write == 4'd14) ? 4'd0 : ring_write + 4'd1;
      end
      if (ring_pop) begin
        ring_read <= (ring_read == 4'd14) ? 4'd0 : ring_read + 4'd1;
      end
      ring_count <= ring_count + 4'(ring_push) - 4'(ring_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_take) begin
      head_valid <= ~ring_empty | lookup_valid;
    end else if (!head_valid) begin
      head_valid <= lookup_valid & ~b0_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && !ring_empty) begin
      head_entry <= ring[ring_read];
    end else if (head_take || !head_valid) begin
      head_entry <= lookup_entry;
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    !ring_push || ring_pop || (ring_count < 4'd15));

  // ---------------------------------------------------------------------------
  // Output FIFO credits
  // ---------------------------------------------------------------------------

  // The emitter returns entries one cycle late through registered release
  // counts, so the used counts here never fall below the FIFO contents.
  localparam int FIFO_ENTRIES = 10;

  logic       credit_ok;
  logic [3:0] seq_used;
  logic [3:0] lit_used;
  logic [3:0] seq_used_next;
  logic [3:0] lit_used_next;

  assign seq_used_next = seq_used + 4'(b0_issue) - 4'(seq_release);
  assign lit_used_next = lit_used + 4'(b0_issue) - 4'(lit_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_used  <= 4'd0;
      lit_used  <= 4'd0;
      credit_ok <= 1'b0;
    end else begin
      seq_used  <= seq_used_next;
      lit_used  <= lit_used_next;
      credit_ok <= (seq_used_next < 4'(FIFO_ENTRIES)) & (lit_used_next < 4'(FIFO_ENTRIES));
    end
  end

  // ---------------------------------------------------------------------------
  // B0 decision
  // ---------------------------------------------------------------------------

  // The lookahead test runs for the head and for the lookup register at once,
  // and head_valid only selects, to keep b0_issue shallow.
  logic [WIDTH-1:0] candidate;
  logic [4:0]       b0_frame_room;
  logic [4:0]       block_room;

  assign head_pos      = head_entry[7:0];
  assign candidate     = head_valid ? head_entry : lookup_entry;
  assign b0_frame_room = head_valid ? frame_room[4:0] : frame_room[9:5];

  assign {b0_hit_pos, b0_hit_valid, block_room, b0_limit, b0_frame_first, b0_pos} = candidate;

  assign b0_issue      = credit_ok & (head_valid ? lookahead_ok[0] : (lookup_valid & lookahead_ok[1]));
  assign b0_clip       = (b0_frame_room < block_room) ? b0_frame_room : block_room;
  assign b0_can_start  = b0_frame_room == 5'd17;
  assign b0_frame_last = b0_frame_room == 5'd1;
  assign b0_block_last = (block_room == 5'd1) | b0_frame_last;

  // ---------------------------------------------------------------------------
  // Last issued position and its frame
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_pos   <= 16'd0;
      issued_frame <= 3'd0;
    end else if (b0_issue) begin
      issued_pos   <= b0_pos;
      issued_frame <= issued_frame + 3'(b0_frame_first);
    end
  end

endmodule
