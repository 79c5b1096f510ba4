`timescale 1ns / 1ps

// ===========================================================================
// gate_phase_check.sv : gated clocks rise with the block clock
// ===========================================================================

module gate_phase_check (
  input wire clk,
  input wire gated_clk
);

  // A gate clocked on the wrong phase loads its registers at the falling edge,
  // a half cycle before the rest of the block.
  always @(posedge gated_clk)
    if (clk !== 1'b1)
      $error("%m: gated clock rose at %0t while clk is low", $realtime);

endmodule
