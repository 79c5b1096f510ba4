// ===========================================================================
// asap7_icg.v : ASAP7 clock gate model for netlist simulation
// ===========================================================================

// The kit's Liberty gives this cell as a state table, which yosys does not
// turn into a model, so its function is written out here.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // enable latch, open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
