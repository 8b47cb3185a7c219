// ----------------------------------------------------------------------------
// dmc_ingress.v : mesh request and write-data input buffers
// ----------------------------------------------------------------------------

module dmc_ingress (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          n_run,
  input  [79:0]  mesh_req_flit,
  input          mesh_req_valid,
  output reg     mesh_req_credit,
  input  [255:0] mesh_wdat_flit,
  input          mesh_wdat_valid,
  output reg     mesh_wdat_credit,
  output         req_valid,
  output [79:0]  req_flit,
  input          req_pop,
  output         wdat_valid,
  output         wdat_pair_valid,
  output [255:0] wdat_flit,
  input          wdat_pop
);

  localparam       DEPTH      = 8;
  localparam       WAIT_DEPTH = DEPTH - 1;
  localparam       REQ_WIDTH  = 80;
  localparam       WDAT_WIDTH = 256;
  localparam [3:0] CREDITS    = 4'd8;

  reg  [REQ_WIDTH-1:0]                  req_pin_flit;
  reg                                   req_pin_valid;
  reg  [REQ_WIDTH-1:0]                  req_head_flit;
  reg                                   req_head_valid;
  reg  [WAIT_DEPTH-1:0]                 req_write_slot;
  reg  [WAIT_DEPTH-1:0]                 req_read_slot;
  reg  [2:0]                            req_wait_count;
  reg  [3:0]                            req_owed;
  wire [WAIT_DEPTH*REQ_WIDTH-1:0]       req_store;
  wire [WAIT_DEPTH*REQ_WIDTH-1:0]       req_wait_chain;
  wire [REQ_WIDTH-1:0]                  req_wait_oldest;
  wire                                  req_wait_any;
  wire                                  req_head_load;
  wire                                  req_head_clk;
  wire                                  req_wait_pop;
  wire                                  req_wait_push;
  wire [3:0]                            req_owed_kept;
  wire                                  req_credit_next;

  reg  [WDAT_WIDTH-1:0]                 wdat_pin_flit;
  reg                                   wdat_pin_valid;
  reg  [2:0]                            wdat_write_ptr;
  reg  [DEPTH-1:0]                      wdat_read_slot;
  reg  [3:0]                            wdat_count;
  reg  [3:0]                            wdat_owed;
  wire [DEPTH*WDAT_WIDTH-1:0]           wdat_store;
  wire [DEPTH*WDAT_WIDTH-1:0]           wdat_chain;
  wire [3:0]                            wdat_owed_kept;
  wire                                  wdat_credit_next;

  // ==========================================================================
  // Request channel
  // ==========================================================================

  // pin registers
  always @(posedge clk) begin
    req_pin_flit <= mesh_req_flit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_pin_valid <= 1'b0;
    end else begin
      req_pin_valid <= mesh_req_valid;
    end
  end

  // The request at the head sits in its own register so that admission
  // decodes it straight from flops. The other seven flits wait behind it.
  assign req_wait_any = (req_wait_count != 3'd0);
  assign req_head_load = (!req_head_valid | req_pop) & (req_wait_any | req_pin_valid);
  assign req_wait_pop = req_head_load & req_wait_any;
  assign req_wait_push = req_pin_valid & (req_wait_any | (req_head_valid & !req_pop));

  // the head loads on the late pop, so the pop drives one clock gate
  dmc_icg u_head_icg (
    .clk         (clk),
    .enable      (req_head_load),
    .test_enable (scan_en),
    .gclk        (req_head_clk)
  );

  always @(posedge req_head_clk) begin
    req_head_flit <= req_wait_any ? req_wait_oldest : req_pin_flit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_head_valid <= 1'b0;
    end else if (req_head_load) begin
      req_head_valid <= 1'b1;
    end else if (req_pop) begin
      req_head_valid <= 1'b0;
    end
  end

  assign req_valid = req_head_valid;
  assign req_flit = req_head_flit;

  // waiting slots, each behind its own clock gate
  genvar slot;
  generate
    for (slot = 0; slot < WAIT_DEPTH; slot = slot + 1) begin : g_req_slot
      wire                 slot_clk;
      reg  [REQ_WIDTH-1:0] slot_flit;

      dmc_icg u_icg (
        .clk         (clk),
        .enable      (req_wait_push & req_write_slot[slot]),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_flit <= req_pin_flit;
      end

      assign req_store[slot*REQ_WIDTH +: REQ_WIDTH] = slot_flit;
    end
  endgenerate

  // oldest waiting flit, AND-OR over a one-hot read slot
  generate
    for (slot = 0; slot < WAIT_DEPTH; slot = slot + 1) begin : g_req_head
      wire [REQ_WIDTH-1:0] masked;

      assign masked = req_store[slot*REQ_WIDTH +: REQ_WIDTH] & {REQ_WIDTH{req_read_slot[slot]}};

      if (slot == 0) begin : g_first
        assign req_wait_chain[REQ_WIDTH-1:0] = masked;
      end else begin : g_next
        assign req_wait_chain[slot*REQ_WIDTH +: REQ_WIDTH] = req_wait_chain[(slot-1)*REQ_WIDTH +: REQ_WIDTH] | masked;
      end
    end
  endgenerate

  assign req_wait_oldest = req_wait_chain[(WAIT_DEPTH-1)*REQ_WIDTH +: REQ_WIDTH];

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      req_write_slot <= {{(WAIT_DEPTH-1){1'b0}}, 1'b1};
      req_read_slot <= {{(WAIT_DEPTH-1){1'b0}}, 1'b1};
      req_wait_count <= 3'd0;
    end else begin
      if (req_wait_push) begin
        req_write_slot <= {req_write_slot[WAIT_DEPTH-2:0], req_write_slot[WAIT_DEPTH-1]};
      end
      if (req_wait_pop) begin
        req_read_slot <= {req_read_slot[WAIT_DEPTH-2:0], req_read_slot[WAIT_DEPTH-1]};
      end
      req_wait_count <= req_wait_count + {2'd0, req_wait_push} - {2'd0, req_wait_pop};
    end
  end

  // credit return
  assign req_credit_next = n_run & (req_owed != 4'd0);
  assign req_owed_kept = req_owed - {3'd0, req_credit_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      req_owed <= CREDITS;
      mesh_req_credit <= 1'b0;
    end else begin
      req_owed <= req_pop ? req_owed_kept + 4'd1 : req_owed_kept;
      mesh_req_credit <= req_credit_next;
    end
  end

  // ==========================================================================
  // Write-data channel
  // ==========================================================================

  // pin registers
  always @(posedge clk) begin
    wdat_pin_flit <= mesh_wdat_flit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wdat_pin_valid <= 1'b0;
    end else begin
      wdat_pin_valid <= mesh_wdat_valid;
    end
  end

  // buffer slots
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_wdat_slot
      wire                  slot_clk;
      reg  [WDAT_WIDTH-1:0] slot_flit;

      dmc_icg u_icg (
        .clk         (clk),
        .enable      (wdat_pin_valid & (wdat_write_ptr == slot)),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_flit <= wdat_pin_flit;
      end

      assign wdat_store[slot*WDAT_WIDTH +: WDAT_WIDTH] = slot_flit;
    end
  endgenerate

  // head select
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_wdat_head
      wire [WDAT_WIDTH-1:0] masked;

      assign masked = wdat_store[slot*WDAT_WIDTH +: WDAT_WIDTH] & {WDAT_WIDTH{wdat_read_slot[slot]}};

      if (slot == 0) begin : g_first
        assign wdat_chain[WDAT_WIDTH-1:0] = masked;
      end else begin : g_next
        assign wdat_chain[slot*WDAT_WIDTH +: WDAT_WIDTH] = wdat_chain[(slot-1)*WDAT_WIDTH +: WDAT_WIDTH] | masked;
      end
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      wdat_write_ptr <= 3'd0;
      wdat_read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      wdat_count <= 4'd0;
    end else begin
      wdat_write_ptr <= wdat_write_ptr + {2'd0, wdat_pin_valid};
      if (wdat_pop) begin
        wdat_read_slot <= {wdat_read_slot[DEPTH-2:0], wdat_read_slot[DEPTH-1]};
      end
      wdat_count <= wdat_count + {3'd0, wdat_pin_valid} - {3'd0, wdat_pop};
    end
  end

  // admission decides a write only with both of its flits buffered
  assign wdat_valid = (wdat_count != 4'd0);
  assign wdat_pair_valid = (wdat_count[3:1] != 3'd0);
  assign wdat_flit = wdat_chain[(DEPTH-1)*WDAT_WIDTH +: WDAT_WIDTH];

  // credit return
  assign wdat_credit_next = n_run & (wdat_owed != 4'd0);
  assign wdat_owed_kept = wdat_owed - {3'd0, wdat_credit_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      wdat_owed <= CREDITS;
      mesh_wdat_credit <= 1'b0;
    end else begin
      wdat_owed <= wdat_pop ? wdat_owed_kept + 4'd1 : wdat_owed_kept;
      mesh_wdat_credit <= wdat_credit_next;
    end
  end

endmodule
