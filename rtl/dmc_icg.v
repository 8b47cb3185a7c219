// ----------------------------------------------------------------------------
// dmc_icg.v : integrated clock gate wrapper
// ----------------------------------------------------------------------------

module dmc_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
