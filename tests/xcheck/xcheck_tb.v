// =============================================================================
// xcheck_tb.v : four-state check of dmc control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  reg nclk = 1'b0;
  reg mclk = 1'b0;
  reg nrst_n;
  reg mrst_n;
  reg dfi_init_complete = 1'b0;

  always #0.4545 nclk = ~nclk;

  initial begin
    #0.237;
    forever #0.5555 mclk = ~mclk;
  end

  // ---------------------------------------------------------------------------
  // Design, every input driven
  // ---------------------------------------------------------------------------

  wire         mesh_req_credit;
  wire         mesh_wdat_credit;
  wire [31:0]  mesh_rsp_flit;
  wire         mesh_rsp_valid;
  wire [255:0] mesh_rdat_flit;
  wire         mesh_rdat_valid;
  wire [7:0]   busy_level;
  wire [55:0]  dfi_address;
  wire [3:0]   dfi_cs_n;
  wire [3:0]   dfi_wrdata_en;
  wire [3:0]   dfi_rddata_en;
  wire [319:0] dfi_wrdata;
  wire [31:0]  scan_out;

  dmc dut (
    .nclk              (nclk),
    .nrst_n            (nrst_n),
    .mesh_req_flit     (80'd0),
    .mesh_req_valid    (1'b0),
    .mesh_req_credit   (mesh_req_credit),
    .mesh_wdat_flit    (256'd0),
    .mesh_wdat_valid   (1'b0),
    .mesh_wdat_credit  (mesh_wdat_credit),
    .mesh_rsp_flit     (mesh_rsp_flit),
    .mesh_rsp_valid    (mesh_rsp_valid),
    .mesh_rsp_credit   (1'b0),
    .mesh_rdat_flit    (mesh_rdat_flit),
    .mesh_rdat_valid   (mesh_rdat_valid),
    .mesh_rdat_credit  (1'b0),
    .busy_level        (busy_level),
    .mclk              (mclk),
    .mrst_n            (mrst_n),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_rddata        (320'd0),
    .dfi_rddata_valid  (4'd0),
    .dfi_init_complete (dfi_init_complete),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .test_capture_nclk (1'b0),
    .test_capture_mclk (1'b0),
    .scan_in           (32'd0),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  wire [11:0] mclk_controls = {dfi_cs_n, dfi_wrdata_en, dfi_rddata_en};

  reg     checking = 1'b0;
  integer misses   = 0;
  integer samples  = 0;

  always @(negedge nclk)
    if (checking) begin
      samples = samples + 1;
      if (^{mesh_req_credit, mesh_wdat_credit, mesh_rsp_valid, mesh_rdat_valid, busy_level} === 1'bx) begin
        misses = misses + 1;
        if (misses <= 5)
          $display("XCHECK MISS %.3f ns: credits %b%b valids %b%b busy_level %b", $realtime,
                   mesh_req_credit, mesh_wdat_credit, mesh_rsp_valid, mesh_rdat_valid, busy_level);
      end
    end

  always @(negedge mclk)
    if (checking) begin
      samples = samples + 1;
      if (^mclk_controls === 1'bx) begin
        misses = misses + 1;
        if (misses <= 5)
          $display("XCHECK MISS %.3f ns: dfi_cs_n %b dfi_wrdata_en %b dfi_rddata_en %b", $realtime,
                   dfi_cs_n, dfi_wrdata_en, dfi_rddata_en);
      end
    end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // +reset=both (default), or nclk or mclk to pulse only that reset and leave
  // the other high from time zero; +check_from_start checks before any reset.
  reg [8*8-1:0] reset_choice;

  initial begin
    if (!$value$plusargs("reset=%s", reset_choice))
      reset_choice = "both";
    nrst_n = (reset_choice == "mclk") ? 1'b1 : 1'b0;
    mrst_n = (reset_choice == "nclk") ? 1'b1 : 1'b0;
    if ($test$plusargs("check_from_start"))
      checking = 1'b1;

    // hold both resets, then check while they are still low
    repeat (20) @(negedge nclk);
    checking = 1'b1;
    repeat (10) @(negedge nclk);
    #0.13 mrst_n = 1'b1;
    #0.71 nrst_n = 1'b1;

    // run past the restart handshake and the PHY's initialization
    repeat (100) @(negedge mclk);
    dfi_init_complete = 1'b1;
    repeat (600) @(negedge mclk);

    if (misses == 0 && samples > 0) begin
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", samples);
      $finish;
    end
    $display("XCHECK FAIL: %0d of %0d samples unknown", misses, samples);
    $fatal(1);
  end

endmodule
