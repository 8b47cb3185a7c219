// ----------------------------------------------------------------------------
// dmc_sched.v : mclk scheduler, DFI command and restart control
// ----------------------------------------------------------------------------

module dmc_sched (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_rst_n,
  input  wire        scan_en,

  input  wire        n_req_sync,
  input  wire        nrst_seen_n,
  output reg         m_ack,
  output reg         m_clear,
  output reg         m_run,

  input  wire [47:0] ins_rdata,
  input  wire        ins_rempty,
  output wire        ins_rpop,

  output reg         mcfg_we,
  output reg  [7:0]  mcfg_index,
  output reg  [31:0] mcfg_data,

  input  wire [5:0]  rline_rdata,
  input  wire        rline_rempty,
  output wire        rline_rpop,

  output wire [34:0] free_wdata,
  output wire        free_wpush,
  input  wire        free_wfull,

  output reg         rqp_re,
  output reg  [5:0]  rqp_raddr,
  input  wire [63:0] rqp_rdata,
  output reg         wqp_re,
  output reg  [5:0]  wqp_raddr,
  input  wire [63:0] wqp_rdata,

  output reg         wr_issue,
  output reg  [5:0]  wr_issue_line,
  input  wire        wdp_idle,

  output reg         rd_issue,
  output reg  [5:0]  rd_issue_line,
  output reg         rd_info_valid,
  output reg  [5:0]  rd_info_line,
  output reg  [15:0] rd_info_tag,
  output reg  [9:0]  rd_info_source,
  output reg  [1:0]  rd_info_class,
  input  wire        rdp_idle,

  input  wire        dfi_init_complete,
  output reg  [55:0] dfi_address,
  output reg  [3:0]  dfi_cs_n,
  output reg  [3:0]  dfi_rddata_en
);

  localparam LINES = 64;

  localparam [2:0] CMD_ACT  = 3'd1;
  localparam [2:0] CMD_PRE  = 3'd2;
  localparam [2:0] CMD_PREA = 3'd3;
  localparam [2:0] CMD_REF  = 3'd4;
  localparam [2:0] CMD_RD   = 3'd5;
  localparam [2:0] CMD_WR   = 3'd6;

  localparam [1:0] M_RUN   = 2'd0;
  localparam [1:0] M_DRAIN = 2'd1;
  localparam [1:0] M_HALT  = 2'd2;
  localparam [1:0] M_ACK   = 2'd3;

  genvar c;

  // ==========================================================================
  // Pin register and pick phase
  // ==========================================================================

  // pick_row is high in the cycle of the row pick, the column issue and the
  // insertion, and low in the cycle of the column pick and the row issue.
  // row_turn is its complement in a flop of its own, because it gates the
  // row command and must not wait for pick_row's large fanout.
  reg init_ok;
  reg pick_row;
  reg row_turn;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_ok  <= 1'b0;
      pick_row <= 1'b0;
      row_turn <= 1'b1;
    end else begin
      init_ok  <= dfi_init_complete;
      pick_row <= ~pick_row;
      row_turn <= pick_row;
    end
  end

  // ==========================================================================
  // Restart handshake
  // ==========================================================================

  reg  [1:0] m_state;
  reg  [1:0] m_state_next;
  reg  [2:0] quiet_count;
  wire       quiet = quiet_count[2];
  wire       col_fire;

  // HALT also waits for the nclk reset to end, so that ACK is not entered
  // and left again while the nclk side is held in reset.
  always @* begin
    m_state_next = m_state;
    case (m_state)
      M_RUN: begin
        if (n_req_sync | ~nrst_seen_n) begin
          m_state_next = M_DRAIN;
        end
      end
      M_DRAIN: begin
        if (wdp_idle & rdp_idle & quiet) begin
          m_state_next = M_HALT;
        end
      end
      M_HALT: begin
        if (n_req_sync & nrst_seen_n) begin
          m_state_next = M_ACK;
        end
      end
      default: begin
        if (~nrst_seen_n) begin
          m_state_next = M_HALT;
        end else if (~n_req_sync) begin
          m_state_next = M_RUN;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      m_state     <= M_HALT;
      m_ack       <= 1'b0;
      m_clear     <= 1'b1;
      m_run       <= 1'b0;
      quiet_count <= 3'd0;
    end else begin
      m_state     <= m_state_next;
      m_ack       <= m_state_next == M_ACK;
      m_clear     <= (m_state_next == M_HALT) | (m_state_next == M_ACK);
      m_run       <= m_state_next == M_RUN;
      if (col_fire) begin
        quiet_count <= 3'd0;
      end else if (!quiet) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  reg [27:0] line_cap;
  reg [6:0]  wm_high;
  reg [6:0]  wm_low;
  reg [11:0] age_limit;
  reg [3:0]  read_latency;
  reg [3:0]  write_latency;

  // The DRAM keeps its mode registers through a reset of mclk alone, so
  // these registers take their reset values only when both domains reset.
  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      line_cap      <= {4{7'd16}};
      wm_high       <= 7'd40;
      wm_low        <= 7'd16;
      age_limit     <= 12'd1024;
      read_latency  <= 4'd2;
      write_latency <= 4'd3;
    end else if (mcfg_we) begin
      case (mcfg_index)
        8'h00: line_cap[6:0]   <= mcfg_data[14:8];
        8'h01: line_cap[13:7]  <= mcfg_data[14:8];
        8'h02: line_cap[20:14] <= mcfg_data[14:8];
        8'h03: line_cap[27:21] <= mcfg_data[14:8];
        8'h05: begin
          wm_high   <= mcfg_data[6:0];
          wm_low    <= mcfg_data[14:8];
          age_limit <= mcfg_data[27:16];
        end
        8'h14: begin
          write_latency <= mcfg_data[3:0];
          read_latency  <= mcfg_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Insert stage
  // ==========================================================================

  // A timing record (index 0x10 to 0x17) waits in the stage until the
  // requests inserted before it have finished at the DFI, and holds every
  // later record behind it. The other records apply as they arrive.
  reg  [47:0] stage;
  reg         stage_valid;
  reg         timing_hold;
  wire        timing_ok;
  wire        stage_config = stage[47];
  wire        stage_timing = stage[39:35] == 5'b00010;
  wire        insert_fire  = stage_valid & ~stage_config & pick_row & m_run & ~timing_hold;
  wire        config_fire  = stage_valid & stage_config & m_run & (~stage_timing | timing_ok);
  wire        ins_write    = stage[46];

  assign ins_rpop = ~ins_rempty & m_run & (~stage_valid | insert_fire | config_fire);

  always @(posedge clk) begin
    if (!rst_n | m_clear) begin
      stage_valid <= 1'b0;
    end else if (ins_rpop) begin
      stage_valid <= 1'b1;
    end else if (insert_fire | config_fire) begin
      stage_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (ins_rpop) begin
      stage <= ins_rdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mcfg_we <= 1'b0;
    end else begin
      mcfg_we <= config_fire;
    end
  end

  always @(posedge clk) begin
    if (config_fire) begin
      mcfg_index <= stage[39:32];
      mcfg_data  <= stage[31:0];
    end
  end

  // ==========================================================================
  // Queues and banks
  // ==========================================================================

  wire        rq_link_any;
  wire        rq_link_granted;
  wire        rq_pick_valid;
  wire        rq_pick_aged;
  wire [29:0] rq_pick_addr;
  wire        rq_grant_col;
  wire        rq_grant_row;
  wire [5:0]  rq_grant_index;
  wire [1:0]  rq_grant_class;
  wire        rq_grant_tail;
  wire        rq_grant_succ_write;
  wire [5:0]  rq_grant_succ_index;
  wire        rq_pending;
  wire        rq_empty;
  wire        rq_head;
  wire        rq_aged;
  wire [4:0]  rq_aged_bank;
  wire        rq_aged_hit;
  wire [31:0] rq_hold;

  wire        wq_link_any;
  wire        wq_link_granted;
  wire        wq_pick_valid;
  wire        wq_pick_aged;
  wire [29:0] wq_pick_addr;
  wire        wq_grant_col;
  wire        wq_grant_row;
  wire [5:0]  wq_grant_index;
  wire [1:0]  wq_grant_class;
  wire [5:0]  wq_grant_wline;
  wire        wq_grant_tail;
  wire        wq_grant_succ_write;
  wire [5:0]  wq_grant_succ_index;
  wire        wq_pending;
  wire        wq_empty;
  wire        wq_head;
  wire        wq_aged;
  wire [4:0]  wq_aged_bank;
  wire        wq_aged_hit;
  wire [31:0] wq_hold;

  wire [31:0] bank_open;
  wire [31:0] read_soon;
  wire [31:0] write_soon;
  wire [31:0] act_soon;
  wire [31:0] pre_soon;
  wire [31:0] row_now;
  wire        any_open;
  wire        all_pre_now;
  wire        ref_now;
  wire        ref_due;
  wire        rfc_done;
  wire        restart_done;
  wire        ins_hit;

  reg         mode_write;
  reg         mode_next;
  reg         aged_turn_write;
  wire        rq_served;
  wire        wq_served;
  reg         prea_needed;
  reg  [3:0]  skid_count;
  reg  [6:0]  write_count;

  // --------------------------------------------------------------------------
  // Row issue (pick_row low)
  // --------------------------------------------------------------------------

  // The compare operand of the queues is a register: the row grant to issue
  // in the row issue cycle and the staged insertion in the column issue
  // cycle. Of two row grants, the one of the queue in mode goes first, unless
  // the other queue's grant is its served aged entry.
  reg  [29:0] cmp_addr;
  reg  [11:0] col_select;
  wire        rq_pick_served = rq_pick_aged & rq_served;
  wire        wq_pick_served = wq_pick_aged & wq_served;
  wire        row_pick_write = wq_pick_valid & (~rq_pick_valid | ~rq_pick_served & (wq_pick_served | mode_write));

  always @(posedge clk) begin
    if (pick_row) begin
      cmp_addr <= row_pick_write ? wq_pick_addr : rq_pick_addr;
    end else begin
      cmp_addr   <= ins_rpop ? ins_rdata[29:0] : stage[29:0];
      col_select <= wq_pick_valid ? wq_pick_addr[11:0] : rq_pick_addr[11:0];
    end
  end

  wire        row_grant     = rq_grant_row | wq_grant_row;
  wire [4:0]  row_bank      = cmp_addr[11:7];
  wire        row_bank_open = bank_open[row_bank];

  reg         row_fire;
  reg  [2:0]  row_kind;

  always @* begin
    row_fire = 1'b0;
    row_kind = CMD_PREA;
    if (row_turn & init_ok) begin
      if (prea_needed) begin
        row_fire = restart_done;
      end else if (ref_due) begin
        if (any_open) begin
          row_fire = all_pre_now;
        end else begin
          row_fire = ref_now;
          row_kind = CMD_REF;
        end
      end else if (row_grant & m_run) begin
        row_fire = row_now[row_bank];
        row_kind = row_bank_open ? CMD_PRE : CMD_ACT;
      end
    end
  end

  wire row_event = row_fire & (row_kind != CMD_REF);
  wire row_act   = row_kind == CMD_ACT;
  wire row_all   = row_kind == CMD_PREA;

  always @(posedge clk) begin
    if (!rst_n) begin
      prea_needed <= 1'b1;
    end else if (row_fire & row_all) begin
      prea_needed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Column issue (pick_row high)
  // --------------------------------------------------------------------------

  reg         s1_valid;
  reg         s2_valid;
  reg  [5:0]  line_next;
  reg         line_next_valid;

  wire        col_write      = wq_grant_col;
  wire        col_grant      = rq_grant_col | wq_grant_col;
  wire [4:0]  col_bank       = col_select[11:7];
  wire [5:0]  col_index      = col_write ? wq_grant_index : rq_grant_index;
  wire [1:0]  col_class      = col_write ? wq_grant_class : rq_grant_class;
  wire        col_tail       = col_write ? wq_grant_tail : rq_grant_tail;
  wire        col_succ_write = col_write ? wq_grant_succ_write : rq_grant_succ_write;
  wire [5:0]  col_succ_index = col_write ? wq_grant_succ_index : rq_grant_succ_index;

  // The ready bits already cover every column timer. Only the row command
  // issued after the pick is new, so a grant is dropped when that command
  // closed or changed its bank.
  reg         touched;
  reg         touched_all;
  reg  [4:0]  touched_bank;
  wire        col_timer_ok = ~(touched & (touched_all | (touched_bank == col_bank)));

  always @(posedge clk) begin
    if (!rst_n) begin
      touched <= 1'b0;
    end else begin
      touched <= row_event;
    end
  end

  always @(posedge clk) begin
    touched_all  <= row_all;
    touched_bank <= row_bank;
  end

  // A column command issues only with room for its free record.
  wire record_room = skid_count + {3'd0, s1_valid} + {3'd0, s2_valid} < 4'd8;

  assign col_fire = col_grant & col_timer_ok & record_room & m_run & init_ok & (col_write | line_next_valid);

  wire read_fire  = col_fire & ~col_write;
  wire write_fire = col_fire & col_write;

  // --------------------------------------------------------------------------
  // Insertion (pick_row high)
  // --------------------------------------------------------------------------

  // A tail whose column command issues in this cycle does not block. The
  // terms are registered, and the queues apply the result in the next cycle.
  reg         link_found;
  reg         link_issued;
  wire        ins_blocked = link_found & ~link_issued;

  always @(posedge clk) begin
    link_found  <= rq_link_any | wq_link_any;
    link_issued <= rq_link_granted & read_fire | wq_link_granted & write_fire;
  end

  // --------------------------------------------------------------------------
  // Ready inputs
  // --------------------------------------------------------------------------

  wire        pick_enable    = m_run & init_ok & ~prea_needed & ~ref_due;
  wire        col_enable     = pick_enable & (skid_count <= 4'd4);
  wire        rq_ready_en    = pick_row ? col_enable & ~mode_write : pick_enable;
  wire        wq_ready_en    = pick_row ? col_enable & mode_write : pick_enable;

  wire [31:0] rq_aged_onehot = {31'd0, rq_served} << rq_aged_bank;
  wire [31:0] wq_aged_onehot = {31'd0, wq_served} << wq_aged_bank;
  wire [31:0] col_block      = rq_aged_onehot | wq_aged_onehot;
  wire [31:0] force_close    = rq_aged_onehot & {32{~rq_aged_hit}} | wq_aged_onehot & {32{~wq_aged_hit}};
  wire [31:0] row_exclude    = {31'd0, row_grant} << row_bank;
  wire [31:0] hold_mode      = mode_write ? wq_hold : rq_hold;
  wire [31:0] row_ok         = ~row_exclude & (act_soon | pre_soon & (~hold_mode | force_close));
  wire [31:0] rq_bank_ok     = pick_row ? read_soon & ~col_block : row_ok;
  wire [31:0] wq_bank_ok     = pick_row ? write_soon & ~col_block : row_ok;
  wire        rq_aged_col_ok = read_soon[rq_aged_bank];
  wire        wq_aged_col_ok = write_soon[wq_aged_bank];

  // Reads need a free read-data line after the read already picked, and
  // room under their class's line cap. A cap of 0 acts as 1, because a read
  // that could never issue would hold its bank and the timing records.
  reg  [6:0]  line_count;
  reg  [27:0] line_inflight;
  wire        presumed_read = rq_grant_col;
  wire [6:0]  lines_after   = line_count - presumed_read;
  wire [3:0]  class_ok;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_class_ok
      wire [6:0] after = line_inflight[7*c +: 7] + {6'd0, presumed_read & (rq_grant_class == c)};
      assign class_ok[c] = (lines_after != 7'd0) & ((after < line_cap[7*c +: 7]) | (after == 7'd0));
    end
  endgenerate

  dmc_queue #(
    .IS_WRITE (0)
  ) u_rq (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (m_clear),
    .scan_en          (scan_en),
    .load_row         (~pick_row),
    .ready_en         (rq_ready_en),
    .search_free      (pick_row ? ~rq_ready_en : ~pick_enable),
    .bank_ok          (rq_bank_ok),
    .class_ok         (class_ok),
    .aged_col_ok      (rq_aged_col_ok),
    .age_limit        (age_limit),
    .cmp_addr         (cmp_addr),
    .ins_fire         (insert_fire),
    .ins_write        (ins_write),
    .ins_index        (stage[45:40]),
    .ins_class        (stage[39:38]),
    .ins_wline        (stage[37:32]),
    .ins_hit          (ins_hit),
    .ins_blocked      (ins_blocked),
    .link_any         (rq_link_any),
    .link_granted     (rq_link_granted),
    .row_fire         (row_event),
    .row_act          (row_act),
    .row_all          (row_all),
    .col_fire         (read_fire),
    .col_fire_any     (col_fire),
    .col_fire_bank    (col_bank),
    .succ_release     (col_fire & ~col_tail & ~col_succ_write),
    .succ_index       (col_succ_index),
    .pick_valid       (rq_pick_valid),
    .pick_aged        (rq_pick_aged),
    .pick_addr        (rq_pick_addr),
    .grant_col        (rq_grant_col),
    .grant_row        (rq_grant_row),
    .grant_index      (rq_grant_index),
    .grant_class      (rq_grant_class),
    .grant_wline      (),
    .grant_tail       (rq_grant_tail),
    .grant_succ_write (rq_grant_succ_write),
    .grant_succ_index (rq_grant_succ_index),
    .pending          (rq_pending),
    .empty            (rq_empty),
    .head             (rq_head),
    .aged             (rq_aged),
    .aged_bank        (rq_aged_bank),
    .aged_hit         (rq_aged_hit),
    .hold             (rq_hold)
  );

  dmc_queue #(
    .IS_WRITE (1)
  ) u_wq (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (m_clear),
    .scan_en          (scan_en),
    .load_row         (~pick_row),
    .ready_en         (wq_ready_en),
    .search_free      (pick_row ? ~wq_ready_en : ~pick_enable),
    .bank_ok          (wq_bank_ok),
    .class_ok         (4'b1111),
    .aged_col_ok      (wq_aged_col_ok),
    .age_limit        (age_limit),
    .cmp_addr         (cmp_addr),
    .ins_fire         (insert_fire),
    .ins_write        (ins_write),
    .ins_index        (stage[45:40]),
    .ins_class        (stage[39:38]),
    .ins_wline        (stage[37:32]),
    .ins_hit          (ins_hit),
    .ins_blocked      (ins_blocked),
    .link_any         (wq_link_any),
    .link_granted     (wq_link_granted),
    .row_fire         (row_event),
    .row_act          (row_act),
    .row_all          (row_all),
    .col_fire         (write_fire),
    .col_fire_any     (col_fire),
    .col_fire_bank    (col_bank),
    .succ_release     (col_fire & ~col_tail & col_succ_write),
    .succ_index       (col_succ_index),
    .pick_valid       (wq_pick_valid),
    .pick_aged        (wq_pick_aged),
    .pick_addr        (wq_pick_addr),
    .grant_col        (wq_grant_col),
    .grant_row        (wq_grant_row),
    .grant_index      (wq_grant_index),
    .grant_class      (wq_grant_class),
    .grant_wline      (wq_grant_wline),
    .grant_tail       (wq_grant_tail),
    .grant_succ_write (wq_grant_succ_write),
    .grant_succ_index (wq_grant_succ_index),
    .pending          (wq_pending),
    .empty            (wq_empty),
    .head             (wq_head),
    .aged             (wq_aged),
    .aged_bank        (wq_aged_bank),
    .aged_hit         (wq_aged_hit),
    .hold             (wq_hold)
  );

  // Any row grant is presumed to be an activate for the look-ahead, which
  // keeps the bank's open state out of the ready path.

  dmc_bank u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .init_ok        (init_ok),
    .mcfg_we        (mcfg_we),
    .mcfg_index     (mcfg_index),
    .mcfg_data      (mcfg_data),
    .row_fire       (row_fire),
    .row_kind       (row_kind),
    .row_bank       (row_bank),
    .row_row        (cmp_addr[29:12]),
    .col_fire       (col_fire),
    .col_write      (col_write),
    .col_bank       (col_bank),
    .look_col       (col_grant),
    .look_act       (row_grant),
    .ins_bank       (stage[11:7]),
    .ins_row        (stage[29:12]),
    .ins_hit        (ins_hit),
    .bank_open      (bank_open),
    .read_soon      (read_soon),
    .write_soon     (write_soon),
    .act_soon       (act_soon),
    .pre_soon       (pre_soon),
    .row_now        (row_now),
    .any_open       (any_open),
    .all_pre_now    (all_pre_now),
    .ref_now        (ref_now),
    .ref_due        (ref_due),
    .rfc_done       (rfc_done),
    .restart_done   (restart_done)
  );

  // ==========================================================================
  // Timing record wait
  // ==========================================================================

  // A timing record applies once both queues are empty, every read has
  // returned and 18 cycles have passed since the last command other than
  // REF or insertion, which covers the data beats and rddata_en at a
  // latency of 15. A tRFC write also waits for rfc_done, because tRFC is
  // compared with the register. The other timers are loaded at their command
  // with the value then, so a lower value cannot shorten an earlier
  // command's interval. A higher value must also hold against those
  // commands, so insertion stays off until no command other than REF has
  // issued for 63 cycles, the longest 6-bit interval.
  reg  [5:0] settle_count;
  reg        drained;
  wire       settled   = &settle_count;
  wire       data_done = settle_count >= 6'd18;
  wire       stage_rfc = &stage[33:32];

  always @(posedge clk) begin
    if (!rst_n | col_fire | row_event | insert_fire) begin
      settle_count <= 6'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      drained     <= 1'b0;
      timing_hold <= 1'b0;
    end else begin
      drained     <= rq_empty & wq_empty & rdp_idle;
      timing_hold <= config_fire & stage_timing | timing_hold & ~settled;
    end
  end

  assign timing_ok = drained & data_done & (rfc_done | ~stage_rfc);

  // ==========================================================================
  // Aged entry served
  // ==========================================================================

  // One aged entry is served at a time. The queue whose entry aged first
  // keeps the turn until that entry's column command issues, and the read
  // goes first when both age in the same cycle. Otherwise reads that age
  // one after another under a short age limit can hold an aged write off
  // for good.
  assign rq_served = rq_aged & (~wq_aged | ~aged_turn_write);
  assign wq_served = wq_aged & (~rq_aged | aged_turn_write);

  always @(posedge clk) begin
    if (!rst_n) begin
      aged_turn_write <= 1'b0;
    end else begin
      aged_turn_write <= wq_aged & (~rq_aged | aged_turn_write);
    end
  end

  // ==========================================================================
  // Read and write mode
  // ==========================================================================

  // Chain heads pull their own mode ahead of the watermarks, so a chain
  // never waits on a watermark. The picks follow the registered mode.
  always @* begin
    if (rq_served) begin
      mode_next = 1'b0;
    end else if (wq_served) begin
      mode_next = 1'b1;
    end else if (rq_pending ^ wq_pending) begin
      mode_next = wq_pending;
    end else if (~rq_pending) begin
      mode_next = mode_write;
    end else if (rq_head ^ wq_head) begin
      mode_next = wq_head;
    end else if (write_count >= wm_high) begin
      mode_next = 1'b1;
    end else if (write_count <= wm_low) begin
      mode_next = 1'b0;
    end else begin
      mode_next = mode_write;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mode_write  <= 1'b0;
      write_count <= 7'd0;
    end else begin
      mode_write <= mode_next;
      if (m_clear) begin
        write_count <= 7'd0;
      end else begin
        write_count <= write_count + {6'd0, insert_fire & ins_write} - {6'd0, write_fire};
      end
    end
  end

  // ==========================================================================
  // Read-data lines
  // ==========================================================================

  reg  [LINES-1:0] line_free;
  reg  [1:0]       line_class [0:LINES-1];
  reg              return_valid;
  reg  [5:0]       return_line;
  wire [1:0]       return_class = line_class[return_line];
  wire [LINES-1:0] line_take    = {{(LINES-1){1'b0}}, read_fire} << line_next;
  wire [LINES-1:0] line_give    = {LINES{return_valid}} & ({{(LINES-1){1'b0}}, 1'b1} << return_line);

  wire [27:0] line_inflight_next;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_inflight
      wire [6:0] taken    = {6'd0, read_fire & (col_class == c)};
      wire [6:0] returned = {6'd0, return_valid & (return_class == c)};
      assign line_inflight_next[7*c +: 7] = line_inflight[7*c +: 7] + taken - returned;
    end
  endgenerate

  assign rline_rpop = ~rline_rempty & ~m_clear;

  always @(posedge clk) begin
    if (!rst_n | m_clear) begin
      line_free     <= {LINES{1'b1}};
      line_count    <= 7'd64;
      line_inflight <= 28'd0;
      return_valid  <= 1'b0;
    end else begin
      line_free    <= line_free & ~line_take | line_give;
      line_count   <= line_count - read_fire + return_valid;
      return_valid <= rline_rpop;
      line_inflight <= line_inflight_next;
    end
  end

  always @(posedge clk) begin
    return_line <= rline_rdata;
    if (read_fire) begin
      line_class[line_next] <= col_class;
    end
  end

  // lowest free line, found in two levels of eight
  function [2:0] lowest8;
    input [7:0] bits;
    begin
      casez (bits)
        8'b???????1: lowest8 = 3'd0;
        8'b??????10: lowest8 = 3'd1;
        8'b?????100: lowest8 = 3'd2;
        8'b????1000: lowest8 = 3'd3;
        8'b???10000: lowest8 = 3'd4;
        8'b??100000: lowest8 = 3'd5;
        8'b?1000000: lowest8 = 3'd6;
        default:     lowest8 = 3'd7;
      endcase
    end
  endfunction

  wire [7:0]  group_free;
  wire [23:0] group_low;
  wire [2:0]  first_group = lowest8(group_free);

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_line_group
      assign group_free[c]        = |line_free[8*c +: 8];
      assign group_low[3*c +: 3]  = lowest8(line_free[8*c +: 8]);
    end
  endgenerate

  // The next line is taken from the previous cycle's free map. Reads issue
  // at most every second cycle, so it is never stale.
  always @(posedge clk) begin
    if (!rst_n) begin
      line_next_valid <= 1'b0;
    end else begin
      line_next_valid <= |group_free;
    end
  end

  always @(posedge clk) begin
    line_next <= {first_group, group_low[3*first_group +: 3]};
  end

  // ==========================================================================
  // Payload read and free records
  // ==========================================================================

  reg         s1_write;
  reg  [5:0]  s1_entry;
  reg  [1:0]  s1_class;
  reg  [5:0]  s1_line;
  reg         s2_write;
  reg  [5:0]  s2_entry;
  reg  [1:0]  s2_class;
  reg  [5:0]  s2_line;

  always @(posedge clk) begin
    if (!rst_n | m_clear) begin
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
      rqp_re        <= 1'b0;
      wqp_re        <= 1'b0;
      rd_info_valid <= 1'b0;
    end else begin
      s1_valid      <= col_fire;
      s2_valid      <= s1_valid;
      rqp_re        <= read_fire;
      wqp_re        <= write_fire;
      rd_info_valid <= s2_valid & ~s2_write;
    end
  end

  always @(posedge clk) begin
    if (col_fire) begin
      s1_write  <= col_write;
      s1_entry  <= col_index;
      s1_class  <= col_class;
      s1_line   <= line_next;
      rqp_raddr <= col_index;
      wqp_raddr <= col_index;
    end
    s2_write <= s1_write;
    s2_entry <= s1_entry;
    s2_class <= s1_class;
    s2_line  <= s1_line;
  end

  // payload data arrives in the cycle after the macro samples the address
  wire [63:0] payload = s2_write ? wqp_rdata : rqp_rdata;
  wire [34:0] record  = {s2_write, s2_class, payload[25:16], payload[15:0], s2_entry};

  always @(posedge clk) begin
    if (s2_valid & ~s2_write) begin
      rd_info_line   <= s2_line;
      rd_info_tag    <= payload[15:0];
      rd_info_source <= payload[25:16];
      rd_info_class  <= s2_class;
    end
  end

  // Eight-entry skid in front of the free FIFO. Write records wait in it for
  // their data, so it is deeper than the record pipeline alone needs.
  reg  [34:0] skid_data [0:7];
  reg  [2:0]  skid_wptr;
  reg  [2:0]  skid_rptr;

  // A write's record waits until its second data cycle has left the pins,
  // because a reset of mclk before then would lose a completed write. A
  // write latency below 3 acts as 3 here as in the data path.
  reg  [17:0] wr_shift;
  reg  [3:0]  writes_landed;
  wire [4:0]  landed_tap = (write_latency < 4'd3) ? 5'd4 : {1'b0, write_latency} + 5'd1;
  wire        landed     = wr_shift[landed_tap];
  wire        head_write = free_wdata[34];
  wire        head_ready = ~head_write | (writes_landed != 4'd0);

  always @(posedge clk) begin
    if (!rst_n | m_clear) begin
      wr_shift      <= 18'd0;
      writes_landed <= 4'd0;
    end else begin
      wr_shift      <= {wr_shift[16:0], write_fire};
      writes_landed <= writes_landed + {3'd0, landed} - {3'd0, free_wpush & head_write};
    end
  end

  assign free_wpush = (skid_count != 4'd0) & ~free_wfull & head_ready & ~m_clear;
  assign free_wdata = skid_data[skid_rptr];

  always @(posedge clk) begin
    if (!rst_n | m_clear) begin
      skid_count <= 4'd0;
      skid_wptr  <= 3'd0;
      skid_rptr  <= 3'd0;
    end else begin
      skid_count <= skid_count + {3'd0, s2_valid} - {3'd0, free_wpush};
      skid_wptr  <= skid_wptr + {2'd0, s2_valid};
      skid_rptr  <= skid_rptr + {2'd0, free_wpush};
    end
  end

  always @(posedge clk) begin
    if (s2_valid) begin
      skid_data[skid_wptr] <= record;
    end
  end

  // ==========================================================================
  // Data path issue
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_issue <= 1'b0;
      rd_issue <= 1'b0;
    end else begin
      wr_issue <= write_fire;
      rd_issue <= read_fire;
    end
  end

  always @(posedge clk) begin
    if (write_fire) begin
      wr_issue_line <= wq_grant_wline;
    end
    if (read_fire) begin
      rd_issue_line <= line_next;
    end
  end

  // ==========================================================================
  // DFI command
  // ==========================================================================

  wire        cmd_fire   = col_fire | row_fire;
  wire [2:0]  cmd_kind   = col_grant ? (col_write ? CMD_WR : CMD_RD) : row_kind;
  wire [4:0]  cmd_bank   = col_grant ? col_bank : row_bank;
  wire [17:0] cmd_row    = cmp_addr[29:12];
  wire [6:0]  cmd_column = col_select[6:0];
  reg  [13:0] phase0;
  reg  [13:0] phase1;

  always @* begin
    phase0 = 14'd0;
    phase1 = 14'd0;
    case (cmd_kind)
      CMD_ACT: begin
        phase0 = {3'b000, cmd_bank, cmd_row[3:0], 2'b00};
        phase1 = cmd_row[17:4];
      end
      CMD_PRE: begin
        phase0 = {3'b000, cmd_bank, 1'b0, 5'b11011};
      end
      CMD_PREA: begin
        phase0 = {9'd0, 5'b01011};
      end
      CMD_REF: begin
        phase0 = {9'd0, 5'b10011};
      end
      CMD_RD: begin
        phase0 = {3'b000, cmd_bank, 1'b1, 5'b11101};
        phase1 = {3'b000, 1'b1, 1'b0, cmd_column, 2'b00};
      end
      default: begin
        phase0 = {3'b000, cmd_bank, 1'b1, 5'b01101};
        phase1 = {2'b00, 1'b1, 1'b1, 1'b0, cmd_column, 2'b00};
      end
    endcase
  end

  // rd_shift[k] is set in the k-th cycle after a RD reached the pins
  reg  [15:0] rd_shift;
  wire [3:0]  latency_less = read_latency - 4'd1;
  wire        rddata_on    = rd_shift[latency_less] | rd_shift[read_latency];

  always @(posedge clk) begin
    if (!rst_n) begin
      dfi_address   <= 56'd0;
      dfi_cs_n      <= 4'b1111;
      dfi_rddata_en <= 4'b0000;
      rd_shift      <= 16'd0;
    end else begin
      dfi_address   <= cmd_fire ? {28'd0, phase1, phase0} : 56'd0;
      dfi_cs_n      <= {3'b111, ~cmd_fire};
      dfi_rddata_en <= {4{rddata_on}};
      rd_shift      <= {rd_shift[14:0], read_fire};
    end
  end

endmodule
