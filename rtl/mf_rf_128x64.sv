// ===========================================================================
// mf_rf_128x64.sv : row-table register file macro wrapper
// ===========================================================================

module mf_rf_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        wclk
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .rclk      (rclk),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wmask_in  (wmask_in),
    .wdata_in  (wdata_in),
    .wclk      (wclk)
  );

endmodule
