// ----------------------------------------------------------------------------
// occ_tb.sv : testbench for the two clock controllers
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// ============================================================================
// Edge monitor on one controller output
// ============================================================================

module occ_monitor #(
  parameter         NAME    = "clk_out",
  parameter integer FUNC_PS = 909,
  parameter integer SCAN_PS = 10000
) (
  input clk_ref,
  input clk_out
);

  localparam integer FUNC_HIGH = FUNC_PS / 2;
  localparam integer FUNC_LOW  = FUNC_PS - FUNC_PS / 2;
  localparam integer SCAN_HIGH = SCAN_PS / 2;
  localparam integer TOL       = 1;

  bit     armed;
  bit     counting;
  integer pulses;
  integer ref_pulses;
  integer glitches;
  integer min_high;
  integer max_high;
  integer min_low;
  integer max_low;
  time    last_rise;
  time    last_fall;
  bit     seen_rise;
  bit     seen_fall;

  task automatic start();
    pulses     = 0;
    ref_pulses = 0;
    min_high   = 1 << 30;
    max_high   = 0;
    min_low    = 1 << 30;
    max_low    = 0;
    counting   = 1;
  endtask

  task automatic stop();
    counting = 0;
  endtask

  function automatic bit near(input integer value, input integer target);
    return (value >= target - TOL) && (value <= target + TOL);
  endfunction

  always @(posedge clk_ref) begin
    if (counting)
      ref_pulses++;
  end

  // a low phase shorter than the functional one is a glitch
  always @(posedge clk_out) begin
    integer low;
    if (armed && seen_fall) begin
      low = $time - last_fall;
      if (low < FUNC_LOW - TOL) begin
        glitches++;
        $display("%0t ps %s: low phase of %0d ps", $time, NAME, low);
      end
      if (counting && pulses > 0) begin
        if (low < min_low) min_low = low;
        if (low > max_low) max_low = low;
      end
    end
    last_rise = $time;
    seen_rise = 1;
    if (counting)
      pulses++;
  end

  // a high phase must be a functional or a scan half period
  always @(negedge clk_out) begin
    integer high;
    if (armed && seen_rise) begin
      high = $time - last_rise;
      if (!near(high, FUNC_HIGH) && !near(high, SCAN_HIGH)) begin
        glitches++;
        $display("%0t ps %s: high phase of %0d ps", $time, NAME, high);
      end
      if (counting) begin
        if (high < min_high) min_high = high;
        if (high > max_high) max_high = high;
      end
    end
    last_fall = $time;
    seen_fall = 1;
  end

  always @(clk_out) begin
    if (armed && clk_out !== 1'b0 && clk_out !== 1'b1) begin
      glitches++;
      $display("%0t ps %s: output is %b", $time, NAME, clk_out);
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module occ_tb;

  localparam integer NCLK_PS = 909;
  localparam integer MCLK_PS = 1111;
  localparam integer SCAN_PS = 10000;
  localparam integer CAPTURES = 4;

  reg nclk = 1'b0;
  reg mclk = 1'b0;
  reg scan_clk = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg test_capture_nclk = 1'b0;
  reg test_capture_mclk = 1'b0;

  wire nclk_occ;
  wire mclk_occ;

  integer expect_pulses;
  integer passed = 0;
  integer failed = 0;
  integer errors;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    #(NCLK_PS - NCLK_PS / 2) nclk = 1'b1;
    #(NCLK_PS / 2) nclk = 1'b0;
  end

  // mclk starts with an offset so that the domains never line up
  initial begin
    #137;
    forever begin
      #(MCLK_PS - MCLK_PS / 2) mclk = 1'b1;
      #(MCLK_PS / 2) mclk = 1'b0;
    end
  end

  always begin
    #(SCAN_PS / 2) scan_clk = 1'b1;
    #(SCAN_PS / 2) scan_clk = 1'b0;
  end

  // ==========================================================================
  // Controllers and monitors
  // ==========================================================================

  dmc_occ u_nclk_occ (
    .func_clk       (nclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (test_capture_nclk),
    .clk_out        (nclk_occ)
  );

  dmc_occ u_mclk_occ (
    .func_clk       (mclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (test_capture_mclk),
    .clk_out        (mclk_occ)
  );

  occ_monitor #(
    .NAME    ("nclk_occ"),
    .FUNC_PS (NCLK_PS),
    .SCAN_PS (SCAN_PS)
  ) u_nclk_monitor (
    .clk_ref (nclk),
    .clk_out (nclk_occ)
  );

  occ_monitor #(
    .NAME    ("mclk_occ"),
    .FUNC_PS (MCLK_PS),
    .SCAN_PS (SCAN_PS)
  ) u_mclk_monitor (
    .clk_ref (mclk),
    .clk_out (mclk_occ)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input string what, input integer value, input integer low, input integer high);
    if (value < low || value > high) begin
      errors++;
      $display("  %s = %0d, expected %0d to %0d", what, value, low, high);
    end
  endtask

  task automatic report(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
  endtask

  // scan_en and the mode pins move just after a scan_clk fall
  task automatic after_scan_fall();
    @(negedge scan_clk);
    #1000;
  endtask

  // functional cycles on both outputs
  task automatic check_func(input integer cycles);
    fork
      begin
        @(negedge nclk);
        #100;
        u_nclk_monitor.start();
        repeat (cycles) @(negedge nclk);
        #100;
        u_nclk_monitor.stop();
      end
      begin
        @(negedge mclk);
        #100;
        u_mclk_monitor.start();
        repeat (cycles) @(negedge mclk);
        #100;
        u_mclk_monitor.stop();
      end
    join
    check("nclk_occ pulses", u_nclk_monitor.pulses, cycles, cycles);
    check("nclk_occ high ps", u_nclk_monitor.min_high, NCLK_PS / 2, NCLK_PS / 2);
    check("nclk_occ high ps", u_nclk_monitor.max_high, NCLK_PS / 2, NCLK_PS / 2);
    check("nclk_occ low ps", u_nclk_monitor.min_low, NCLK_PS - NCLK_PS / 2, NCLK_PS - NCLK_PS / 2);
    check("nclk_occ low ps", u_nclk_monitor.max_low, NCLK_PS - NCLK_PS / 2, NCLK_PS - NCLK_PS / 2);
    check("mclk_occ pulses", u_mclk_monitor.pulses, cycles, cycles);
    check("mclk_occ high ps", u_mclk_monitor.min_high, MCLK_PS / 2, MCLK_PS / 2);
    check("mclk_occ high ps", u_mclk_monitor.max_high, MCLK_PS / 2, MCLK_PS / 2);
    check("mclk_occ low ps", u_mclk_monitor.min_low, MCLK_PS - MCLK_PS / 2, MCLK_PS - MCLK_PS / 2);
    check("mclk_occ low ps", u_mclk_monitor.max_low, MCLK_PS - MCLK_PS / 2, MCLK_PS - MCLK_PS / 2);
  endtask

  // scan cycles on both outputs, starting and ending while scan_clk is low
  task automatic check_shift(input integer cycles);
    after_scan_fall();
    u_nclk_monitor.start();
    u_mclk_monitor.start();
    repeat (cycles) @(negedge scan_clk);
    #1000;
    u_nclk_monitor.stop();
    u_mclk_monitor.stop();
    check("nclk_occ pulses", u_nclk_monitor.pulses, cycles, cycles);
    check("nclk_occ high ps", u_nclk_monitor.min_high, SCAN_PS / 2, SCAN_PS / 2);
    check("nclk_occ high ps", u_nclk_monitor.max_high, SCAN_PS / 2, SCAN_PS / 2);
    check("nclk_occ low ps", u_nclk_monitor.min_low, SCAN_PS / 2, SCAN_PS / 2);
    check("mclk_occ pulses", u_mclk_monitor.pulses, cycles, cycles);
    check("mclk_occ high ps", u_mclk_monitor.min_high, SCAN_PS / 2, SCAN_PS / 2);
    check("mclk_occ high ps", u_mclk_monitor.max_high, SCAN_PS / 2, SCAN_PS / 2);
    check("mclk_occ low ps", u_mclk_monitor.min_low, SCAN_PS / 2, SCAN_PS / 2);
  endtask

  // One capture from shift: scan_en low for two scan periods, then a few
  // shift cycles so that the next capture starts at another phase.
  task automatic capture(input integer nclk_pulses, input integer mclk_pulses);
    after_scan_fall();
    scan_en = 1'b0;
    u_nclk_monitor.start();
    u_mclk_monitor.start();
    repeat (2) @(negedge scan_clk);
    #1000;
    u_nclk_monitor.stop();
    u_mclk_monitor.stop();
    scan_en = 1'b1;
    $display("  capture at %0t ps: nclk_occ %0d pulses (high %0d ps), mclk_occ %0d pulses (high %0d ps)",
             $time, u_nclk_monitor.pulses, u_nclk_monitor.max_high, u_mclk_monitor.pulses, u_mclk_monitor.max_high);
    check("nclk_occ pulses", u_nclk_monitor.pulses, nclk_pulses, nclk_pulses);
    check("mclk_occ pulses", u_mclk_monitor.pulses, mclk_pulses, mclk_pulses);
    if (nclk_pulses > 0) begin
      check("nclk_occ high ps", u_nclk_monitor.min_high, NCLK_PS / 2, NCLK_PS / 2);
      check("nclk_occ high ps", u_nclk_monitor.max_high, NCLK_PS / 2, NCLK_PS / 2);
    end
    if (nclk_pulses > 1) begin
      check("nclk_occ low ps", u_nclk_monitor.min_low, NCLK_PS - NCLK_PS / 2, NCLK_PS - NCLK_PS / 2);
      check("nclk_occ low ps", u_nclk_monitor.max_low, NCLK_PS - NCLK_PS / 2, NCLK_PS - NCLK_PS / 2);
    end
    if (mclk_pulses > 0) begin
      check("mclk_occ high ps", u_mclk_monitor.min_high, MCLK_PS / 2, MCLK_PS / 2);
      check("mclk_occ high ps", u_mclk_monitor.max_high, MCLK_PS / 2, MCLK_PS / 2);
    end
    if (mclk_pulses > 1) begin
      check("mclk_occ low ps", u_mclk_monitor.min_low, MCLK_PS - MCLK_PS / 2, MCLK_PS - MCLK_PS / 2);
      check("mclk_occ low ps", u_mclk_monitor.max_low, MCLK_PS - MCLK_PS / 2, MCLK_PS - MCLK_PS / 2);
    end
    repeat (3) @(negedge scan_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("expect_pulses=%d", expect_pulses))
      expect_pulses = 2;
    $display("expecting %0d pulses per capture", expect_pulses);

    // functional mode
    #5000;
    u_nclk_monitor.armed = 1'b1;
    u_mclk_monitor.armed = 1'b1;
    errors = 0;
    check_func(40);
    report("func: both outputs follow their clocks");

    // into shift: the gate closes first, then the mux turns to scan_clk
    after_scan_fall();
    test_mode = 1'b1;
    after_scan_fall();
    scan_en = 1'b1;
    repeat (2) @(negedge scan_clk);
    errors = 0;
    check_shift(5);
    report("shift: both outputs pass scan_clk");

    // capture in nclk
    after_scan_fall();
    test_capture_nclk = 1'b1;
    errors = 0;
    repeat (CAPTURES) capture(expect_pulses, 0);
    report("capture nclk: pulses on nclk_occ, mclk_occ held");
    after_scan_fall();
    test_capture_nclk = 1'b0;

    // capture in mclk
    after_scan_fall();
    test_capture_mclk = 1'b1;
    errors = 0;
    repeat (CAPTURES) capture(0, expect_pulses);
    report("capture mclk: pulses on mclk_occ, nclk_occ held");
    after_scan_fall();
    test_capture_mclk = 1'b0;

    // no domain selected
    errors = 0;
    repeat (2) capture(0, 0);
    report("capture none: both outputs held");

    // back to functional mode through capture
    errors = 0;
    check_shift(3);
    after_scan_fall();
    scan_en = 1'b0;
    after_scan_fall();
    test_mode = 1'b0;
    repeat (2) @(negedge scan_clk);
    check_func(40);
    report("shift and back to func");

    // glitches seen anywhere since the monitors were armed
    errors = 0;
    check("nclk_occ glitches", u_nclk_monitor.glitches, 0, 0);
    check("mclk_occ glitches", u_mclk_monitor.glitches, 0, 0);
    report("no glitch or unknown on either output");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "occ_tb failed");
    $finish;
  end

  // watchdog
  initial begin
    #5000000;
    $fatal(1, "occ_tb watchdog expired");
  end

endmodule
