`timescale 1ns / 1ps

// ===========================================================================
// sandperch_mf_tb.sv : self-checking top-level testbench
// ===========================================================================

module sandperch_mf_tb;

  // =========================================================================
  // Sizes, addresses and modes
  // =========================================================================

  localparam int MAX_LINES    = 40960;
  localparam int MAX_RECORDS  = 65536;
  localparam int MAX_LITERALS = 65536;
  localparam int MAX_BYTES    = 327680;
  localparam int MAX_FRAMES   = 16384;
  localparam int MAX_BURST    = 512;

  localparam int BLOCK_BYTES  = 32768;
  localparam int WINDOW_MAX   = 32752;
  localparam int CLEAR_CYCLES = 128;
  localparam int IDLE_CYCLES  = 48;
  localparam int DRAIN_BEFORE = 256;
  localparam int RATE_BEATS   = 1024;
  localparam int PAUSE_BEATS  = 2048;
  localparam int PAUSE_CYCLES = 200;
  localparam int RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 64;
  localparam int OUTPUT_WAIT  = 2000;
  localparam int STALL_LIMIT  = 20000;
  localparam int CYCLE_LIMIT  = 3000000;
  localparam int REPORT_LIMIT = 12;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h08;
  localparam logic [7:0] ADDR_POSITIONS = 8'h10;
  localparam logic [7:0] ADDR_LITERALS  = 8'h14;
  localparam logic [7:0] ADDR_MATCHES   = 8'h18;
  localparam logic [7:0] ADDR_DROPPED   = 8'h1C;
  localparam logic [7:0] ADDR_FRAMES    = 8'h20;

  localparam logic [27:0] ID_PREFIX     = 28'h534D010;
  localparam logic [31:0] CONTROL_RESET = 32'h0000000F;

  localparam int FEED_STEADY  = 0;
  localparam int FEED_GAPS    = 1;
  localparam int FEED_IDLE    = 2;
  localparam int FEED_PAUSES  = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_HOLD   = 3;

  // =========================================================================
  // Ports and design
  // =========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic [63:0] in_tdata   = '0;
  logic [7:0]  in_tkeep   = '0;
  logic        in_tlast   = 1'b0;
  logic        in_tvalid  = 1'b0;
  logic        in_tready;
  logic [63:0] seq_tdata;
  logic        seq_tlast;
  logic        seq_tvalid;
  logic        seq_tready = 1'b0;
  logic [63:0] lit_tdata;
  logic [7:0]  lit_tkeep;
  logic        lit_tlast;
  logic        lit_tvalid;
  logic        lit_tready = 1'b0;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [7:0]  cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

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
    .seq_tready (seq_tready),
    .lit_tdata  (lit_tdata),
    .lit_tkeep  (lit_tkeep),
    .lit_tlast  (lit_tlast),
    .lit_tvalid (lit_tvalid),
    .lit_tready (lit_tready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // =========================================================================
  // Clock
  // =========================================================================

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // =========================================================================
  // Check accounting
  // =========================================================================

  int unsigned checks = 0;
  int unsigned errors = 0;
  int          cycle  = 0;

  function automatic bit verify(bit ok);
    checks++;
    if (!ok)
      errors++;
    return ok;
  endfunction

  function automatic void report(string text);
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d, cycles %0d", checks, errors, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever @(negedge clk);
  endtask

  task automatic abort(string text);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, text);
    finish_run();
  endtask

  // =========================================================================
  // Random source
  // =========================================================================

  // xorshift32, so that every simulator replays the same stimulus for a seed
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  string       case_name = "";
  logic [75:0] case_lines        [MAX_LINES];
  logic [63:0] expected_records  [MAX_RECORDS];
  logic [75:0] expected_literals [MAX_LITERALS];
  logic [31:0] expected_counters [5];
  int          line_count             = 0;
  int          expected_record_count  = 0;
  int          expected_literal_count = 0;

  logic [7:0]  input_bytes   [MAX_BYTES];
  logic [7:0]  decoded_bytes [MAX_BYTES];
  int          frame_count = 0;
  int          frame_start      [MAX_FRAMES];
  int          frame_length     [MAX_FRAMES];
  int          frame_first_beat [MAX_FRAMES];
  int          frame_window     [MAX_FRAMES];

  string counter_names [5] = '{"POSITIONS", "LITERALS", "MATCHES", "DROPPED", "FRAMES"};

  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      abort({"missing case file ", path});
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    string       base;
    logic [75:0] line;
    int          beat_number;
    int          byte_count;
    int          window_log;
    bit          in_frame;

    case_name = name;
    base = {"tests/cases/", name};
    require_file({base, ".beats.hex"});
    require_file({base, ".records.hex"});
    require_file({base, ".literals.hex"});
    require_file({base, ".counters.hex"});

    for (int i = 0; i < MAX_LINES; i++)
      case_lines[i] = '0;
    for (int i = 0; i < MAX_RECORDS; i++)
      expected_records[i] = '0;
    for (int i = 0; i < MAX_LITERALS; i++)
      expected_literals[i] = '0;
    for (int i = 0; i < 5; i++)
      expected_counters[i] = 32'hDEADBEEF;

    $readmemh({base, ".beats.hex"}, case_lines);
    $readmemh({base, ".records.hex"}, expected_records);
    $readmemh({base, ".literals.hex"}, expected_literals);
    $readmemh({base, ".counters.hex"}, expected_counters);

    // end markers
    line_count = -1;
    for (int i = 0; i < MAX_LINES && line_count < 0; i++)
      if (case_lines[i][75])
        line_count = i;
    expected_record_count = -1;
    for (int i = 0; i < MAX_RECORDS && expected_record_count < 0; i++)
      if (expected_records[i] == 64'hFFFF_FFFF_FFFF_FFFF)
        expected_record_count = i;
    expected_literal_count = -1;
    for (int i = 0; i < MAX_LITERALS && expected_literal_count < 0; i++)
      if (expected_literals[i][75])
        expected_literal_count = i;
    if (line_count < 0 || expected_record_count < 0 || expected_literal_count < 0)
      abort({"case ", name, " has a file without its end marker"});

    // frames, and the window each one starts with
    frame_count = 0;
    byte_count  = 0;
    beat_number = 0;
    window_log  = 15;
    in_frame    = 1'b0;
    for (int i = 0; i < line_count; i++) begin
      line = case_lines[i];
      if (line[73]) begin
        if (line[71:64] == ADDR_CONTROL)
          window_log = int'(line[3:0]);
        continue;
      end
      if (!in_frame) begin
        if (frame_count >= MAX_FRAMES)
          abort("too many frames for the bench arrays");
        frame_start[frame_count]      = byte_count;
        frame_first_beat[frame_count] = beat_number;
        frame_window[frame_count]     = (window_log < 15) ? (1 << window_log) : WINDOW_MAX;
        in_frame = 1'b1;
      end
      if (byte_count + 8 > MAX_BYTES)
        abort("too many bytes for the bench arrays");
      for (int k = 0; k < 8; k++) begin
        if (line[64 + k]) begin
          input_bytes[byte_count] = line[8 * k +: 8];
          byte_count++;
        end
      end
      beat_number++;
      if (line[72]) begin
        frame_length[frame_count] = byte_count - frame_start[frame_count];
        frame_count++;
        in_frame = 1'b0;
      end
    end
    if (in_frame)
      abort({"case ", name, " ends inside a frame"});
    $display("case %s: %0d beats, %0d frames, %0d bytes, %0d records, %0d literal beats",
             name, beat_number, frame_count, byte_count, expected_record_count, expected_literal_count);
  endtask

  // =========================================================================
  // Run state
  // =========================================================================

  // outputs seen after the previous edge
  logic        seen_in_tready  = 1'b0;
  logic        seen_seq_tvalid = 1'b0;
  logic [63:0] seen_seq_tdata  = '0;
  logic        seen_seq_tlast  = 1'b0;
  logic        seen_lit_tvalid = 1'b0;
  logic [63:0] seen_lit_tdata  = '0;
  logic [7:0]  seen_lit_tkeep  = '0;
  logic        seen_lit_tlast  = 1'b0;

  // reset and transfers at the last edge
  int          reset_edges  = 0;
  int          high_edges   = 0;
  bit          in_transfer  = 1'b0;
  bit          seq_transfer = 1'b0;
  bit          lit_transfer = 1'b0;

  // register port
  bit          request_taken = 1'b0;
  bit          ack_due       = 1'b0;
  bit          ack_now       = 1'b0;
  logic [31:0] ack_data      = '0;

  // watchdog, idle and rate
  bit          watch_on         = 1'b0;
  int          last_progress    = 0;
  int          idle_count       = 0;
  bit          ready_seen       = 1'b0;
  bit          buffer_full_seen = 1'b0;
  int          rate_first_beat  = -1;
  int          case_start_cycle = 0;
  int          last_output_edge = 0;

  // collected transfers
  int          beats_accepted    = 0;
  int          accept_edge       [MAX_LINES];
  logic [63:0] got_records       [MAX_RECORDS];
  int          got_record_edge   [MAX_RECORDS];
  logic [72:0] got_literals      [MAX_LITERALS];
  int          got_record_count  = 0;
  int          got_literal_count = 0;
  int          record_valid_edge = -1;

  // input feed
  bit          feed_on       = 1'b0;
  bit          feed_done     = 1'b0;
  bit          feed_offer    = 1'b0;
  int          feed_mode     = FEED_STEADY;
  int          feed_line     = 0;
  int          feed_gap      = 0;
  int          idle_wait     = IDLE_CYCLES;
  int          beat_in_frame = 0;
  int          command_state = 0;

  // output ready
  int          ready_mode = READY_ALWAYS;
  int          seq_hold   = 0;
  int          lit_hold   = 0;

  // match latency from the completing beat
  int          complete_worst       = -1;
  int          complete_start_worst = -1;
  int          complete_inner_worst = -1;
  int          complete_samples     = 0;

  // match latency from the beat of byte x+16, per bank
  int          latency_worst = -1;
  int          bank_worst    [8];
  int          bank_samples  [8];
  int          inner_worst   [8];
  int          align_worst   [8][8];

  // =========================================================================
  // Transfers at each edge
  // =========================================================================

  task automatic restart_collection();
    got_record_count  = 0;
    got_literal_count = 0;
    beats_accepted    = 0;
    record_valid_edge = -1;
    if (command_state != 0)
      cfg_req = 1'b0;
    feed_on          = 1'b0;
    feed_offer       = 1'b0;
    command_state    = 0;
    idle_count       = 0;
    ready_seen       = 1'b0;
    buffer_full_seen = 1'b0;
    rate_first_beat  = -1;
  endtask

  function automatic int unsigned choose_gap();
    int unsigned draw;
    draw = random_below(64);
    if (draw < 40)
      return 0;
    if (draw < 62)
      return 1 + random_below(6);
    return 16 + random_below(64);
  endfunction

  task automatic take_beat();
    if (beats_accepted >= MAX_LINES)
      abort("too many accepted beats");
    accept_edge[beats_accepted] = cycle;
    if (buffer_full_seen && rate_first_beat < 0)
      rate_first_beat = beats_accepted;
    beats_accepted++;
    feed_offer    = 1'b0;
    feed_line++;
    beat_in_frame = in_tlast ? 0 : beat_in_frame + 1;

    // A pause that empties the byte buffer holds B0 on its lookahead while F0 runs on, so the
    // candidate queue stays occupied once the input flows again.
    if (feed_mode == FEED_GAPS)
      feed_gap = choose_gap();
    else if (feed_mode == FEED_PAUSES && beats_accepted % PAUSE_BEATS == 0)
      feed_gap = PAUSE_CYCLES;
    else
      feed_gap = 0;
  endtask

  task automatic take_record(logic [63:0] data, logic last);
    int index;
    int lit_len;
    int match_len;
    int value;

    index = got_record_count;
    if (index >= MAX_RECORDS)
      abort("too many records");
    got_records[index]     = data;
    got_record_edge[index] = record_valid_edge;
    got_record_count++;
    record_valid_edge = -1;

    // record format
    lit_len   = int'(data[15:0]);
    match_len = int'(data[31:16]);
    value     = int'(data[47:32]);
    if (!verify(data[63:50] == 0))
      report($sformatf("record %0d %016h has bits 63:50 set", index, data));
    if (!verify(last == data[48]))
      report($sformatf("record %0d %016h with seq_tlast %b", index, data, last));
    if (!verify(match_len == 0 || (match_len >= 4 && match_len <= BLOCK_BYTES)))
      report($sformatf("record %0d %016h has MATCH_LEN %0d", index, data, match_len));
    if (!verify(lit_len <= BLOCK_BYTES))
      report($sformatf("record %0d %016h has LIT_LEN %0d", index, data, lit_len));
    if (!verify(match_len != 0 || (value == 0 && data[48])))
      report($sformatf("end record %0d %016h needs OFFSET_VALUE 0 and BLOCK_END", index, data));
    if (!verify(match_len == 0 || value != 0))
      report($sformatf("record %0d %016h has OFFSET_VALUE 0", index, data));
    if (!verify(!data[49] || data[48]))
      report($sformatf("record %0d %016h has FRAME_END without BLOCK_END", index, data));

    // expected record
    if (!verify(index < expected_record_count))
      report($sformatf("extra record %0d %016h", index, data));
    else if (!verify(data == expected_records[index]))
      report($sformatf("record %0d is %016h, expected %016h", index, data, expected_records[index]));
  endtask

  task automatic take_literal_beat(logic [63:0] data, logic [7:0] keep, logic last);
    int          index;
    logic [75:0] expected;
    logic [63:0] mask;

    index = got_literal_count;
    if (index >= MAX_LITERALS)
      abort("too many literal beats");
    got_literals[index] = {last, keep, data};
    got_literal_count++;

    // beat format
    if (!verify(((({1'b0, keep}) + 9'd1) & {1'b0, keep}) == 9'd0))
      report($sformatf("literal beat %0d has lit_tkeep %02h", index, keep));
    if (!verify(last || keep == 8'hFF))
      report($sformatf("literal beat %0d has lit_tkeep %02h without lit_tlast", index, keep));

    // expected beat, kept bytes only
    for (int k = 0; k < 8; k++)
      mask[8 * k +: 8] = {8{keep[k]}};
    expected = expected_literals[index];
    if (!verify(index < expected_literal_count))
      report($sformatf("extra literal beat %0d %b %02h %016h", index, last, keep, data));
    else if (!verify(keep == expected[71:64] && last == expected[72] && (data & mask) == (expected[63:0] & mask)))
      report($sformatf("literal beat %0d is %b %02h %016h, expected %b %02h %016h",
                       index, last, keep, data & mask, expected[72], expected[71:64], expected[63:0] & mask));
  endtask

  task automatic sample_edge();
    bit reset_edge;

    reset_edge    = !rst_n;
    in_transfer   = in_tvalid && seen_in_tready;
    seq_transfer  = seen_seq_tvalid && seq_tready;
    lit_transfer  = seen_lit_tvalid && lit_tready;
    ack_due       = request_taken && !reset_edge;
    request_taken = cfg_req && !reset_edge;

    if (reset_edge) begin
      reset_edges++;
      high_edges = 0;
      if (reset_edges == 1)
        restart_collection();
      else if (!verify(!seq_transfer && !lit_transfer))
        report("output transfer at a reset edge after the first");
      in_transfer  = 1'b0;
      seq_transfer = 1'b0;
      lit_transfer = 1'b0;
      return;
    end
    reset_edges = 0;
    high_edges++;

    if (in_transfer)
      take_beat();
    if (seq_transfer)
      take_record(seen_seq_tdata, seen_seq_tlast);
    if (lit_transfer)
      take_literal_beat(seen_lit_tdata, seen_lit_tkeep, seen_lit_tlast);
    if (seq_transfer || lit_transfer)
      last_output_edge = cycle;
  endtask

  task automatic observe_outputs();
    // closed ports in reset and during the row-table clear
    if (reset_edges > 0) begin
      if (!verify(!in_tready && !cfg_ack && !seq_tvalid && !lit_tvalid))
        report($sformatf("port high in reset: in_tready %b cfg_ack %b seq_tvalid %b lit_tvalid %b",
                         in_tready, cfg_ack, seq_tvalid, lit_tvalid));
    end else if (high_edges <= CLEAR_CYCLES) begin
      if (!verify(!in_tready))
        report($sformatf("in_tready high %0d cycles after reset", high_edges));
    end

    // outputs hold while stalled
    if (reset_edges == 0 && seen_seq_tvalid && !seq_transfer)
      if (!verify(seq_tvalid && seq_tdata == seen_seq_tdata && seq_tlast == seen_seq_tlast))
        report($sformatf("sequence output changed while stalled: %b %016h after %016h",
                         seq_tvalid, seq_tdata, seen_seq_tdata));
    if (reset_edges == 0 && seen_lit_tvalid && !lit_transfer)
      if (!verify(lit_tvalid && lit_tdata == seen_lit_tdata && lit_tkeep == seen_lit_tkeep &&
                  lit_tlast == seen_lit_tlast))
        report($sformatf("literal output changed while stalled: %b %016h after %016h",
                         lit_tvalid, lit_tdata, seen_lit_tdata));

    // acknowledge exactly one edge after each request
    if (!verify(cfg_ack == ack_due))
      report($sformatf("cfg_ack %b, expected %b", cfg_ack, ack_due));
    ack_now  = cfg_ack;
    ack_data = cfg_rdata;

    // first edge that samples a record valid
    if (seq_tvalid && record_valid_edge < 0)
      record_valid_edge = cycle + 1;

    // idle block and full byte buffer
    if (in_tready && !in_transfer && !seq_transfer && !lit_transfer)
      idle_count++;
    else
      idle_count = 0;
    if (reset_edges == 0 && in_tready)
      ready_seen = 1'b1;
    else if (ready_seen)
      buffer_full_seen = 1'b1;

    if (in_transfer || seq_transfer || lit_transfer || cfg_ack)
      last_progress = cycle;

    seen_in_tready  = in_tready;
    seen_seq_tvalid = seq_tvalid;
    seen_seq_tdata  = seq_tdata;
    seen_seq_tlast  = seq_tlast;
    seen_lit_tvalid = lit_tvalid;
    seen_lit_tdata  = lit_tdata;
    seen_lit_tkeep  = lit_tkeep;
    seen_lit_tlast  = lit_tlast;
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic drive_ready();
    case (ready_mode)
      READY_RANDOM: begin
        seq_tready = random_below(4) != 0;
        lit_tready = random_below(4) != 0;
      end
      READY_STALLS: begin
        if (seq_hold == 0) begin
          seq_tready = !seq_tready;
          seq_hold   = seq_tready ? 1 + random_below(64) : 20 + random_below(300);
        end
        seq_hold--;
        if (lit_hold == 0) begin
          lit_tready = !lit_tready;
          lit_hold   = lit_tready ? 1 + random_below(64) : 20 + random_below(300);
        end
        lit_hold--;
      end
      READY_HOLD: begin
        seq_tready = 1'b0;
        lit_tready = 1'b1;
      end
      default: begin
        seq_tready = 1'b1;
        lit_tready = 1'b1;
      end
    endcase
  endtask

  function automatic bit may_offer();
    case (feed_mode)
      FEED_GAPS, FEED_PAUSES: begin
        if (feed_gap > 0) begin
          feed_gap--;
          return 1'b0;
        end
        return 1'b1;
      end
      FEED_IDLE:
        return beat_in_frame == 1 || beat_in_frame == 2 || idle_count >= idle_wait;
      default:
        return 1'b1;
    endcase
  endfunction

  // A CONTROL write reaches every frame whose first position enters F0 after it, and a short frame
  // can still sit in the byte buffer. The pipeline is drained first, so that only the frames after
  // the command in the file take the new value, whatever the input timing.
  task automatic run_command(logic [75:0] line);
    case (command_state)
      0: if (beats_accepted == 0 ||
             (cycle - accept_edge[beats_accepted - 1] >= DRAIN_BEFORE && idle_count >= IDLE_CYCLES)) begin
        cfg_req       = 1'b1;
        cfg_we        = 1'b1;
        cfg_addr      = line[71:64];
        cfg_wdata     = line[31:0];
        command_state = 1;
      end
      1: begin
        cfg_req       = 1'b0;
        command_state = 2;
      end
      default: begin
        if (ack_now) begin
          command_state = 0;
          feed_line++;
        end
      end
    endcase
  endtask

  task automatic drive_input();
    logic [75:0] line;
    logic [31:0] junk;

    if (feed_on && !feed_offer && !feed_done) begin
      line = case_lines[feed_line];
      if (line[75])
        feed_done = 1'b1;
      else if (line[73])
        run_command(line);
      else if (may_offer())
        feed_offer = 1'b1;
    end

    // bytes of an idle bus are junk, so that a design that samples them shows it
    if (feed_on && feed_offer) begin
      line      = case_lines[feed_line];
      in_tdata  = line[63:0];
      in_tkeep  = line[71:64];
      in_tlast  = line[72];
      in_tvalid = 1'b1;
    end else begin
      junk      = random_word();
      in_tdata  = {random_word(), junk};
      in_tkeep  = junk[7:0];
      in_tlast  = junk[8];
      in_tvalid = 1'b0;
    end
  endtask

  // Every bench action happens at the falling edge, so that the design samples stable inputs.
  // The cycle work runs in one process, and the test sequence resumes after it.
  event stepped;

  always @(negedge clk) begin
    cycle++;
    sample_edge();
    observe_outputs();
    drive_ready();
    drive_input();
    if (cycle > CYCLE_LIMIT)
      abort("watchdog: cycle limit reached");
    if (watch_on && cycle - last_progress > STALL_LIMIT)
      abort($sformatf("watchdog: no transfer for %0d cycles (beats %0d, records %0d of %0d, literal beats %0d of %0d)",
                      STALL_LIMIT, beats_accepted, got_record_count, expected_record_count,
                      got_literal_count, expected_literal_count));
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  // =========================================================================
  // Register port
  // =========================================================================

  bit          burst_we    [MAX_BURST];
  logic [7:0]  burst_addr  [MAX_BURST];
  logic [31:0] burst_wdata [MAX_BURST];
  logic [31:0] burst_rdata [MAX_BURST];
  int          burst_length = 0;

  task automatic cfg_drive(bit we, logic [7:0] addr, logic [31:0] data);
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = data;
  endtask

  task automatic cfg_idle();
    logic [31:0] junk;
    junk      = random_word();
    cfg_req   = 1'b0;
    cfg_we    = junk[31];
    cfg_addr  = junk[7:0];
    cfg_wdata = random_word();
  endtask

  task automatic cfg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    cfg_drive(we, addr, wdata);
    step();
    cfg_idle();
    step();
    if (!verify(ack_now))
      report($sformatf("no acknowledge for address %02h", addr));
    rdata = ack_data;
  endtask

  task automatic cfg_read(logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // requests on consecutive edges
  task automatic burst_add(bit we, logic [7:0] addr, logic [31:0] wdata);
    burst_we[burst_length]    = we;
    burst_addr[burst_length]  = addr;
    burst_wdata[burst_length] = wdata;
    burst_length++;
  endtask

  task automatic burst_run();
    int answered;
    answered = 0;
    for (int i = 0; i < burst_length; i++) begin
      cfg_drive(burst_we[i], burst_addr[i], burst_wdata[i]);
      step();
      if (ack_now && answered < MAX_BURST)
        burst_rdata[answered++] = ack_data;
    end
    cfg_idle();
    repeat (2) begin
      step();
      if (ack_now && answered < MAX_BURST)
        burst_rdata[answered++] = ack_data;
    end
    if (!verify(answered == burst_length))
      report($sformatf("%0d acknowledges for %0d consecutive requests", answered, burst_length));
  endtask

  // =========================================================================
  // Case flow
  // =========================================================================

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) step();
    rst_n = 1'b1;
  endtask

  task automatic start_feed(int mode);
    feed_mode        = mode;
    feed_line        = 0;
    feed_done        = 1'b0;
    feed_offer       = 1'b0;
    feed_gap         = 0;
    beat_in_frame    = 0;
    command_state    = 0;
    feed_on          = 1'b1;
    case_start_cycle = cycle;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!in_tready) begin
      step();
      waited++;
      if (waited > 4 * CLEAR_CYCLES)
        abort("in_tready never rose after reset");
    end
  endtask

  task automatic wait_case_outputs();
    watch_on      = 1'b1;
    last_progress = cycle;
    while (!(feed_done && got_record_count >= expected_record_count &&
             got_literal_count >= expected_literal_count)) begin
      step();
      if (feed_done && cycle - last_progress > OUTPUT_WAIT) begin
        void'(verify(1'b0));
        report($sformatf("outputs stopped with %0d of %0d records and %0d of %0d literal beats",
                         got_record_count, expected_record_count, got_literal_count, expected_literal_count));
        break;
      end
    end
    repeat (DRAIN_CYCLES) step();
    watch_on = 1'b0;
    $display("case %s: %0d beats in, %0d records and %0d literal beats out, last output at cycle %0d",
             case_name, beats_accepted, got_record_count, got_literal_count, last_output_edge);
  endtask

  task automatic check_counters(bit skip_positions);
    logic [31:0] value;
    int          polls;

    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, value);
      polls++;
    end while (!value[1] && polls < 64);
    if (!verify(value[1:0] == 2'b11))
      report($sformatf("STATUS %08h after the case, expected READY and IDLE", value));

    for (int i = 0; i < 5; i++) begin
      cfg_read(ADDR_POSITIONS + 8'(4 * i), value);
      if (i == 0 && skip_positions)
        continue;
      if (!verify(value == expected_counters[i]))
        report($sformatf("%s is %0d, expected %0d", counter_names[i], value, expected_counters[i]));
    end
  endtask

  // =========================================================================
  // Independent decode
  // =========================================================================

  int literal_cursor = 0;
  int literal_byte   = 0;

  function automatic int kept_bytes(logic [7:0] keep);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++)
      if (keep[k])
        count++;
    return count;
  endfunction

  task automatic next_literal(output logic [7:0] value, output bit ok);
    logic [72:0] beat;
    ok    = 1'b0;
    value = 8'h00;
    while (literal_cursor < got_literal_count) begin
      beat = got_literals[literal_cursor];
      if (literal_byte < kept_bytes(beat[71:64])) begin
        value = beat[8 * literal_byte +: 8];
        literal_byte++;
        ok = 1'b1;
        return;
      end
      if (beat[72])
        return;
      literal_cursor++;
      literal_byte = 0;
    end
  endtask

  task automatic close_literal_block(output bit ok);
    logic [72:0] beat;
    ok = 1'b0;
    while (literal_cursor < got_literal_count) begin
      beat = got_literals[literal_cursor];
      if (literal_byte < kept_bytes(beat[71:64]))
        return;
      literal_cursor++;
      literal_byte = 0;
      if (beat[72]) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  task automatic decode_case();
    logic [63:0] data;
    logic [7:0]  value;
    bit          ok;
    int          record;
    int          position;
    int          block_bytes;
    int          base;
    int          lit_len;
    int          match_len;
    int          offset_value;
    int          offset;
    int          limit;
    int          used;
    int          rep [3];
    int          start;
    int          beat;
    int          latency;
    int          bank;
    int          last_byte;
    int          complete_beat;

    record               = 0;
    literal_cursor       = 0;
    literal_byte         = 0;
    latency_worst        = -1;
    complete_worst       = -1;
    complete_start_worst = -1;
    complete_inner_worst = -1;
    complete_samples     = 0;
    for (int b = 0; b < 8; b++) begin
      bank_worst[b]   = -1;
      bank_samples[b] = 0;
      inner_worst[b]  = -1;
      for (int a = 0; a < 8; a++)
        align_worst[b][a] = -1;
    end

    for (int frame = 0; frame < frame_count; frame++) begin
      base        = frame_start[frame];
      position    = 0;
      block_bytes = 0;
      rep         = '{1, 4, 8};

      forever begin
        if (!verify(record < got_record_count)) begin
          report($sformatf("decode: records end inside frame %0d", frame));
          return;
        end
        data         = got_records[record];
        lit_len      = int'(data[15:0]);
        match_len    = int'(data[31:16]);
        offset_value = int'(data[47:32]);

        // literals of the record
        for (int i = 0; i < lit_len; i++) begin
          next_literal(value, ok);
          if (!verify(ok && position < frame_length[frame])) begin
            report($sformatf("decode: record %0d of frame %0d takes literals past its block or frame", record, frame));
            return;
          end
          decoded_bytes[base + position] = value;
          position++;
        end

        // match, under the repeat-offset rules
        if (match_len > 0) begin
          if (offset_value > 3) begin
            offset = offset_value - 3;
            used   = -1;
          end else if (lit_len > 0) begin
            used   = offset_value - 1;
            offset = rep[used];
          end else if (offset_value == 3) begin
            offset = rep[0] - 1;
            used   = -1;
          end else begin
            used   = offset_value;
            offset = rep[used];
          end
          limit = (position < frame_window[frame]) ? position : frame_window[frame];
          if (!verify(offset >= 1 && offset <= limit)) begin
            report($sformatf("decode: record %0d %016h of frame %0d has offset %0d at position %0d, limit %0d",
                             record, data, frame, offset, position, limit));
            return;
          end
          if (!verify(position + match_len <= frame_length[frame])) begin
            report($sformatf("decode: record %0d match runs past the end of frame %0d", record, frame));
            return;
          end

          // Latency from the completing beat, the one that carries the
          // first byte that differs. A match that ends at the frame's or the
          // block's last byte needs no byte after it.
          if (match_len <= 16) begin
            last_byte = position + match_len;
            if (last_byte >= frame_length[frame] || block_bytes + lit_len + match_len == BLOCK_BYTES)
              last_byte--;
            complete_beat = frame_first_beat[frame] + (last_byte >> 3);
            if (complete_beat < beats_accepted && got_record_edge[record] >= 0) begin
              latency = got_record_edge[record] - accept_edge[complete_beat];
              complete_samples++;
              if (latency > complete_worst)
                complete_worst = latency;
              if (last_byte < 24 && latency > complete_start_worst)
                complete_start_worst = latency;
              if (last_byte >= 24 && latency > complete_inner_worst)
                complete_inner_worst = latency;
            end
          end

          // latency from the beat that carries byte x+16
          if (match_len <= 16) begin
            start = frame_first_beat[frame] * 8 + position;
            beat  = (start + 16) >> 3;
            if (beat < beats_accepted && got_record_edge[record] >= 0) begin
              latency = got_record_edge[record] - accept_edge[beat];
              bank    = ((start - offset) >> 4) & 7;
              bank_samples[bank]++;
              if (latency > bank_worst[bank])
                bank_worst[bank] = latency;
              if (position >= 8 && latency > inner_worst[bank])
                inner_worst[bank] = latency;
              if (latency > align_worst[bank][(start + 16) & 7])
                align_worst[bank][(start + 16) & 7] = latency;
              if (latency > latency_worst)
                latency_worst = latency;
            end
          end

          for (int i = 0; i < match_len; i++) begin
            decoded_bytes[base + position] = decoded_bytes[base + position - offset];
            position++;
          end

          if (used < 0) begin
            rep[2] = rep[1];
            rep[1] = rep[0];
            rep[0] = offset;
          end else if (used > 0) begin
            if (used == 2)
              rep[2] = rep[1];
            rep[1] = rep[0];
            rep[0] = offset;
          end
        end

        // block and frame ends
        block_bytes += lit_len + match_len;
        if (!verify(block_bytes <= BLOCK_BYTES)) begin
          report($sformatf("decode: record %0d crosses a block end in frame %0d", record, frame));
          return;
        end
        if (data[48]) begin
          if (!verify(block_bytes > 0 && (block_bytes == BLOCK_BYTES || position == frame_length[frame])))
            report($sformatf("decode: BLOCK_END on record %0d after %0d block bytes, position %0d of %0d",
                             record, block_bytes, position, frame_length[frame]));
          close_literal_block(ok);
          if (!verify(ok)) begin
            report($sformatf("decode: literal stream does not end its block at record %0d", record));
            return;
          end
          if (!verify(data[49] == (position == frame_length[frame])))
            report($sformatf("decode: FRAME_END %b on record %0d at position %0d of %0d",
                             data[49], record, position, frame_length[frame]));
          block_bytes = 0;
        end
        record++;
        if (data[49])
          break;
      end

      // rebuilt frame against its input
      for (int i = 0; i < frame_length[frame]; i++) begin
        if (!verify(decoded_bytes[base + i] == input_bytes[base + i])) begin
          report($sformatf("decode: frame %0d byte %0d is %02h, input %02h",
                           frame, i, decoded_bytes[base + i], input_bytes[base + i]));
          break;
        end
      end
    end

    if (!verify(record == got_record_count))
      report($sformatf("decode: %0d records left after the last frame", got_record_count - record));
    if (!verify(literal_cursor == got_literal_count))
      report($sformatf("decode: %0d literal beats left after the last frame", got_literal_count - literal_cursor));
    $display("case %s: decoded %0d frames", case_name, frame_count);
  endtask

  // =========================================================================
  // Case runs
  // =========================================================================

  task automatic finish_case(bit skip_positions);
    wait_case_outputs();
    check_counters(skip_positions);
    decode_case();
    $display("FIGURE cycles %0d", last_output_edge - case_start_cycle);
  endtask

  task automatic run_case(string name, int feed, int ready);
    load_case(name);
    ready_mode = ready;
    apply_reset(RESET_CYCLES);
    start_feed(feed);
    finish_case(1'b0);
  endtask

  // reset release with a register read and a beat offered at the first edge
  task automatic release_with_access();
    rst_n = 1'b1;
    cfg_drive(1'b0, ADDR_ID, 32'h0);
    start_feed(FEED_STEADY);
    drive_input();
    step();
    cfg_idle();
    step();
    if (!verify(ack_now && value_is_id(ack_data)))
      report($sformatf("ID read at the first edge after reset: ack %b, data %08h", ack_now, ack_data));
  endtask

  function automatic bit value_is_id(logic [31:0] value);
    return value[31:4] == ID_PREFIX && value[3:0] >= 2 && value[3:0] <= 6;
  endfunction

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_workload();
    real rate;
    run_case("workload", FEED_STEADY, READY_ALWAYS);
    if (!verify(rate_first_beat >= 0 && rate_first_beat + RATE_BEATS < beats_accepted)) begin
      report($sformatf("no window of %0d beats after the byte buffer filled (first %0d, beats %0d)",
                       RATE_BEATS, rate_first_beat, beats_accepted));
      return;
    end
    rate = 8.0 * RATE_BEATS / real'(accept_edge[rate_first_beat + RATE_BEATS] - accept_edge[rate_first_beat]);
    $display("rate window: beats %0d to %0d, edges %0d to %0d", rate_first_beat, rate_first_beat + RATE_BEATS,
             accept_edge[rate_first_beat], accept_edge[rate_first_beat + RATE_BEATS]);
    $display("FIGURE positions_per_cycle %0.4f", rate);
  endtask

  task automatic test_latency();
    int best;
    int worst;
    run_case("latency", FEED_IDLE, READY_ALWAYS);
    best  = -1;
    worst = -1;
    for (int b = 0; b < 8; b++) begin
      $display("bank %0d: %3d matches, worst %3d, worst past position 7 %3d, by byte lane of x+16 %3d %3d %3d %3d %3d %3d %3d %3d",
               b, bank_samples[b], bank_worst[b], inner_worst[b],
               align_worst[b][0], align_worst[b][1], align_worst[b][2], align_worst[b][3],
               align_worst[b][4], align_worst[b][5], align_worst[b][6], align_worst[b][7]);
      if (!verify(bank_samples[b] > 0))
        report($sformatf("no latency sample in bank %0d", b));
      if (best < 0 || bank_worst[b] < best)
        best = bank_worst[b];
      if (bank_worst[b] > worst)
        worst = bank_worst[b];
    end
    $display("match latency from the completing beat: %0d matches, worst %0d, in a frame's first three beats %0d, later %0d",
             complete_samples, complete_worst, complete_start_worst, complete_inner_worst);
    $display("match latency from the beat of byte x+16: worst %0d", latency_worst);
    $display("FIGURE match_latency_cycles %0d", complete_worst);
    $display("FIGURE match_latency_x16_cycles %0d", latency_worst);
    $display("FIGURE bank_latency_spread_cycles %0d", worst - best);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    int          waited;

    load_case("frames");
    ready_mode = READY_ALWAYS;

    // reset alone, while idle
    apply_reset(RESET_CYCLES);
    wait_ready();
    repeat (20) step();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) step();
    release_with_access();
    finish_case(1'b0);

    // reset in mid-traffic, with a beat, a record and a request at the reset edge
    apply_reset(RESET_CYCLES);
    start_feed(FEED_STEADY);
    watch_on      = 1'b1;
    last_progress = cycle;
    while (beats_accepted < line_count / 2)
      step();

    // A stalled record stays valid, so it is certain to meet a cycle in which a beat is taken.
    ready_mode = READY_HOLD;
    waited     = 0;
    do begin
      cfg_drive(1'b0, ADDR_ID, 32'h0);
      step();
      if (ack_now && !verify(value_is_id(ack_data)))
        report($sformatf("ID reads %08h during traffic", ack_data));
      waited++;
      if (waited > STALL_LIMIT)
        abort("no cycle with a beat and a record offered together");
    end while (!(feed_offer && in_tready && seq_tvalid));
    watch_on   = 1'b0;
    ready_mode = READY_ALWAYS;
    seq_tready = 1'b1;
    $display("reset at cycle %0d after %0d beats and %0d records", cycle + 1, beats_accepted, got_record_count);
    rst_n = 1'b0;
    cfg_drive(1'b1, ADDR_CONTROL, 32'h3);
    step();
    cfg_idle();
    repeat (RESET_CYCLES - 1) step();
    release_with_access();
    finish_case(1'b0);
    cfg_read(ADDR_CONTROL, value);
    if (!verify(value == CONTROL_RESET))
      report($sformatf("CONTROL reads %08h after reset", value));
  endtask

  function automatic bit register_matches(logic [7:0] addr, logic [31:0] value, logic [31:0] id,
                                          logic [31:0] control);
    case (addr)
      ADDR_ID:      return value == id;
      ADDR_CONTROL: return value == control;
      ADDR_STATUS:  return value[1:0] == 2'b11;
      default:      return value == 0;
    endcase
  endfunction

  task automatic sweep_addresses(logic [31:0] id, logic [31:0] control);
    burst_length = 0;
    for (int a = 0; a < 256; a++)
      burst_add(1'b0, 8'(a), 32'h0);
    burst_run();
    for (int a = 0; a < 256; a++)
      if (!verify(register_matches(8'(a), burst_rdata[a], id, control)))
        report($sformatf("address %02h reads %08h", a, burst_rdata[a]));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] id;
    logic [31:0] written;
    int          advancing;

    // STATUS read at the first edge after reset, while the row table clears
    rst_n = 1'b0;
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    cfg_drive(1'b0, ADDR_STATUS, 32'h0);
    step();
    cfg_idle();
    step();
    if (!verify(ack_now && !ack_data[0]))
      report($sformatf("STATUS at the first edge after reset: ack %b, data %08h", ack_now, ack_data));
    wait_ready();
    cfg_read(ADDR_STATUS, value);
    if (!verify(value[1:0] == 2'b11))
      report($sformatf("STATUS reads %08h when idle", value));

    // ID and CONTROL reset values
    cfg_read(ADDR_ID, id);
    if (!verify(value_is_id(id)))
      report($sformatf("ID reads %08h", id));
    $display("ID %08h, LANES %0d", id, id[3:0]);
    cfg_read(ADDR_CONTROL, value);
    if (!verify(value == CONTROL_RESET))
      report($sformatf("CONTROL reads %08h after reset", value));

    // every address on consecutive edges, before and after writes to read-only and unmapped ones
    sweep_addresses(id, CONTROL_RESET);
    burst_length = 0;
    for (int a = 0; a < 256; a++)
      if (8'(a) != ADDR_CONTROL && (a < ADDR_POSITIONS || a > ADDR_FRAMES || a[1:0] != 0))
        burst_add(1'b1, 8'(a), 32'hFFFF_FFFF);
    burst_run();
    sweep_addresses(id, CONTROL_RESET);

    // CONTROL writes and reads on consecutive edges
    burst_length = 0;
    burst_add(1'b0, ADDR_CONTROL, 32'h0);
    burst_add(1'b1, ADDR_CONTROL, 32'hFFFF_FFF3);
    burst_add(1'b0, ADDR_CONTROL, 32'h0);
    burst_add(1'b1, ADDR_CONTROL, 32'h0000_000A);
    burst_add(1'b0, ADDR_CONTROL, 32'h0);
    burst_add(1'b0, ADDR_ID, 32'h0);
    burst_add(1'b1, ADDR_CONTROL, CONTROL_RESET);
    burst_add(1'b0, ADDR_CONTROL, 32'h0);
    burst_run();
    if (!verify(burst_rdata[0] == CONTROL_RESET && burst_rdata[2] == 32'h3 && burst_rdata[4] == 32'hA &&
                burst_rdata[5] == id && burst_rdata[7] == CONTROL_RESET))
      report($sformatf("CONTROL sequence reads %08h %08h %08h %08h %08h", burst_rdata[0], burst_rdata[2],
                       burst_rdata[4], burst_rdata[5], burst_rdata[7]));

    // counters load and read back
    burst_length = 0;
    for (int i = 0; i < 5; i++)
      burst_add(1'b1, ADDR_POSITIONS + 8'(4 * i), 32'h1234_5670 ^ (32'h1111_1111 * (i + 1)));
    for (int i = 0; i < 5; i++)
      burst_add(1'b0, ADDR_POSITIONS + 8'(4 * i), 32'h0);
    for (int i = 0; i < 5; i++)
      burst_add(1'b1, ADDR_POSITIONS + 8'(4 * i), 32'h0);
    for (int i = 0; i < 5; i++)
      burst_add(1'b0, ADDR_POSITIONS + 8'(4 * i), 32'h0);
    burst_run();
    for (int i = 0; i < 5; i++) begin
      if (!verify(burst_rdata[5 + i] == (32'h1234_5670 ^ (32'h1111_1111 * (i + 1)))))
        report($sformatf("%s reads %08h after a write", counter_names[i], burst_rdata[5 + i]));
      if (!verify(burst_rdata[15 + i] == 0))
        report($sformatf("%s reads %08h after clearing", counter_names[i], burst_rdata[15 + i]));
    end

    // a POSITIONS write in steady traffic meets an increment and wins
    load_case("workload");
    ready_mode = READY_ALWAYS;
    apply_reset(RESET_CYCLES);
    start_feed(FEED_STEADY);
    watch_on      = 1'b1;
    last_progress = cycle;
    while (beats_accepted < 1000)
      step();
    advancing = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      repeat (32) step();
      written = 32'h4000_0000 + 32'(attempt) * 32'h1000;
      burst_length = 0;
      burst_add(1'b0, ADDR_POSITIONS, 32'h0);
      burst_add(1'b0, ADDR_POSITIONS, 32'h0);
      burst_add(1'b1, ADDR_POSITIONS, written);
      burst_add(1'b0, ADDR_POSITIONS, 32'h0);
      burst_add(1'b0, ADDR_POSITIONS, 32'h0);
      burst_run();
      if (!verify(burst_rdata[3] == written))
        report($sformatf("POSITIONS reads %08h right after writing %08h", burst_rdata[3], written));
      if (burst_rdata[1] == burst_rdata[0] + 1 && burst_rdata[4] == written + 1)
        advancing++;
    end
    if (!verify(advancing > 0))
      report("POSITIONS never advanced every cycle around a write");
    $display("POSITIONS advanced every cycle around %0d of 8 writes", advancing);
    finish_case(1'b1);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    string test_name;
    int    seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("idle_cycles=%d", idle_wait))
      idle_wait = IDLE_CYCLES;
    random_state = 32'h2545F491 ^ (32'h9E3779B9 * (32'(seed) + 1));
    if (random_state == 0)
      random_state = 32'h2545F491;
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "frames":       run_case("frames", FEED_GAPS, READY_RANDOM);
      "rowtable":     run_case("rowtable", FEED_STEADY, READY_ALWAYS);
      "backpressure": run_case("frames", FEED_STEADY, READY_STALLS);
      "blocks":       run_case("blocks", FEED_STEADY, READY_ALWAYS);
      "window":       run_case("window", FEED_STEADY, READY_ALWAYS);
      "long":         run_case("long", FEED_PAUSES, READY_ALWAYS);
      "writer":       run_case("writer", FEED_STEADY, READY_ALWAYS);
      "reset":        test_reset();
      "regs":         test_regs();
      default:        abort({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
