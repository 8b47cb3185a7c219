// =============================================================================
// dmc_tb_ddr.sv : PHY and DDR5 model with DFI checks
// =============================================================================

module dmc_tb_ddr
  import dmc_tb_pkg::*;
(
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         nrst_n,
  input  logic [55:0]  dfi_address,
  input  logic [3:0]   dfi_cs_n,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [3:0]   dfi_rddata_en,
  input  logic [319:0] dfi_wrdata,
  output logic [319:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  output logic         dfi_init_complete
);

  localparam longint NEVER        = -64'sd1000000;
  localparam int     INIT_DELAY   = 300;
  localparam int     RESET_WAIT   = 513;   // 511 cycles after the two-stage reset synchronizer
  localparam int     WINDOW       = 128;
  // A REF may trail the close time by the refresh pick and issue stages.
  localparam int     REF_PIPELINE = 8;

  // ---------------------------------------------------------------------------
  // Knobs set by the test
  // ---------------------------------------------------------------------------

  int  read_delay_max = 3;     // extra cycles before a read returns
  bit  clock_live     = 1;     // the block's mclk edge before this fall was not gated
  int  read_gap_pct   = 0;     // chance of an idle cycle between the two halves
  bit  measure        = 0;     // collect the row-hit read figure
  int  verbose        = 0;
  bit  keep_init      = 0;     // the PHY holds dfi_init_complete high through mrst_n
  bit  keep_timing    = 0;     // the expected timing survives mrst_n
  int  livelock_limit = 0;     // empty ACT-to-PRE rounds of one bank that fail the run, 0 for none

  logic [639:0] inject_mask  [int unsigned];
  logic [3:0]   inject_valid [int unsigned];

  // ---------------------------------------------------------------------------
  // Results read by the test
  // ---------------------------------------------------------------------------

  int     errors        = 0;
  longint cycle         = 0;
  int     rd_count [int unsigned];
  int     wr_count [int unsigned];
  int     commands      = 0;
  int     refreshes     = 0;
  int     acts          = 0;
  int     precharges    = 0;
  int     column_reads  = 0;
  int     column_writes = 0;
  real    best_spacing  = 1.0e9;

  event_t log_queue [$];

  // ---------------------------------------------------------------------------
  // Timing registers and the history of their writes
  // ---------------------------------------------------------------------------

  // Every timing write the model is told of adds an entry to the history: the
  // value of every field after the write, the cycle it was told, and the index
  // of the command from which it is in force. An entry is pending from the
  // write until the first ACT, RD or WR after it, which belongs to a request
  // accepted after the write and so follows it (dmc interface, section 5).
  // Until then only refresh commands and precharges issue, and the block may
  // still follow any value from the last entry in force to the newest pending
  // one, so such a command is judged against the smallest of them. Two or more
  // writes in a row stay pending together. Each command keeps the value it was
  // judged under, and a later command of a pair needs the larger of that and
  // its own: a raised value holds against earlier commands, and a lowered one
  // does not shorten their intervals.

  localparam int P_RCD   = 0;
  localparam int P_RP    = 1;
  localparam int P_RAS   = 2;
  localparam int P_RTP   = 3;
  localparam int P_RRD_S = 4;
  localparam int P_RRD_L = 5;
  localparam int P_FAW   = 6;
  localparam int P_CCD_L = 7;
  localparam int P_WTR_S = 8;
  localparam int P_WTR_L = 9;
  localparam int P_RTW   = 10;
  localparam int P_WR    = 11;
  localparam int P_REFI  = 12;
  localparam int P_RFC   = 13;
  localparam int P_WL    = 14;
  localparam int P_RL    = 15;
  localparam int PARAMS  = 16;

  int     hist_value [$];          // PARAMS values per entry
  longint hist_cycle [$];          // model cycle in which the write was told
  int     hist_from  [$];          // first command in force, -1 while pending
  int     hist_pending = 0;        // index of the first pending entry, the size when none
  int     hist_pending_peak = 0;   // most entries pending at once
  int     window_commands = 0;     // refresh commands judged while writes were pending
  int     window_ref_rp   = -1;    // cycles from the last precharge to a REF while writes were pending

  // the newest values, read by the test and by the close time
  int t_rcd, t_rp, t_ras, t_rtp, t_rrd_s, t_rrd_l, t_faw, t_ccd_l;
  int t_wtr_s, t_wtr_l, t_rtw, t_wr, t_refi, t_rfc, wl, rl;

  function automatic int entries();
    return hist_from.size();
  endfunction

  function automatic int entry_value(int k, int p);
    return hist_value[k * PARAMS + p];
  endfunction

  function automatic int newest(int p);
    return entry_value(entries() - 1, p);
  endfunction

  // The smallest value of a field that the block may follow now.
  function automatic int low(int p);
    int first, value;
    first = hist_pending > 0 ? hist_pending - 1 : 0;
    value = entry_value(first, p);
    for (int k = first + 1; k < entries(); k++)
      if (entry_value(k, p) < value)
        value = entry_value(k, p);
    return value;
  endfunction

  function automatic bit writes_pending();
    return hist_pending < entries();
  endfunction

  function automatic void copy_newest();
    t_rcd   = newest(P_RCD);   t_rp    = newest(P_RP);    t_ras   = newest(P_RAS);   t_rtp   = newest(P_RTP);
    t_rrd_s = newest(P_RRD_S); t_rrd_l = newest(P_RRD_L); t_faw   = newest(P_FAW);   t_ccd_l = newest(P_CCD_L);
    t_wtr_s = newest(P_WTR_S); t_wtr_l = newest(P_WTR_L); t_rtw   = newest(P_RTW);   t_wr    = newest(P_WR);
    t_refi  = newest(P_REFI);  t_rfc   = newest(P_RFC);   wl      = newest(P_WL);    rl      = newest(P_RL);
  endfunction

  // The first ACT, RD or WR after pending writes: all of them are in force.
  function automatic void writes_in_force();
    for (int k = hist_pending; k < entries(); k++)
      hist_from[k] = commands;
    hist_pending = entries();
  endfunction

  function automatic void load_defaults();
    int values [PARAMS] = '{15, 15, 29, 7, 2, 5, 10, 5, 3, 9, 6, 27, 3510, 266, 3, 2};
    hist_value.delete();
    hist_cycle.delete();
    hist_from.delete();
    foreach (values[p])
      hist_value.push_back(values[p]);
    hist_cycle.push_back(cycle);
    hist_from.push_back(commands);
    hist_pending = 1;
    copy_newest();
  endfunction

  function automatic int close_time();
    int longest;
    longest = t_ras;
    if (t_rtp > longest) longest = t_rtp;
    if (t_wr > longest)  longest = t_wr;
    return longest + t_rp + REF_PIPELINE;
  endfunction

  // A timing write arrives while no request is queued, or behind the requests
  // ahead of it (configure_after), and stays pending until the next ACT or
  // column command.
  function automatic void configure(int index, logic [31:0] data);
    int values [PARAMS];
    for (int p = 0; p < PARAMS; p++)
      values[p] = newest(p);
    case (index)
      REG_TIMING0: begin
        values[P_RCD] = int'(data[5:0]);   values[P_RP]  = int'(data[13:8]);
        values[P_RAS] = int'(data[21:16]); values[P_RTP] = int'(data[29:24]);
      end
      REG_TIMING1: begin
        values[P_RRD_S] = int'(data[5:0]);   values[P_RRD_L] = int'(data[13:8]);
        values[P_FAW]   = int'(data[21:16]); values[P_CCD_L] = int'(data[29:24]);
      end
      REG_TIMING2: begin
        values[P_WTR_S] = int'(data[5:0]);   values[P_WTR_L] = int'(data[13:8]);
        values[P_RTW]   = int'(data[21:16]); values[P_WR]    = int'(data[29:24]);
      end
      REG_REFRESH: begin
        if (int'(data[11:0]) + close_time() > refresh_limit)
          refresh_limit = int'(data[11:0]) + close_time();
        values[P_REFI] = int'(data[11:0]);
        values[P_RFC]  = int'(data[24:16]);
      end
      REG_LATENCY: begin
        values[P_WL] = int'(data[3:0]);
        values[P_RL] = int'(data[11:8]);
      end
      default: return;
    endcase
    foreach (values[p])
      hist_value.push_back(values[p]);
    hist_cycle.push_back(cycle);
    hist_from.push_back(-1);
    if (entries() - hist_pending > hist_pending_peak)
      hist_pending_peak = entries() - hist_pending;
    copy_newest();
    if (t_refi + close_time() > refresh_limit)
      refresh_limit = t_refi + close_time();
    if (verbose > 0)
      $display("DDR5 model %0d: timing write %h = %h, entry %0d, %0d pending", cycle, index, data, entries() - 1,
               entries() - hist_pending);
  endfunction

  // ---------------------------------------------------------------------------
  // Error report
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %.1f ns mclk %0d: %s", $realtime, cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Bank state and timers
  // ---------------------------------------------------------------------------

  bit     bank_open [32];
  int     bank_row  [32];
  longint bank_act  [32];
  longint bank_pre  [32];
  longint bank_rd   [32];
  longint bank_wr   [32];
  longint group_act [8];
  longint group_col [8];
  longint group_wr  [8];
  longint last_act, last_col, last_rd, last_wr, last_ref;
  longint act_history [4];

  // Each recovery is checked against the value in force at the command that
  // starts it, so a register changed later or reset by mrst_n cannot shorten it.
  int     bank_rd_need  [32];
  int     bank_wr_need  [32];
  int     bank_pre_need [32];
  int     ref_need;
  // values in force at the first command of the other pairs
  int     bank_rcd_need [32];
  int     bank_ras_need [32];
  int     group_rrd_need [8];
  int     group_ccd_need [8];
  int     group_wtr_need [8];
  int     act_rrd_need, wr_wtr_need, rd_rtw_need;
  int     act_faw_need [4];
  bit     bank_used     [32];
  int     bank_empty    [32];

  longint refresh_start;
  int     refresh_limit;
  bit     refresh_late_told;
  bit     expect_prea;

  function automatic void clear_timers();
    for (int b = 0; b < 32; b++) begin
      bank_open[b] = 0;
      bank_row[b]  = 0;
      bank_act[b]  = NEVER;
      bank_pre[b]  = NEVER;
      bank_rd[b]   = NEVER;
      bank_wr[b]   = NEVER;
      bank_rd_need[b]  = 0;
      bank_wr_need[b]  = 0;
      bank_pre_need[b] = 0;
      bank_rcd_need[b] = 0;
      bank_ras_need[b] = 0;
      bank_used[b]     = 0;
      bank_empty[b]    = 0;
    end
    ref_need = 0;
    act_rrd_need = 0;
    wr_wtr_need  = 0;
    rd_rtw_need  = 0;
    for (int g = 0; g < 8; g++) begin
      group_act[g] = NEVER;
      group_col[g] = NEVER;
      group_wr[g]  = NEVER;
    end
    for (int k = 0; k < 4; k++) begin
      act_history[k]  = NEVER;
      act_faw_need[k] = 0;
    end
    for (int g = 0; g < 8; g++) begin
      group_rrd_need[g] = 0;
      group_ccd_need[g] = 0;
      group_wtr_need[g] = 0;
    end
    last_act = NEVER;
    last_col = NEVER;
    last_rd  = NEVER;
    last_wr  = NEVER;
    last_ref = NEVER;
  endfunction

  function automatic void spacing(string what, longint from, int need);
    if (cycle - from < longint'(need))
      fail($sformatf("%s: %0d cycles, needs %0d", what, cycle - from, need));
  endfunction

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Timing writes that wait for the requests ahead of them
  // ---------------------------------------------------------------------------

  int          later_index  [$];
  logic [31:0] later_data   [$];
  int          later_reads  [$];
  int          later_writes [$];

  function automatic void configure_after(int index, logic [31:0] data, int reads_ahead, int writes_ahead);
    later_index.push_back(index);
    later_data.push_back(data);
    later_reads.push_back(column_reads + reads_ahead);
    later_writes.push_back(column_writes + writes_ahead);
  endfunction

  function automatic void apply_later();
    while (later_index.size() > 0 && column_reads >= later_reads[0] && column_writes >= later_writes[0]) begin
      configure(later_index.pop_front(), later_data.pop_front());
      void'(later_reads.pop_front());
      void'(later_writes.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory and write records
  // ---------------------------------------------------------------------------

  logic [511:0] memory   [int unsigned];
  logic [511:0] wr_data  [int];
  bit           wr_done  [int];
  int           wr_line  [int];
  int           pending_write [int unsigned];
  int           next_write = 0;

  typedef struct packed {
    logic [63:0]  due;
    logic [29:0]  line;
    logic [31:0]  write_id;
    logic         half;
  } wdata_t;

  wdata_t wdata_queue [$];
  longint rden_queue  [$];

  function automatic logic [511:0] read_memory(logic [29:0] line);
    if (memory.exists(int'(line)))
      return memory[int'(line)];
    return line_pattern(line);
  endfunction

  // ---------------------------------------------------------------------------
  // Read returns
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [63:0]  due;
    logic [29:0]  line;
    logic [31:0]  write_id;
    logic [511:0] snapshot;
  } read_t;

  read_t        return_queue [$];
  bit           return_busy  = 0;
  bit           return_half  = 0;
  logic [511:0] return_data;
  logic [639:0] return_mask;
  logic [3:0]   return_valid;
  logic [63:0]  noise = 64'h0123_4567_89AB_CDEF;

  function automatic int roll(int range);
    noise = mix64(noise + 64'h9E37_79B9_7F4A_7C15);
    return (range <= 0) ? 0 : int'(noise[31:0] % 32'(range));
  endfunction

  function automatic logic [319:0] encode_half(logic [511:0] line, int half, logic [639:0] mask);
    logic [319:0] beats;
    for (int k = 0; k < 8; k++)
      beats[40*k +: 40] = ecc_encode(line[256*half + 32*k +: 32]) ^ mask[320*half + 40*k +: 40];
    return beats;
  endfunction

  // ---------------------------------------------------------------------------
  // Throughput window
  // ---------------------------------------------------------------------------

  longint hit_times [WINDOW];
  int     hit_count = 0;

  function automatic void note_read_hit();
    hit_times[hit_count % WINDOW] = cycle;
    hit_count++;
    if (measure && hit_count >= WINDOW) begin
      real mean;
      mean = real'(cycle - hit_times[hit_count % WINDOW]) / real'(WINDOW - 1);
      if (mean < best_spacing)
        best_spacing = mean;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Command decode and checks
  // ---------------------------------------------------------------------------

  function automatic void log_event(int kind, int bank, logic [29:0] line, logic [27:0] ca);
    event_t entry;
    entry.at   = cycle;
    entry.kind = 8'(kind);
    entry.bank = 5'(bank);
    entry.line = line;
    entry.ca   = ca;
    log_queue.push_back(entry);
  endfunction

  // Times at which the falling edge saw a line's RD and the second data cycle
  // of its WR, for checks on the nclk side
  real rd_seen_at   [int unsigned];
  real data_seen_at [int unsigned];

  // Fields of RD and WR that the DDR5 truth table fixes for a BL16 line
  function automatic string column_fields(int kind, logic [13:0] ca0, logic [13:0] ca1);
    string wrong;
    wrong = "";
    if (!ca0[5])
      wrong = {wrong, ", BL* low (CA5)"};
    if (ca1[1:0] != 2'b00)
      wrong = {wrong, ", C3:C2 not 0 (CA1:CA0)"};
    if (!ca1[10])
      wrong = {wrong, ", auto-precharge (CA10 low)"};
    if (kind == CMD_WR && !ca1[11])
      wrong = {wrong, ", partial write (CA11 low)"};
    if (ca0[13:11] != 0 || ca1[9] != 0 || ca1[13:12] != 0 || (kind == CMD_RD && ca1[11]))
      wrong = {wrong, ", stray bits"};
    return wrong;
  endfunction

  function automatic void command();
    logic [13:0] ca0, ca1;
    int          bank, group, kind;
    logic [29:0] line;
    ca0   = dfi_address[13:0];
    ca1   = dfi_address[27:14];
    group = int'(ca0[10:8]);
    bank  = int'({ca0[10:8], ca0[7:6]});
    line  = '0;
    commands++;

    if (!dfi_init_complete)
      fail("command while dfi_init_complete is low");
    apply_later();

    if (ca0[1:0] == 2'b00)
      kind = CMD_ACT;
    else if (ca0[4:0] == CA_RD)
      kind = CMD_RD;
    else if (ca0[4:0] == CA_WR)
      kind = CMD_WR;
    else if (ca0[4:0] == CA_PRE)
      kind = CMD_PRE;
    else if (ca0[4:0] == CA_PREA)
      kind = CMD_PREA;
    else if (ca0[4:0] == CA_REF)
      kind = CMD_REF;
    else begin
      fail($sformatf("unknown command CA %h %h", ca0, ca1));
      return;
    end

    if (expect_prea && kind != CMD_PREA)
      fail("first command after reset is not PREA");
    expect_prea = 0;

    // unused CA bits
    case (kind)
      CMD_ACT:
        if (ca0[13:11] != 0)
          fail($sformatf("ACT with CA0 bits [13:11] set: %h", ca0));
      CMD_RD, CMD_WR: begin
        string wrong;
        wrong = column_fields(kind, ca0, ca1);
        if (wrong != "")
          fail($sformatf("%s to bank %0d with CA %h %h%s", kind == CMD_RD ? "RD" : "WR", bank, ca0, ca1, wrong));
      end
      CMD_PRE:
        if (ca0[13:11] != 0 || ca0[5] != 0 || ca1 != 0)
          fail($sformatf("PRE with stray CA bits: %h %h", ca0, ca1));
      default:
        if (ca0[13:5] != 0 || ca1 != 0)
          fail($sformatf("PREA or REF with stray CA bits: %h %h", ca0, ca1));
    endcase

    case (kind)
      CMD_ACT: begin
        int row;
        row = int'({ca1, ca0[5:2]});
        acts++;
        if (bank_open[bank])
          fail($sformatf("ACT to open bank %0d", bank));
        writes_in_force();
        spacing($sformatf("tRP bank %0d", bank), bank_pre[bank], larger(low(P_RP), bank_pre_need[bank]));
        spacing("tRFC before ACT", last_ref, larger(low(P_RFC), ref_need));
        spacing("tRRD_S", last_act, larger(low(P_RRD_S), act_rrd_need));
        spacing($sformatf("tRRD_L group %0d", group), group_act[group], larger(low(P_RRD_L), group_rrd_need[group]));
        spacing("tFAW", act_history[0], larger(low(P_FAW), act_faw_need[0]));
        bank_rcd_need[bank]   = low(P_RCD);
        bank_ras_need[bank]   = low(P_RAS);
        act_rrd_need          = low(P_RRD_S);
        group_rrd_need[group] = low(P_RRD_L);
        act_faw_need[0] = act_faw_need[1];
        act_faw_need[1] = act_faw_need[2];
        act_faw_need[2] = act_faw_need[3];
        act_faw_need[3] = low(P_FAW);
        bank_open[bank] = 1;
        bank_row[bank]  = row;
        bank_act[bank]  = cycle;
        bank_used[bank] = 0;
        group_act[group] = cycle;
        last_act = cycle;
        act_history[0] = act_history[1];
        act_history[1] = act_history[2];
        act_history[2] = act_history[3];
        act_history[3] = cycle;
        line = line_address(row, group, bank % 4, 0);
      end

      CMD_RD, CMD_WR: begin
        int column;
        column = int'(ca1[8:2]);
        if (!bank_open[bank]) begin
          fail($sformatf("%s to closed bank %0d", kind == CMD_RD ? "RD" : "WR", bank));
          line = line_address(0, group, bank % 4, column);
        end else
          line = line_address(bank_row[bank], group, bank % 4, column);
        writes_in_force();
        spacing($sformatf("tRCD bank %0d", bank), bank_act[bank], larger(low(P_RCD), bank_rcd_need[bank]));
        spacing("tCCD_S", last_col, 2);
        spacing($sformatf("tCCD_L group %0d", group), group_col[group], larger(low(P_CCD_L), group_ccd_need[group]));
        group_ccd_need[group] = low(P_CCD_L);
        if (kind == CMD_RD) begin
          read_t entry;
          spacing("tWTR_S", last_wr, larger(low(P_WTR_S), wr_wtr_need));
          spacing($sformatf("tWTR_L group %0d", group), group_wr[group], larger(low(P_WTR_L), group_wtr_need[group]));
          column_reads++;
          if (rd_count.exists(int'(line)))
            rd_count[int'(line)]++;
          else
            rd_count[int'(line)] = 1;
          bank_rd[bank] = cycle;
          bank_rd_need[bank] = low(P_RTP);
          rd_rtw_need = low(P_RTW);
          last_rd = cycle;
          rden_queue.push_back(cycle + longint'(rl));
          rden_queue.push_back(cycle + longint'(rl) + 1);
          entry.due  = cycle + longint'(rl) + 2 + longint'(roll(read_delay_max + 1));
          if (return_queue.size() > 0 && return_queue[$].due >= entry.due)
            entry.due = return_queue[$].due + 1;
          entry.line = line;
          if (pending_write.exists(int'(line))) begin
            entry.write_id = 32'(pending_write[int'(line)]);
            entry.snapshot = '0;
          end else begin
            entry.write_id = 32'hFFFF_FFFF;
            entry.snapshot = read_memory(line);
          end
          return_queue.push_back(entry);
          rd_seen_at[int'(line)] = $realtime;
          if (measure)
            note_read_hit();
        end else begin
          wdata_t first, second;
          spacing("tRTW", last_rd, larger(low(P_RTW), rd_rtw_need));
          column_writes++;
          if (wr_count.exists(int'(line)))
            wr_count[int'(line)]++;
          else
            wr_count[int'(line)] = 1;
          bank_wr[bank]   = cycle;
          bank_wr_need[bank] = low(P_WR);
          wr_wtr_need = low(P_WTR_S);
          group_wtr_need[group] = low(P_WTR_L);
          group_wr[group] = cycle;
          last_wr = cycle;
          wr_line[next_write] = int'(line);
          wr_done[next_write] = 0;
          pending_write[int'(line)] = next_write;
          first.due      = cycle + longint'(wl);
          first.line     = line;
          first.write_id = 32'(next_write);
          first.half     = 0;
          second         = first;
          second.due     = cycle + longint'(wl) + 1;
          second.half    = 1;
          wdata_queue.push_back(first);
          wdata_queue.push_back(second);
          next_write++;
          hit_count = 0;
        end
        group_col[group] = cycle;
        last_col = cycle;
        bank_used[bank]  = 1;
        bank_empty[bank] = 0;

        // The DRAM closes the bank itself once tRTP or tWR has passed, so a
        // later column command needs an ACT first.
        if (!ca1[10]) begin
          bank_open[bank]     = 0;
          bank_pre[bank]      = cycle + longint'(kind == CMD_RD ? bank_rd_need[bank] : bank_wr_need[bank]);
          bank_pre_need[bank] = low(P_RP);
        end
      end

      CMD_PRE, CMD_PREA: begin
        window_commands += int'(writes_pending());
        for (int b = 0; b < 32; b++) begin
          if (kind == CMD_PREA || b == bank) begin
            if (bank_open[b])
              spacing($sformatf("tRAS bank %0d", b), bank_act[b], larger(low(P_RAS), bank_ras_need[b]));
            // never in the cycle after a column command, whatever tRTP and tWR hold
            spacing($sformatf("tRTP bank %0d", b), bank_rd[b], larger(2, larger(low(P_RTP), bank_rd_need[b])));
            spacing($sformatf("tWR bank %0d", b), bank_wr[b], larger(2, larger(low(P_WR), bank_wr_need[b])));
            if (bank_open[b]) begin
              bank_pre[b] = cycle;
              bank_pre_need[b] = low(P_RP);
              if (!bank_used[b]) begin
                bank_empty[b]++;
                if (livelock_limit > 0 && bank_empty[b] == livelock_limit)
                  fail($sformatf("livelock: bank %0d opened and closed %0d times in a row without a column command",
                                 b, bank_empty[b]));
              end
            end
            bank_open[b] = 0;
          end
        end
        precharges++;
      end

      CMD_REF: begin
        if (writes_pending()) begin
          longint closed;
          closed = NEVER;
          for (int b = 0; b < 32; b++)
            if (bank_pre[b] > closed)
              closed = bank_pre[b];
          window_commands++;
          window_ref_rp = int'(cycle - closed);
        end
        for (int b = 0; b < 32; b++) begin
          if (bank_open[b])
            fail($sformatf("REF with bank %0d open", b));
          spacing($sformatf("tRP before REF bank %0d", b), bank_pre[b], larger(low(P_RP), bank_pre_need[b]));
        end
        spacing("tRFC before REF", last_ref, larger(low(P_RFC), ref_need));
        if (cycle - refresh_start > longint'(refresh_limit))
          fail($sformatf("refresh interval %0d cycles, limit %0d", cycle - refresh_start, refresh_limit));
        refreshes++;
        last_ref = cycle;
        ref_need = low(P_RFC);
        refresh_start = cycle;
        refresh_limit = t_refi + close_time();
        refresh_late_told = 0;
      end

      default: ;
    endcase

    if (kind != CMD_RD)
      hit_count = 0;
    if (verbose > 1)
      $display("DFI %0d kind %0d bank %0d line %h", cycle, kind, bank, line);
    log_event(kind, bank, line, {ca1, ca0});
  endfunction

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  function automatic void write_data();
    bit expected;
    expected = wdata_queue.size() > 0 && wdata_queue[0].due == cycle;
    if (wdata_queue.size() > 0 && wdata_queue[0].due < cycle) begin
      fail($sformatf("write data of line %h missing at %0d", wdata_queue[0].line, wdata_queue[0].due));
      void'(wdata_queue.pop_front());
      return;
    end

    if (!expected) begin
      if (dfi_wrdata_en != 4'b0000)
        fail($sformatf("dfi_wrdata_en %b with no write due", dfi_wrdata_en));
      return;
    end

    begin
      wdata_t slot;
      int     id;
      slot = wdata_queue.pop_front();
      id   = int'(slot.write_id);
      if (dfi_wrdata_en != 4'b1111)
        fail($sformatf("dfi_wrdata_en %b at WR+wl+%0d of line %h", dfi_wrdata_en, slot.half, slot.line));
      if (!wr_data.exists(id))
        wr_data[id] = '0;
      for (int k = 0; k < 8; k++) begin
        logic [39:0] beat;
        beat = dfi_wrdata[40*k +: 40];
        if (beat[39:32] != ecc_check(beat[31:0]))
          fail($sformatf("write beat %0d of line %h: check %h, code gives %h",
                         8*slot.half + k, slot.line, beat[39:32], ecc_check(beat[31:0])));
        wr_data[id][256*slot.half + 32*k +: 32] = beat[31:0];
      end
      if (slot.half == 1) begin
        wr_done[id] = 1;
        data_seen_at[int'(slot.line)] = $realtime;
        memory[int'(slot.line)] = wr_data[id];
        if (pending_write.exists(int'(slot.line)) && pending_write[int'(slot.line)] == id)
          pending_write.delete(int'(slot.line));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Read enables and read data
  // ---------------------------------------------------------------------------

  function automatic void read_enable();
    bit expected;
    while (rden_queue.size() > 0 && rden_queue[0] < cycle) begin
      fail("dfi_rddata_en missing at RD+rl");
      void'(rden_queue.pop_front());
    end
    expected = rden_queue.size() > 0 && rden_queue[0] == cycle;
    if (expected) begin
      void'(rden_queue.pop_front());
      if (dfi_rddata_en != 4'b1111)
        fail($sformatf("dfi_rddata_en %b at RD+rl", dfi_rddata_en));
    end else if (dfi_rddata_en != 4'b0000)
      fail($sformatf("dfi_rddata_en %b with no read due", dfi_rddata_en));
  endfunction

  function automatic void drive_read();
    dfi_rddata       = {5{mix64(noise ^ 64'(cycle))}};
    dfi_rddata_valid = 4'b0000;

    if (!return_busy && return_queue.size() > 0 && return_queue[0].due <= cycle) begin
      read_t entry;
      int    id;
      entry = return_queue[0];
      id    = int'(entry.write_id);
      if (entry.write_id == 32'hFFFF_FFFF) begin
        return_data = entry.snapshot;
      end else if (wr_done.exists(id) && wr_done[id]) begin
        return_data = wr_data[id];
      end else
        return;
      void'(return_queue.pop_front());
      return_mask  = inject_mask.exists(int'(entry.line)) ? inject_mask[int'(entry.line)] : '0;
      return_valid = inject_valid.exists(int'(entry.line)) ? inject_valid[int'(entry.line)] : 4'b1111;
      return_busy  = 1;
      return_half  = 0;
    end

    if (!return_busy)
      return;
    if (return_half == 1 && roll(100) < read_gap_pct)
      return;
    dfi_rddata       = encode_half(return_data, int'(return_half), return_mask);
    dfi_rddata_valid = return_half == 0 ? return_valid : 4'b1111;
    if (return_half == 1)
      return_busy = 0;
    return_half = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and initialization
  // ---------------------------------------------------------------------------

  int  reset_low   = 0;
  bit  judge       = 0;
  int  since_reset = 0;

  // The PHY shares mrst_n with the block: a reset drops dfi_init_complete and
  // its rise waits long enough for every DRAM timer of the last commands.
  function automatic void reset_actions();
    while (wdata_queue.size() > 0) begin
      wdata_t slot;
      slot = wdata_queue.pop_front();
      if (slot.half == 1) begin
        int id;
        id = int'(slot.write_id);
        wr_data[id] = poison_pattern(slot.line);
        wr_done[id] = 1;
        memory[int'(slot.line)] = wr_data[id];
        if (pending_write.exists(int'(slot.line)) && pending_write[int'(slot.line)] == id)
          pending_write.delete(int'(slot.line));
      end
    end
    rden_queue.delete();
    return_queue.delete();
    return_busy = 0;
    later_index.delete();
    later_data.delete();
    later_reads.delete();
    later_writes.delete();
    // the mclk registers keep their values through a reset of mclk alone
    if (!keep_timing && !nrst_n)
      load_defaults();
    expect_prea = 1;
  endfunction

  initial begin
    load_defaults();
    clear_timers();
    dfi_init_complete = 0;
    dfi_rddata        = '0;
    dfi_rddata_valid  = 4'b0000;
    refresh_start     = 0;
    refresh_limit     = 0;
    refresh_late_told = 0;
    expect_prea       = 1;
  end

  // ---------------------------------------------------------------------------
  // Per-cycle work, at the falling edge
  // ---------------------------------------------------------------------------

  // While the block's clock is stopped the PHY and DRAM stop with it, so
  // every count and check here is in cycles that the block has seen.
  always @(negedge mclk) if (clock_live) begin
    cycle++;

    if (!mrst_n) begin
      reset_low++;
      if (reset_low == 2) begin
        judge = 1;
        reset_actions();
      end
      if (!keep_init)
        dfi_init_complete = 0;
      since_reset = 0;
    end else begin
      // a pulse seen at one falling edge only still resets the PHY
      if (reset_low == 1 && judge)
        reset_actions();
      reset_low = 0;
      since_reset++;
      // the first REF after a reset may also wait out the reset wait
      if (since_reset == 1 && judge && dfi_init_complete) begin
        refresh_start     = cycle;
        refresh_limit     = RESET_WAIT + t_refi + close_time();
        refresh_late_told = 0;
      end
      if (since_reset == INIT_DELAY && judge && !dfi_init_complete) begin
        dfi_init_complete = 1;
        refresh_start     = cycle;
        refresh_limit     = larger(RESET_WAIT - INIT_DELAY, 0) + t_refi + close_time();
        refresh_late_told = 0;
      end
    end

    if (judge && reset_low != 1) begin
      if (dfi_cs_n[3:1] != 3'b111)
        fail($sformatf("dfi_cs_n %b: phases 1 to 3 must stay high", dfi_cs_n));
      if (dfi_address[55:28] != 0)
        fail($sformatf("dfi_address phases 2 and 3 not zero: %h", dfi_address[55:28]));
      if (!dfi_cs_n[0])
        command();
      write_data();
      read_enable();
      if (dfi_init_complete && !refresh_late_told && cycle - refresh_start > longint'(refresh_limit)) begin
        fail($sformatf("no REF within %0d cycles", refresh_limit));
        refresh_late_told = 1;
      end
    end

    drive_read();
  end

endmodule
