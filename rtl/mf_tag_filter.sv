// ===========================================================================
// mf_tag_filter.sv : tag compare, window check and hit selection
// ===========================================================================

module mf_tag_filter #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic [15:0]               f2_pos,
  input  logic                      f2_frame_first,
  input  logic [14:0]               f2_limit,
  input  logic [4:0]                f2_block_room,

  input  logic                      f3_valid,
  input  logic [15:0]               f3_pos,
  input  logic [7:0]                f3_tag,
  input  logic [3:0]                f3_slot,
  input  logic [127:0]              f3_row_tags,
  input  logic [255:0]              f3_row_positions,

  output logic                      lookup_valid,
  output logic [15:0]               lookup_pos,
  output logic                      lookup_frame_first,
  output logic [14:0]               lookup_limit,
  output logic [4:0]                lookup_block_room,
  output logic [LANES-2:0]          lookup_hit_valid,
  output logic [16*(LANES-1)-1:0]   lookup_hit_pos
);

  localparam int HITS = LANES - 1;

  // ---------------------------------------------------------------------------
  // F2 window bounds
  // ---------------------------------------------------------------------------

  // Offsets 1..limit are the positions low..high, which wrap through zero
  // when the limit exceeds x.
  logic [16:0] f2_low;
  logic [15:0] window_low;
  logic [15:0] window_high;
  logic        window_wrap;
  logic        window_open;
  logic        f3_frame_first;
  logic [14:0] f3_limit;
  logic [4:0]  f3_block_room;

  assign f2_low = {1'b0, f2_pos} - {2'b0, f2_limit};

  always_ff @(posedge clk) begin
    window_low     <= f2_low[15:0];
    window_high    <= f2_pos - 16'd1;
    window_wrap    <= f2_low[16] & (f2_pos != 16'd0);
    window_open    <= f2_limit != 15'd0;
    f3_frame_first <= f2_frame_first;
    f3_limit       <= f2_limit;
    f3_block_room  <= f2_block_room;
  end

  // ---------------------------------------------------------------------------
  // F3 hit test
  // ---------------------------------------------------------------------------

  logic [15:0] slot_pos [16];
  logic [15:0] hit;
  logic [15:0] newer_slot;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    localparam int NEXT = (slot + 1) % 16;

    logic tag_equal;
    logic above_low;
    logic below_high;
    logic in_window;
    logic newest;
    logic duplicate;

    assign slot_pos[slot] = f3_row_positions[16*slot +: 16];

    assign tag_equal  = f3_row_tags[8*slot +: 8] == f3_tag;
    assign above_low  = slot_pos[slot] >= window_low;
    assign below_high = slot_pos[slot] <= window_high;
    assign in_window  = window_open & (window_wrap ? (above_low | below_high) : (above_low & below_high));

    // Slot k-1 is the newest and has no newer neighbour
    assign newest    = f3_slot == 4'(NEXT);
    assign duplicate = ~newest & (slot_pos[slot] == f3_row_positions[16*NEXT +: 16]);

    assign hit[slot]        = f3_valid & tag_equal & in_window & ~duplicate;
  end

  assign newer_slot = ~(16'hffff << f3_slot);

  // ---------------------------------------------------------------------------
  // Lookup result register
  // ---------------------------------------------------------------------------

  logic [15:0] hit_newer;
  logic [15:0] hit_older;
  logic [15:0] hit_pos [16];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_pos         <= f3_pos;
    lookup_frame_first <= f3_frame_first;
    lookup_limit       <= f3_limit;
    lookup_block_room  <= f3_block_room;
    hit_newer          <= hit & newer_slot;
    hit_older          <= hit & ~newer_slot;
    for (int slot = 0; slot < 16; slot++) begin
      hit_pos[slot] <= slot_pos[slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Newest hits
  // ---------------------------------------------------------------------------

  // Ranking k-1 down to 0, then 15 down to k, is the bit order 31 to 0 here.
  // Counts of hits above each bit are saturating thermometer codes summed by
  // a parallel prefix, so the selection depth grows with log2 of 32.
  logic [31:0]     ranked;
  logic [HITS-1:0] above [32];
  logic [31:0]     chosen [HITS];

  function automatic logic [HITS-1:0] count_sum(
    input logic [HITS-1:0] upper,
    input logic [HITS-1:0] lower
  );
    logic [HITS:0] upper_at_least;
    logic [HITS:0] lower_at_least;

    upper_at_least = {upper, 1'b1};
    lower_at_least = {lower, 1'b1};
    count_sum      = '0;
    for (int total = 1; total <= HITS; total++) begin
      for (int part = 0; part <= total; part++) begin
        count_sum[total-1] = count_sum[total-1] | (upper_at_least[part] & lower_at_least[total-part]);
      end
    end
  endfunction

  assign ranked = {hit_newer, hit_older};

  for (genvar level = 0; level <= 5; level++) begin : g_prefix
    logic [HITS-1:0] count [32];

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      if (level == 0) begin : g_start
        assign count[bit_index] = HITS'(ranked[bit_index]);
      end else if (bit_index + (1 << (level - 1)) < 32) begin : g_sum
        assign count[bit_index] = count_sum(g_prefix[level-1].count[bit_index + (1 << (level - 1))],
                                            g_prefix[level-1].count[bit_index]);
      end else begin : g_pass
        assign count[bit_index] = g_prefix[level-1].count[bit_index];
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_choose
    logic [HITS:0] at_least;

    if (bit_index == 31) begin : g_top
      assign above[bit_index] = '0;
    end else begin : g_below
      assign above[bit_index] = g_prefix[5].count[bit_index + 1];
    end

    assign at_least = {above[bit_index], 1'b1};

    for (genvar hit_index = 0; hit_index < HITS; hit_index++) begin : g_hit
      assign chosen[hit_index][bit_index] = ranked[bit_index] & at_least[hit_index] & ~at_least[hit_index + 1];
    end
  end

  for (genvar hit_index = 0; hit_index < HITS; hit_index++) begin : g_hit
    logic [15:0] chosen_pos;

    always_comb begin
      chosen_pos = '0;
      for (int slot = 0; slot < 16; slot++) begin
        chosen_pos = chosen_pos | ({16{chosen[hit_index][slot] | chosen[hit_index][16 + slot]}} & hit_pos[slot]);
      end
    end

    assign lookup_hit_pos[16*hit_index +: 16] = chosen_pos;

    assign lookup_hit_valid[hit_index] = |chosen[hit_index];
  end

endmodule
