// ----------------------------------------------------------------------------
// dmc_bank.v : DDR5 bank state, timers and refresh
// ----------------------------------------------------------------------------

module dmc_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_rst_n,
  input  wire        scan_en,
  input  wire        init_ok,

  input  wire        mcfg_we,
  input  wire [7:0]  mcfg_index,
  input  wire [31:0] mcfg_data,

  input  wire        row_fire,
  input  wire [2:0]  row_kind,
  input  wire [4:0]  row_bank,
  input  wire [17:0] row_row,

  input  wire        col_fire,
  input  wire        col_write,
  input  wire [4:0]  col_bank,

  input  wire        look_col,
  input  wire        look_act,

  input  wire [4:0]  ins_bank,
  input  wire [17:0] ins_row,
  output wire        ins_hit,

  output reg  [31:0] bank_open,
  output wire [31:0] read_soon,
  output wire [31:0] write_soon,
  output wire [31:0] act_soon,
  output wire [31:0] pre_soon,
  output reg  [31:0] row_now,
  output wire        any_open,
  output reg         all_pre_now,
  output reg         ref_now,
  output wire        ref_due,
  output wire        rfc_done,
  output wire        restart_done
);

  localparam BANKS  = 32;
  localparam GROUPS = 8;

  // refresh falls due this many cycles early to cover the pick pipeline
  localparam [11:0] REF_LEAD = 12'd8;

  localparam [2:0] CMD_ACT  = 3'd1;
  localparam [2:0] CMD_PRE  = 3'd2;
  localparam [2:0] CMD_PREA = 3'd3;
  localparam [2:0] CMD_REF  = 3'd4;

  genvar b;
  genvar g;

  // ==========================================================================
  // Timing registers
  // ==========================================================================

  reg [5:0]  t_rcd;
  reg [5:0]  t_rp;
  reg [5:0]  t_ras;
  reg [5:0]  t_rtp;
  reg [5:0]  t_rrd_s;
  reg [5:0]  t_rrd_l;
  reg [5:0]  t_faw;
  reg [5:0]  t_ccd_l;
  reg [5:0]  t_wtr_s;
  reg [5:0]  t_wtr_l;
  reg [5:0]  t_rtw;
  reg [5:0]  t_wr;
  reg [11:0] t_refi;
  reg [8:0]  t_rfc;

  // kept through mrst_n alone, as the DRAM keeps its settings
  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      t_rcd   <= 6'd15;
      t_rp    <= 6'd15;
      t_ras   <= 6'd29;
      t_rtp   <= 6'd7;
      t_rrd_s <= 6'd2;
      t_rrd_l <= 6'd5;
      t_faw   <= 6'd10;
      t_ccd_l <= 6'd5;
      t_wtr_s <= 6'd3;
      t_wtr_l <= 6'd9;
      t_rtw   <= 6'd6;
      t_wr    <= 6'd27;
      t_refi  <= 12'd3510;
      t_rfc   <= 9'd266;
    end else if (mcfg_we) begin
      case (mcfg_index)
        8'h10: begin
          t_rcd <= mcfg_data[5:0];
          t_rp  <= mcfg_data[13:8];
          t_ras <= mcfg_data[21:16];
          t_rtp <= mcfg_data[29:24];
        end
        8'h11: begin
          t_rrd_s <= mcfg_data[5:0];
          t_rrd_l <= mcfg_data[13:8];
          t_faw   <= mcfg_data[21:16];
          t_ccd_l <= mcfg_data[29:24];
        end
        8'h12: begin
          t_wtr_s <= mcfg_data[5:0];
          t_wtr_l <= mcfg_data[13:8];
          t_rtw   <= mcfg_data[21:16];
          t_wr    <= mcfg_data[29:24];
        end
        8'h13: begin
          t_refi <= mcfg_data[11:0];
          t_rfc  <= mcfg_data[24:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Command decode
  // ==========================================================================

  // A counter holds the cycles left before the next command it gates may be
  // at the pins, and is loaded with the parameter as its command reaches the
  // pins. A command may therefore issue when the counter reads at most 1, and
  // may be picked when its next value is at most 2.
  wire fire_act  = row_fire & (row_kind == CMD_ACT);
  wire fire_pre  = row_fire & (row_kind == CMD_PRE);
  wire fire_prea = row_fire & (row_kind == CMD_PREA);
  wire fire_ref  = row_fire & (row_kind == CMD_REF);
  wire fire_rd   = col_fire & ~col_write;
  wire fire_wr   = col_fire & col_write;

  wire [2:0] row_group      = row_bank[4:2];
  wire [2:0] col_group      = col_bank[4:2];
  wire [2:0] look_col_group = col_bank[4:2];

  wire rrd_s_fast = t_rrd_s <= 6'd2;
  wire rrd_l_fast = t_rrd_l <= 6'd2;
  wire ccd_l_fast = t_ccd_l <= 6'd2;
  wire wtr_s_fast = t_wtr_s <= 6'd2;
  wire wtr_l_fast = t_wtr_l <= 6'd2;
  wire rtw_fast   = t_rtw <= 6'd2;

  // ==========================================================================
  // Rank timers
  // ==========================================================================

  reg  [5:0]  rrd_s;
  reg  [5:0]  wtr_s;
  reg  [5:0]  rtw;
  reg  [8:0]  rfc_elapsed;
  reg  [11:0] refi;
  reg  [1:0]  faw_slot;
  wire [23:0] faw;

  wire [5:0] faw_oldest = faw[6*faw_slot +: 6];
  wire [1:0] faw_after  = faw_slot + 2'd1;
  wire [5:0] faw_second = faw[6*faw_after +: 6];

  // tRFC counts up from the REF and is compared with the register, so a
  // longer tRFC written inside the interval of the last REF also holds that
  // REF. A shorter one is applied only after rfc_done, so it cannot cut it.
  //
  // A reset starts the count at zero as if a REF had just issued. The DRAM
  // is not reset with mclk and can still be inside tRFC, tWR, tRTP or tRAS
  // of a command issued before mrst_n, so the precharge-all that follows a
  // reset waits until the count saturates. That is 511 cycles, the longest
  // interval any timing register can hold.
  always @(posedge clk) begin
    if (!rst_n) begin
      rrd_s       <= 6'd0;
      wtr_s       <= 6'd0;
      rtw         <= 6'd0;
      rfc_elapsed <= 9'd0;
      faw_slot    <= 2'd0;
    end else begin
      rrd_s       <= fire_act ? t_rrd_s : rrd_s - (rrd_s != 6'd0);
      wtr_s       <= fire_wr ? t_wtr_s : wtr_s - (wtr_s != 6'd0);
      rtw         <= fire_rd ? t_rtw : rtw - (rtw != 6'd0);
      rfc_elapsed <= fire_ref ? 9'd0 : rfc_elapsed + (rfc_elapsed != 9'h1FF);
      faw_slot    <= faw_slot + fire_act;
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_faw
      reg [5:0] count;
      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 6'd0;
        end else if (fire_act & (faw_slot == g)) begin
          count <= t_faw;
        end else begin
          count <= count - (count != 6'd0);
        end
      end
      assign faw[6*g +: 6] = count;
    end
  endgenerate

  // The refresh interval counts only while the PHY is initialized. A shorter
  // tREFI written in mid-interval applies at once.
  always @(posedge clk) begin
    if (!rst_n) begin
      refi <= 12'd3510;
    end else if (fire_ref | (refi > t_refi)) begin
      refi <= t_refi;
    end else if (init_ok & (refi != 12'd0)) begin
      refi <= refi - 12'd1;
    end
  end

  assign ref_due = refi <= REF_LEAD;
  assign restart_done = &rfc_elapsed;

  wire rrd_s_next = rrd_s <= 6'd2;
  wire faw_next   = faw_oldest <= 6'd2;
  wire rfc_next   = {1'b0, rfc_elapsed} + 10'd2 >= {1'b0, t_rfc};
  wire rrd_s_soon = look_act ? rrd_s_fast : rrd_s <= 6'd3;
  wire faw_soon   = look_act ? faw_second <= 6'd3 : faw_oldest <= 6'd3;
  wire rfc_soon   = {1'b0, rfc_elapsed} + 10'd3 >= {1'b0, t_rfc};
  wire wtr_s_soon = look_col & col_write ? wtr_s_fast : wtr_s <= 6'd3;
  wire rtw_soon   = look_col & ~col_write ? rtw_fast : rtw <= 6'd3;

  // ==========================================================================
  // Bank group timers
  // ==========================================================================

  wire [GROUPS-1:0] rrd_l_next;
  wire [GROUPS-1:0] ccd_l_soon;
  wire [GROUPS-1:0] wtr_l_soon;
  wire [GROUPS-1:0] rrd_l_soon;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      reg  [5:0] ccd_l;
      reg  [5:0] wtr_l;
      reg  [5:0] rrd_l;
      wire       col_here  = col_group == g;
      wire       row_here  = row_group == g;
      wire       look_here = look_col & (look_col_group == g);

      always @(posedge clk) begin
        if (!rst_n) begin
          ccd_l <= 6'd0;
          wtr_l <= 6'd0;
          rrd_l <= 6'd0;
        end else begin
          ccd_l <= col_fire & col_here ? t_ccd_l : ccd_l - (ccd_l != 6'd0);
          wtr_l <= fire_wr & col_here ? t_wtr_l : wtr_l - (wtr_l != 6'd0);
          rrd_l <= fire_act & row_here ? t_rrd_l : rrd_l - (rrd_l != 6'd0);
        end
      end

      assign rrd_l_next[g] = rrd_l <= 6'd2;
      assign ccd_l_soon[g] = look_here ? ccd_l_fast : ccd_l <= 6'd3;
      assign wtr_l_soon[g] = look_here & col_write ? wtr_l_fast : wtr_l <= 6'd3;
      assign rrd_l_soon[g] = look_act & row_here ? rrd_l_fast : rrd_l <= 6'd3;
    end
  endgenerate

  // ==========================================================================
  // Banks
  // ==========================================================================

  // row_wait counts tRP while the bank is closed and tRCD while it is open.
  // pre_wait counts the latest of tRAS, tRTP and tWR.
  wire [18*BANKS-1:0] open_rows;
  wire [BANKS-1:0]    open_next;
  wire [BANKS-1:0]    row_le2;
  wire [BANKS-1:0]    pre_next;
  wire [BANKS-1:0]    row_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_open <= {BANKS{1'b0}};
    end else begin
      bank_open <= open_next;
    end
  end

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      reg  [5:0] row_wait;
      reg  [5:0] pre_wait;
      wire       row_here  = row_bank == b;
      wire       col_here  = col_bank == b;
      wire [5:0] row_down  = row_wait - (row_wait != 6'd0);
      wire [5:0] pre_down  = pre_wait - (pre_wait != 6'd0);
      wire [5:0] col_floor = col_write ? t_wr : t_rtp;
      wire       col_later = col_floor > pre_down;
      wire       row_soon  = row_wait <= 6'd3;
      wire       is_open   = bank_open[b];
      wire       row_clk;
      reg  [17:0] open_row;

      // the open row loads only on an activate
      dmc_icg u_icg (
        .clk         (clk),
        .enable      (fire_act & row_here),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always @(posedge row_clk) begin
        open_row <= row_row;
      end

      assign open_rows[18*b +: 18] = open_row;

      always @(posedge clk) begin
        if (!rst_n) begin
          row_wait <= 6'd0;
          pre_wait <= 6'd0;
        end else begin
          if (fire_act & row_here) begin
            row_wait <= t_rcd;
          end else if (fire_pre & row_here | fire_prea) begin
            row_wait <= t_rp;
          end else begin
            row_wait <= row_down;
          end

          if (fire_act & row_here) begin
            pre_wait <= t_ras;
          end else if (col_fire & col_here & col_later) begin
            pre_wait <= col_floor;
          end else begin
            pre_wait <= pre_down;
          end
        end
      end

      assign open_next[b]  = fire_act & row_here | is_open & ~(fire_pre & row_here | fire_prea);
      assign row_le2[b]    = row_wait <= 6'd2;
      assign pre_next[b]   = ~(col_fire & col_here) & (pre_wait <= 6'd2);
      assign row_next[b]   = is_open ? pre_next[b] : row_le2[b] & rrd_l_next[b/4] & rrd_s_next & faw_next & rfc_next;

      assign read_soon[b]  = is_open & row_soon & ccd_l_soon[b/4] & wtr_l_soon[b/4] & wtr_s_soon;
      assign write_soon[b] = is_open & row_soon & ccd_l_soon[b/4] & rtw_soon;
      assign act_soon[b]   = ~is_open & row_soon & rrd_l_soon[b/4] & rrd_s_soon & faw_soon & rfc_soon;
      assign pre_soon[b]   = is_open & (pre_wait <= 6'd3);
    end
  endgenerate

  // Row commands are checked against flags registered in the row pick
  // cycle, in which only a column command can change them. A column command
  // clears its own bank's precharge flag whatever tRTP and tWR are set to,
  // so neither a PRE of that bank nor a PREA can issue in the next cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      row_now     <= {BANKS{1'b0}};
      all_pre_now <= 1'b0;
      ref_now     <= 1'b0;
    end else begin
      row_now     <= row_next;
      all_pre_now <= &(~bank_open | pre_next);
      ref_now     <= ~any_open & (&row_le2) & rfc_next;
    end
  end

  assign rfc_done    = rfc_next;
  assign any_open    = |bank_open;
  assign ins_hit     = bank_open[ins_bank] & (open_rows[18*ins_bank +: 18] == ins_row);

endmodule
