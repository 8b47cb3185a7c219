// ----------------------------------------------------------------------------
// dmc_wdp.v : write-data macro read and DFI write data
// ----------------------------------------------------------------------------

module dmc_wdp (
  input          clk,
  input          rst_n,
  input          cfg_rst_n,
  input          m_clear,
  input          mcfg_we,
  input  [7:0]   mcfg_index,
  input  [31:0]  mcfg_data,
  input          wr_issue,
  input  [5:0]   wr_issue_line,
  output         wdb_re,
  output [6:0]   wdb_raddr,
  input  [255:0] wdb_rdata,
  output [319:0] dfi_wrdata,
  output [3:0]   dfi_wrdata_en,
  output [5:0]   wline_wdata,
  output         wline_wpush,
  input          wline_wfull,
  output         wdp_idle
);

  localparam [7:0] WL_INDEX = 8'h14;
  localparam       DELAY    = 12;

  reg  [3:0]          write_latency;
  wire [3:0]          tap;

  reg  [DELAY:1]      issue_valid;
  reg  [6*DELAY-1:0]  issue_line;
  reg                 tap_valid;
  reg  [5:0]          tap_line;

  reg                 read_enable;
  reg  [6:0]          read_address;
  reg                 read_data_valid;

  wire [319:0]        encoded;
  reg  [319:0]        wrdata;
  reg  [3:0]          wrdata_en;

  reg  [63:0]         line_pending;
  reg  [5:0]          push_line;
  reg  [63:0]         push_select;

  integer             i;

  // ==========================================================================
  // Write latency
  // ==========================================================================

  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      write_latency <= 4'd3;
    end else if (mcfg_we && mcfg_index == WL_INDEX) begin
      write_latency <= mcfg_data[3:0];
    end
  end

  // Values below 3 wrap to taps above 12, which select nothing, so they act as 3.
  assign tap = write_latency - 4'd3;

  // ==========================================================================
  // Issue delay line
  // ==========================================================================

  // Tap n holds a write issued n cycles ago. The tap at wl-3 is due for its
  // half-0 address in the next cycle, so the macro samples it at t+wl-1.
  always @(posedge clk) begin
    if (!rst_n || m_clear) begin
      issue_valid <= {DELAY{1'b0}};
    end else begin
      issue_valid <= {issue_valid[DELAY-1:1], wr_issue};
    end
  end

  always @(posedge clk) begin
    issue_line <= {issue_line[6*DELAY-7:0], wr_issue_line};
  end

  always @(*) begin
    tap_valid = wr_issue;
    tap_line = wr_issue_line;
    for (i = 1; i <= DELAY; i = i + 1) begin
      if (tap == i[3:0]) begin
        tap_valid = issue_valid[i];
        tap_line = issue_line[6*(i-1) +: 6];
      end
    end
  end

  // ==========================================================================
  // Macro read
  // ==========================================================================

  // half 0 from the tap, half 1 in the next cycle
  always @(posedge clk) begin
    if (!rst_n || m_clear) begin
      read_enable <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_enable <= tap_valid | (read_enable & ~read_address[0]);
      read_data_valid <= read_enable;
    end
  end

  always @(posedge clk) begin
    if (tap_valid) begin
      read_address <= {tap_line, 1'b0};
    end else begin
      read_address <= {read_address[6:1], 1'b1};
    end
  end

  assign wdb_re = read_enable;
  assign wdb_raddr = read_address;

  // ==========================================================================
  // Encode and DFI register
  // ==========================================================================

  genvar beat;

  generate
    for (beat = 0; beat < 8; beat = beat + 1) begin : g_beat
      dmc_secded_enc u_enc (
        .data  (wdb_rdata[32*beat +: 32]),
        .check (encoded[40*beat + 32 +: 8])
      );

      assign encoded[40*beat +: 32] = wdb_rdata[32*beat +: 32];
    end
  endgenerate

  // The macro output holds between reads, so the data register loads in
  // every cycle and needs no enable.
  always @(posedge clk) begin
    wrdata <= encoded;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wrdata_en <= 4'b0000;
    end else begin
      wrdata_en <= {4{read_data_valid}};
    end
  end

  assign dfi_wrdata = wrdata;
  assign dfi_wrdata_en = wrdata_en;

  // ==========================================================================
  // Line release
  // ==========================================================================

  // One bit per line holds lines whose half 1 has been read until the FIFO
  // takes them, so a full FIFO never loses a line.
  always @(*) begin
    push_line = 6'd0;
    push_select = 64'd0;
    for (i = 63; i >= 0; i = i - 1) begin
      if (line_pending[i]) begin
        push_line = i[5:0];
        push_select = 64'd1 << i;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || m_clear) begin
      line_pending <= 64'd0;
    end else begin
      line_pending <= (line_pending & ~(wline_wfull ? 64'd0 : push_select))
                    | ((read_enable & read_address[0]) ? (64'd1 << read_address[6:1]) : 64'd0);
    end
  end

  assign wline_wdata = push_line;
  assign wline_wpush = |line_pending;

  // Lines still waiting for the FIFO do not hold off idle: after an nclk
  // reset the FIFO can read full until both sides clear, and m_clear drops them.
  assign wdp_idle = ~wr_issue & ~|issue_valid & ~read_enable & ~read_data_valid;

endmodule
