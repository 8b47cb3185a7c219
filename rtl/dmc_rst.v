// ----------------------------------------------------------------------------
// dmc_rst.v : reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module dmc_rst (
  input  clk,
  input  rst_n_in,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
