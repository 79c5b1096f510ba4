`timescale 1ns / 1ps

// ===========================================================================
// netlist_latency_tb.sv : bank and match latency of the netlist
// ===========================================================================

module netlist_latency_tb #(
  parameter int LANES = 2
);

  // =========================================================================
  // Limits and sizes
  // =========================================================================

  localparam int MATCH_LIMIT  = 16;
  localparam int BANK_LIMIT   = 4;
  localparam int BANKS        = 8;
  localparam int MAX_LINES    = 32768;
  localparam int MAX_RECORDS  = 65536;
  localparam int MAX_LITERALS = 65536;
  localparam int MAX_FRAMES   = 16384;
  localparam int RESET_CYCLES = 6;
  localparam int READY_WAIT   = 512;
  localparam int IDLE_CYCLES  = 48;
  localparam int OUTPUT_WAIT  = 2000;
  localparam int DRAIN_CYCLES = 64;
  localparam int PROBE_WAIT   = 8;
  localparam int CYCLE_LIMIT  = 1000000;
  localparam int REPORT_LIMIT = 12;

  // =========================================================================
  // Design, outputs always ready
  // =========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic [63:0] in_tdata  = '0;
  logic [7:0]  in_tkeep  = '0;
  logic        in_tlast  = 1'b0;
  logic        in_tvalid = 1'b0;
  logic        in_tready;
  logic [63:0] seq_tdata;
  logic        seq_tlast;
  logic        seq_tvalid;
  logic [63:0] lit_tdata;
  logic [7:0]  lit_tkeep;
  logic        lit_tlast;
  logic        lit_tvalid;

  sandperch_mf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .seq_tdata  (seq_tdata),
    .seq_tlast  (seq_tlast),
    .seq_tvalid (seq_tvalid),
    .seq_tready (1'b1),
    .lit_tdata  (lit_tdata),
    .lit_tkeep  (lit_tkeep),
    .lit_tlast  (lit_tlast),
    .lit_tvalid (lit_tvalid),
    .lit_tready (1'b1),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  // 1.0 GHz, zero-delay netlist
  always #0.5 clk = ~clk;

  // =========================================================================
  // Probes into the netlist
  // =========================================================================

  // The flops have only QN, and synthesis keeps each register value on D, so
  // every probe inverts QN. The includes are written from the netlist.
  logic [LANES-1:0]     request_flops;
  logic [LANES*8-1:0]   mask0_flops;
  logic [LANES*8-1:0]   mask1_flops;
  logic [LANES*256-1:0] line_flops;
  logic [135:0]         data_flops [LANES];
  logic [BANKS-1:0]     bank_ce;
  logic [BANKS-1:0]     bank_we;
  logic [7:0]           bank_addr  [BANKS];

  `include "latency_probes.svh"

  task automatic swap_word(int bank, logic [7:0] address, logic [127:0] value, output logic [127:0] old);
    case (bank)
      `include "latency_banks.svh"
      default: old = '0;
    endcase
  endtask

  // =========================================================================
  // Checks
  // =========================================================================

  int errors = 0;
  int cycle  = 0;

  task automatic fail_check(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  task automatic abort(string text);
    $display("ABORT cycle %0d: %s", cycle, text);
    $display("NETLIST_LATENCY FAIL");
    $finish;
    forever @(negedge clk);
  endtask

  // =========================================================================
  // Case files
  // =========================================================================

  logic [75:0] beats    [MAX_LINES];
  logic [63:0] records  [MAX_RECORDS];
  logic [75:0] literals [MAX_LITERALS];
  int          record_count  = 0;
  int          literal_count = 0;
  int          frame_count   = 0;
  int          frame_first_beat [MAX_FRAMES];

  task automatic require_file(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      abort({"missing case file ", path});
    $fclose(file);
  endtask

  task automatic load_case(string name, bit with_outputs);
    string base;
    int    beat;

    if (!$value$plusargs("cases=%s", base))
      base = "tests/cases";
    base = {base, "/", name};
    require_file({base, ".beats.hex"});
    for (int i = 0; i < MAX_LINES; i++)
      beats[i] = '0;
    $readmemh({base, ".beats.hex"}, beats);

    // frames, and the end marker
    frame_count = 0;
    beat        = 0;
    while (!beats[beat][75]) begin
      if (beats[beat][73])
        abort({"case ", name, " has a register command, which this bench does not drive"});
      if (beat == 0 || beats[beat - 1][72])
        frame_first_beat[frame_count++] = beat;
      beat++;
      if (beat >= MAX_LINES || frame_count >= MAX_FRAMES)
        abort({"case ", name, " has no end marker"});
    end

    record_count  = 0;
    literal_count = 0;
    if (with_outputs) begin
      require_file({base, ".records.hex"});
      require_file({base, ".literals.hex"});
      for (int i = 0; i < MAX_RECORDS; i++)
        records[i] = '1;
      for (int i = 0; i < MAX_LITERALS; i++)
        literals[i] = '1;
      $readmemh({base, ".records.hex"}, records);
      $readmemh({base, ".literals.hex"}, literals);
      while (records[record_count] != 64'hFFFF_FFFF_FFFF_FFFF)
        record_count++;
      while (!literals[literal_count][75])
        literal_count++;
    end
    $display("case %s: %0d beats, %0d frames, %0d records, %0d literal beats", name, beat, frame_count,
             record_count, literal_count);
  endtask

  // =========================================================================
  // Ports at each falling edge
  // =========================================================================

  bit          collecting     = 1'b0;
  bit          checking       = 1'b0;
  bit          feeding        = 1'b0;
  bit          idle_feed      = 1'b0;
  bit          feed_done      = 1'b0;
  bit          offer          = 1'b0;
  int          feed_line      = 0;
  int          beat_in_frame  = 0;
  int          idle_count     = 0;
  int          last_progress  = 0;
  int          beats_accepted = 0;
  int          accept_edge    [MAX_LINES];
  int          got_records    = 0;
  int          got_literals   = 0;
  int          record_edge    [MAX_RECORDS];
  int          record_valid_edge = -1;

  logic        seen_in_tready  = 1'b0;
  logic        seen_seq_tvalid = 1'b0;
  logic [63:0] seen_seq_tdata  = '0;
  logic        seen_lit_tvalid = 1'b0;
  logic [63:0] seen_lit_tdata  = '0;
  logic [7:0]  seen_lit_tkeep  = '0;
  logic        seen_lit_tlast  = 1'b0;

  task automatic take_record(logic [63:0] data);
    if (got_records >= MAX_RECORDS)
      abort("too many records");
    if (checking) begin
      if (got_records >= record_count)
        fail_check($sformatf("extra record %016h", data));
      else if (data !== records[got_records])
        fail_check($sformatf("record %0d is %016h, expected %016h", got_records, data, records[got_records]));
    end
    record_edge[got_records] = record_valid_edge;
    record_valid_edge        = -1;
    got_records++;
  endtask

  task automatic take_literal(logic [63:0] data, logic [7:0] keep, logic last);
    logic [63:0] mask;
    logic [75:0] expected;
    if (got_literals >= MAX_LITERALS)
      abort("too many literal beats");
    if (checking) begin
      for (int k = 0; k < 8; k++)
        mask[8 * k +: 8] = {8{keep[k]}};
      expected = literals[got_literals];
      if (got_literals >= literal_count)
        fail_check($sformatf("extra literal beat %016h", data));
      else if (keep !== expected[71:64] || last !== expected[72] || (data & mask) !== (expected[63:0] & mask))
        fail_check($sformatf("literal beat %0d is %b %02h %016h, expected %b %02h %016h", got_literals,
                             last, keep, data & mask, expected[72], expected[71:64], expected[63:0] & mask));
    end
    got_literals++;
  endtask

  // Transfers at the edge just passed, then the outputs it left
  task automatic observe();
    bit in_transfer;
    bit seq_transfer;
    bit lit_transfer;

    in_transfer  = collecting && in_tvalid && seen_in_tready;
    seq_transfer = collecting && seen_seq_tvalid;
    lit_transfer = collecting && seen_lit_tvalid;
    if (in_transfer) begin
      accept_edge[beats_accepted++] = cycle;
      beat_in_frame = in_tlast ? 0 : beat_in_frame + 1;
      offer         = 1'b0;
      feed_line++;
    end
    if (seq_transfer)
      take_record(seen_seq_tdata);
    if (lit_transfer)
      take_literal(seen_lit_tdata, seen_lit_tkeep, seen_lit_tlast);
    if (in_transfer || seq_transfer || lit_transfer)
      last_progress = cycle;

    if (collecting && seq_tvalid && record_valid_edge < 0)
      record_valid_edge = cycle + 1;
    if (in_tready && !in_transfer && !seq_transfer && !lit_transfer)
      idle_count++;
    else
      idle_count = 0;

    seen_in_tready  = in_tready;
    seen_seq_tvalid = seq_tvalid;
    seen_seq_tdata  = seq_tdata;
    seen_lit_tvalid = lit_tvalid;
    seen_lit_tdata  = lit_tdata;
    seen_lit_tkeep  = lit_tkeep;
    seen_lit_tlast  = lit_tlast;
  endtask

  // The idle feed sends the second and third beat of a frame at once and
  // every other beat only when the block has been idle, which is the
  // condition of the match latency.
  task automatic drive_input();
    logic [75:0] line;
    if (feeding && !offer && !feed_done) begin
      line = beats[feed_line];
      if (line[75])
        feed_done = 1'b1;
      else if (!idle_feed || beat_in_frame == 1 || beat_in_frame == 2 || idle_count >= IDLE_CYCLES)
        offer = 1'b1;
    end
    line      = beats[feed_line];
    in_tvalid = offer;
    in_tdata  = offer ? line[63:0] : '0;
    in_tkeep  = offer ? line[71:64] : '0;
    in_tlast  = offer ? line[72] : 1'b0;
  endtask

  // =========================================================================
  // Bank probes
  // =========================================================================

  // A probe starts at the falling edge after the bank request register has
  // taken a request of exactly one lane for a bank that is being read. The
  // bank word is replaced by a random marker until the bank has read it,
  // and the marker is then looked for in that lane's line register (a whole
  // line) and lane data register (17 bytes of the line pair).
  localparam int PROBE_OFF  = 0;
  localparam int PROBE_LOOK = 1;
  localparam int PROBE_LINE = 2;
  localparam int PROBE_DATA = 3;

  int           probe_state   = PROBE_OFF;
  int           probe_bank    = 0;
  int           probe_lane    = 0;
  int           probe_edge    = 0;
  int           line_edge     = 0;
  bit           restore_due   = 1'b0;
  logic [7:0]   probe_address = '0;
  logic [127:0] marker        = '0;
  logic [127:0] saved_word    = '0;
  logic [255:0] marked_pair   = '0;

  int           bank_reads    [BANKS];
  int           bank_line     [BANKS];
  int           bank_latency  [BANKS];
  bit           bank_done     [BANKS];
  int           decode_errors = 0;

  int unsigned  random_state  = 32'h3C6EF372;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic finish_probe(int latency);
    bank_latency[probe_bank] = latency;
    bank_line[probe_bank]    = (probe_state == PROBE_DATA) ? line_edge - probe_edge : -1;
    bank_done[probe_bank]    = 1'b1;
    probe_state              = PROBE_LOOK;
    for (int b = 0; b < BANKS; b++)
      if (!bank_done[b])
        return;
    probe_state = PROBE_OFF;
  endtask

  task automatic probe();
    int           claims;
    int           lane;
    logic [127:0] replaced;

    // bank reads against the request register
    for (int b = 0; b < BANKS && collecting; b++) begin
      if (bank_ce[b] !== 1'b1 || bank_we[b] !== 1'b0)
        continue;
      claims = 0;
      lane   = 0;
      for (int l = 0; l < LANES; l++) begin
        if (request_flops[l] && (mask0_flops[8 * l + b] || mask1_flops[8 * l + b])) begin
          claims++;
          lane = l;
        end
      end
      bank_reads[b]++;
      if (claims == 0)
        decode_errors++;
      if (claims == 1 && probe_state == PROBE_LOOK && !bank_done[b]) begin
        probe_state   = PROBE_LINE;
        probe_bank    = b;
        probe_lane    = lane;
        probe_edge    = cycle;
        probe_address = bank_addr[b];
        marker        = {random_word(), random_word(), random_word(), random_word()};
        swap_word(b, probe_address, marker, saved_word);
        restore_due   = 1'b1;
      end
    end

    if (restore_due && cycle == probe_edge + 1) begin
      swap_word(probe_bank, probe_address, saved_word, replaced);
      restore_due = 1'b0;
    end

    case (probe_state)
      PROBE_LINE: begin
        if (cycle > probe_edge && (line_flops[256 * probe_lane +: 128] === marker ||
                                   line_flops[256 * probe_lane + 128 +: 128] === marker)) begin
          line_edge   = cycle;
          marked_pair = line_flops[256 * probe_lane +: 256];
          probe_state = PROBE_DATA;
        end else if (cycle - probe_edge >= PROBE_WAIT) begin
          finish_probe(-1);
        end
      end
      PROBE_DATA: begin
        for (int shift = 0; shift < 16 && probe_state == PROBE_DATA; shift++)
          if (cycle > line_edge && data_flops[probe_lane] === marked_pair[8 * shift +: 136])
            finish_probe(cycle - probe_edge);
        if (probe_state == PROBE_DATA && cycle - probe_edge >= PROBE_WAIT)
          finish_probe(-1);
      end
      default: ;
    endcase
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT)
      abort("cycle limit reached");
    observe();
    probe();
    drive_input();
  endtask

  task automatic reset_block();
    int waited;
    collecting = 1'b0;
    feeding    = 1'b0;
    offer      = 1'b0;
    rst_n      = 1'b0;
    repeat (RESET_CYCLES) step();
    rst_n             = 1'b1;
    beats_accepted    = 0;
    got_records       = 0;
    got_literals      = 0;
    record_valid_edge = -1;
    feed_line         = 0;
    feed_done         = 1'b0;
    beat_in_frame     = 0;
    idle_count        = 0;
    collecting        = 1'b1;
    waited            = 0;
    while (!in_tready) begin
      step();
      if (++waited > READY_WAIT)
        abort("in_tready never rose after reset");
    end
  endtask

  // Feed a case and wait for its outputs, or for the outputs to stop
  task automatic run_case(bit idle);
    idle_feed     = idle;
    feeding       = 1'b1;
    last_progress = cycle;
    while (!(feed_done && got_records >= record_count && got_literals >= literal_count)) begin
      step();
      if (cycle - last_progress > OUTPUT_WAIT) begin
        if (checking)
          fail_check($sformatf("outputs stopped after %0d beats, %0d of %0d records, %0d of %0d literal beats",
                               beats_accepted, got_records, record_count, got_literals, literal_count));
        break;
      end
      if (!checking && probe_state == PROBE_OFF)
        break;
    end
    repeat (DRAIN_CYCLES) step();
    feeding = 1'b0;
  endtask

  // Match latency of every match of up to 16 bytes, to the first edge that
  // samples its record: from the edge that took the completing beat, which
  // carries the first byte that differs, and from the edge that took the
  // beat with byte x+16. A match whose record ends its block ends at the
  // block's or the frame's last byte and needs no byte after it.
  task automatic match_latency(output int worst, output int worst_x16, output int samples);
    logic [63:0] data;
    int          frame;
    int          position;
    int          start;
    int          last_byte;
    int          beat;
    int          latency;

    worst     = -1;
    worst_x16 = -1;
    samples   = 0;
    frame    = 0;
    position = 0;
    for (int r = 0; r < got_records && r < record_count; r++) begin
      data  = records[r];
      start = position + int'(data[15:0]);
      if (data[31:16] != 0 && data[31:16] <= 16) begin
        last_byte = start + int'(data[31:16]) - int'(data[48]);
        beat      = frame_first_beat[frame] + last_byte / 8;
        if (beat < beats_accepted && record_edge[r] >= 0) begin
          latency = record_edge[r] - accept_edge[beat];
          samples++;
          if (latency > worst)
            worst = latency;
        end
        beat = frame_first_beat[frame] + (start + 16) / 8;
        if (beat < beats_accepted && record_edge[r] >= 0) begin
          latency = record_edge[r] - accept_edge[beat];
          if (latency > worst_x16)
            worst_x16 = latency;
        end
      end
      position = start + int'(data[31:16]);
      if (data[49]) begin
        frame++;
        position = 0;
      end
    end
  endtask

  initial begin
    int  worst;
    int  worst_x16;
    int  samples;
    int  fastest;
    int  slowest;
    bit  pass;

    for (int b = 0; b < BANKS; b++) begin
      bank_reads[b]   = 0;
      bank_line[b]    = -1;
      bank_latency[b] = -1;
      bank_done[b]    = 1'b0;
    end

    // Match latency on the latency case, outputs checked
    load_case("latency", 1'b1);
    checking = 1'b1;
    reset_block();
    run_case(1'b1);
    $display("case latency: %0d beats in, %0d records and %0d literal beats out, %0d mismatches",
             beats_accepted, got_records, got_literals, errors);
    match_latency(worst, worst_x16, samples);

    // Bank latency on the workload case, one probe per bank
    load_case("workload", 1'b0);
    checking    = 1'b0;
    probe_state = PROBE_LOOK;
    reset_block();
    run_case(1'b0);

    // Bank table, in cycles from the bank request register
    pass    = errors == 0 && decode_errors == 0;
    fastest = -1;
    slowest = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_latency[b] < 1 || bank_latency[b] > BANK_LIMIT)
        pass = 1'b0;
      if (bank_latency[b] >= 0 && (fastest < 0 || bank_latency[b] < fastest))
        fastest = bank_latency[b];
      if (bank_latency[b] > slowest)
        slowest = bank_latency[b];
    end
    if (fastest < 0 || slowest != fastest)
      pass = 1'b0;
    $display("%-5s %10s %14s %14s  %s", "bank", "lane reads", "line register", "data register", "result");
    for (int b = 0; b < BANKS; b++)
      $display("%-5d %10d %14d %14d  %s", b, bank_reads[b], bank_line[b], bank_latency[b],
               !bank_done[b] ? "no probe" : (bank_latency[b] < 0) ? "marker lost" :
               (bank_latency[b] > BANK_LIMIT) ? "over limit" : (bank_latency[b] > fastest) ? "late" : "ok");
    if (samples == 0 || worst > MATCH_LIMIT)
      pass = 1'b0;
    if (decode_errors > 0)
      $display("%0d bank reads without a request in the bank request register", decode_errors);
    $display("match latency from the completing beat: worst %0d cycles over %0d matches, limit %0d", worst, samples,
             MATCH_LIMIT);
    $display("match latency from the beat of byte x+16: worst %0d cycles", worst_x16);
    $display("bank latency: %0d to %0d cycles, limit %0d, spread %0d, limit 0", fastest, slowest, BANK_LIMIT,
             slowest - fastest);
    $display("FIGURE match_latency_cycles %0d", worst);
    $display("FIGURE match_latency_x16_cycles %0d", worst_x16);
    $display("FIGURE bank_latency_cycles %0d", slowest);
    $display("FIGURE bank_latency_spread_cycles %0d", slowest - fastest);
    $display("NETLIST_LATENCY %s", pass ? "PASS" : "FAIL");
    $finish;
  end

endmodule
