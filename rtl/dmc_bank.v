// ----------------------------------------------------------------------------
// dmc_bank.v : DDR5 bank state, timers and refresh
// ----------------------------------------------------------------------------

module dmc_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        init_ok,

  input  wire        mcfg_we,
  input  wire [7:0]  mcfg_index,
  input  wire [31:0] mcfg_data,

  input  wire        cmd_fire,
  input  wire [2:0]  cmd_kind,
  input  wire [4:0]  cmd_bank,
  input  wire [17:0] cmd_row,

  input  wire        look_col,
  input  wire        look_col_write,
  input  wire [2:0]  look_col_group,
  input  wire        look_act,
  input  wire [2:0]  look_act_group,

  input  wire [4:0]  ins_bank,
  input  wire [17:0] ins_row,
  output wire        ins_hit,

  output reg  [31:0] bank_open,
  output wire [31:0] read_soon,
  output wire [31:0] write_soon,
  output wire [31:0] act_soon,
  output wire [31:0] pre_soon,
  output wire [31:0] row_now,
  output wire        any_open,
  output wire        all_pre_now,
  output wire        ref_now,
  output wire        ref_due
);

  localparam BANKS  = 32;
  localparam GROUPS = 8;

  // refresh falls due this many cycles early to cover the pick pipeline
  localparam [11:0] REF_LEAD = 12'd8;

  localparam [2:0] CMD_ACT  = 3'd1;
  localparam [2:0] CMD_PRE  = 3'd2;
  localparam [2:0] CMD_PREA = 3'd3;
  localparam [2:0] CMD_REF  = 3'd4;
  localparam [2:0] CMD_RD   = 3'd5;
  localparam [2:0] CMD_WR   = 3'd6;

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

  always @(posedge clk) begin
    if (!rst_n) begin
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
  // at the pins. It is loaded with the parameter as the command reaches the
  // pins, so a command may follow when the counter reads 0 in its own pins
  // cycle: at most 1 in the issue stage, at most 2 after the next edge.
  wire fire_act  = cmd_fire & (cmd_kind == CMD_ACT);
  wire fire_pre  = cmd_fire & (cmd_kind == CMD_PRE);
  wire fire_prea = cmd_fire & (cmd_kind == CMD_PREA);
  wire fire_ref  = cmd_fire & (cmd_kind == CMD_REF);
  wire fire_rd   = cmd_fire & (cmd_kind == CMD_RD);
  wire fire_wr   = cmd_fire & (cmd_kind == CMD_WR);
  wire fire_col  = fire_rd | fire_wr;

  wire [2:0] cmd_group = cmd_bank[4:2];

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
  reg  [8:0]  rfc;
  reg  [11:0] refi;
  reg  [1:0]  faw_slot;
  wire [23:0] faw;

  wire [5:0] faw_oldest = faw[6*faw_slot +: 6];
  wire [1:0] faw_after  = faw_slot + 2'd1;
  wire [5:0] faw_second = faw[6*faw_after +: 6];

  always @(posedge clk) begin
    if (!rst_n) begin
      rrd_s    <= 6'd0;
      wtr_s    <= 6'd0;
      rtw      <= 6'd0;
      rfc      <= 9'd0;
      faw_slot <= 2'd0;
    end else begin
      rrd_s    <= fire_act ? t_rrd_s : rrd_s - (rrd_s != 6'd0);
      wtr_s    <= fire_wr ? t_wtr_s : wtr_s - (wtr_s != 6'd0);
      rtw      <= fire_rd ? t_rtw : rtw - (rtw != 6'd0);
      rfc      <= fire_ref ? t_rfc : rfc - (rfc != 9'd0);
      faw_slot <= faw_slot + fire_act;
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

  // refresh interval, counted only while the PHY is initialized; a shorter
  // tREFI written in mid-interval applies at once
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

  wire rrd_s_now  = rrd_s <= 6'd1;
  wire faw_now    = faw_oldest <= 6'd1;
  wire rfc_now    = rfc <= 9'd1;
  wire rrd_s_soon = look_act ? rrd_s_fast : rrd_s <= 6'd3;
  wire faw_soon   = look_act ? faw_second <= 6'd3 : faw_oldest <= 6'd3;
  wire rfc_soon   = rfc <= 9'd3;
  wire wtr_s_soon = look_col & look_col_write ? wtr_s_fast : wtr_s <= 6'd3;
  wire rtw_soon   = look_col & ~look_col_write ? rtw_fast : rtw <= 6'd3;

  // ==========================================================================
  // Bank group timers
  // ==========================================================================

  wire [GROUPS-1:0] rrd_l_now;
  wire [GROUPS-1:0] ccd_l_soon;
  wire [GROUPS-1:0] wtr_l_soon;
  wire [GROUPS-1:0] rrd_l_soon;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      reg  [5:0] ccd_l;
      reg  [5:0] wtr_l;
      reg  [5:0] rrd_l;
      wire       here      = cmd_group == g;
      wire       look_here = look_col & (look_col_group == g);

      always @(posedge clk) begin
        if (!rst_n) begin
          ccd_l <= 6'd0;
          wtr_l <= 6'd0;
          rrd_l <= 6'd0;
        end else begin
          ccd_l <= fire_col & here ? t_ccd_l : ccd_l - (ccd_l != 6'd0);
          wtr_l <= fire_wr & here ? t_wtr_l : wtr_l - (wtr_l != 6'd0);
          rrd_l <= fire_act & here ? t_rrd_l : rrd_l - (rrd_l != 6'd0);
        end
      end

      assign rrd_l_now[g]  = rrd_l <= 6'd1;
      assign ccd_l_soon[g] = look_here ? ccd_l_fast : ccd_l <= 6'd3;
      assign wtr_l_soon[g] = look_here & look_col_write ? wtr_l_fast : wtr_l <= 6'd3;
      assign rrd_l_soon[g] = look_act & (look_act_group == g) ? rrd_l_fast : rrd_l <= 6'd3;
    end
  endgenerate

  // ==========================================================================
  // Banks
  // ==========================================================================

  // row_wait counts tRP while the bank is closed and tRCD while it is open.
  // pre_wait counts the latest of tRAS, tRTP and tWR.
  wire [18*BANKS-1:0] open_rows;
  wire [BANKS-1:0]    open_next;
  wire [BANKS-1:0]    row_le1;
  wire [BANKS-1:0]    pre_le1;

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
      wire       here      = cmd_bank == b;
      wire [5:0] row_down  = row_wait - (row_wait != 6'd0);
      wire [5:0] pre_down  = pre_wait - (pre_wait != 6'd0);
      wire [5:0] col_floor = fire_wr ? t_wr : t_rtp;
      wire       row_soon  = row_wait <= 6'd3;
      wire       is_open   = bank_open[b];
      wire       row_clk;
      reg  [17:0] open_row;

      // the open row loads only on an activate
      dmc_icg u_icg (
        .clk         (clk),
        .enable      (fire_act & here),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always @(posedge row_clk) begin
        open_row <= cmd_row;
      end

      assign open_rows[18*b +: 18] = open_row;

      always @(posedge clk) begin
        if (!rst_n) begin
          row_wait <= 6'd0;
          pre_wait <= 6'd0;
        end else begin
          if (fire_act & here) begin
            row_wait <= t_rcd;
          end else if (fire_pre & here | fire_prea) begin
            row_wait <= t_rp;
          end else begin
            row_wait <= row_down;
          end

          if (fire_act & here) begin
            pre_wait <= t_ras;
          end else if (fire_col & here & (col_floor > pre_down)) begin
            pre_wait <= col_floor;
          end else begin
            pre_wait <= pre_down;
          end
        end
      end

      assign open_next[b]  = fire_act & here | is_open & ~(fire_pre & here | fire_prea);
      assign row_le1[b]    = row_wait <= 6'd1;
      assign pre_le1[b]    = pre_wait <= 6'd1;

      assign row_now[b]    = is_open ? pre_le1[b] : row_le1[b] & rrd_l_now[b/4] & rrd_s_now & faw_now & rfc_now;

      assign read_soon[b]  = is_open & row_soon & ccd_l_soon[b/4] & wtr_l_soon[b/4] & wtr_s_soon;
      assign write_soon[b] = is_open & row_soon & ccd_l_soon[b/4] & rtw_soon;
      assign act_soon[b]   = ~is_open & row_soon & rrd_l_soon[b/4] & rrd_s_soon & faw_soon & rfc_soon;
      assign pre_soon[b]   = is_open & (pre_wait <= 6'd3);
    end
  endgenerate

  assign any_open    = |bank_open;
  assign all_pre_now = &(~bank_open | pre_le1);
  assign ref_now     = ~any_open & (&row_le1) & rfc_now;
  assign ins_hit     = bank_open[ins_bank] & (open_rows[18*ins_bank +: 18] == ins_row);

endmodule
