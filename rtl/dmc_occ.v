// ----------------------------------------------------------------------------
// dmc_occ.v : on-chip clock controller
// ----------------------------------------------------------------------------

module dmc_occ (
  input  func_clk,
  input  scan_clk,
  input  test_mode,
  input  scan_en,
  input  capture_select,
  output clk_out
);

  wire scan_en_sync;
  wire capture_start;
  wire func_mode;
  wire gated_clk;
  wire select_scan;
  wire select_func;

  reg  scan_en_delayed;
  reg  capture_start_delayed;
  reg  gate_enable;

  // ==========================================================================
  // Capture window
  // ==========================================================================

  dmc_sync #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk (func_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  assign capture_start = test_mode & capture_select & scan_en_delayed & ~scan_en_sync;

  // gate opens for two cycles
  always @(posedge func_clk) begin
    scan_en_delayed <= scan_en_sync;
    if (scan_en_sync) begin
      capture_start_delayed <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      capture_start_delayed <= capture_start;
      gate_enable <= capture_start | capture_start_delayed;
    end
  end

  // ==========================================================================
  // Clock gate and multiplexer
  // ==========================================================================

  assign func_mode = ~test_mode;

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (gate_enable),
    .SE   (func_mode),
    .CLK  (func_clk),
    .GCLK (gated_clk)
  );

  // The select moves only while scan_clk is low and the gate is closed
  // (test_mode is static), so both mux inputs are low and clk_out cannot glitch.
  AND2x2_ASAP7_75t_L u_select (
    .A (test_mode),
    .B (scan_en),
    .Y (select_scan)
  );

  INVx1_ASAP7_75t_L u_select_n (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (gated_clk),
    .A2 (select_func),
    .B1 (scan_clk),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
