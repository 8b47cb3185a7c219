// ----------------------------------------------------------------------------
// dmc_egress.v : response arbitration and read-data return
// ----------------------------------------------------------------------------

module dmc_egress (
  input              clk,
  input              rst_n,
  input              n_run,
  input              n_clear,
  output             egress_idle,
  input              adm_rsp_valid,
  input      [1:0]   adm_rsp_type,
  input      [1:0]   adm_rsp_class,
  input      [15:0]  adm_rsp_tag,
  input      [9:0]   adm_rsp_source,
  output             adm_rsp_ready,
  input      [34:0]  free_rdata,
  input              free_rempty,
  output             free_rpop,
  output reg         entry_free_valid,
  output reg         entry_free_write,
  output reg [5:0]   entry_free_index,
  output reg [1:0]   entry_free_class,
  input      [35:0]  rdesc_rdata,
  input              rdesc_rempty,
  output             rdesc_rpop,
  output     [5:0]   rline_wdata,
  output             rline_wpush,
  input              rline_wfull,
  output reg         rdb_re,
  output reg [6:0]   rdb_raddr,
  input      [255:0] rdb_rdata,
  output reg [31:0]  mesh_rsp_flit,
  output reg         mesh_rsp_valid,
  input              mesh_rsp_credit,
  output reg [255:0] mesh_rdat_flit,
  output reg         mesh_rdat_valid,
  input              mesh_rdat_credit
);

  localparam [1:0] RSP_READ  = 2'd0;
  localparam [1:0] RSP_WRITE = 2'd1;

  reg         rsp_credit_pin;
  reg         rdat_credit_pin;
  reg  [3:0]  rsp_credits;
  reg  [3:0]  rdat_credits;

  reg         read_first;
  reg         read_second;
  reg         read_last;
  reg  [35:0] read_desc;
  reg         line_pending;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The response slot of a read is taken two cycles after its start, so
  // admission responses and completions stand aside in that cycle.
  wire rsp_open = (rsp_credits != 4'd0) & !read_second;
  wire free_write = free_rdata[34];

  // Write completions wait here, so that the record that frees their queue
  // entry leaves the free FIFO as soon as it arrives.
  reg  [27:0] completion_data [0:15];
  reg  [4:0]  completion_wptr;
  reg  [4:0]  completion_rptr;
  wire        completion_empty = completion_wptr == completion_rptr;
  wire        completion_full  = (completion_wptr[3:0] == completion_rptr[3:0]) & (completion_wptr[4] != completion_rptr[4]);
  wire [27:0] completion_head  = completion_data[completion_rptr[3:0]];

  // A completion that waited behind an admission response takes the next
  // slot. A steady stream of retries would otherwise hold completions for
  // good.
  reg  completion_turn;
  wire completion_waiting = n_run & !completion_empty;
  wire completion_first = completion_turn & completion_waiting;

  // A read that lost the slot to an admission response or a completion
  // takes the next one, for the same reason.
  reg  read_turn;
  wire read_ready = n_run & !rdesc_rempty & !read_first & (rdat_credits >= 4'd2) & !line_pending & !rline_wfull;

  // Admission sees only the registered turns, so no path runs from the
  // crossing FIFOs' mclk-written heads into admission and the ingress
  // clock gates.
  wire send_admission = adm_rsp_valid & rsp_open & !completion_turn & !read_turn;
  wire send_completion = completion_waiting & (!adm_rsp_valid | completion_first) & rsp_open & !read_turn;
  wire slot_taken = send_admission | send_completion;

  wire rsp_spare = slot_taken ? (rsp_credits >= 4'd2) : (rsp_credits != 4'd0);
  wire read_start = read_ready & rsp_spare;

  assign adm_rsp_ready = rsp_open & !completion_turn & !read_turn;
  assign free_rpop = n_run & !free_rempty & (!free_write | !completion_full);
  assign egress_idle = !read_first & !read_second & !read_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      completion_turn <= 1'b0;
      read_turn <= 1'b0;
    end else begin
      completion_turn <= completion_waiting & (send_admission | completion_turn & !send_completion);
      read_turn <= read_ready & !read_start & (slot_taken | read_turn);
    end
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n || n_clear) begin
      completion_wptr <= 5'd0;
      completion_rptr <= 5'd0;
    end else begin
      completion_wptr <= completion_wptr + {4'd0, free_rpop & free_write};
      completion_rptr <= completion_rptr + {4'd0, send_completion};
    end
  end

  always @(posedge clk) begin
    if (free_rpop & free_write) begin
      completion_data[completion_wptr[3:0]] <= free_rdata[33:6];
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_pin <= 1'b0;
      rdat_credit_pin <= 1'b0;
      rsp_credits <= 4'd0;
      rdat_credits <= 4'd0;
    end else begin
      rsp_credit_pin <= mesh_rsp_credit;
      rdat_credit_pin <= mesh_rdat_credit;
      rsp_credits <= rsp_credits + {3'd0, rsp_credit_pin} - {3'd0, slot_taken} - {3'd0, read_start};
      rdat_credits <= rdat_credits + {3'd0, rdat_credit_pin} - {2'd0, read_start, 1'b0};
    end
  end

  // ==========================================================================
  // Read-data lines
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_last <= 1'b0;
      rdb_re <= 1'b0;
    end else begin
      read_first <= read_start;
      read_second <= read_first;
      read_last <= read_second;
      rdb_re <= read_start | read_first;
    end
  end

  always @(posedge clk) begin
    if (read_start) begin
      rdb_raddr <= {rdesc_rdata[5:0], 1'b0};
    end else if (read_first) begin
      rdb_raddr[0] <= 1'b1;
    end
  end

  // the descriptor leaves the FIFO once the next one may start
  assign rdesc_rpop = read_first;

  always @(posedge clk) begin
    if (read_first) begin
      read_desc <= rdesc_rdata;
    end
  end

  // A read starts only with the line FIFO not full and no line waiting, so
  // the line set pending here is always pushed in the next cycle.
  always @(posedge clk) begin
    if (!rst_n || n_clear) begin
      line_pending <= 1'b0;
    end else if (read_second) begin
      line_pending <= 1'b1;
    end else if (!rline_wfull) begin
      line_pending <= 1'b0;
    end
  end

  assign rline_wpush = line_pending & !rline_wfull;
  assign rline_wdata = read_desc[5:0];

  // ==========================================================================
  // Freed entries
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_free_valid <= 1'b0;
    end else begin
      entry_free_valid <= free_rpop;
    end
  end

  always @(posedge clk) begin
    entry_free_write <= free_rdata[34];
    entry_free_class <= free_rdata[33:32];
    entry_free_index <= free_rdata[5:0];
  end

  // ==========================================================================
  // Mesh outputs
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      mesh_rsp_valid <= 1'b0;
      mesh_rdat_valid <= 1'b0;
    end else begin
      mesh_rsp_valid <= read_second | slot_taken;
      mesh_rdat_valid <= read_second | read_last;
    end
  end

  always @(posedge clk) begin
    if (read_second) begin
      mesh_rsp_flit <= {read_desc[35:34], read_desc[31:22], read_desc[21:6], read_desc[33:32], RSP_READ};
    end else if (!send_completion) begin
      mesh_rsp_flit <= {2'd0, adm_rsp_source, adm_rsp_tag, adm_rsp_class, adm_rsp_type};
    end else begin
      mesh_rsp_flit <= {2'd0, completion_head[25:16], completion_head[15:0], completion_head[27:26], RSP_WRITE};
    end
  end

  always @(posedge clk) begin
    mesh_rdat_flit <= rdb_rdata;
  end

endmodule
