// ----------------------------------------------------------------------------
// dmc_rf64x64.v : 64x64 two-clock register file wrapper
// ----------------------------------------------------------------------------

module dmc_rf64x64 (
  input         wclk,
  input         we,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input         rclk,
  input         re,
  input  [5:0]  raddr,
  output [63:0] rdata
);

  fakeregfile_64x64 u_ram (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (we),
    .ren_in    (re),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
