// ===========================================================================
// icg_model.v : behavioural model of the kit clock gate
// ===========================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  // enable latch, open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
