// ===========================================================================
// mf_regs.sv : register port, control, status and counters
// ===========================================================================

module mf_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        test_enable,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // control and status
  output logic [3:0]  window_log,
  input  logic        ready,
  input  logic        idle,

  // counter increments
  input  logic        positions_inc,
  input  logic        literals_inc,
  input  logic        matches_inc,
  input  logic [2:0]  dropped_inc,
  input  logic        frames_inc
);

  localparam logic [31:0] ID_VALUE = 32'h534D_0100 | 32'(LANES);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h08;
  localparam logic [7:0] ADDR_POSITIONS = 8'h10;
  localparam logic [7:0] ADDR_LITERALS  = 8'h14;
  localparam logic [7:0] ADDR_MATCHES   = 8'h18;
  localparam logic [7:0] ADDR_DROPPED   = 8'h1C;
  localparam logic [7:0] ADDR_FRAMES    = 8'h20;

  // ===========================================================================
  // Request capture
  // ===========================================================================

  // A request sampled while rst_n is low is void.
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    request    <= rst_n & cfg_req;
    write      <= cfg_we;
    address    <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  logic write_valid;

  assign write_valid = request & write & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_log <= 4'hf;
    end else if (write_valid & (address == ADDR_CONTROL)) begin
      window_log <= write_data[3:0];
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  localparam int COUNTERS = 5;

  logic [7:0]  counter_address [COUNTERS];
  logic [2:0]  counter_inc     [COUNTERS];
  logic [31:0] counter         [COUNTERS];

  always_comb begin
    counter_address[0] = ADDR_POSITIONS;
    counter_address[1] = ADDR_LITERALS;
    counter_address[2] = ADDR_MATCHES;
    counter_address[3] = ADDR_DROPPED;
    counter_address[4] = ADDR_FRAMES;
    counter_inc[0]     = {2'd0, positions_inc};
    counter_inc[1]     = {2'd0, literals_inc};
    counter_inc[2]     = {2'd0, matches_inc};
    counter_inc[3]     = dropped_inc;
    counter_inc[4]     = {2'd0, frames_inc};
  end

  // A write and an increment at one edge: the write wins.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_write;
    logic counter_enable;
    logic counter_clk;
    logic [31:0] value;

    assign counter_write  = write_valid & (address == counter_address[c]);
    assign counter_enable = reset | counter_write | (counter_inc[c] != 3'd0);

    mf_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= 32'd0;
      end else if (counter_write) begin
        value <= write_data;
      end else begin
        value <= value + {29'd0, counter_inc[c]};
      end
    end

    assign counter[c] = value;
  end

  // ===========================================================================
  // Read and acknowledge
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CONTROL:   read_value = {28'd0, window_log};
      ADDR_STATUS:    read_value = {30'd0, idle, ready};
      ADDR_POSITIONS: read_value = counter[0];
      ADDR_LITERALS:  read_value = counter[1];
      ADDR_MATCHES:   read_value = counter[2];
      ADDR_DROPPED:   read_value = counter[3];
      ADDR_FRAMES:    read_value = counter[4];
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= 32'd0;
    end else if (request) begin
      cfg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    cfg_ack <= rst_n & request;
  end

endmodule
