// ----------------------------------------------------------------------------
// dmc_rdp.v : DFI read data check and read-data macro write
// ----------------------------------------------------------------------------

module dmc_rdp (
  input          clk,
  input          rst_n,
  input          m_clear,
  input          rd_issue,
  input  [5:0]   rd_issue_line,
  input          rd_info_valid,
  input  [5:0]   rd_info_line,
  input  [15:0]  rd_info_tag,
  input  [9:0]   rd_info_source,
  input  [1:0]   rd_info_class,
  input  [319:0] dfi_rddata,
  input  [3:0]   dfi_rddata_valid,
  output         rdb_we,
  output [6:0]   rdb_waddr,
  output [255:0] rdb_wdata,
  output [35:0]  rdesc_wdata,
  output         rdesc_wpush,
  input          rdesc_wfull,
  output         rdp_idle
);

  localparam [1:0] CLEAN     = 2'd0;
  localparam [1:0] CORRECTED = 2'd1;
  localparam [1:0] FAILED    = 2'd2;

  // pin registers
  reg  [319:0] capture_data;
  reg  [3:0]   capture_valid;

  // check and correct
  wire [255:0] corrected;
  wire [7:0]   beat_single;
  wire [7:0]   beat_double;
  wire         data_cycle;
  wire [1:0]   cycle_status;

  // issue-order queue
  reg  [5:0]   order_line [0:63];
  reg  [6:0]   issue_ptr;
  reg  [6:0]   data_ptr;
  reg  [6:0]   written_ptr;
  reg  [6:0]   info_ptr;
  reg  [6:0]   push_ptr;
  wire [5:0]   data_line;
  wire [5:0]   push_line;
  wire         data_expected;
  wire         take;
  reg          half;
  reg  [1:0]   half0_status;

  // macro write stage
  reg  [255:0] write_data;
  reg  [6:0]   write_address;
  reg          write_enable;

  // per-line descriptor store
  reg  [27:0]  line_info [0:63];
  reg  [1:0]   line_status [0:63];

  // descriptor output
  wire         push_ready;
  wire         descriptor_taken;
  reg          descriptor_valid;
  reg  [35:0]  descriptor;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always @(posedge clk) begin
    capture_data <= dfi_rddata;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'b0000;
    end else begin
      capture_valid <= dfi_rddata_valid;
    end
  end

  // ==========================================================================
  // Check and correct
  // ==========================================================================

  genvar beat;

  generate
    for (beat = 0; beat < 8; beat = beat + 1) begin : g_beat
      dmc_secded_dec u_dec (
        .data         (capture_data[40*beat +: 32]),
        .check        (capture_data[40*beat + 32 +: 8]),
        .corrected    (corrected[32*beat +: 32]),
        .single_error (beat_single[beat]),
        .double_error (beat_double[beat])
      );
    end
  endgenerate

  // any valid bit makes a data cycle, unequal bits make it uncorrectable
  assign data_cycle = |capture_valid;

  assign cycle_status = ((capture_valid != 4'b1111) || (|beat_double)) ? FAILED :
                        (|beat_single) ? CORRECTED :
                        CLEAN;

  // ==========================================================================
  // Issue-order queue
  // ==========================================================================

  // Pointers count reads in issue order. A read passes data_ptr when its
  // half 1 is checked, written_ptr when half 1 is in the macro, and push_ptr
  // when its descriptor leaves. Its info arrives in the same order (info_ptr).
  always @(posedge clk) begin
    if (rd_issue) begin
      order_line[issue_ptr[5:0]] <= rd_issue_line;
    end
  end

  assign data_line = order_line[data_ptr[5:0]];
  assign push_line = order_line[push_ptr[5:0]];

  // data with no read outstanding is dropped
  assign data_expected = (data_ptr != issue_ptr);
  assign take = data_cycle & data_expected;

  always @(posedge clk) begin
    if (!rst_n || m_clear) begin
      issue_ptr <= 7'd0;
      data_ptr <= 7'd0;
      written_ptr <= 7'd0;
      info_ptr <= 7'd0;
      half <= 1'b0;
    end else begin
      if (rd_issue) begin
        issue_ptr <= issue_ptr + 7'd1;
      end
      if (take) begin
        half <= ~half;
      end
      if (take && half) begin
        data_ptr <= data_ptr + 7'd1;
      end
      if (write_enable && write_address[0]) begin
        written_ptr <= written_ptr + 7'd1;
      end
      if (rd_info_valid) begin
        info_ptr <= info_ptr + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Macro write stage
  // ==========================================================================

  always @(posedge clk) begin
    write_data <= corrected;
    write_address <= {data_line, half};
  end

  always @(posedge clk) begin
    if (!rst_n || m_clear) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take;
    end
  end

  assign rdb_we = write_enable;
  assign rdb_waddr = write_address;
  assign rdb_wdata = write_data;

  // ==========================================================================
  // Descriptor store
  // ==========================================================================

  always @(posedge clk) begin
    if (rd_info_valid) begin
      line_info[rd_info_line] <= {rd_info_class, rd_info_source, rd_info_tag};
    end
  end

  // worst status over both halves, written once per read
  always @(posedge clk) begin
    if (take && !half) begin
      half0_status <= cycle_status;
    end
  end

  always @(posedge clk) begin
    if (take && half) begin
      line_status[data_line] <= (cycle_status > half0_status) ? cycle_status : half0_status;
    end
  end

  // ==========================================================================
  // Descriptor output
  // ==========================================================================

  // The descriptor register loads the oldest read that is in the macro and
  // has its info, and holds it until the FIFO has room.
  assign push_ready = (push_ptr != written_ptr) && (push_ptr != info_ptr);
  assign descriptor_taken = descriptor_valid & ~rdesc_wfull;

  always @(posedge clk) begin
    if (!rst_n || m_clear) begin
      push_ptr <= 7'd0;
      descriptor_valid <= 1'b0;
    end else if (push_ready && (!descriptor_valid || descriptor_taken)) begin
      push_ptr <= push_ptr + 7'd1;
      descriptor_valid <= 1'b1;
    end else if (descriptor_taken) begin
      descriptor_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (push_ready && (!descriptor_valid || descriptor_taken)) begin
      descriptor <= {line_status[push_line], line_info[push_line], push_line};
    end
  end

  assign rdesc_wdata = descriptor;
  assign rdesc_wpush = descriptor_valid;

  assign rdp_idle = ~rd_issue & (written_ptr == issue_ptr);

endmodule
