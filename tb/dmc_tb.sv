// =============================================================================
// dmc_tb.sv : self-checking top-level testbench of dmc
// Usage: +test=reset_nclk|reset_mclk|chains|caps|ecc|order|refresh|busy|config|workload|age|restart
//        [+part=close|pair|hits|write|recovery|registers (age, restart)|scan|refresh (refresh)|encoding|hold (order)
//        |stale (reset_nclk)|pair (config)|starve|zero (caps)|count (busy)]
//        [+negative=timing (config)] [+seed=N] [+mclk_ns=1.111] [+verbose=1]
// =============================================================================

`timescale 1ns/1ps

module dmc_tb;
  import dmc_tb_pkg::*;

  localparam int MAX_REQ      = 65536;
  localparam int ST_QUEUED    = 0;
  localparam int ST_SENT      = 1;
  localparam int ST_DONE      = 2;
  localparam int ST_RETRIED   = 3;
  localparam int ST_LOST      = 4;
  localparam int ST_CANCELLED = 5;

  // ===========================================================================
  // Run selection
  // ===========================================================================

  string  test_name = "workload";
  real    nclk_ns   = 0.909;
  real    mclk_ns   = 1.111;
  int     seed      = 1;
  int     verbose   = 0;
  real    timeout_us = 200.0;

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================

  logic nclk = 0;
  logic mclk = 0;
  logic nrst_n = 0;
  logic mrst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic test_capture_nclk = 0;
  logic test_capture_mclk = 0;
  logic [31:0] scan_in = '0;

  logic [79:0]  mesh_req_flit    = '0;
  logic         mesh_req_valid   = 0;
  logic         mesh_req_credit;
  logic [255:0] mesh_wdat_flit   = '0;
  logic         mesh_wdat_valid  = 0;
  logic         mesh_wdat_credit;
  logic [31:0]  mesh_rsp_flit;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_credit  = 0;
  logic [255:0] mesh_rdat_flit;
  logic         mesh_rdat_valid;
  logic         mesh_rdat_credit = 0;
  logic [7:0]   busy_level;
  logic [55:0]  dfi_address;
  logic [3:0]   dfi_cs_n;
  logic [3:0]   dfi_wrdata_en;
  logic [3:0]   dfi_rddata_en;
  logic [319:0] dfi_wrdata;
  logic [319:0] dfi_rddata;
  logic [3:0]   dfi_rddata_valid;
  logic         dfi_init_complete;
  logic [31:0]  scan_out;

  dmc dut (
    .nclk              (nclk),
    .nrst_n            (nrst_n),
    .mesh_req_flit     (mesh_req_flit),
    .mesh_req_valid    (mesh_req_valid),
    .mesh_req_credit   (mesh_req_credit),
    .mesh_wdat_flit    (mesh_wdat_flit),
    .mesh_wdat_valid   (mesh_wdat_valid),
    .mesh_wdat_credit  (mesh_wdat_credit),
    .mesh_rsp_flit     (mesh_rsp_flit),
    .mesh_rsp_valid    (mesh_rsp_valid),
    .mesh_rsp_credit   (mesh_rsp_credit),
    .mesh_rdat_flit    (mesh_rdat_flit),
    .mesh_rdat_valid   (mesh_rdat_valid),
    .mesh_rdat_credit  (mesh_rdat_credit),
    .busy_level        (busy_level),
    .mclk              (mclk),
    .mrst_n            (mrst_n),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_complete (dfi_init_complete),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_capture_nclk (test_capture_nclk),
    .test_capture_mclk (test_capture_mclk),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  dmc_tb_ddr u_ddr (
    .mclk              (mclk),
    .mrst_n            (mrst_n),
    .nrst_n            (nrst_n),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_complete (dfi_init_complete)
  );

  // ===========================================================================
  // Errors and random numbers
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %.1f ns nclk %0d: %s", $realtime, ncycle, text);
  endfunction

  function automatic void note(string text);
    if (verbose > 0)
      $display("%.1f ns: %s", $realtime, text);
  endfunction

  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int roll(int range);
    rng_state = mix64(rng_state + 64'h9E37_79B9_7F4A_7C15);
    return (range <= 0) ? 0 : int'(rng_state[31:0] % 32'(range));
  endfunction

  function automatic logic [63:0] roll64();
    rng_state = mix64(rng_state + 64'h9E37_79B9_7F4A_7C15);
    return rng_state;
  endfunction

  // ===========================================================================
  // Request records
  // ===========================================================================

  logic [1:0]   rq_op     [MAX_REQ];
  logic [1:0]   rq_class  [MAX_REQ];
  logic [15:0]  rq_tag    [MAX_REQ];
  logic [9:0]   rq_source [MAX_REQ];
  logic [29:0]  rq_addr   [MAX_REQ];
  logic [511:0] rq_data   [MAX_REQ];
  int           rq_state  [MAX_REQ];
  int           rq_copy   [MAX_REQ];
  logic [31:0]  rq_value  [MAX_REQ];
  logic [511:0] staged    [int];
  int           rq_prev   [MAX_REQ];
  int           rq_maybe  [MAX_REQ];     // index of the mrst_n that caught it, 0 for none
  bit           rq_late   [MAX_REQ];
  longint       rq_sent   [MAX_REQ];
  longint       rq_answer [MAX_REQ];

  int           request_count = 0;
  int           open_count    = 0;
  int           key_seq   [int unsigned];
  int           line_last [int unsigned];
  logic [511:0] read_got  [int];
  int           read_status [int];
  int           deferred  [$];
  int           done_reads  [int unsigned];
  int           sent_reads  [int unsigned];
  int           sent_writes [int unsigned];
  int           done_writes [int unsigned];
  int           line_owner  [int unsigned];
  logic [15:0]  next_tag  [1024];
  logic [63:0]  data_serial = 0;

  int           req_fifo  [$];
  int           wdat_fifo [$];
  int           reissue_seq [$];
  longint       reissue_at  [$];

  function automatic int unsigned request_key(logic [9:0] source, logic [15:0] tag);
    return {6'd0, source, tag};
  endfunction

  function automatic logic [511:0] fresh_data();
    data_serial++;
    return make_line({data_serial[31:0], 32'(seed)} ^ 64'h5A5A_0000_0000_0000);
  endfunction

  // Every request goes through here, so request order is record order. The
  // per-cycle work links it to its line and queues its flits.
  int arrivals [$];

  function automatic int enqueue(int op, int cls, logic [29:0] address, int source, int tag,
                                 int copy_from = -1, logic [31:0] value = 0);
    int s;
    s = request_count;
    if (s >= MAX_REQ) begin
      table_full = 1;
      return 0;
    end
    request_count++;
    rq_op[s]     = 2'(op);
    rq_class[s]  = 2'(cls);
    rq_source[s] = 10'(source);
    rq_tag[s]    = tag < 0 ? next_tag[source] : 16'(tag);
    if (tag < 0)
      next_tag[source]++;
    rq_addr[s]   = address;
    rq_copy[s]   = copy_from;
    rq_value[s]  = value;
    rq_state[s]  = ST_QUEUED;
    rq_maybe[s]  = 0;
    arrivals.push_back(s);
    return s;
  endfunction

  bit table_full = 0;

  function automatic void register_arrivals();
    while (arrivals.size() > 0) begin
      int s;
      s = arrivals.pop_front();
      if (rq_op[s] == 2'(OP_WRITE))
        rq_data[s] = rq_copy[s] >= 0 ? rq_data[rq_copy[s]] :
                     rq_copy[s] == -2 ? staged[s] : fresh_data();
      else
        rq_data[s] = {480'd0, rq_value[s]};
      staged.delete(s);
      rq_late[s]    = 0;
      rq_sent[s]    = 0;
      rq_answer[s]  = 0;
      rq_prev[s]    = -1;
      if (rq_state[s] != ST_QUEUED)
        continue;
      if (rq_op[s] == 2'(OP_READ) || rq_op[s] == 2'(OP_WRITE)) begin
        if (line_last.exists(int'(rq_addr[s])))
          rq_prev[s] = line_last[int'(rq_addr[s])];
        line_last[int'(rq_addr[s])] = s;
      end
      req_fifo.push_back(s);
      if (rq_op[s] == 2'(OP_WRITE)) begin
        wdat_fifo.push_back(2 * s);
        wdat_fifo.push_back(2 * s + 1);
      end
    end
  endfunction

  function automatic int read(int cls, logic [29:0] address, int source = -1);
    return enqueue(OP_READ, cls, address, source < 0 ? cls : source, -1);
  endfunction

  function automatic int write(int cls, logic [29:0] address, int source = -1);
    return enqueue(OP_WRITE, cls, address, source < 0 ? cls : source, -1);
  endfunction

  function automatic int write_data(int cls, logic [29:0] address, logic [511:0] data);
    int s;
    s = enqueue(OP_WRITE, cls, address, cls, -1, -2);
    staged[s] = data;
    return s;
  endfunction

  function automatic int configure(int index, logic [31:0] value);
    return enqueue(OP_CONFIG, 0, 30'(index), 1000, -1, -1, value);
  endfunction

  function automatic int reserved_opcode();
    return enqueue(OP_RESERVED, roll(4), 30'(roll(1 << 30)), 1001, -1);
  endfunction

  // ===========================================================================
  // Mesh-side state
  // ===========================================================================

  longint ncycle          = 0;
  int     req_credits     = 0;
  int     wdat_credits    = 0;
  int     req_reserve     = 0;
  int     wdat_reserve    = 0;
  bit     pause_req       = 0;
  bit     pause_wdat      = 0;
  int     rsp_held        = 0;     // credits the block holds
  int     rdat_held       = 0;
  bit     egress_open     = 0;
  bit     rsp_withhold    = 0;
  bit     rdat_withhold   = 0;
  int     rsp_budget      = 0;
  int     rdat_budget     = 0;
  bit     rsp_single      = 0;     // one response credit outstanding at most
  int     credit_gap_pct  = 0;
  bit     auto_reissue    = 1;
  int     reissue_base    = 16;

  // One flit held back on each channel until a given cycle
  int     hold_req        = -1;
  longint hold_req_until  = 0;
  int     hold_wdat       = -1;
  longint hold_wdat_until = 0;

  // Timing writes reach the DDR5 model behind the requests sent before them
  bit     defer_config    = 0;
  // value told to the DDR5 model instead of the one sent, for negative runs
  logic [31:0] model_value [int];

  bit     second_due      = 0;
  int     second_seq      = 0;
  logic [255:0] first_half;

  logic [7:0] busy_now    = 8'hFF;
  int     nrst_low        = 0;
  int     mrst_low        = 0;
  bit     judge           = 0;
  bit     handshake_wait  = 1;
  bit     mclk_wait       = 0;
  longint handshake_end   = 0;
  longint mclk_end        = 0;
  int     credit_window   = 0;
  int     req_after       = 0;
  int     wdat_after      = 0;
  int     epoch           = 0;
  int     nclk_resets     = 0;
  int     mclk_resets     = 0;
  longint first_send      = -1;
  int     responses       = 0;
  int     response_flits  = 0;
  int     retries         = 0;
  int     completions     = 0;

  // Read-data lines the bench knows to be in use, per class
  bit     track_lines     = 0;
  int     class_lines [4];
  int     line_cap    [4];
  int     lines_peak      = 0;

  // Lines whose column commands must not appear yet
  int     forbid_line [int unsigned];
  int     act_seen [32];
  longint column_at [int unsigned];

  // RD and WR commands kept for the encoding part
  bit     column_watch    = 0;
  event_t column_log [$];

  // Column commands around the first precharge of one watched bank
  int     watch_bank      = -1;
  longint watch_col       = -1;
  int     watch_gap       = -1;
  int     watch_after     = 0;
  int     ref_seen        = 0;
  int     rd_seen         = 0;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  function automatic logic [511:0] expected_read(logic [511:0] line_value, logic [29:0] address,
                                                 output int status);
    logic [511:0] result;
    logic [639:0] mask;
    logic [3:0]   valid;
    mask   = u_ddr.inject_mask.exists(int'(address)) ? u_ddr.inject_mask[int'(address)] : '0;
    valid  = u_ddr.inject_valid.exists(int'(address)) ? u_ddr.inject_valid[int'(address)] : 4'b1111;
    status = ST_CLEAN;
    for (int b = 0; b < 16; b++) begin
      logic [31:0] word;
      int          beat_status;
      beat_status = ecc_decode(ecc_encode(line_value[32*b +: 32]) ^ mask[40*b +: 40], word);
      result[32*b +: 32] = word;
      if (beat_status > status)
        status = beat_status;
    end
    if (valid != 4'b1111 && valid != 4'b0000)
      status = ST_UNCORRECTABLE;
    return result;
  endfunction

  // Returns 1 when an earlier write to the line is still undecided.
  function automatic bit candidates(int s, ref logic [511:0] values [$]);
    int e;
    values.delete();
    e = rq_prev[s];
    while (e >= 0) begin
      if (rq_op[e] == OP_WRITE) begin
        case (rq_state[e])
          ST_RETRIED, ST_CANCELLED: ;
          ST_DONE: begin
            values.push_back(rq_data[e]);
            return 0;
          end
          ST_LOST: begin
            values.push_back(rq_data[e]);
            values.push_back(poison_pattern(rq_addr[e]));
          end
          default:
            return 1;
        endcase
      end
      e = rq_prev[e];
    end
    values.push_back(line_pattern(rq_addr[s]));
    return 0;
  endfunction

  function automatic void show_chain(int s);
    int e, shown;
    e = s;
    shown = 0;
    while (e >= 0 && shown < 8) begin
      $display("  line %h: op %0d tag %h state %0d mrst %0d sent %0d answered %0d data %h",
               rq_addr[e], rq_op[e], rq_tag[e], rq_state[e], rq_maybe[e], rq_sent[e], rq_answer[e],
               rq_data[e][31:0]);
      e = rq_prev[e];
      shown++;
    end
  endfunction

  function automatic bit check_read(int s, bit last_pass);
    logic [511:0] values [$];
    logic [511:0] expect_data;
    int           expect_status;
    if (candidates(s, values) && !last_pass)
      return 0;
    foreach (values[k]) begin
      expect_data = expected_read(values[k], rq_addr[s], expect_status);
      if (expect_data == read_got[s] && expect_status == read_status[s])
        return 1;
    end
    expect_data = expected_read(values[0], rq_addr[s], expect_status);
    show_chain(s);
    for (int b = 0; b < 16; b++)
      if (expect_data[32*b +: 32] != read_got[s][32*b +: 32]) begin
        fail($sformatf("read tag %h line %h beat %0d: data %h, expected %h (%0d candidates)",
                       rq_tag[s], rq_addr[s], b, read_got[s][32*b +: 32], expect_data[32*b +: 32],
                       values.size()));
        return 1;
      end
    fail($sformatf("read tag %h line %h: status %0d, expected %0d",
                   rq_tag[s], rq_addr[s], read_status[s], expect_status));
    return 1;
  endfunction

  function automatic void retry_deferred(bit last_pass);
    int keep [$];
    foreach (deferred[k])
      if (!check_read(deferred[k], last_pass))
        keep.push_back(deferred[k]);
    deferred = keep;
  endfunction


  function automatic void answered(int s, int kind);
    rq_answer[s] = ncycle;
    if (kind != RSP_RETRY)
      last_progress = ncycle;
    responses++;
    if (rq_maybe[s] != 0) begin
      if (!mclk_wait && ncycle > mclk_end)
        rq_late[s] = 1;
    end else
      open_count--;
    key_seq.delete(request_key(rq_source[s], rq_tag[s]));
  endfunction

  function automatic void schedule_reissue(int s);
    int level;
    level = int'(busy_now[2*rq_class[s] +: 2]);
    reissue_seq.push_back(s);
    reissue_at.push_back(ncycle + longint'(reissue_base << level) + longint'(roll(8)));
  endfunction

  function automatic void response(logic [31:0] flit, bit rdat_valid, logic [255:0] rdat_flit,
                                   bit rdat_taken);
    int        kind, cls, status, s;
    int unsigned key;
    kind   = int'(flit[1:0]);
    cls    = int'(flit[3:2]);
    status = int'(flit[31:30]);
    key    = request_key(flit[29:20], flit[19:4]);

    if (rsp_held == 0)
      fail("response sent without a response credit");
    else
      rsp_held--;

    if (kind == RSP_READ) begin
      if (rdat_taken)
        fail("read response in the cycle of another read's second data flit");
      else if (!rdat_valid)
        fail("read response without its first read-data flit");
    end

    if (!key_seq.exists(key)) begin
      fail($sformatf("response type %0d for no outstanding request (source %h tag %h)",
                     kind, flit[29:20], flit[19:4]));
      return;
    end
    s = key_seq[key];
    if (verbose > 1)
      $display("%.1f ns: response type %0d status %0d to op %0d class %0d tag %h line %h sent at nclk %0d",
               $realtime, kind, status, rq_op[s], rq_class[s], rq_tag[s], rq_addr[s], rq_sent[s]);

    if (int'(rq_class[s]) != cls)
      fail($sformatf("response tag %h: class %0d, request class %0d", flit[19:4], cls, rq_class[s]));
    if (kind != RSP_READ && status != 0)
      fail($sformatf("response type %0d with status %0d", kind, status));

    case (kind)
      RSP_RETRY: begin
        if (rq_op[s] == OP_CONFIG)
          fail("configuration request refused");
        rq_state[s] = ST_RETRIED;
        retries++;
        if (rq_op[s] == 2'(OP_READ))
          sent_reads[int'(rq_addr[s])]--;
        if (rq_op[s] == 2'(OP_WRITE))
          sent_writes[int'(rq_addr[s])]--;
        answered(s, kind);
        if (auto_reissue && rq_maybe[s] == 0)
          schedule_reissue(s);
      end
      RSP_WRITE: begin
        if (rq_op[s] != OP_WRITE)
          fail($sformatf("write completion for opcode %0d tag %h", rq_op[s], rq_tag[s]));
        rq_state[s] = ST_DONE;
        completions++;
        answered(s, kind);
        done_writes[int'(rq_addr[s])] = done_writes.exists(int'(rq_addr[s])) ? done_writes[int'(rq_addr[s])] + 1 : 1;
        if (!u_ddr.wr_count.exists(int'(rq_addr[s])) ||
            u_ddr.wr_count[int'(rq_addr[s])] < done_writes[int'(rq_addr[s])])
          fail($sformatf("write completion of line %h before its WR command", rq_addr[s]));
        retry_deferred(0);
      end
      RSP_CONFIG: begin
        if (rq_op[s] != OP_CONFIG)
          fail($sformatf("configuration completion for opcode %0d tag %h", rq_op[s], rq_tag[s]));
        rq_state[s] = ST_DONE;
        answered(s, kind);
      end
      RSP_READ: begin
        if (rq_op[s] != OP_READ)
          fail($sformatf("read response for opcode %0d tag %h", rq_op[s], rq_tag[s]));
        if (rdat_valid && !rdat_taken) begin
          if (rdat_held == 0)
            fail("read-data flit sent without a read-data credit");
          else
            rdat_held--;
          first_half  = rdat_flit;
          second_due  = 1;
          second_seq  = s;
          read_status[s] = status;
        end
      end
      default: ;
    endcase
  endfunction

  int reads_done [4];

  function automatic void finish_read(int s, logic [255:0] second_half);
    rq_state[s] = ST_DONE;
    reads_done[rq_class[s]]++;
    answered(s, RSP_READ);
    read_got[s] = {second_half, first_half};
    done_reads[int'(rq_addr[s])] = done_reads.exists(int'(rq_addr[s])) ? done_reads[int'(rq_addr[s])] + 1 : 1;
    if (!u_ddr.rd_count.exists(int'(rq_addr[s])) ||
        u_ddr.rd_count[int'(rq_addr[s])] < done_reads[int'(rq_addr[s])])
      fail($sformatf("read response of line %h before its RD command", rq_addr[s]));
    if (track_lines && line_owner.exists(int'(rq_addr[s]))) begin
      class_lines[rq_class[line_owner[int'(rq_addr[s])]]]--;
      line_owner.delete(int'(rq_addr[s]));
    end
    if (!check_read(s, 0))
      deferred.push_back(s);
  endfunction

  // ===========================================================================
  // Resets seen from the mesh side
  // ===========================================================================

  // The mesh stop's side of the channels restarts with nrst_n, so every
  // unanswered request is lost and unsent flits are dropped.
  function automatic void mesh_reset();
    for (int s = 0; s < request_count; s++) begin
      if (rq_state[s] == ST_SENT) begin
        rq_state[s] = ST_LOST;
        key_seq.delete(request_key(rq_source[s], rq_tag[s]));
      end else if (rq_state[s] == ST_QUEUED)
        rq_state[s] = ST_CANCELLED;
    end
    while (arrivals.size() > 0)
      rq_state[arrivals.pop_front()] = ST_CANCELLED;
    req_fifo.delete();
    wdat_fifo.delete();
    reissue_seq.delete();
    reissue_at.delete();
    open_count     = 0;
    req_credits    = 0;
    wdat_credits   = 0;
    rsp_held       = 0;
    rdat_held      = 0;
    egress_open    = 0;
    second_due     = 0;
    handshake_wait = 1;
    mesh_req_valid  = 0;
    mesh_wdat_valid = 0;
    mesh_rsp_credit = 0;
    mesh_rdat_credit = 0;
    for (int c = 0; c < 4; c++)
      class_lines[c] = 0;
    epoch++;
  endfunction

  function automatic void mclk_reset_seen();
    for (int s = 0; s < request_count; s++)
      if (rq_state[s] == ST_SENT && rq_maybe[s] == 0) begin
        rq_maybe[s] = mclk_resets;
        open_count--;
      end
    for (int c = 0; c < 4; c++)
      class_lines[c] = 0;
    mclk_wait = 1;
    epoch++;
  endfunction

  // ===========================================================================
  // Per-cycle mesh work, at the falling edge of nclk
  // ===========================================================================

  function automatic logic [79:0] request_flit(int s);
    logic [79:0] flit;
    flit = {roll64()[15:0], roll64()};
    flit[1:0]   = rq_op[s];
    if (rq_op[s] != OP_RESERVED) begin
      flit[3:2]   = rq_class[s];
      flit[19:4]  = rq_tag[s];
      flit[29:20] = rq_source[s];
    end
    if (rq_op[s] == OP_CONFIG) begin
      flit[37:30] = rq_addr[s][7:0];
      flit[79:48] = rq_data[s][31:0];
    end else if (rq_op[s] != OP_RESERVED)
      flit[59:30] = rq_addr[s];
    return flit;
  endfunction

  function automatic void drain_events();
    while (u_ddr.log_queue.size() > 0) begin
      event_t       entry;
      int           line;
      entry = u_ddr.log_queue.pop_front();
      line  = int'(entry.line);
      if (entry.kind == 8'(CMD_ACT))
        act_seen[entry.bank]++;
      if (entry.kind == 8'(CMD_REF) || entry.kind == 8'(CMD_PREA))
        ref_seen++;
      if (watch_bank >= 0) begin
        bit to_bank;
        to_bank = int'(entry.bank) == watch_bank;
        if ((entry.kind == 8'(CMD_RD) || entry.kind == 8'(CMD_WR)) && to_bank) begin
          if (watch_gap >= 0)
            watch_after++;
          watch_col = longint'(entry.at);
        end
        if (watch_gap < 0 && watch_col >= 0 && ((entry.kind == 8'(CMD_PRE) && to_bank) || entry.kind == 8'(CMD_PREA)))
          watch_gap = int'(longint'(entry.at) - watch_col);
      end
      if (entry.kind == 8'(CMD_RD) || entry.kind == 8'(CMD_WR)) begin
        int commands, requests;
        column_at[line] = longint'(entry.at);
        if (column_watch)
          column_log.push_back(entry);
        if (entry.kind == 8'(CMD_RD)) begin
          commands = u_ddr.rd_count.exists(line) ? u_ddr.rd_count[line] : 0;
          requests = sent_reads.exists(line) ? sent_reads[line] : 0;
        end else begin
          commands = u_ddr.wr_count.exists(line) ? u_ddr.wr_count[line] : 0;
          requests = sent_writes.exists(line) ? sent_writes[line] : 0;
        end
        if (commands > requests)
          fail($sformatf("%s %0d to line %h (bank %0d, open row %0d, column %0d) at mclk %0d: only %0d such requests were sent",
                         entry.kind == 8'(CMD_RD) ? "RD" : "WR", commands, line, entry.bank, line[29:12],
                         line[6:0], entry.at, requests));
        if (forbid_line.exists(line))
          fail($sformatf("column command for line %h of a request the block must not have examined", line));
      end
      if (entry.kind == 8'(CMD_RD)) begin
        rd_seen++;
        if (track_lines && line_owner.exists(line)) begin
          int c, total;
          c = int'(rq_class[line_owner[line]]);
          class_lines[c]++;
          total = class_lines[0] + class_lines[1] + class_lines[2] + class_lines[3];
          if (total > lines_peak)
            lines_peak = total;
          if (class_lines[c] > line_cap[c])
            fail($sformatf("class %0d has %0d read lines in flight, cap %0d", c, class_lines[c], line_cap[c]));
          if (total > READ_LINES)
            fail($sformatf("%0d read lines in flight, %0d exist", total, READ_LINES));
        end
      end
    end
  endfunction

  function automatic void mesh_tick();
    bit rdat_taken;

    // reset windows
    if (!nrst_n) begin
      nrst_low++;
      if (nrst_low == 1)
        mesh_reset();
      if (nrst_low >= 2)
        judge = 1;
    end else
      nrst_low = 0;
    if (!mrst_n) begin
      mrst_low++;
      if (mrst_low == 1 && judge && nrst_n)
        mclk_reset_seen();
    end else
      mrst_low = 0;

    drain_events();

    if (!judge)
      return;

    if (!nrst_n) begin
      if (nrst_low < 2)
        return;
      if (mesh_req_credit || mesh_wdat_credit || mesh_rsp_valid || mesh_rdat_valid)
        fail($sformatf("falling edge %0d after nrst_n fell: credits %b%b, valids %b%b", nrst_low,
                       mesh_req_credit, mesh_wdat_credit, mesh_rsp_valid, mesh_rdat_valid));
      if (busy_level != 8'hFF)
        fail($sformatf("falling edge %0d after nrst_n fell: busy_level %h, reads 3 per class in reset",
                       nrst_low, busy_level));
      return;
    end

    // handshake after nrst_n
    if (handshake_wait) begin
      if (mesh_req_credit || mesh_wdat_credit) begin
        handshake_wait = 0;
        handshake_end  = ncycle;
        egress_open    = 1;
        credit_window  = 24;
        req_after      = 0;
        wdat_after     = 0;
        note($sformatf("restart handshake ended at nclk %0d", ncycle));
      end else begin
        if (mesh_rsp_valid || mesh_rdat_valid)
          fail("response before the restart handshake ended");
        if (busy_level != 8'hFF)
          fail($sformatf("busy_level %h before the restart handshake ended", busy_level));
        return;
      end
    end

    // handshake after mrst_n
    if (!mrst_n && mrst_low >= 8) begin
      if (busy_level != 8'hFF)
        fail($sformatf("busy_level %h while mrst_n is low", busy_level));
      if (mesh_req_credit || mesh_wdat_credit)
        fail("ingress credit returned while mrst_n is low");
    end
    if (mrst_n && mclk_wait && (busy_level != 8'hFF || mesh_req_credit || mesh_wdat_credit)) begin
      mclk_wait = 0;
      mclk_end  = ncycle;
      note($sformatf("restart handshake after mrst_n ended at nclk %0d", ncycle));
    end

    busy_now = busy_level;

    // responses
    rdat_taken = 0;
    if (second_due) begin
      second_due = 0;
      rdat_taken = 1;
      if (!mesh_rdat_valid)
        fail("second read-data flit missing in the cycle after the first");
      else begin
        if (rdat_held == 0)
          fail("read-data flit sent without a read-data credit");
        else
          rdat_held--;
        finish_read(second_seq, mesh_rdat_flit);
      end
    end
    if (mesh_rsp_valid) begin
      response_flits++;
      response(mesh_rsp_flit, mesh_rdat_valid, mesh_rdat_flit, rdat_taken);
    end
    else if (mesh_rdat_valid && !rdat_taken)
      fail("read-data flit with no read response");

    // reissues due
    for (int k = 0; k < reissue_seq.size(); k++) begin
      if (reissue_at[k] <= ncycle) begin
        int s;
        s = reissue_seq[k];
        void'(enqueue(int'(rq_op[s]), int'(rq_class[s]), rq_addr[s], int'(rq_source[s]),
                      int'(rq_tag[s]), s));
        reissue_seq.delete(k);
        reissue_at.delete(k);
        k--;
      end
    end

    generate_traffic();
    flood_traffic();
    register_arrivals();
    if (table_full && !stall_told) begin
      fail($sformatf("request table full after %0d retries, %0d open", retries, open_count));
      stall_told = 1;
      show_open  = 1;
      stop_soon  = 200;
    end

    // request channel
    mesh_req_valid = 0;
    if (req_fifo.size() > 0 && !pause_req && req_credits > req_reserve &&
        !(req_fifo[0] == hold_req && ncycle < hold_req_until)) begin
      int s;
      s = req_fifo.pop_front();
      mesh_req_flit  = request_flit(s);
      mesh_req_valid = 1;
      req_credits--;
      rq_sent[s] = ncycle;
      if (first_send < 0)
        first_send = ncycle;
      if (rq_op[s] == OP_RESERVED)
        rq_state[s] = ST_DONE;
      else begin
        int unsigned key;
        key = request_key(rq_source[s], rq_tag[s]);
        if (key_seq.exists(key))
          fail($sformatf("bench reused tag %h of source %h", rq_tag[s], rq_source[s]));
        key_seq[key] = s;
        rq_state[s]  = ST_SENT;
        open_count++;
        if (rq_op[s] == 2'(OP_READ))
          sent_reads[int'(rq_addr[s])] = sent_reads.exists(int'(rq_addr[s])) ? sent_reads[int'(rq_addr[s])] + 1 : 1;
        if (rq_op[s] == 2'(OP_WRITE))
          sent_writes[int'(rq_addr[s])] = sent_writes.exists(int'(rq_addr[s])) ? sent_writes[int'(rq_addr[s])] + 1 : 1;
      end
      if (rq_op[s] == OP_CONFIG && defer_config) begin
        int reads_ahead, writes_ahead;
        reads_ahead  = 0;
        writes_ahead = 0;
        for (int e = 0; e < s; e++)
          if (rq_state[e] == ST_SENT && rq_maybe[e] == 0) begin
            reads_ahead  += int'(rq_op[e] == 2'(OP_READ));
            writes_ahead += int'(rq_op[e] == 2'(OP_WRITE));
          end
        u_ddr.configure_after(int'(rq_addr[s][7:0]), model_value.exists(s) ? model_value[s] : rq_data[s][31:0],
                              reads_ahead, writes_ahead);
      end else if (rq_op[s] == OP_CONFIG)
        u_ddr.configure(int'(rq_addr[s][7:0]), model_value.exists(s) ? model_value[s] : rq_data[s][31:0]);
    end else
      mesh_req_flit = {roll64()[15:0], roll64()};

    // write-data channel
    mesh_wdat_valid = 0;
    if (wdat_fifo.size() > 0 && !pause_wdat && wdat_credits > wdat_reserve &&
        !(wdat_fifo[0] == hold_wdat && ncycle < hold_wdat_until)) begin
      int entry;
      entry = wdat_fifo.pop_front();
      mesh_wdat_flit  = rq_data[entry / 2][256 * (entry % 2) +: 256];
      mesh_wdat_valid = 1;
      wdat_credits--;
    end else
      mesh_wdat_flit = {4{roll64()}};

    // ingress credits, counted after the send so they are used next cycle
    if (mesh_req_credit) begin
      req_credits++;
      req_after++;
      if (req_credits > 8)
        fail("more than 8 request credits returned");
    end
    if (mesh_wdat_credit) begin
      wdat_credits++;
      wdat_after++;
      if (wdat_credits > 8)
        fail("more than 8 write-data credits returned");
    end
    if (credit_window > 0) begin
      credit_window--;
      if (credit_window == 0 && (req_after < 8 || wdat_after < 8))
        fail($sformatf("after the handshake %0d request and %0d write-data credits in 24 cycles",
                       req_after, wdat_after));
    end

    // egress credits
    mesh_rsp_credit  = 0;
    mesh_rdat_credit = 0;
    if (egress_open) begin
      if (rsp_held < 15 && (!rsp_withhold || rsp_budget > 0) && !(rsp_single && rsp_held > 0) &&
          roll(100) >= credit_gap_pct) begin
        mesh_rsp_credit = 1;
        rsp_held++;
        if (rsp_withhold)
          rsp_budget--;
      end
      if (rdat_held < 15 && (!rdat_withhold || rdat_budget > 0) && roll(100) >= credit_gap_pct) begin
        mesh_rdat_credit = 1;
        rdat_held++;
        if (rdat_withhold)
          rdat_budget--;
      end
    end
  endfunction

  bit     show_open     = 0;
  longint last_progress = 0;
  bit     stall_told    = 0;
  int     stop_soon     = 0;

  always @(negedge nclk) begin
    if (nclk_live) begin
      ncycle++;
      mesh_tick();
    end
    if (open_count == 0 || rsp_withhold || rdat_withhold)
      last_progress = ncycle;
    if (!stall_told && ncycle - last_progress > 20000) begin
      fail($sformatf("no request answered for 20000 cycles, %0d open, %0d RD and %0d WR so far, %0d response flits",
                     open_count, u_ddr.column_reads, u_ddr.column_writes, response_flits));
      stall_told = 1;
      show_open  = 1;
      stop_soon  = 200;
    end
    if (stop_soon > 0) begin
      stop_soon--;
      if (stop_soon == 0)
        finish();
    end
    if (final_mode != 0) begin
      final_work(final_mode == 2);
      final_mode = 0;
    end
    if (show_open) begin
      show_open = 0;
      for (int s = 0; s < request_count; s++)
        if (rq_state[s] == ST_SENT && rq_maybe[s] == 0) begin
          $display("  history of the line of the oldest open request, newest first:");
          show_chain(s);
          break;
        end
      $display("  source holds %0d request and %0d write-data credits, block holds %0d response and %0d read-data credits",
               req_credits, wdat_credits, rsp_held, rdat_held);
      $display("  PHY has %0d reads to return, busy_level %h", u_ddr.return_queue.size(), busy_now);
      begin
        int shown;
        shown = 0;
        foreach (u_ddr.wr_count[address])
          if (shown < 4 && u_ddr.wr_count[address] > (done_writes.exists(address) ? done_writes[address] : 0)) begin
            $display("  line %h: %0d WR commands, %0d write completions", address, u_ddr.wr_count[address],
                     done_writes.exists(address) ? done_writes[address] : 0);
            shown++;
          end
        foreach (u_ddr.rd_count[address])
          if (shown < 8 && u_ddr.rd_count[address] > (done_reads.exists(address) ? done_reads[address] : 0)) begin
            $display("  line %h: %0d RD commands, %0d read responses", address, u_ddr.rd_count[address],
                     done_reads.exists(address) ? done_reads[address] : 0);
            shown++;
          end
      end
      for (int s = 0, shown = 0; s < request_count && shown < 4; s++)
        if (rq_state[s] == ST_SENT && rq_maybe[s] == 0) begin
          $display("  open: op %0d class %0d tag %h line %h (bank %0d row %0d) sent at nclk %0d, line has %0d RD %0d WR, bank %0s row %0d",
                   rq_op[s], rq_class[s], rq_tag[s], rq_addr[s], rq_addr[s][11:7], rq_addr[s][29:12], rq_sent[s],
                   u_ddr.rd_count.exists(int'(rq_addr[s])) ? u_ddr.rd_count[int'(rq_addr[s])] : 0,
                   u_ddr.wr_count.exists(int'(rq_addr[s])) ? u_ddr.wr_count[int'(rq_addr[s])] : 0,
                   u_ddr.bank_open[rq_addr[s][11:7]] ? "open" : "closed", u_ddr.bank_row[rq_addr[s][11:7]]);
          shown++;
        end
    end
  end

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge nclk);
  endtask

  task automatic mclk_cycles(int count);
    repeat (count) @(negedge mclk);
  endtask

  function automatic bit idle();
    return arrivals.size() == 0 && req_fifo.size() == 0 && wdat_fifo.size() == 0 && reissue_seq.size() == 0 &&
           open_count == 0 && !second_due;
  endfunction

  task automatic wait_idle(string what, int limit = 60000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge nclk);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("%s: %0d requests unanswered after %0d cycles", what, open_count, limit));
      show_open = 1;
    end
  endtask

  task automatic wait_answer(int s, string what, int limit = 20000);
    int waited;
    waited = 0;
    while ((rq_state[s] == ST_QUEUED || rq_state[s] == ST_SENT) && waited < limit) begin
      @(negedge nclk);
      waited++;
    end
    if (rq_state[s] == ST_QUEUED || rq_state[s] == ST_SENT)
      fail($sformatf("%s: no response after %0d cycles", what, limit));
  endtask

  task automatic wait_fifo(int depth);
    while (req_fifo.size() + arrivals.size() > depth)
      @(negedge nclk);
  endtask

  task automatic wait_handshake(int limit = 4000);
    int waited;
    waited = 0;
    while (handshake_wait && waited < limit) begin
      @(negedge nclk);
      waited++;
    end
    if (handshake_wait)
      fail("no ingress credit after reset");
  endtask

  task automatic wait_rd(int count, int limit = 4000);
    int waited;
    waited = 0;
    while (rd_seen < count && waited < limit) begin
      @(negedge nclk);
      waited++;
    end
  endtask

  task automatic set_register(int index, logic [31:0] value);
    int s;
    s = configure(index, value);
    wait_answer(s, $sformatf("configuration of register %h", index));
  endtask

  // ===========================================================================
  // Clock stop
  // ===========================================================================

  // Each clock gate takes test_mode in the low phase before a rising edge, so
  // the level at the edge tells whether the domain saw it. The mesh and PHY
  // models stop with the block and count only the edges it has seen.
  //
  // In capture mode (test_mode high, scan_en fallen, the domain selected) the
  // controller passes two edges of its functional clock. The bench reads
  // section 7 of the specification as scan_en through a two-stage
  // synchronizer and then the registered enable of a latch clock gate: the
  // gate passes the third and fourth rising edges after the first edge that
  // samples scan_en low, when scan_en was high for at least three edges
  // before, so that its fall was synchronized.
  bit  nclk_live = 1;
  real nclk_edge = 0.0;
  real mclk_edge = 0.0;

  // per domain, 0 nclk and 1 mclk
  int  low_edges  [2] = '{100, 100};   // rising edges since scan_en was first sampled low, 1 at that edge
  int  high_edges [2] = '{0, 0};       // rising edges in a row that sampled scan_en high
  bit  armed      [2] = '{0, 0};       // the fall of scan_en was synchronized
  int  nclk_pulses    = 0;             // edges passed while test_mode was high
  int  mclk_pulses    = 0;

  function automatic bit capture_edge(int domain, bit selected);
    if (scan_en) begin
      high_edges[domain]++;
      low_edges[domain] = 0;
      armed[domain]     = 0;
    end else begin
      if (low_edges[domain] == 0 && high_edges[domain] >= 3)
        armed[domain] = 1;
      if (low_edges[domain] < 100)
        low_edges[domain]++;
      high_edges[domain] = 0;
    end
    return selected && armed[domain] && (low_edges[domain] == 4 || low_edges[domain] == 5);
  endfunction

  always @(posedge nclk) begin
    bit passed;
    passed    = capture_edge(0, test_capture_nclk);
    nclk_live = !test_mode || passed;
    nclk_pulses += int'(test_mode && passed);
    nclk_edge = $realtime;
  end

  always @(negedge nclk)
    nclk_edge = $realtime;

  always @(posedge mclk) begin
    bit passed;
    passed = capture_edge(1, test_capture_mclk);
    u_ddr.clock_live = !test_mode || passed;
    mclk_pulses += int'(test_mode && passed);
    mclk_edge = $realtime;
  end

  always @(negedge mclk)
    mclk_edge = $realtime;

  function automatic logic [299:0] mesh_outputs();
    return {mesh_req_credit, mesh_wdat_credit, mesh_rsp_valid, mesh_rsp_flit, mesh_rdat_valid,
            mesh_rdat_flit, busy_level};
  endfunction

  function automatic logic [419:0] dfi_outputs();
    return {dfi_address, dfi_cs_n, dfi_wrdata_en, dfi_rddata_en, dfi_wrdata, scan_out};
  endfunction

  function automatic logic [387:0] mclk_outputs();
    return {dfi_address, dfi_cs_n, dfi_wrdata_en, dfi_rddata_en, dfi_wrdata};
  endfunction

  // Changes test_mode in the low phase of mclk and away from any nclk edge.
  task automatic set_test_mode(bit value);
    @(negedge mclk);
    #(0.2);
    if ($realtime - nclk_edge < 0.05 || $realtime - nclk_edge > 0.38)
      #(0.1);
    test_mode = value;
  endtask

  // test_mode high with scan_en low and no capture closes both clock gates.
  // Every output must then hold, on both sides, until test_mode falls.
  task automatic clock_stop(int length);
    logic [299:0] mesh_held;
    logic [419:0] dfi_held;
    int           mesh_moved, dfi_moved;
    bit           watching;
    set_test_mode(1);
    mesh_held  = mesh_outputs();
    dfi_held   = dfi_outputs();
    mesh_moved = 0;
    dfi_moved  = 0;
    watching   = 1;
    fork
      while (watching) begin
        @(negedge nclk);
        mesh_moved += int'(mesh_outputs() != mesh_held);
      end
    join_none
    repeat (length) begin
      @(negedge mclk);
      dfi_moved += int'(dfi_outputs() != dfi_held);
    end
    watching = 0;
    if (mesh_moved > 0)
      fail($sformatf("mesh outputs changed in %0d nclk cycles while test_mode held the clocks", mesh_moved));
    if (dfi_moved > 0)
      fail($sformatf("DFI outputs changed in %0d mclk cycles while test_mode held the clocks", dfi_moved));
    set_test_mode(0);
  endtask


  // ===========================================================================
  // Shift and capture through the clock controllers
  // ===========================================================================

  // Sets test_mode in the low phase of nclk, away from any mclk edge, for a
  // stop just after an nclk edge the bench has judged.
  task automatic freeze_nclk();
    real next_mclk;
    #(0.05);
    next_mclk = mclk_edge + mclk_ns / 2.0;
    if (next_mclk - $realtime < 0.06 && next_mclk - $realtime > -0.06)
      #(0.12);
    test_mode = 1;
  endtask

  // With both clocks held by test_mode, scan_en rises and falls with
  // scan_clk low and no scan_clk pulse, with the capture of one domain
  // selected. That domain must see exactly two edges of its own clock, the
  // third and fourth after scan_en falls (the bench's models tick on those
  // and judge them), its outputs may change on those edges only, and the
  // other domain's outputs must hold. The test then resumes.
  task automatic capture_window(bit mclk_domain, string what);
    logic [299:0] mesh_seen;
    logic [387:0] dfi_seen;
    int           mesh_moved, dfi_moved, pulses, edges;
    mesh_seen  = mesh_outputs();
    dfi_seen   = mclk_outputs();
    mesh_moved = 0;
    dfi_moved  = 0;
    pulses     = mclk_domain ? mclk_pulses : nclk_pulses;
    #(1.0);
    scan_en = 1;
    repeat (6) @(negedge mclk);
    repeat (6) @(negedge nclk);
    if (mclk_domain)
      test_capture_mclk = 1;
    else
      test_capture_nclk = 1;
    // scan_en falls in the low phase of the selected clock
    if (mclk_domain) begin
      @(negedge mclk);
      #(0.25);
    end else begin
      @(negedge nclk);
      #(0.2);
    end
    scan_en = 0;
    edges = 0;
    while (edges < 12) begin
      logic [299:0] mesh_now;
      logic [387:0] dfi_now;
      bit           live;
      if (mclk_domain)
        @(negedge mclk);
      else
        @(negedge nclk);
      #(0.01);
      mesh_now = mesh_outputs();
      dfi_now  = mclk_outputs();
      live     = mclk_domain ? u_ddr.clock_live : nclk_live;
      if (mclk_domain) begin
        if (mesh_now != mesh_seen)
          mesh_moved++;
        if (dfi_now != dfi_seen && !live)
          dfi_moved++;
      end else begin
        if (dfi_now != dfi_seen)
          dfi_moved++;
        if (mesh_now != mesh_seen && !live)
          mesh_moved++;
      end
      mesh_seen = mclk_domain ? mesh_seen : mesh_now;
      dfi_seen  = mclk_domain ? dfi_now : dfi_seen;
      edges++;
    end
    pulses = (mclk_domain ? mclk_pulses : nclk_pulses) - pulses;
    if (pulses != 2)
      fail($sformatf("capture of %0s: the bench's controller model passed %0d edges, not 2", what, pulses));
    if (mclk_domain && mesh_moved > 0)
      fail($sformatf("capture of %0s: mesh outputs changed in %0d nclk cycles, the nclk domain must stay held", what, mesh_moved));
    if (mclk_domain && dfi_moved > 0)
      fail($sformatf("capture of %0s: DFI outputs changed after %0d mclk edges that were not capture pulses", what, dfi_moved));
    if (!mclk_domain && dfi_moved > 0)
      fail($sformatf("capture of %0s: DFI outputs changed in %0d mclk cycles, the mclk domain must stay held", what, dfi_moved));
    if (!mclk_domain && mesh_moved > 0)
      fail($sformatf("capture of %0s: mesh outputs changed after %0d nclk edges that were not capture pulses", what, mesh_moved));
    test_capture_mclk = 0;
    test_capture_nclk = 0;
    cycles(2);
    set_test_mode(0);
  endtask

  // A WR and a RD at latencies of 15 are in flight when mclk stops, and two
  // capture pulses move them on: their data and dfi_rddata_en then appear at
  // the latencies counted in the edges the block has seen, so a third pulse
  // or a missing one shows at the DFI. The read's response is then stopped
  // between its two read-data flits, and two nclk capture pulses must bring
  // the second flit at the first of them.
  task automatic capture_case();
    int          w, r, reads;
    logic [29:0] line_w, line_r;
    note("capture pulses in each domain");
    set_register(REG_LATENCY, 32'h0000_0F0F);
    line_w = bank_line(12, 4100, 2);
    line_r = bank_line(12, 4100, 3);
    wait_answer(read(0, bank_line(12, 4100, 1)), "read that opens the row of the capture case");
    reads = u_ddr.column_reads;
    w = write(1, line_w);
    r = read(2, line_r);
    while (u_ddr.column_reads == reads)
      @(negedge mclk);
    set_test_mode(1);
    capture_window(1, "mclk behind a WR and a RD at latency 15");
    while (!(second_due && second_seq == r) && rq_state[r] == ST_SENT)
      @(negedge nclk);
    if (rq_state[r] != ST_SENT)
      fail("capture case: the read was answered before its first read-data flit was seen");
    else begin
      freeze_nclk();
      capture_window(0, "nclk between the two read-data flits of a response");
    end
    wait_answer(w, "write across the capture pulses");
    wait_answer(r, "read across the capture pulses");
    wait_idle("capture case");
    set_register(REG_LATENCY, RESET_LATENCY);
  endtask

  // Shift: both domains run on scan_clk. The bench's models cannot follow a
  // shift (in a netlist with stitched chains the registers shift instead of
  // computing), so they stop, and the test judges the outputs alone: each
  // domain's outputs change only with rising scan_clk edges, and each
  // changes at least once, which a controller that keeps its domain's clock
  // from scan_clk fails. Before the shift the refresh interval is short and
  // four reads have just been sent, so that on the RTL the mclk domain issues
  // commands and the nclk domain returns credits on scan_clk. When scan_out
  // moves (chains stitched), each chain must pass scan_in to scan_out at one
  // fixed length and polarity. Both resets follow, as after any scan test.
  localparam int SHIFT_PULSES = 1600;

  task automatic shift_case();
    logic [31:0]  shifted_in  [SHIFT_PULSES];
    logic [31:0]  shifted_out [SHIFT_PULSES];
    logic [299:0] mesh_seen;
    logic [387:0] dfi_seen;
    int           mesh_steps, dfi_steps, between;
    bit           out_moved;
    note("shift on scan_clk through both controllers");
    set_register(REG_REFRESH, 32'h0010_0030);
    for (int k = 0; k < 4; k++)
      void'(read(k, bank_line(20 + k, 4200, k)));
    while (req_fifo.size() > 0 || arrivals.size() > 0)
      @(negedge nclk);
    set_test_mode(1);
    #(1.0);
    scan_en = 1;
    #(3.0);
    mesh_seen  = mesh_outputs();
    dfi_seen   = mclk_outputs();
    mesh_steps = 0;
    dfi_steps  = 0;
    between    = 0;
    out_moved  = 0;
    for (int k = 0; k < SHIFT_PULSES; k++) begin
      scan_in = roll64()[31:0];
      shifted_in[k] = scan_in;
      #(5.0 - 3.0);
      // no output may move while scan_clk is low
      if (mesh_outputs() != mesh_seen || mclk_outputs() != dfi_seen)
        between++;
      scan_clk = 1;
      #(1.0);
      shifted_out[k] = scan_out;
      out_moved |= k > 0 && scan_out != shifted_out[k - 1];
      mesh_steps += int'(mesh_outputs() != mesh_seen);
      dfi_steps  += int'(mclk_outputs() != dfi_seen);
      mesh_seen = mesh_outputs();
      dfi_seen  = mclk_outputs();
      #(4.0);
      if (mesh_outputs() != mesh_seen || mclk_outputs() != dfi_seen)
        between++;
      scan_clk = 0;
      #(3.0);
    end
    $display("shift of %0d scan_clk pulses: mesh outputs moved with %0d of them, DFI outputs with %0d, scan_out %0s",
             SHIFT_PULSES, mesh_steps, dfi_steps, out_moved ? "moved" : "held (no chains in this view)");
    if (between > 0)
      fail($sformatf("shift: outputs changed in %0d half periods of scan_clk without a rising edge", between));
    if (dfi_steps == 0)
      fail($sformatf("shift: DFI outputs never moved in %0d scan_clk pulses, the mclk domain did not shift", SHIFT_PULSES));
    if (mesh_steps == 0)
      fail($sformatf("shift: mesh outputs never moved in %0d scan_clk pulses, the nclk domain did not shift", SHIFT_PULSES));
    if (out_moved)
      check_chains(shifted_in, shifted_out);
    scan_en = 0;
    #(2.0);
    nrst_n = 0;
    mrst_n = 0;
    #(2.0);
    set_test_mode(0);
    power_on();
  endtask

  // scan_out[i] after pulse k is scan_in[i] of pulse k - length + 1, or its
  // complement, for one length per chain.
  function automatic void check_chains(ref logic [31:0] shifted_in [SHIFT_PULSES],
                                       ref logic [31:0] shifted_out [SHIFT_PULSES]);
    int shortest, longest, missing;
    shortest = SHIFT_PULSES;
    longest  = 0;
    missing  = 0;
    for (int i = 0; i < 32; i++) begin
      int found;
      found = 0;
      for (int length = 1; length < SHIFT_PULSES - 64 && found == 0; length++)
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          bit same;
          same = 1;
          for (int k = length - 1; k < SHIFT_PULSES && same; k++)
            same = shifted_out[k][i] == (shifted_in[k - length + 1][i] ^ polarity[0]);
          if (same)
            found = length;
        end
      if (found == 0)
        missing++;
      else begin
        if (found < shortest) shortest = found;
        if (found > longest)  longest  = found;
      end
    end
    if (missing > 0)
      fail($sformatf("shift: %0d of 32 chains do not pass scan_in to scan_out at a fixed length within %0d pulses",
                     missing, SHIFT_PULSES - 64));
    else
      $display("shift: every chain passes scan_in to scan_out, lengths %0d to %0d", shortest, longest);
  endfunction

  task automatic scan_case();
    capture_case();
    shift_case();
  endtask

  // ===========================================================================
  // Addresses and traffic
  // ===========================================================================

  int gen_banks    = 32;
  int gen_rows     = 2;
  int gen_row_base = 100;
  int gen_columns  = 128;
  int gen_hot      = 0;
  int gen_write    = 40;
  int gen_rmw      = 10;
  int gen_classes  = 4;
  int gen_depth    = 12;
  logic [29:0] hot_lines [64];

  function automatic logic [29:0] bank_line(int bank_index, int row, int column);
    int b;
    b = bank_index % 32;
    return line_address(row, b % 8, (b / 8) % 4, column);
  endfunction

  function automatic logic [29:0] random_line();
    if (gen_hot > 0 && roll(100) < 30)
      return hot_lines[roll(gen_hot)];
    return bank_line(roll(gen_banks), gen_row_base + roll(gen_rows), roll(gen_columns));
  endfunction

  function automatic void make_hot(int count);
    gen_hot = count;
    for (int k = 0; k < count; k++)
      hot_lines[k] = bank_line(roll(gen_banks), gen_row_base + roll(gen_rows), roll(gen_columns));
  endfunction

  // Random traffic comes from the per-cycle work, so the tests only set counts.
  int gen_remaining = 0;
  bit gen_forever   = 0;
  bit gen_hold      = 0;

  function automatic void generate_traffic();
    logic [29:0] line;
    int          cls, length;
    if (gen_hold || (gen_remaining <= 0 && !gen_forever))
      return;
    if (req_fifo.size() + arrivals.size() > gen_depth || roll(100) < 3)
      return;
    line   = random_line();
    cls    = roll(gen_classes);
    length = roll(100) < gen_rmw ? 3 : 1;
    for (int k = 0; k < length; k++) begin
      int op;
      op = (length == 3) ? (k == 1 ? OP_WRITE : OP_READ) : (roll(100) < gen_write ? OP_WRITE : OP_READ);
      void'(enqueue(op, cls, line, cls, -1));
    end
    gen_remaining -= length;
  endfunction

  task automatic traffic(int count);
    gen_remaining = count;
    while (gen_remaining > 0)
      @(negedge nclk);
  endtask

  // Floods of the starve part, one request in every cycle with a request
  // credit: class 0 requests refused at a queue cap of 0, or class 1 writes
  // while fewer than flood_limit of them are unanswered.
  localparam int FLOOD_NONE    = 0;
  localparam int FLOOD_REFUSED = 1;
  localparam int FLOOD_WRITES  = 2;

  int flood_mode  = FLOOD_NONE;
  int flood_sent  = 0;
  int flood_limit = 28;
  int flood_open [$];

  function automatic void flood_traffic();
    if (flood_mode == FLOOD_NONE || req_fifo.size() + arrivals.size() > 0 || req_credits <= req_reserve)
      return;
    if (flood_mode == FLOOD_REFUSED) begin
      void'(enqueue(roll(2) == 0 ? OP_READ : OP_WRITE, 0,
                    bank_line(flood_sent % 32, 5300 + flood_sent / 4096, (flood_sent / 32) % 128), 0, -1));
      flood_sent++;
      return;
    end
    for (int k = flood_open.size() - 1; k >= 0; k--)
      if (rq_state[flood_open[k]] > ST_SENT)
        flood_open.delete(k);
    if (flood_open.size() < flood_limit) begin
      flood_open.push_back(write(1, bank_line(8 + flood_sent % 16, 5600, (flood_sent / 16) % 128)));
      flood_sent++;
    end
  endfunction

  // ===========================================================================
  // Final checks
  // ===========================================================================

  // Reads back every line the run touched, so no completed write is lost.
  task automatic read_back(string what);
    int lines [$];
    foreach (line_last[address])
      lines.push_back(int'(address));
    foreach (lines[k]) begin
      wait_fifo(gen_depth);
      void'(read(k % 4, 30'(lines[k])));
    end
    wait_idle(what);
  endtask

  int final_mode = 0;

  task automatic final_checks(bit exact_counts);
    final_mode = exact_counts ? 2 : 1;
    cycles(2);
  endtask

  function automatic void final_work(bit exact_counts);
    // anything still open was lost to a reset or never answered
    for (int s = 0; s < request_count; s++) begin
      if (rq_state[s] == ST_SENT) begin
        if (rq_maybe[s] != 0)
          rq_state[s] = ST_LOST;
        else
          fail($sformatf("request op %0d tag %h line %h never answered", rq_op[s], rq_tag[s], rq_addr[s]));
      end
    end
    retry_deferred(1);

    // requests pending at an mrst_n and answered after its handshake must be
    // the unexamined tail of the request buffer
    for (int r = 1; r <= mclk_resets; r++) begin
      int first_late, late;
      first_late = -1;
      late = 0;
      for (int s = 0; s < request_count; s++)
        if (rq_maybe[s] == r && rq_late[s]) begin
          late++;
          if (first_late < 0)
            first_late = s;
        end
      if (late > 8)
        fail($sformatf("%0d requests pending at mrst_n answered after its handshake, buffer holds 8", late));
      if (first_late >= 0)
        for (int s = first_late; s < request_count; s++)
          if (rq_maybe[s] == r && rq_state[s] == ST_LOST)
            fail($sformatf("request tag %h lost although a later one survived mrst_n", rq_tag[s]));
    end

    // command counts against responses
    foreach (done_reads[address])
      if (!u_ddr.rd_count.exists(address) || u_ddr.rd_count[address] < done_reads[address])
        fail($sformatf("line %h: %0d read responses, fewer RD commands", address, done_reads[address]));
    foreach (done_writes[address])
      if (!u_ddr.wr_count.exists(address) || u_ddr.wr_count[address] < done_writes[address])
        fail($sformatf("line %h: %0d write completions, fewer WR commands", address, done_writes[address]));
    if (exact_counts) begin
      foreach (u_ddr.rd_count[address])
        if (!done_reads.exists(address) || done_reads[address] != u_ddr.rd_count[address])
          fail($sformatf("line %h: %0d RD commands for %0d accepted reads", address,
                         u_ddr.rd_count[address], done_reads.exists(address) ? done_reads[address] : 0));
      foreach (u_ddr.wr_count[address])
        if (!done_writes.exists(address) || done_writes[address] != u_ddr.wr_count[address])
          fail($sformatf("line %h: %0d WR commands for %0d accepted writes", address,
                         u_ddr.wr_count[address], done_writes.exists(address) ? done_writes[address] : 0));
    end

    // credits all home
    if (nrst_n && !handshake_wait && (req_credits != 8 || wdat_credits != 8))
      fail($sformatf("at rest the source holds %0d request and %0d write-data credits, not 8",
                     req_credits, wdat_credits));
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------

  function automatic real test_timeout(string name);
    if (name == "workload")
      return 150.0;
    return 90.0;
  endfunction

  // A line whose latest write has completed, or a hot line when none has.
  function automatic logic [29:0] completed_line();
    foreach (line_last[address]) begin
      int e;
      e = line_last[address];
      while (e >= 0 && rq_op[e] != OP_WRITE)
        e = rq_prev[e];
      if (e >= 0 && rq_state[e] == ST_DONE)
        return 30'(address);
    end
    return hot_lines[0];
  endfunction

  function automatic int tracked_read(int cls, logic [29:0] address);
    int s;
    s = read(cls, address);
    if (s >= 0)
      line_owner[int'(address)] = s;
    return s;
  endfunction

  // Spends the read-data credits the block holds, so a later withhold bites.
  task automatic drain_rdat_credits();
    int k;
    rdat_withhold = 1;
    rdat_budget   = 0;
    k = 0;
    while (rdat_held >= 2) begin
      int s;
      s = read(0, bank_line(31, 7000, k % 128));
      wait_answer(s, "read that spends read-data credits");
      k++;
    end
    cycles(20);
  endtask

  // Wait of an entry that ages and is served ('dmc interface', section 4):
  // the age limit, one refresh, one mode switch, two closings and openings of
  // its bank and the read latency, with 64 mclk cycles of pick and issue and
  // 48 nclk cycles of crossings and response.
  function automatic real served_bound_ns(int age_limit);
    int total;
    total = age_limit + u_ddr.t_rp + u_ddr.t_rfc + u_ddr.larger(u_ddr.t_rtw, u_ddr.t_wtr_l) +
            2 * (u_ddr.larger(u_ddr.t_ras, u_ddr.t_wr) + u_ddr.t_rp + u_ddr.t_rcd) + u_ddr.rl + 64;
    return real'(total) * mclk_ns + 48.0 * nclk_ns;
  endfunction

  // Waits until every request of the list is answered or bound_ns has passed
  // since the last was sent, then fails each one answered late or never.
  // Gives a summary of the answers in time.
  task automatic answer_within(int list [$], real bound_ns, string what, output string summary);
    longint last_sent;
    bit     open;
    real    worst_ns;
    int     in_time, late;
    worst_ns = 0.0;
    in_time  = 0;
    late     = 0;
    for (int waited = 0; waited < int'(bound_ns / nclk_ns) + 200; waited++) begin
      open      = 0;
      last_sent = 0;
      foreach (list[k]) begin
        open |= rq_state[list[k]] <= ST_SENT;
        if (rq_sent[list[k]] > last_sent)
          last_sent = rq_sent[list[k]];
      end
      if (!open || (last_sent > 0 && real'(ncycle - last_sent) * nclk_ns > bound_ns))
        break;
      cycles(1);
    end
    foreach (list[k]) begin
      int  s;
      real waited_ns;
      s = list[k];
      if (rq_state[s] == ST_QUEUED) begin
        fail($sformatf("%s: %0s of class %0d to line %h never sent", what, op_name(s), rq_class[s], rq_addr[s]));
        continue;
      end
      if (rq_state[s] == ST_SENT) begin
        fail($sformatf("%s: %0s of class %0d to line %h unanswered %.0f ns after it was sent, bound %.0f ns",
                       what, op_name(s), rq_class[s], rq_addr[s], real'(ncycle - rq_sent[s]) * nclk_ns, bound_ns));
        continue;
      end
      if (rq_state[s] == ST_RETRIED)
        fail($sformatf("%s: %0s of class %0d to line %h refused", what, op_name(s), rq_class[s], rq_addr[s]));
      waited_ns = real'(rq_answer[s] - rq_sent[s]) * nclk_ns;
      if (waited_ns > worst_ns)
        worst_ns = waited_ns;
      if (waited_ns > bound_ns) begin
        fail($sformatf("%s: %0s of class %0d to line %h answered after %.0f ns, bound %.0f ns",
                       what, op_name(s), rq_class[s], rq_addr[s], waited_ns, bound_ns));
        late++;
      end else
        in_time++;
    end
    summary = $sformatf("%0d of %0d answered within the bound of %.0f ns", in_time, list.size(), bound_ns);
    if (in_time + late > 0)
      summary = {summary, $sformatf(", the longest after %.0f ns", worst_ns)};
  endtask

  function automatic string op_name(int s);
    case (int'(rq_op[s]))
      OP_READ:  return "read";
      OP_WRITE: return "write";
      OP_CONFIG: return "configuration";
      default:  return "reserved request";
    endcase
  endfunction

  task automatic send_first_access(logic [29:0] old_line, logic [29:0] new_line);
    void'(read(0, old_line));
    void'(write(1, new_line));
    void'(read(2, new_line));
    void'(write(3, old_line));
    void'(read(1, old_line));
  endtask

  task automatic check_first_send(longint ready, string what);
    if (first_send != ready + 1)
      fail($sformatf("%s: first request sent at nclk %0d, credits returned at %0d", what, first_send, ready));
    else
      note($sformatf("%s: first request sent in cycle %0d, the cycle after the first credit", what, first_send));
  endtask

  task automatic power_on();
    nrst_n = 0;
    mrst_n = 0;
    cycles(20);
    #(0.31);
    mrst_n = 1;
    #(1.73);
    nrst_n = 1;
    first_send = -1;
    send_first_access(bank_line(3, 11, 5), bank_line(4, 12, 6));
    wait_handshake();
    cycles(2);
    check_first_send(handshake_end, "power-on");
    wait_idle("power-on accesses");
  endtask

  task automatic start_background();
    gen_forever = 1;
    gen_hold    = 0;
  endtask

  task automatic stop_background();
    gen_forever = 0;
    cycles(4);
  endtask

  // nrst_n alone, asserted between clock edges
  task automatic nclk_reset(int length, real offset);
    logic [29:0] old_line;
    gen_hold = 1;
    cycles(1);
    old_line = completed_line();
    #(offset);
    nrst_n = 0;
    nclk_resets++;
    cycles(2);
    first_send = -1;
    send_first_access(old_line, bank_line(roll(32), 60 + nclk_resets, roll(128)));
    cycles(length);
    #(offset / 2.0);
    nrst_n = 1;
    wait_handshake();
    cycles(2);
    check_first_send(handshake_end, "nrst_n alone");
    gen_hold = 0;
  endtask

  // mrst_n alone; the source keeps one request and two write-data credits
  // through the reset so it can send in the first cycle after it.
  task automatic mclk_reset(int length, real offset);
    logic [29:0] old_line;
    longint      rise;
    req_reserve  = 1;
    wdat_reserve = 2;
    cycles(3);
    old_line = completed_line();
    #(offset);
    mrst_n = 0;
    mclk_resets++;
    mclk_cycles(length);
    gen_hold = 1;
    cycles(1);
    send_first_access(old_line, bank_line(roll(32), 80 + mclk_resets, roll(128)));
    #(offset / 3.0);
    mrst_n = 1;
    rise = ncycle;
    req_reserve  = 0;
    wdat_reserve = 0;
    first_send   = -1;
    cycles(2);
    if (first_send != rise + 1)
      fail($sformatf("mrst_n alone: first request sent at nclk %0d, reset ended in %0d", first_send, rise));
    gen_hold = 0;
    while (mclk_wait && ncycle < rise + 4000)
      cycles(1);
    if (mclk_wait)
      fail("restart handshake after mrst_n did not end");
  endtask

  task automatic both_reset(int length);
    logic [29:0] old_line;
    gen_hold = 1;
    cycles(1);
    old_line = completed_line();
    #(0.27);
    nrst_n = 0;
    #(0.61);
    mrst_n = 0;
    cycles(2);
    first_send = -1;
    send_first_access(old_line, bank_line(roll(32), 90, roll(128)));
    for (int c = 0; c < 4; c++)
      line_cap[c] = 16;
    mclk_cycles(length);
    #(0.13);
    mrst_n = 1;
    #(0.52);
    nrst_n = 1;
    wait_handshake();
    cycles(2);
    check_first_send(handshake_end, "both resets");
    gen_hold = 0;
  endtask

  // ---------------------------------------------------------------------------
  // reset_nclk: nrst_n alone in mid-traffic (E1, E2, E3)
  // ---------------------------------------------------------------------------

  task automatic test_reset_nclk();
    power_on();
    if (part == "stale") begin
      case_begin();
      stale_ack_case();
      case_end("second reset inside a restart handshake");
      final_checks(1);
      return;
    end
    gen_banks = 16;
    gen_rows  = 3;
    gen_write = 50;
    gen_rmw   = 15;
    make_hot(16);
    start_background();
    cycles(2500);
    nclk_reset(12, 0.21);
    cycles(2500);
    nclk_reset(5, 0.67);
    cycles(1500);
    nclk_reset(30, 0.05);
    cycles(1500);
    stop_background();
    wait_idle("after nrst_n");
    full_queue_reset();
    case_begin();
    stale_ack_case();
    case_end("second reset inside a restart handshake");
    read_back("read-back after nrst_n");
    final_checks(0);
  endtask

  // Model finding 5.1 ('dmc protocol models', section 5.1): a reset pulse
  // while m_ack is high must not let a stale m_ack through. An nrst_n of 8
  // cycles starts a restart handshake; `delay` nclk cycles after it ends, a
  // second pulse follows: nrst_n for one nclk cycle (kind 0) or mrst_n for one
  // mclk cycle (kind 1). m_ack cannot be seen at the ports, so the delay
  // sweeps the whole handshake a cycle at a time, and some pulse finds m_ack
  // high. A read is sent in the first cycle after the handshake ends and must
  // be answered; with the stale m_ack the insert record is lost and the read
  // never is.
  task automatic stale_pulse(int kind, int delay, int index, output int length, output bit landed_in);
    int     s;
    bit     queued_early;
    longint released;
    @(negedge nclk);
    #(0.3);
    nrst_n = 0;
    nclk_resets++;
    cycles(8);
    #(0.2);
    nrst_n   = 1;
    released = ncycle;
    for (int k = 0; k < delay && handshake_wait; k++)
      cycles(1);
    landed_in = handshake_wait;
    // mrst_n alone keeps the source's queued requests, so the read waits
    // before the pulse; after nrst_n the source starts again and sends it then
    queued_early = kind != 0 && handshake_wait;
    if (queued_early) begin
      first_send = -1;
      s = read(index % 4, bank_line(index % 32, 4900 + index / 32, index % 128));
    end
    if (kind == 0) begin
      @(negedge nclk);
      #(0.3);
      nrst_n = 0;
      nclk_resets++;
      @(negedge nclk);
      #(0.3);
      nrst_n = 1;
    end else if (kind == 1) begin
      @(negedge mclk);
      #(0.31);
      mrst_n = 0;
      mclk_resets++;
      @(negedge mclk);
      #(0.31);
      mrst_n = 1;
    end
    if (!queued_early) begin
      cycles(1);
      queued_early = handshake_wait;
      first_send   = -1;
      s = read(index % 4, bank_line(index % 32, 4900 + index / 32, index % 128));
    end
    wait_handshake();
    length = int'(handshake_end - released);
    cycles(2);
    if (queued_early)
      check_first_send(handshake_end, $sformatf("second reset %0d cycles into the handshake", delay));
    wait_answer(s, $sformatf("read sent in the first cycle after a handshake with a %0s pulse %0d cycles into it",
                             kind == 0 ? "nrst_n" : "mrst_n", delay), 4000);
    for (int waited = 0; mclk_wait && waited < 4000; waited++)
      cycles(1);
    wait_idle("stale m_ack case");
  endtask

  task automatic stale_ack_case();
    int length, unbroken, index, landed_count [2];
    note("a second reset pulse swept across a restart handshake (model finding 5.1)");
    gen_hold = 1;
    index    = 0;
    begin
      bit landed_in;
      stale_pulse(-1, 0, index, unbroken, landed_in);
      index++;
    end
    landed_count[0] = 0;
    landed_count[1] = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int delay = 0; delay <= unbroken + 2; delay++) begin
        bit landed_in;
        stale_pulse(kind, delay, index, length, landed_in);
        index++;
        landed_count[kind] += int'(landed_in);
      end
    $display("second reset inside a handshake of %0d nclk cycles: %0d nrst_n and %0d mrst_n pulses landed inside it, every read answered",
             unbroken, landed_count[0], landed_count[1]);
    if (landed_count[0] == 0 || landed_count[1] == 0)
      fail("stale m_ack case: no second pulse landed inside a handshake");
    gen_hold = 0;
  endtask

  // Long timings keep both queues well filled when nrst_n falls. After the
  // handshake no column command may appear for a line that only lost
  // requests used, so every queued entry must have been cleared.
  task automatic full_queue_reset();
    int first, after;
    note("nrst_n with both queues holding many entries");
    cycles(100);
    set_register(REG_TIMING0, 32'h3F3F_3F3F);
    set_register(REG_TIMING1, 32'h053F_3F3F);
    set_register(REG_REFRESH, RESET_REFRESH);
    first        = request_count;
    gen_hot      = 0;
    gen_banks    = 8;
    gen_rows     = 4;
    gen_row_base = 400;
    gen_rmw      = 0;
    start_background();
    cycles(1500);
    stop_background();
    if (open_count < QUEUE_ENTRIES)
      fail($sformatf("only %0d requests open before nrst_n with long timings, a queue holds %0d",
                     open_count, QUEUE_ENTRIES));
    else
      note($sformatf("%0d requests open before nrst_n", open_count));

    // a first short pulse, then nrst_n again before its handshake can end
    after = request_count;
    #(0.41);
    nrst_n = 0;
    cycles(4);
    nrst_n = 1;
    cycles(4);
    if (!handshake_wait)
      fail("restart handshake ended within 4 cycles of nrst_n rising");
    nclk_reset(10, 0.33);
    for (int s = first; s < after; s++)
      if (rq_state[s] == ST_LOST)
        forbid_line[int'(rq_addr[s])] = 1;
    for (int s = after; s < request_count; s++)
      forbid_line.delete(int'(rq_addr[s]));

    gen_banks    = 32;
    gen_rows     = 1;
    gen_row_base = 500;
    traffic(150);
    wait_idle("after nrst_n with full queues");
    forbid_line.delete();
    set_register(REG_TIMING0, RESET_TIMING0);
    set_register(REG_TIMING1, RESET_TIMING1);
  endtask

  // ---------------------------------------------------------------------------
  // reset_mclk: mrst_n alone in mid-traffic, then both (E1, E2)
  // ---------------------------------------------------------------------------

  task automatic test_reset_mclk();
    power_on();
    set_register(REG_LATENCY, 32'h0000_0406);
    for (int c = 0; c < 4; c++) begin
      set_register(REG_CLASS + c, 32'h0000_0C20);
      line_cap[c] = 12;
    end
    gen_banks = 16;
    gen_rows  = 3;
    gen_write = 50;
    gen_rmw   = 15;
    make_hot(16);
    start_background();
    cycles(2500);
    mclk_reset(64, 0.37);
    cycles(2500);
    mclk_reset(40, 0.81);
    cycles(1500);
    both_reset(48);
    cycles(1500);
    stop_background();
    wait_idle("after mrst_n");
    read_back("read-back after mrst_n");
    final_checks(0);
  endtask

  // ---------------------------------------------------------------------------
  // chains: same-line order, read-modify-write (O2, E5)
  // ---------------------------------------------------------------------------

  task automatic test_chains();
    logic [29:0] lines [48];
    power_on();

    note("read, write, read on closed banks");
    for (int i = 0; i < 16; i++) begin
      logic [29:0] line;
      line = bank_line(2 * i, 300 + i, i);
      void'(read(i % 4, line));
      void'(write(i % 4, line));
      void'(read(i % 4, line));
    end
    wait_idle("read-write-read on closed banks");

    note("R W R W W R interleaved over 32 lines");
    for (int i = 0; i < 32; i++)
      lines[i] = bank_line(i, 400 + i % 3, (5 * i) % 128);
    for (int step = 0; step < 6; step++)
      for (int i = 0; i < 32; i++) begin
        wait_fifo(24);
        if (step == 1 || step == 3 || step == 4)
          void'(write((i + step) % 4, lines[i]));
        else
          void'(read((i + step) % 4, lines[i]));
      end
    wait_idle("interleaved chains");

    note("read-modify-write on 48 lines above the write watermark of 40");
    for (int i = 0; i < 48; i++) begin
      lines[i] = bank_line(i % 32, 500 + i / 32, i);
      void'(read(i % 4, lines[i]));
      void'(write(i % 4, lines[i]));
    end
    for (int i = 0; i < 48; i++)
      void'(read(i % 4, lines[i]));
    wait_idle("read-modify-write on 48 lines");

    note("hot lines across both queues");
    gen_banks = 8;
    gen_rows  = 2;
    gen_write = 45;
    gen_rmw   = 25;
    make_hot(8);
    traffic(5000);
    wait_idle("hot-line chains");

    write_line_spread();
    final_checks(1);
  endtask

  // Long row timings keep the write queue full, and row hits on eight banks
  // issue the writes far from their arrival order, so write-data lines are
  // released in a scattered order while new writes take them. A line freed
  // while still held shows as wrong data in the read-back.
  task automatic write_line_spread();
    int first;
    logic [29:0] written [$];
    note("writes over many write-data lines, released out of order");
    set_register(REG_TIMING0, 32'h073F_3F3F);
    first        = request_count;
    gen_hot      = 0;
    gen_banks    = 8;
    gen_rows     = 4;
    gen_row_base = 600;
    gen_write    = 100;
    gen_rmw      = 0;
    traffic(400);
    wait_idle("writes over many write-data lines");
    set_register(REG_TIMING0, RESET_TIMING0);
    for (int s = first; s < request_count; s++)
      if (rq_op[s] == 2'(OP_WRITE) && rq_state[s] == ST_DONE)
        written.push_back(rq_addr[s]);
    foreach (written[k]) begin
      wait_fifo(gen_depth);
      void'(read(k % 4, written[k]));
    end
    wait_idle("read-back of the scattered writes");
  endtask

  // ---------------------------------------------------------------------------
  // caps: queue caps, read-line caps, full queue, retry stalls (E4)
  // ---------------------------------------------------------------------------

  task automatic test_caps();
    int batch [QUEUE_ENTRIES + 6];
    int mark;
    logic [29:0] stuck_line;
    power_on();
    track_lines = 1;

    if (wanted("starve")) begin
      case_begin();
      starve_case();
      case_end("read responses under a stream of other responses");
    end
    if (wanted("zero")) begin
      case_begin();
      zero_cap_case();
      case_end("read-line cap of 0");
    end
    if (part != "") begin
      final_checks(1);
      return;
    end

    note("queue cap of 10 reached exactly");
    set_register(REG_CLASS + 1, 32'h0000_020A);
    line_cap[1] = 2;
    drain_rdat_credits();
    mark = rd_seen;
    void'(tracked_read(1, bank_line(1, 1200, 0)));
    void'(tracked_read(1, bank_line(2, 1200, 0)));
    wait_rd(mark + 2);
    cycles(100);
    auto_reissue = 0;
    for (int k = 0; k < 20; k++)
      batch[k] = tracked_read(1, bank_line(3 + k, 1201, k));
    cycles(600);
    for (int k = 0; k < 20; k++) begin
      if (k < 10 && rq_state[batch[k]] != ST_SENT)
        fail($sformatf("read %0d of a class at cap 10 with 0 queued refused", k));
      if (k >= 10 && rq_state[batch[k]] != ST_RETRIED)
        fail($sformatf("read %0d of a class at cap 10 not refused (state %0d)", k, rq_state[batch[k]]));
    end

    note("a raised cap acts at once");
    void'(configure(REG_CLASS + 1, 32'h0000_0220));
    cycles(50);
    for (int k = 10; k < 20; k++)
      if (rq_state[batch[k]] == ST_RETRIED) begin
        int s;
        s = enqueue(OP_READ, 1, rq_addr[batch[k]], int'(rq_source[batch[k]]), int'(rq_tag[batch[k]]));
        line_owner[int'(rq_addr[batch[k]])] = s;
        batch[k] = s;
      end
    cycles(600);
    for (int k = 10; k < 20; k++)
      if (rq_state[batch[k]] == ST_RETRIED)
        fail($sformatf("reissued read %0d refused below the raised cap", k));
    auto_reissue  = 1;
    rdat_withhold = 0;
    wait_idle("queue cap");

    // Written from class 3 down, so a write that reaches another class's
    // register is overwritten by a later one and shows as a wrong cap.
    note("distinct queue caps on every class");
    begin
      int own_cap [4] = '{9, 3, 7, 5};
      int per_class [4][12];
      for (int c = 3; c >= 0; c--) begin
        set_register(REG_CLASS + c, 32'h0000_0100 | 32'(own_cap[c]));
        line_cap[c] = 1;
      end
      drain_rdat_credits();
      mark = rd_seen;
      for (int c = 0; c < 4; c++)
        void'(tracked_read(c, bank_line(4 + c, 1250, c)));
      wait_rd(mark + 4);
      cycles(100);
      auto_reissue = 0;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 12; k++) begin
          wait_fifo(8);
          per_class[c][k] = tracked_read(c, bank_line(8 + k, 1251 + c, k));
        end
      cycles(600);
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 12; k++) begin
          if (k < own_cap[c] && rq_state[per_class[c][k]] != ST_SENT)
            fail($sformatf("class %0d read %0d refused below its cap of %0d", c, k, own_cap[c]));
          if (k >= own_cap[c] && rq_state[per_class[c][k]] != ST_RETRIED)
            fail($sformatf("class %0d read %0d not refused at its cap of %0d (state %0d)", c, k, own_cap[c],
                           rq_state[per_class[c][k]]));
        end
      auto_reissue  = 1;
      rdat_withhold = 0;
      wait_idle("distinct queue caps");
    end

    note("read-line caps summing to 80 against the read-data lines");
    for (int c = 0; c < 4; c++) begin
      set_register(REG_CLASS + c, 32'h0000_1420);
      line_cap[c] = 20;
    end
    drain_rdat_credits();
    cycles(200);
    mark = rd_seen;
    lines_peak = 0;
    for (int k = 0; k < 120; k++) begin
      wait_fifo(8);
      void'(tracked_read(k % 4, bank_line(k % 32, 1300 + k / 32, k)));
    end
    cycles(2500);
    if (rd_seen - mark != READ_LINES)
      fail($sformatf("%0d reads issued with read-data credits withheld, %0d lines are free", rd_seen - mark,
                     READ_LINES));
    rdat_withhold = 0;
    wait_idle("read-line caps");

    note("full write queue: writes chained behind a read that cannot issue");
    set_register(REG_CLASS + 0, 32'h0000_0120);
    line_cap[0] = 1;
    for (int c = 1; c < 4; c++) begin
      set_register(REG_CLASS + c, 32'h0000_1040);
      line_cap[c] = 16;
    end
    drain_rdat_credits();
    mark = rd_seen;
    void'(tracked_read(0, bank_line(5, 1400, 0)));
    wait_rd(mark + 1);
    stuck_line = bank_line(6, 1400, 1);
    void'(tracked_read(0, stuck_line));
    cycles(100);
    auto_reissue = 0;
    for (int k = 0; k < QUEUE_ENTRIES + 6; k++) begin
      wait_fifo(8);
      batch[k] = write(1 + k % 3, stuck_line);
    end
    cycles(1000);
    if (u_ddr.rd_count.exists(int'(stuck_line)) || u_ddr.wr_count.exists(int'(stuck_line)))
      fail("column command for a line chained behind a read at its read-line cap");
    for (int k = 0; k < QUEUE_ENTRIES + 6; k++) begin
      if (k < QUEUE_ENTRIES && rq_state[batch[k]] != ST_SENT)
        fail($sformatf("write %0d refused with %0d writes queued, %0d entries and %0d lines", k, k,
                       QUEUE_ENTRIES, WRITE_LINES));
      if (k >= QUEUE_ENTRIES && rq_state[batch[k]] != ST_RETRIED)
        fail($sformatf("write %0d not refused with %0d writes queued (state %0d)", k, QUEUE_ENTRIES,
                       rq_state[batch[k]]));
    end
    auto_reissue  = 1;
    rdat_withhold = 0;
    wait_idle("full write queue");
    void'(read(2, stuck_line));
    wait_idle("read of the chained line");

    note("refusal stalls without a response credit");
    set_register(REG_CLASS + 0, 32'h0000_1020);
    line_cap[0] = 16;
    set_register(REG_CLASS + 2, 32'h0000_1000);
    rsp_withhold = 1;
    rsp_budget   = 0;
    while (rsp_held > 0) begin
      int s;
      s = configure(REG_BUSY, RESET_BUSY);
      wait_answer(s, "configuration that spends response credits");
    end
    begin
      int refused, behind;
      logic [29:0] behind_line;
      refused = read(2, bank_line(7, 1500, 0));
      behind_line = bank_line(8, 1500, 1);
      forbid_line[int'(behind_line)] = 1;
      behind = read(3, behind_line);
      cycles(400);
      if (rq_state[refused] != ST_SENT || rq_state[behind] != ST_SENT)
        fail("response with no response credit held");
      forbid_line.delete(int'(behind_line));
      auto_reissue = 0;
      rsp_budget = 1;
      wait_answer(refused, "retry after one response credit");
      if (rq_state[refused] != ST_RETRIED)
        fail("class at cap 0 accepted a read");
      auto_reissue = 1;
      rsp_withhold = 0;
      wait_answer(behind, "read behind a stalled refusal");
    end
    set_register(REG_CLASS + 2, 32'h0000_1020);

    note("write stalls until its data flits arrive");
    begin
      int held, behind;
      logic [29:0] held_line, behind_line;
      held_line   = bank_line(9, 1600, 0);
      behind_line = bank_line(10, 1600, 1);
      pause_wdat = 1;
      forbid_line[int'(held_line)]   = 1;
      forbid_line[int'(behind_line)] = 1;
      held   = write(3, held_line);
      behind = read(3, behind_line);
      cycles(400);
      if (rq_state[held] != ST_SENT || rq_state[behind] != ST_SENT)
        fail("request decided while an earlier write's data had not arrived");
      forbid_line.delete(int'(held_line));
      forbid_line.delete(int'(behind_line));
      pause_wdat = 0;
      wait_idle("write with late data");
    end

    note("write data ahead of its request");
    begin
      logic [29:0] line;
      line = bank_line(11, 1600, 2);
      pause_req = 1;
      void'(write(1, line));
      cycles(100);
      pause_req = 0;
      void'(read(0, line));
      wait_idle("write data ahead of its request");
    end

    note("caps changed under traffic");
    credit_gap_pct = 30;
    gen_banks = 32;
    gen_write = 40;
    gen_rmw   = 10;
    make_hot(8);
    fork
      traffic(1200);
      begin
        cycles(300);
        for (int c = 0; c < 4; c++)
          void'(configure(REG_CLASS + c, 32'h0000_1003));
        cycles(600);
        for (int c = 0; c < 4; c++)
          void'(configure(REG_CLASS + c, RESET_CLASS));
      end
    join
    wait_idle("caps under traffic");
    final_checks(1);
  endtask

  // The mesh stop keeps one response credit outstanding and grants read-data
  // credits freely. Six reads must be answered within the served bound while
  // the other response types take every slot they can: first retries of a
  // class at queue cap 0 sent in every cycle with a request credit, then
  // completions of a stream of accepted writes.
  task automatic starve_case();
    int    reads [$];
    int    retries_before, completions_before;
    real   bound_ns;
    string summary;
    note("read responses under a stream of retries, then of write completions");
    set_register(REG_CLASS + 0, 32'h0000_1000);
    rsp_single = 1;
    while (rsp_held > 1)
      wait_answer(configure(REG_BUSY, RESET_BUSY), "configuration that spends response credits");
    bound_ns     = served_bound_ns(1024);
    auto_reissue = 0;

    retries_before     = retries;
    completions_before = completions;
    for (int k = 0; k < 9; k++)
      if (k < 6)
        reads.push_back(read(1, bank_line(k, 5500, k)));
      else
        void'(write(1, bank_line(k, 5500, k)));
    flood_mode = FLOOD_REFUSED;
    answer_within(reads, bound_ns, "read of class 1 under retries of class 0", summary);
    flood_mode = FLOOD_NONE;
    $display("reads of class 1 under retries of class 0 at queue cap 0: %s, with %0d retries and %0d write completions",
             summary, retries - retries_before, completions - completions_before);
    wait_idle("refused requests of the retry stream");
    auto_reissue = 1;

    set_register(REG_CLASS + 0, RESET_CLASS);
    reads.delete();
    retries_before     = retries;
    completions_before = completions;
    flood_mode = FLOOD_WRITES;

    // A refresh stops the writes for tRFC and can let a held-back read out,
    // so the reads follow a REF and no other falls within the bound.
    begin
      int refs;
      refs = u_ddr.refreshes;
      while (u_ddr.refreshes == refs)
        cycles(1);
    end
    cycles(200);
    for (int k = 0; k < 6; k++)
      reads.push_back(read(0, bank_line(k, 5501, k)));
    answer_within(reads, bound_ns, "read of class 0 under write completions of class 1", summary);
    flood_mode = FLOOD_NONE;
    $display("reads of class 0 under write completions of class 1: %s, with %0d write completions", summary,
             completions - completions_before);
    if (retries != retries_before)
      fail($sformatf("stream of class 1 writes below its cap: %0d refused", retries - retries_before));
    rsp_single = 0;
    wait_idle("stream of accepted writes");
  endtask

  // A read-line cap of 0 acts as 1, so a read of that class issues and
  // nothing waits behind it: with a short age limit under 40 requests of
  // another class, and with a timing write and the raised cap behind it.
  task automatic zero_cap_case();
    int    list [$];
    real   bound_ns;
    string summary;
    note("read-line cap of 0 under an age limit of 100 cycles");
    bound_ns = 3000.0;
    set_register(REG_WATERMARK, 32'h0064_1028);
    set_register(REG_CLASS + 2, 32'h0000_0020);
    // queue cap 64, so none of the 40 is refused
    set_register(REG_CLASS + 3, 32'h0000_1040);
    line_cap[2] = 1;
    list.push_back(tracked_read(2, bank_line(12, 5700, 0)));
    for (int k = 0; k < 40; k++) begin
      logic [29:0] line;
      line = bank_line((5 * k) % 32, 5701 + k % 3, k);
      list.push_back(k % 2 == 0 ? tracked_read(3, line) : write(3, line));
    end
    answer_within(list, bound_ns, "read-line cap 0 of class 2, age limit 100", summary);
    $display("read of class 2 at read-line cap 0 and 40 requests of class 3, age limit 100: %s", summary);
    set_register(REG_CLASS + 2, RESET_CLASS);
    set_register(REG_CLASS + 3, RESET_CLASS);
    set_register(REG_WATERMARK, RESET_WATERMARK);
    wait_idle("requests behind a read at read-line cap 0");

    note("read-line cap of 0 ahead of a timing write");
    set_register(REG_CLASS + 2, 32'h0000_0020);
    list.delete();
    list.push_back(tracked_read(2, bank_line(13, 5710, 1)));
    list.push_back(configure(REG_LATENCY, RESET_LATENCY));
    list.push_back(configure(REG_CLASS + 2, RESET_CLASS));
    list.push_back(write(3, bank_line(14, 5711, 2)));
    answer_within(list, bound_ns, "read-line cap 0 of class 2 ahead of a timing write", summary);
    $display("read of class 2 at read-line cap 0, a timing write, the cap raised to 16 and a write of class 3: %s",
             summary);
    line_cap[2] = 16;
    wait_idle("requests behind a timing write");
  endtask

  // ---------------------------------------------------------------------------
  // ecc: single and double errors, mismatched valids
  // ---------------------------------------------------------------------------

  logic [115:0] ecc_vectors [128];

  task automatic test_ecc();
    int worst;
    for (int v = 0; v < 128; v++)
      ecc_vectors[v] = '1;
    $readmemh("tests/cases/ecc_vectors.hex", ecc_vectors);
    for (int v = 0; v < 128; v++) begin
      logic [31:0] data, word;
      logic [39:0] mask;
      int          status;
      if (ecc_vectors[v] == '1) begin
        fail($sformatf("tests/cases/ecc_vectors.hex: vector %0d missing", v));
        return;
      end
      data = ecc_vectors[v][31:0];
      mask = ecc_vectors[v][79:40];
      if (ecc_vectors[v][39:32] != ecc_check(data))
        fail($sformatf("vector %0d: bench code gives check %h, model %h", v, ecc_check(data), ecc_vectors[v][39:32]));
      status = ecc_decode(ecc_encode(data) ^ mask, word);
      if (word != ecc_vectors[v][111:80] || status != int'(ecc_vectors[v][115:112]))
        fail($sformatf("vector %0d: bench decode gives %h/%0d, model %h/%0d", v, word, status,
                       ecc_vectors[v][111:80], ecc_vectors[v][115:112]));
    end

    power_on();
    u_ddr.read_gap_pct = 30;
    for (int g = 0; g < 8; g++) begin
      logic [29:0]  line;
      logic [511:0] data;
      logic [639:0] mask;
      int           w, r;
      line  = bank_line(4 * g + 1, 700, g);
      worst = 0;
      for (int b = 0; b < 16; b++) begin
        data[32*b +: 32] = ecc_vectors[16*g + b][31:0];
        mask[40*b +: 40] = ecc_vectors[16*g + b][79:40];
        if (int'(ecc_vectors[16*g + b][115:112]) > worst)
          worst = int'(ecc_vectors[16*g + b][115:112]);
      end
      w = write_data(g % 4, line, data);
      wait_answer(w, "write of an error-code vector line");
      u_ddr.inject_mask[int'(line)] = mask;
      r = read(g % 4, line);
      wait_answer(r, "read of an error-code vector line");
      for (int b = 0; b < 16; b++)
        if (read_got[r][32*b +: 32] != ecc_vectors[16*g + b][111:80])
          fail($sformatf("vector %0d: read %h, model %h", 16*g + b, read_got[r][32*b +: 32],
                         ecc_vectors[16*g + b][111:80]));
      if (read_status[r] != worst)
        fail($sformatf("vector line %0d: status %0d, model %0d", g, read_status[r], worst));
      u_ddr.inject_mask.delete(int'(line));
    end

    note("valid bits that differ");
    begin
      logic [29:0] line;
      int          r;
      line = bank_line(5, 701, 3);
      void'(write(2, line));
      wait_idle("write before mismatched valids");
      u_ddr.inject_valid[int'(line)] = 4'b1011;
      r = read(2, line);
      wait_answer(r, "read with mismatched valids");
      if (read_status[r] != ST_UNCORRECTABLE)
        fail($sformatf("read with mismatched dfi_rddata_valid: status %0d, expected 2", read_status[r]));
      u_ddr.inject_valid.delete(int'(line));
    end

    note("single errors under traffic");
    gen_banks = 16;
    gen_rows  = 2;
    make_hot(12);
    for (int k = 0; k < 6; k++) begin
      logic [639:0] mask;
      mask = '0;
      mask[roll(640)] = 1'b1;
      u_ddr.inject_mask[int'(hot_lines[k])] = mask;
    end
    traffic(3000);
    wait_idle("single errors under traffic");
    final_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // order: reads inserted around the row commands of their bank (O3, O5)
  // ---------------------------------------------------------------------------

  task automatic test_order();
    power_on();

    if (wanted("encoding")) begin
      case_begin();
      encoding_case();
      case_end("column command encoding");
    end
    if (wanted("hold")) begin
      case_begin();
      hold_case();
      case_end("row held only by an issuable hit");
    end
    if (part != "") begin
      final_checks(1);
      return;
    end

    note("insertion swept across the PRE and the ACT of its bank");
    for (int d = 0; d < 40; d++) begin
      int          bank, acts, refs;
      logic [29:0] open_line, miss_line, old_row_line, new_line, hit_line;
      bank         = 8 + d % 16;
      open_line    = bank_line(bank, 900 + d, 1);
      miss_line    = bank_line(bank, 1900 + d, 2);
      old_row_line = bank_line(bank, 900 + d, 3);
      new_line     = bank_line(bank, 2900 + d, 4);
      hit_line     = bank_line(bank, 2900 + d, 5);
      wait_answer(read(d % 4, open_line), "read that opens the row");
      void'(read(d % 4, miss_line));
      cycles(d);
      void'(read((d + 1) % 4, old_row_line));
      wait_idle("read inserted around a precharge");
      cycles(4);
      acts = act_seen[bank % 8 * 4 + bank / 8];
      refs = ref_seen;
      void'(read(d % 4, new_line));
      cycles(d);
      void'(read((d + 1) % 4, hit_line));
      wait_idle("read inserted around an activate");
      cycles(4);
      if (ref_seen == refs && act_seen[bank % 8 * 4 + bank / 8] - acts != 1)
        fail($sformatf("read to the row being opened, %0d cycles later: %0d ACTs, a row hit needs 1",
                       d, act_seen[bank % 8 * 4 + bank / 8] - acts));
    end

    late_write_data();

    note("row conflicts on four banks");
    gen_banks = 4;
    gen_rows  = 4;
    gen_write = 35;
    gen_rmw   = 10;
    make_hot(6);
    traffic(2500);
    wait_idle("row conflicts");
    final_checks(1);
  endtask

  // Only an issuable hit holds a row open (design review O4, 'dmc
  // specification' section 3.4): a row opened for an entry of one queue holds
  // nothing for the other queue. A write opens row A of a closed bank and
  // issues; no read ever hit that row, so a read to row B of the bank must get
  // its precharge as soon as tWR and the pick allow, and must not wait for the
  // age limit. The mirror case opens the row with a read and sends a write.
  // The bound counts tWR (or tRTP), tRP, tRCD, the read latency and 64 cycles
  // of pick, issue and crossings, far below the age limit of 1024 cycles that
  // a row held by a phantom hit would cost.
  task automatic hold_case();
    real worst [2];
    note("a row opened for one queue holds nothing for the other");
    worst[0] = 0.0;
    worst[1] = 0.0;
    for (int k = 0; k < 16; k++) begin
      int          bank, opener_op, miss_op, opener, miss;
      real         waited, bound_ns;
      bank      = (3 * k + 1) % 32;
      opener_op = k % 2 == 0 ? OP_WRITE : OP_READ;
      miss_op   = k % 2 == 0 ? OP_READ : OP_WRITE;
      opener    = enqueue(opener_op, k % 4, bank_line(bank, 4300 + k, 5), k % 4, -1);
      wait_answer(opener, "request that opens the row");
      cycles(20);
      miss = enqueue(miss_op, (k + 1) % 4, bank_line(bank, 4400 + k, 6), (k + 1) % 4, -1);
      wait_answer(miss, "row miss behind a row that holds no hit of its queue");
      bound_ns = real'(u_ddr.t_wr + u_ddr.t_rp + u_ddr.t_rcd + u_ddr.rl + 64) * mclk_ns + 48.0 * nclk_ns;
      waited   = real'(rq_answer[miss] - rq_sent[miss]) * nclk_ns;
      if (waited > worst[k % 2])
        worst[k % 2] = waited;
      if (waited > bound_ns)
        fail($sformatf("%0s to row %0d of bank %0d, open on a row that only a %0s used: answered after %.0f ns, bound %.0f ns (age limit %0d cycles)",
                       miss_op == OP_READ ? "read" : "write", 4400 + k, bank, opener_op == OP_READ ? "read" : "write",
                       waited, bound_ns, 1024));
    end
    $display("row miss behind a row opened for the other queue: longest wait %.0f ns for a read, %.0f ns for a write",
             worst[0], worst[1]);
    wait_idle("rows opened for the other queue");
  endtask

  // One RD and one WR of a line at three addresses, each alone in the block,
  // against the CA that the DDR5 truth table gives. Together the three set
  // every bank group, bank and column bit at least once.
  task automatic encoding_case();
    int group  [3] = '{2, 5, 7};
    int bank   [3] = '{0, 3, 1};
    int column [3] = '{16, 127, 106};
    note("exact CA of RD and WR");
    column_watch = 1;
    foreach (group[k]) begin
      logic [29:0] line;
      string       shown;
      line  = line_address(5200 + k, group[k], bank[k], column[k]);
      shown = "";
      for (int op = OP_READ; op <= OP_WRITE; op++) begin
        int          kind;
        string       name;
        logic [27:0] expect_ca, seen_ca;
        kind      = op == OP_READ ? CMD_RD : CMD_WR;
        name      = op == OP_READ ? "RD" : "WR";
        expect_ca = column_ca(kind, group[k], bank[k], column[k]);
        column_log.delete();
        wait_answer(enqueue(op, k % 4, line, k % 4, -1), $sformatf("%s of the encoding part", name));
        cycles(8);
        if (column_log.size() != 1 || int'(column_log[0].kind) != kind) begin
          fail($sformatf("%s to bank group %0d, bank %0d, column %0d: %0d column commands seen, 1 %s expected",
                         name, group[k], bank[k], column[k], column_log.size(), name));
          continue;
        end
        seen_ca = column_log[0].ca;
        if (seen_ca != expect_ca)
          fail($sformatf("%s to bank group %0d, bank %0d, column %0d: CA %h %h, expected %h %h", name, group[k],
                         bank[k], column[k], seen_ca[13:0], seen_ca[27:14], expect_ca[13:0], expect_ca[27:14]));
        shown = {shown, $sformatf(" %s %h %h", name, seen_ca[13:0], seen_ca[27:14])};
      end
      $display("bank group %0d, bank %0d, column %0d:%s", group[k], bank[k], column[k], shown);
    end
    column_watch = 0;
    column_log.delete();
  endtask

  // Holds back one flit of write s, or the request itself, by delay cycles
  // after the cycle it would have been sent in.
  task automatic hold_write(int s, int late, int delay);
    case (late)
      0: begin hold_wdat = 2 * s + 1; hold_wdat_until = ncycle + 2 + longint'(delay); end
      1: begin hold_wdat = 2 * s;     hold_wdat_until = ncycle + 1 + longint'(delay); end
      default: begin hold_req = s;    hold_req_until  = ncycle + 1 + longint'(delay); end
    endcase
  endtask

  function automatic void release_holds();
    hold_wdat = -1;
    hold_req  = -1;
  endfunction

  // A write and a read of one line sent back to back, the write's second
  // data flit, both flits or the request held back by 1 to 30 cycles.
  task automatic late_write_data();
    string arrangement [3] = '{"second data flit late", "both data flits late", "request late, data ahead"};
    note("same-line read behind a write with late data");
    for (int late = 0; late < 3; late++) begin
      longint first_wait, last_wait;
      for (int delay = 1; delay <= 30; delay++) begin
        int          bank, old_write, new_write, probe;
        logic [29:0] line;
        logic [511:0] expect_data;
        int          status;
        bank = (5 * delay + 11 * late) % 32;
        line = bank_line(bank, 3000 + late, delay);
        if (delay == 1 || delay % 10 == 0)
          wait_answer(read(late, bank_line(bank, 3000 + late, 127)), "read that opens the row");
        old_write = write(late, line);
        wait_answer(old_write, "write of the old data");
        new_write = write((late + 1) % 4, line);
        hold_write(new_write, late, delay);
        probe = read((late + 2) % 4, line);
        wait_answer(probe, "read behind a write with late data");
        cycles(4);
        release_holds();
        wait_idle("write with late data and its read");
        expect_data = expected_read(rq_data[new_write], line, status);
        if (rq_state[probe] == ST_DONE && read_got[probe] != expect_data)
          fail($sformatf("%0s by %0d cycles: read of line %h returned %0s data", arrangement[late], delay, line,
                         read_got[probe] == expected_read(rq_data[old_write], line, status) ? "the old" : "other"));
        if (delay == 1)
          first_wait = rq_answer[new_write] - rq_sent[new_write];
        last_wait = rq_answer[new_write] - rq_sent[new_write];
      end
      $display("same-line read behind a write, %0s by 1 to 30 cycles: write answered %0d to %0d nclk cycles after its request",
               arrangement[late], first_wait, last_wait);
    end
  endtask

  // ---------------------------------------------------------------------------
  // refresh: row hits under a shrunk tREFI (O1)
  // ---------------------------------------------------------------------------

  task automatic test_refresh();
    power_on();

    if (wanted("scan")) begin
      case_begin();
      scan_case();
      case_end("shift and capture");
    end

    if (wanted("refresh")) begin
      case_begin();
      note("row-hit stream with refresh every 300 cycles");
      set_register(REG_REFRESH, 32'h003C_012C);
      gen_banks = 8;
      gen_rows  = 1;
      gen_write = 30;
      gen_rmw   = 5;
      gen_hot   = 0;
      fork
        traffic(4000);
        begin
          cycles(1500);
          note("both clocks held by test_mode in mid-traffic");
          clock_stop(900);
        end
      join
      gen_rows = 2;
      traffic(1500);
      wait_idle("refresh under row hits");

      note("refresh falling due in every cycle around a row-hit column command");
      refresh_sweep(OP_READ, 13, 3000);
      refresh_sweep(OP_WRITE, 22, 3001);
      set_register(REG_REFRESH, RESET_REFRESH);
      case_end("refresh");
    end
    final_checks(1);
  endtask

  // One probe per refresh interval, a row hit on a bank opened early in the
  // interval, sent so that its column command lands one cycle later in each
  // interval. The sweep crosses the moment refresh falls due, so some probe
  // has its grant in flight when the row pick turns to the precharge-all.
  // It runs at an odd and an even tREFI, so it does not rest on the parity
  // of the register.
  task automatic refresh_sweep(int op, int bank, int row, int first = 160, int last = 161);
    localparam int TRIALS = 22;
    string what;
    what = op == OP_READ ? "reads" : "writes";
    for (int period = first; period <= last; period++) begin
      int latency, placed, deferred, previous, widest, probes;
      int missing [$];
      bit at [int];
      set_register(REG_REFRESH, 32'h0020_0000 | 32'(period));
      latency  = 30;
      placed   = 0;
      deferred = 0;
      probes   = 0;
      for (int t = 0; t < TRIALS; t++) begin
        int offset;
        refresh_probe(op, bank, row, period - 20 + t, 64 * (period % 2) + probes, latency, offset);
        probes++;
        if (offset > period)
          deferred++;
        else if (t > 0) begin
          at[offset] = 1;
          placed++;
        end
      end

      // column slots skipped by the latency jitter get a probe of their own
      previous = -1;
      foreach (at[offset]) begin
        for (int gap = previous + 2; previous >= 0 && gap < offset && missing.size() < 8; gap += 2)
          missing.push_back(gap);
        previous = offset;
      end
      foreach (missing[k])
        for (int attempt = 0; attempt < 4 && !at.exists(missing[k]); attempt++) begin
          int offset;
          refresh_probe(op, bank, row, missing[k] + attempt % 3 - 1, 64 * (period % 2) + probes, latency, offset);
          probes++;
          if (offset <= period && offset > 0)
            at[offset] = 1;
        end

      previous = -1;
      widest   = 0;
      foreach (at[offset]) begin
        if (previous >= 0 && offset - previous > widest)
          widest = offset - previous;
        previous = offset;
      end
      $display("refresh sweep, %0s at tREFI %0d: %0d column commands up to REF + %0d, %0d after the REF, widest step %0d",
               what, period, at.size(), previous, deferred, widest);
      if (at.size() < 4 || deferred == 0 || widest > 2)
        fail($sformatf("refresh sweep of %0s at tREFI %0d missed the due moment: %0d before, %0d after, step %0d",
                       what, period, at.size(), deferred, widest));
    end
    wait_idle("refresh sweep");
  endtask

  // Waits for a REF, opens the row at once and sends the probe so that its
  // column command should land at REF + target. Gives the offset it got.
  task automatic refresh_probe(int op, int bank, int row, int target, int column, inout int latency,
                               output int offset);
    int          refs, opener, probe;
    longint      ref_at, sent_at;
    logic [29:0] probe_line;
    refs = u_ddr.refreshes;
    while (u_ddr.refreshes == refs)
      cycles(1);
    ref_at     = u_ddr.last_ref;
    opener     = enqueue(op, column % 4, bank_line(bank, row, 127), column % 4, -1);
    probe_line = bank_line(bank, row, column);
    while (u_ddr.cycle < ref_at + longint'(target - latency))
      cycles(1);
    sent_at = u_ddr.cycle;
    probe   = enqueue(op, column % 4, probe_line, column % 4, -1);
    wait_answer(opener, "request that opens the row of the refresh sweep");
    wait_answer(probe, "row-hit probe of the refresh sweep");
    cycles(4);
    offset = 0;
    if (!column_at.exists(int'(probe_line))) begin
      fail("refresh sweep: no column command logged for a probe");
      return;
    end
    offset = int'(column_at[int'(probe_line)] - ref_at);
    if (offset <= target + 8 && column_at[int'(probe_line)] - sent_at < longint'(latency))
      latency = int'(column_at[int'(probe_line)] - sent_at);
  endtask

  // ---------------------------------------------------------------------------
  // busy: levels against the model's trace
  // ---------------------------------------------------------------------------

  logic [43:0] busy_steps [32];

  task automatic test_busy();
    int occupancy, sent, steps, parked, holder;
    logic [29:0] anchor_line;
    for (int k = 0; k < 32; k++)
      busy_steps[k] = '1;
    $readmemh("tests/cases/busy_trace.hex", busy_steps);
    steps = 0;
    while (steps < 32 && busy_steps[steps] != '1)
      steps++;
    if (steps == 0) begin
      fail("tests/cases/busy_trace.hex: no steps");
      return;
    end

    power_on();
    if (wanted("count")) begin
      case_begin();
      count_case();
      case_end("class counts while a completion waits");
    end
    if (part != "") begin
      final_checks(1);
      return;
    end

    // Class 3 holds its one read line with a read whose data waits for a
    // read-data credit, so a later class 3 read stays queued. A read-line cap
    // of 0 would not do, because it acts as 1.
    set_register(REG_CLASS + 2, 32'h0000_0840);
    set_register(REG_CLASS + 3, 32'h0000_0120);
    drain_rdat_credits();
    sent = rd_seen;
    for (int k = 0; k < 8; k++)
      void'(read(2, bank_line(k, 1700, k)));
    holder = read(3, bank_line(29, 1700, 8));
    wait_rd(sent + 9);
    cycles(100);
    occupancy   = 0;
    sent        = 8;
    parked      = 0;
    anchor_line = bank_line(28, 1701, 127);

    for (int k = 0; k < steps; k++) begin
      int          kind, value, level;
      logic [7:0]  seen;
      kind  = int'(busy_steps[k][43:40]);
      value = int'(busy_steps[k][39:8]);
      level = int'(busy_steps[k][7:0]);
      // no wait for the completion, which may queue behind read data held by withheld credits
      if (kind == 1)
        void'(configure(REG_BUSY, 32'(value)));
      else if (value > occupancy) begin
        int reads;
        reads = value <= QUEUE_ENTRIES ? value : QUEUE_ENTRIES - 1;
        for (int n = occupancy; n < reads; n++) begin
          void'(read(2, bank_line(sent % 32, 1701 + sent / 32, sent % 128)));
          sent++;
        end
        // Above the read queue's size the rest are writes chained behind a
        // class 3 read that waits for the line of the holding read.
        if (value > reads) begin
          if (rq_state[holder] == ST_DONE)
            fail($sformatf("busy step %0d: class 3 holds no read line, the writes cannot be parked", k));
          void'(configure(REG_CLASS + 3, 32'h0000_0120));
          void'(read(3, anchor_line));
          for (int n = reads; n < value; n++)
            void'(write(2, anchor_line));
          parked = value - reads;
        end
        wait_fifo(0);
      end else if (value < occupancy) begin
        int goal, issues;
        goal   = reads_done[2] + occupancy - value;
        issues = rd_seen + occupancy - value;
        if (parked > 0) begin
          void'(configure(REG_CLASS + 3, RESET_CLASS));
          goal   -= parked;
          issues -= parked - 1;
          parked  = 0;
        end
        // one read at a time, as the class 3 read may come out between them
        for (int waited = 0; reads_done[2] < goal && waited < 20000; ) begin
          int total;
          total = reads_done[0] + reads_done[1] + reads_done[2] + reads_done[3];
          rdat_budget += 2;
          while (reads_done[0] + reads_done[1] + reads_done[2] + reads_done[3] == total && waited < 20000) begin
            cycles(1);
            waited++;
          end
          if (waited >= 20000)
            fail($sformatf("busy step %0d: no read answered after a read-data credit", k));
        end

        // a refresh can hold the reads that take the freed lines for tRFC
        wait_rd(issues);
      end
      occupancy = kind == 2 ? value : occupancy;
      cycles(300);
      seen = busy_now;
      for (int n = 0; n < 40; n++) begin
        cycles(1);
        if (busy_now != seen)
          fail($sformatf("busy step %0d: busy_level moved from %h to %h at rest", k, seen, busy_now));
      end
      if (seen != 8'(level << 4))
        fail($sformatf("busy step %0d (%0s %0d): busy_level %h, model gives class 2 at %0d",
                       k, kind == 1 ? "thresholds" : "occupancy", value, seen, level));
      else
        note($sformatf("busy step %0d: level %0d", k, level));
    end

    busy_hysteresis(holder);

    rdat_withhold = 0;
    wait_idle("busy trace");
    cycles(50);
    if (busy_now != 8'h00)
      fail($sformatf("busy_level %h with empty queues", busy_now));
    set_register(REG_CLASS + 2, RESET_CLASS);
    set_register(REG_CLASS + 1, RESET_CLASS);
    final_checks(1);
  endtask

  // Hysteresis of 8 to 15 on class 1, against levels worked out from the rule
  // of section 6. The class holds one read line whose data waits for a
  // read-data credit, so its later reads stay queued until a credit is given.
  function automatic int thresholds_reached(logic [31:0] busy, int count);
    return int'(count >= int'(busy[6:0])) + int'(count >= int'(busy[14:8])) +
           int'(count >= int'(busy[22:16]));
  endfunction

  task automatic busy_hysteresis(int holder);
    logic [31:0] plan [] = '{32'h0C16_0E06, 32'd24, 32'd16, 32'd11, 32'd9, 32'd3, 32'd0,
                             32'h090F_0A05, 32'd12, 32'd4, 32'd0,
                             32'h0F30_2010, 32'd40, 32'd17, 32'd16, 32'd0};
    logic [31:0] busy;
    int          held [$];
    int          occupancy, level, sent, done_before;

    // release the class 2 lines of the trace, and the holding read's line
    rdat_budget += rq_state[holder] == ST_DONE ? 16 : 18;
    wait_idle("class 2 reads of the trace");
    set_register(REG_CLASS + 3, RESET_CLASS);

    set_register(REG_CLASS + 1, 32'h0000_0140);
    sent = rd_seen;
    held.push_back(read(1, bank_line(0, 1800, 0)));
    wait_rd(sent + 1);
    cycles(100);
    busy      = RESET_BUSY;
    occupancy = 0;
    level     = 0;
    sent      = 0;

    foreach (plan[k]) begin
      logic [7:0] seen;
      int         up, down;
      if (k == 0 || k == 7 || k == 11) begin
        busy = {4'd0, plan[k][27:0]};
        void'(configure(REG_BUSY, busy));
      end else if (int'(plan[k]) > occupancy) begin
        for (int n = occupancy; n < int'(plan[k]); n++) begin
          held.push_back(read(1, bank_line(sent % 32, 1801 + sent / 32, sent % 128)));
          sent++;
        end
        occupancy = int'(plan[k]);
        wait_fifo(0);
      end else begin
        done_before = 0;
        foreach (held[n])
          done_before += int'(rq_state[held[n]] == ST_DONE);
        rdat_budget += 2 * (occupancy - int'(plan[k]));
        for (int waited = 0, done = 0; done < done_before + occupancy - int'(plan[k]); waited++) begin
          if (waited == 20000) begin
            fail($sformatf("hysteresis step %0d: %0d of %0d released reads answered", k, done - done_before,
                           occupancy - int'(plan[k])));
            break;
          end
          cycles(1);
          done = 0;
          foreach (held[n])
            done += int'(rq_state[held[n]] == ST_DONE);
        end
        occupancy = int'(plan[k]);
      end

      up   = thresholds_reached(busy, occupancy);
      down = thresholds_reached(busy, occupancy + int'(busy[27:24]));
      if (up > level)
        level = up;
      else if (down < level)
        level = down;

      cycles(300);
      seen = busy_now;
      for (int n = 0; n < 40; n++) begin
        cycles(1);
        if (busy_now != seen)
          fail($sformatf("hysteresis step %0d: busy_level moved from %h to %h at rest", k, seen, busy_now));
      end
      if (seen != 8'(level << 2))
        fail($sformatf("hysteresis step %0d (hysteresis %0d, thresholds %0d %0d %0d, class 1 occupancy %0d): busy_level %h, expected %h",
                       k, busy[27:24], busy[6:0], busy[14:8], busy[22:16], occupancy, seen, 8'(level << 2)));
      else
        note($sformatf("hysteresis step %0d: level %0d", k, level));
    end

    void'(configure(REG_BUSY, RESET_BUSY));
    rdat_budget += 2;
  endtask

  // Crossing of 8 nclk cycles and 2 of level register and sampling
  localparam real COUNT_CYCLES = 10.0;

  // With busy thresholds 1, 2 and 3 and no hysteresis each level equals its
  // class's count. One response credit is granted, so the second of two
  // write completions waits for a credit, and the counts must still end on
  // time: that of the second write, and that of a read of another class sent
  // while the completion waits and read-data credits are held.
  task automatic count_case();
    logic [29:0] lines [$];
    int          writes [2];
    note("class counts while a write completion waits for a response credit");
    set_register(REG_BUSY, 32'h0003_0201);
    drain_rdat_credits();
    rsp_withhold = 1;
    rsp_budget   = 0;
    while (rsp_held > 0)
      wait_answer(configure(REG_BUSY, 32'h0003_0201), "configuration that spends response credits");

    rsp_budget = 1;
    lines = '{bank_line(1, 5800, 0), bank_line(2, 5800, 0)};
    foreach (lines[k])
      writes[k] = write(2, lines[k]);
    count_release(2, lines, 1, "writes of class 2, one response credit");

    rsp_budget += 1;
    wait_answer(writes[0], "first write of class 2");
    wait_answer(writes[1], "second write of class 2");
    cycles(10);

    rsp_budget = 1;
    lines = '{bank_line(3, 5800, 0), bank_line(4, 5800, 0)};
    foreach (lines[k])
      writes[k] = write(3, lines[k]);
    for (int waited = 0; waited < 4000; waited++) begin
      if (u_ddr.data_seen_at.exists(int'(lines[0])) && u_ddr.data_seen_at.exists(int'(lines[1])) &&
          (rq_state[writes[0]] == ST_DONE || rq_state[writes[1]] == ST_DONE))
        break;
      cycles(1);
    end
    cycles(20);
    if (rq_state[writes[0]] == rq_state[writes[1]])
      fail($sformatf("writes of class 3 with one response credit: states %0d and %0d, one completion should wait",
                     rq_state[writes[0]], rq_state[writes[1]]));
    lines = '{bank_line(5, 5800, 0)};
    void'(read(2, lines[0]));
    count_release(2, lines, 0, "read of class 2 behind a waiting completion of class 3");

    rsp_withhold  = 0;
    rdat_withhold = 0;
    wait_idle("requests behind a waiting completion");
    set_register(REG_BUSY, RESET_BUSY);
  endtask

  // Samples the busy level of class cls at every falling nclk edge until the
  // DDR5 model has seen the second data cycle of a WR (data) or the RD of
  // every line and the level has read 0, or 1 us has passed. The count ends
  // within 8 nclk cycles of crossing after the end of the latest such mclk
  // cycle. The level is registered once more in nclk and read at a falling
  // edge, so it must read 0 within 10 nclk cycles.
  task automatic count_release(int cls, logic [29:0] lines [$], bit data, string what);
    real sample_at [$];
    int  sample_level [$];
    real start_ns, zero_ns, bound_ns;
    int  prior_level;
    string event_name;
    event_name = data ? "second data cycle" : "RD";
    start_ns = -1.0;
    for (int waited = 0; waited < 4000; waited++) begin
      @(negedge nclk);
      sample_at.push_back($realtime);
      sample_level.push_back(int'(busy_level[2*cls +: 2]));
      if (start_ns < 0.0) begin
        bit  seen;
        real latest;
        seen   = 1;
        latest = 0.0;
        foreach (lines[k]) begin
          if (data ? !u_ddr.data_seen_at.exists(int'(lines[k])) : !u_ddr.rd_seen_at.exists(int'(lines[k])))
            seen = 0;
          else if ((data ? u_ddr.data_seen_at[int'(lines[k])] : u_ddr.rd_seen_at[int'(lines[k])]) > latest)
            latest = data ? u_ddr.data_seen_at[int'(lines[k])] : u_ddr.rd_seen_at[int'(lines[k])];
        end
        if (seen)
          start_ns = latest + 0.5 * mclk_ns;
      end
      if (start_ns >= 0.0 && ($realtime > start_ns + 1000.0 || ($realtime >= start_ns && sample_level[$] == 0)))
        break;
    end
    if (start_ns < 0.0) begin
      fail($sformatf("%s: no %s seen at the DFI within 4000 nclk cycles", what, event_name));
      return;
    end

    bound_ns = start_ns + COUNT_CYCLES * nclk_ns;
    zero_ns  = -1.0;
    prior_level = -1;
    foreach (sample_at[k]) begin
      if (sample_at[k] < start_ns - mclk_ns)
        prior_level = sample_level[k];
      if (zero_ns < 0.0 && sample_at[k] >= start_ns && sample_level[k] == 0)
        zero_ns = sample_at[k];
    end
    if (prior_level == 0)
      fail($sformatf("%s: class %0d busy level already 0 before the last %s began", what, cls, event_name));
    if (zero_ns < 0.0)
      fail($sformatf("%s: class %0d busy level %0d for %.0f ns after the last %s left the pins, 0 due within %.1f ns",
                     what, cls, sample_level[$], sample_at[$] - start_ns, event_name, COUNT_CYCLES * nclk_ns));
    else if (zero_ns > bound_ns)
      fail($sformatf("%s: class %0d busy level 0 only %.1f ns after the last %s left the pins, due within %.1f ns",
                     what, cls, zero_ns - start_ns, event_name, COUNT_CYCLES * nclk_ns));
    else
      $display("%s: class %0d busy level 0 %.1f ns after the last %s left the pins (bound %.1f ns)", what, cls,
               zero_ns - start_ns, event_name, COUNT_CYCLES * nclk_ns);
  endtask

  // ---------------------------------------------------------------------------
  // config: timing and latency registers, unlisted indices, reserved opcode
  // ---------------------------------------------------------------------------

  task automatic test_config();
    power_on();
    if (part == "pair") begin
      case_begin();
      timing_pair_case();
      case_end("two timing writes in a row");
      final_checks(1);
      return;
    end
    gen_banks = 32;
    gen_rows  = 3;
    gen_write = 40;
    gen_rmw   = 10;
    make_hot(8);

    note("long timings, every unused bit set");
    set_register(REG_TIMING0, 32'hCAE4_D2D4);
    set_register(REG_TIMING1, 32'hD4DE_C8C4);
    set_register(REG_TIMING2, 32'hE0CA_CCC6);
    set_register(REG_REFRESH, 32'hFE64_F7D0);
    set_register(REG_LATENCY, 32'hFFFF_F7F9);
    traffic(1200);
    wait_idle("long timings");

    // row hits in every bank group against a tCCD_L of 20
    for (int k = 0; k < 6; k++)
      for (int g = 0; g < 8; g++)
        void'(enqueue(k < 4 ? OP_READ : OP_WRITE, g % 4, line_address(2000 + g, g, 1, 8 * k), g % 4, -1));
    wait_idle("column commands within a bank group");

    note("longest latencies");
    set_register(REG_LATENCY, 32'h0000_0F0F);
    traffic(500);
    wait_idle("latencies of 15");

    note("short timings, shortest latencies");
    set_register(REG_TIMING0, 32'h0410_0808);
    set_register(REG_TIMING1, 32'h0308_0302);
    set_register(REG_TIMING2, 32'h1004_0602);
    set_register(REG_REFRESH, 32'h0050_0400);
    set_register(REG_LATENCY, 32'h0000_0103);
    traffic(800);
    wait_idle("short timings");

    note("unlisted indices and reserved opcodes change nothing");
    set_register(8'h15, 32'h0000_0F0F);
    set_register(8'h34, 32'hFFFF_FFFF);
    set_register(8'h24, 32'h0101_0101);
    set_register(8'h06, 32'h0000_0000);
    set_register(8'h90, 32'h0F0F_0F0F);
    set_register(8'h80, 32'h0000_0000);
    set_register(8'hFF, 32'h3F3F_3F3F);
    for (int k = 0; k < 6; k++)
      void'(reserved_opcode());
    traffic(600);
    wait_idle("after unlisted indices");

    note("watermarks and age limit");
    set_register(REG_WATERMARK, 32'h0040_0208);
    gen_write = 70;
    traffic(600);
    set_register(REG_WATERMARK, 32'h0100_3038);
    traffic(600);
    wait_idle("watermarks");
    set_register(REG_WATERMARK, RESET_WATERMARK);

    config_behind_late_write();

    case_begin();
    timing_pair_case();
    case_end("two timing writes in a row");

    note("caps and thresholds under traffic");
    gen_write = 40;
    credit_gap_pct = 20;
    fork
      traffic(1000);
      begin
        cycles(200);
        void'(configure(REG_BUSY, 32'h0208_0402));
        for (int c = 0; c < 4; c++)
          void'(configure(REG_CLASS + c, 32'h0000_0404));
        cycles(500);
        void'(configure(REG_BUSY, RESET_BUSY));
        for (int c = 0; c < 4; c++)
          void'(configure(REG_CLASS + c, RESET_CLASS));
      end
    join
    wait_idle("caps under traffic");

    note("reset values restored");
    set_register(REG_TIMING0, RESET_TIMING0);
    set_register(REG_TIMING1, RESET_TIMING1);
    set_register(REG_TIMING2, RESET_TIMING2);
    set_register(REG_REFRESH, RESET_REFRESH);
    set_register(REG_LATENCY, RESET_LATENCY);
    credit_gap_pct = 0;
    traffic(600);
    wait_idle("traffic at the reset values");
    final_checks(1);
  endtask

  // A timing write sent right behind a write whose data flits are late acts
  // only after that write, and the DDR5 model holds the write to the values
  // in force before it. The write waits for an ACT on its bank, so the new
  // value reaches mclk while it is still queued. For tWR a read to another
  // row follows the WR, so the bank is closed as early as the block allows.
  task automatic config_behind_late_write();
    note("timing registers behind a write with late data");
    set_register(REG_TIMING2, RESET_TIMING2);
    set_register(REG_LATENCY, RESET_LATENCY);
    defer_config = 1;
    foreach (late_delays[k]) begin
      int          bank, held;
      logic [29:0] line;
      longint      written;
      bank = (7 * k + 3) % 32;
      line = bank_line(bank, 3200 + k, 3);
      held = write(2, line);
      hold_write(held, k % 2, late_delays[k]);
      void'(configure(REG_TIMING2, 32'h0406_0903));
      while (!column_at.exists(int'(line)))
        cycles(1);
      void'(read(3, bank_line(bank, 3300 + k, 4)));
      wait_idle("tWR lowered behind a write with late data");
      release_holds();
      written = column_at.exists(int'(line)) ? column_at[int'(line)] : 0;
      $display("tWR 27 lowered to 4 behind a write with data %0d cycles late: WR at mclk %0d, PRE %0d cycles later",
               late_delays[k], written, u_ddr.bank_pre[bank % 8 * 4 + bank / 8] - written);
      set_register(REG_TIMING2, RESET_TIMING2);
    end

    foreach (late_delays[k]) begin
      int          bank, held;
      logic [29:0] line;
      bank = (7 * k + 5) % 32;
      line = bank_line(bank, 3100 + k, 0);
      held = write(1, line);
      hold_write(held, k % 2, late_delays[k]);
      void'(configure(REG_LATENCY, 32'h0000_0209));
      void'(read(2, line));
      wait_idle("write latency raised behind a write with late data");
      release_holds();
      void'(write(3, bank_line(bank, 3100 + k, 1)));
      wait_idle("write at the raised write latency");

      held = write(0, bank_line(bank, 3100 + k, 2));
      hold_write(held, k % 2, late_delays[k]);
      void'(configure(REG_LATENCY, RESET_LATENCY));
      void'(read(1, bank_line(bank, 3100 + k, 2)));
      wait_idle("write latency lowered behind a write with late data");
      release_holds();
    end
    defer_config = 0;
  endtask

  int late_delays [5] = '{1, 5, 12, 20, 30};

  // Two timing writes in a row. Rows are left open and refresh is about to
  // fall due when two writes to register 0x10 are sent back to back, raising
  // tRP from 15 to 40 and then to 30. The block applies a timing write only
  // 18 cycles after the last command other than REF, so the precharge-all of
  // that refresh and the REF behind it come before either write is applied,
  // and the REF follows tRP 15. A model that keeps only the value before the
  // last write (40) and the last one (30) would reject that REF; the history
  // keeps every pending value. The case retries with the writes sent a few
  // cycles earlier or later until a REF lands in the pending window, and
  // fails if none does. Later traffic must then keep tRP 30.
  //
  // With +negative=timing the second write sends tRP 20 to the block while the
  // model is told 30, and the run must fail on tRP.
  task automatic timing_pair_case();
    int landed, gap, period;
    bit negative;
    negative = 0;
    begin
      string which;
      if ($value$plusargs("negative=%s", which))
        negative = which == "timing";
    end
    note("two timing writes in a row while refresh falls due");
    set_register(REG_TIMING0, RESET_TIMING0);
    set_register(REG_REFRESH, 32'h0010_0190);
    // the refresh interval as the block keeps it
    for (int k = 0; k < 2; k++) begin
      int refs;
      refs = u_ddr.refreshes;
      while (u_ddr.refreshes == refs)
        @(negedge mclk);
      period = k == 0 ? int'(u_ddr.last_ref) : int'(u_ddr.last_ref) - period;
    end
    landed = 0;
    gap    = -1;
    for (int attempt = 0; attempt < 8 && landed == 0; attempt++) begin
      int     refs, early, first, second;
      longint last;
      early = 2 + 3 * attempt;
      refs = u_ddr.refreshes;
      while (u_ddr.refreshes == refs)
        @(negedge mclk);
      last = u_ddr.last_ref;
      for (int b = 0; b < 4; b++)
        wait_answer(read(b, bank_line(8 * b + 2, 4500 + attempt, b)), "read that leaves its row open");
      while (u_ddr.cycle < last + longint'(period - early) && u_ddr.refreshes == refs + 1)
        @(negedge mclk);
      u_ddr.window_ref_rp = -1;
      first  = configure(REG_TIMING0, 32'h071D_280F);
      second = configure(REG_TIMING0, negative ? 32'h071D_140F : 32'h071D_1E0F);
      if (negative)
        model_value[second] = 32'h071D_1E0F;
      wait_answer(first, "first timing write of the pair");
      wait_answer(second, "second timing write of the pair");
      cycles(40);
      if (u_ddr.window_ref_rp >= 0 && u_ddr.window_ref_rp < 30) begin
        landed = attempt + 1;
        gap    = u_ddr.window_ref_rp;
      end
      note($sformatf("timing pair sent %0d cycles before refresh: REF %0d cycles after its precharge while pending",
                     early, u_ddr.window_ref_rp));
      // back to the start for the next attempt
      set_register(REG_TIMING0, RESET_TIMING0);
    end
    if (landed == 0)
      fail("timing writes in a row: no REF fell between the writes and their first ACT, the case did not test the history");
    else
      $display("timing writes in a row (tRP 15 to 40 to 30): REF %0d cycles after the precharge-all while both were pending (attempt %0d), %0d entries pending at most",
               gap, landed, u_ddr.hist_pending_peak);

    // the last value then holds for later requests
    begin
      int first, second;
      first  = configure(REG_TIMING0, 32'h071D_280F);
      second = configure(REG_TIMING0, negative ? 32'h071D_140F : 32'h071D_1E0F);
      if (negative)
        model_value[second] = 32'h071D_1E0F;
      wait_answer(second, "second timing write of the pair");
      for (int k = 0; k < 24; k++)
        void'(read(k % 4, bank_line(k % 4, 4600 + k, k)));
      wait_idle("row misses after two timing writes in a row");
    end

    // two writes in a row behind a write whose data flits are late
    defer_config = 1;
    for (int k = 0; k < 2; k++) begin
      int          bank, held;
      logic [29:0] line;
      bank = 9 + 4 * k;
      line = bank_line(bank, 4700 + k, 3);
      held = write(2, line);
      hold_write(held, k, 5 + 15 * k);
      void'(configure(REG_TIMING2, 32'h0406_0903));
      void'(configure(REG_TIMING2, 32'h0C06_0903));
      while (!column_at.exists(int'(line)))
        cycles(1);
      void'(read(3, bank_line(bank, 4800 + k, 4)));
      wait_idle("tWR written twice behind a write with late data");
      release_holds();
      set_register(REG_TIMING2, RESET_TIMING2);
    end
    defer_config = 0;
    set_register(REG_TIMING0, RESET_TIMING0);
    set_register(REG_REFRESH, RESET_REFRESH);
  endtask

  // ---------------------------------------------------------------------------
  // Starvation behind a hit that cannot issue (O4)
  // ---------------------------------------------------------------------------

  task automatic stream_read(int n);
    int bank;
    bank = n % 31;
    if (bank >= 9)
      bank++;
    while (open_count > QUEUE_ENTRIES * 3 / 4 || req_fifo.size() + arrivals.size() > 6)
      cycles(1);
    void'(read(n % 4, bank_line(bank, 40, (n / 31) % 128)));
  endtask

  // Bank 9 open on row 40 with only a write hit, a read to row 41 behind it,
  // and read hits to every other bank arriving all the time.
  task automatic starve_once(int age_limit);
    int  write_seq, read_seq, n;
    real bound_ns, read_ns, write_ns;
    wait_answer(read(0, bank_line(9, 40, 0)), "read that opens row 40");
    for (n = 0; n < 96; n++)
      stream_read(n);
    write_seq = write(1, bank_line(9, 40, 1));
    read_seq  = read(1, bank_line(9, 41, 2));
    while ((rq_state[write_seq] <= ST_SENT || rq_state[read_seq] <= ST_SENT) && n < 8000) begin
      stream_read(n);
      n++;
    end
    wait_idle("row-hit stream past a starved miss");
    bound_ns = real'(age_limit + 200) * mclk_ns + 150.0;
    read_ns  = real'(rq_answer[read_seq] - rq_sent[read_seq]) * nclk_ns;
    write_ns = real'(rq_answer[write_seq] - rq_sent[write_seq]) * nclk_ns;
    $display("age limit %0d: miss answered after %.0f ns, write after %.0f ns, %0d stream reads, bound %.0f ns",
             age_limit, read_ns, write_ns, n, bound_ns);
    if (read_ns > bound_ns)
      fail($sformatf("row miss waited %.0f ns behind hits, age limit %0d allows %.0f ns", read_ns, age_limit, bound_ns));
    if (write_ns > bound_ns)
      fail($sformatf("write below the watermark waited %.0f ns under a read stream, age limit %0d allows %.0f ns",
                     write_ns, age_limit, bound_ns));
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained mixed traffic, starvation and the row-hit figure
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    power_on();
    u_ddr.read_delay_max = 4;
    credit_gap_pct = 5;
    gen_banks = 32;
    gen_rows  = 3;
    gen_write = 40;
    gen_rmw   = 10;
    make_hot(12);
    for (int k = 0; k < 4; k++) begin
      logic [639:0] mask;
      mask = '0;
      mask[roll(640)] = 1'b1;
      u_ddr.inject_mask[int'(hot_lines[k])] = mask;
    end
    traffic(9000);
    wait_idle("mixed traffic");

    note("a row miss behind a write hit under a read stream");
    starve_once(1024);
    set_register(REG_WATERMARK, 32'h00C8_1028);
    starve_once(200);
    set_register(REG_WATERMARK, RESET_WATERMARK);

    note("steady row-hit reads over all bank groups");
    credit_gap_pct = 0;
    u_ddr.read_delay_max = 1;
    for (int n = 0; n < 2400; n++) begin
      while (open_count > QUEUE_ENTRIES - 8 || req_fifo.size() + arrivals.size() > 8)
        cycles(1);
      if (n == 300)
        u_ddr.measure = 1;
      void'(read(n % 4, bank_line(n % 32, 2000, (n / 32) % 128)));
    end
    u_ddr.measure = 0;
    wait_idle("row-hit reads");
    $display("FIGURE peak_mclk_per_line %.2f", u_ddr.best_spacing);
    if (u_ddr.best_spacing > 2.0 + 1.0e-6)
      fail($sformatf("row-hit reads leave every %.2f mclk cycles, one line every 2 required",
                     u_ddr.best_spacing));

    note("mixed again");
    credit_gap_pct = 5;
    u_ddr.read_delay_max = 4;
    traffic(4000);
    wait_idle("mixed traffic after the figure");
    final_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // age: precharges forced in every cycle around a column command, aged pairs,
  // an entry aged under hits of its own queue
  // ---------------------------------------------------------------------------

  string part = "";

  function automatic bit wanted(string name);
    return part == "" || part == name;
  endfunction

  function automatic int dram_bank(int bank_index);
    return bank_index % 8 * 4 + bank_index / 8;
  endfunction

  int case_mark = 0;

  function automatic void case_begin();
    case_mark = errors + u_ddr.errors;
  endfunction

  function automatic void case_end(string name);
    $display("case %0s: %0d errors", name, errors + u_ddr.errors - case_mark);
  endfunction

  // A stream of row hits to one bank with an entry to another row of that
  // bank inside it, and something that makes the row pick want the bank
  // closed while hits still wait:
  //   0  the entry is a write, aged under read hits
  //   1  the entry is a read, aged under write hits
  //   2  a write hit elsewhere, offset cycles later, reaches the high
  //      watermark of 2 under read hits
  //   3  a read hit elsewhere, offset cycles later, under write hits below
  //      the low watermark
  // The age limit steps by one cycle per trial, so the aging moment walks
  // across the column slots. Gives the cycles from the last column command
  // of the bank to its first precharge, and whether stream hits were still
  // waiting then.
  task automatic forced_close(int kind, int offset, int bank, int row, output int gap, output bit forced);
    int          stream_op, other_op, other_bank, conflict;
    longint      sent_at;
    stream_op  = (kind == 0 || kind == 2) ? OP_READ : OP_WRITE;
    other_op   = stream_op == OP_READ ? OP_WRITE : OP_READ;
    other_bank = (bank + 16) % 32;
    if (kind < 2)
      set_register(REG_WATERMARK, {4'd0, 12'(12 + offset), 16'h1028});
    wait_answer(enqueue(stream_op, 0, bank_line(bank, row, 127), 0, -1), "request that opens the stream row");
    if (kind >= 2)
      wait_answer(read(1, bank_line(other_bank, row, 127)), "read that opens the other bank");
    cycles(8);
    watch_bank  = dram_bank(bank);
    watch_col   = -1;
    watch_gap   = -1;
    watch_after = 0;
    for (int n = 0; n < 8; n++)
      void'(enqueue(stream_op, n % 4, bank_line(bank, row, n), n % 4, -1));
    conflict = enqueue(other_op, 2, bank_line(bank, row + 1, 0), 2, -1);
    sent_at  = ncycle;
    if (kind >= 2) begin
      for (int n = 8; n < 8 + offset; n++)
        void'(enqueue(stream_op, n % 4, bank_line(bank, row, n), n % 4, -1));
      void'(enqueue(other_op, 3, bank_line(other_bank, row, 126), 3, -1));
    end
    for (int n = 8 + (kind >= 2 ? offset : 0); n < 24; n++)
      void'(enqueue(stream_op, n % 4, bank_line(bank, row, n), n % 4, -1));
    wait_idle("row-hit stream and the entry that closes its bank");
    cycles(8);
    gap    = watch_gap;
    forced = watch_after >= 2;
    watch_bank = -1;
  endtask

  task automatic forced_close_sweep(string timing);
    string what [4] = '{"aged write under read hits", "aged read under write hits",
                        "high watermark under read hits", "write hits below the low watermark"};
    for (int kind = 0; kind < 4; kind++) begin
      int gaps [int];
      int forced_count, trials;
      string shown;
      forced_count = 0;
      trials       = 0;
      if (kind == 2)
        set_register(REG_WATERMARK, 32'h0400_0002);
      else if (kind == 3)
        set_register(REG_WATERMARK, RESET_WATERMARK);
      for (int offset = 0; offset < 10; offset++) begin
        int gap;
        bit forced;
        forced_close(kind, offset, (5 * offset + 3 * kind) % 16, 3400 + 20 * kind + offset, gap, forced);
        trials++;
        forced_count += int'(forced);
        if (gaps.exists(gap))
          gaps[gap]++;
        else
          gaps[gap] = 1;
      end
      shown = "";
      foreach (gaps[gap])
        shown = {shown, $sformatf(" %0d:%0d", gap, gaps[gap])};
      $display("forced close, %0s, %0s: %0d of %0d trials closed the bank under waiting hits; column-to-precharge cycles (gap:trials)%0s",
               what[kind], timing, forced_count, trials, shown);
      if (2 * forced_count < trials)
        fail($sformatf("forced close, %0s, %0s: only %0d of %0d trials closed the bank under waiting hits",
                       what[kind], timing, forced_count, trials));
    end
    set_register(REG_WATERMARK, RESET_WATERMARK);
  endtask

  // Two entries past the age limit at once. The bound allows each entry
  // ahead of it in its queue and the entry aged beside it one full service
  // (age limit, bank close, tRP, tRCD and pick stages), one refresh, and the
  // crossings both ways.
  task automatic aged_pair(int kind, int offset, int index);
    string       what [4] = '{"read then write, one bank", "write then read, one bank",
                              "read and write, two banks", "two reads, one bank"};
    int          first, second, bank_a, bank_b, op_a, op_b;
    int          service, bound_mclk;
    real         bound_ns, wait_a, wait_b;
    op_a   = kind == 1 ? OP_WRITE : OP_READ;
    op_b   = kind == 1 ? OP_READ : kind == 3 ? OP_READ : OP_WRITE;
    bank_a = index % 32;
    bank_b = kind == 2 ? (index + 16) % 32 : bank_a;
    if (index % 2 == 1) begin
      wait_answer(read(0, bank_line(bank_a, 3700 + index, 120)), "read that opens a third row");
      if (bank_b != bank_a)
        wait_answer(read(0, bank_line(bank_b, 3700 + index, 120)), "read that opens a third row");
    end
    first  = enqueue(op_a, 1, bank_line(bank_a, 3800 + index, 1), 1, -1);
    cycles(offset);
    second = enqueue(op_b, 2, bank_line(bank_b, 3900 + index, 2), 2, -1);
    wait_answer(first, "older aged entry", 20000);
    wait_answer(second, "younger aged entry", 20000);
    cycles(4);
    service    = aged_limit + u_ddr.t_ras + u_ddr.t_wr + u_ddr.t_rp + u_ddr.t_rcd + 16;
    bound_mclk = 2 * service + u_ddr.t_rfc + u_ddr.t_rp + u_ddr.t_wr + 16 + 40;
    bound_ns   = real'(bound_mclk) * mclk_ns + 30.0 * nclk_ns;
    wait_a = real'(rq_answer[first] - rq_sent[first]) * nclk_ns;
    wait_b = real'(rq_answer[second] - rq_sent[second]) * nclk_ns;
    if (rq_state[first] != ST_DONE || rq_state[second] != ST_DONE)
      fail($sformatf("aged pair, %0s, offset %0d: no response within 20000 cycles (livelock)", what[kind], offset));
    else if (wait_a > bound_ns || wait_b > bound_ns)
      fail($sformatf("aged pair, %0s, offset %0d: answered after %.0f and %.0f ns, bound %.0f ns",
                     what[kind], offset, wait_a, wait_b, bound_ns));
    else
      note($sformatf("aged pair, %0s, offset %0d: %.0f and %.0f ns, bound %.0f ns", what[kind], offset,
                     wait_a, wait_b, bound_ns));
    if (wait_a > worst_aged)
      worst_aged = wait_a;
    if (wait_b > worst_aged)
      worst_aged = wait_b;
  endtask

  int  aged_limit = 8;
  real worst_aged = 0.0;

  // An entry to another row of a bank whose open row a stream of hits from
  // the entry's own queue keeps issuable ('dmc specification', sections 3.4
  // and 3.5). Only the age limit closes the row for it, and its count runs
  // from the cycle it became the oldest of its queue while younger entries of
  // that queue issue. It must therefore wait at least its age limit and be
  // answered within the served bound of 'dmc interface', section 4, while the
  // hits go on. The entry follows a REF, so no refresh closes the bank for it
  // within the bound. The hits are fed until the entry is answered or until
  // 600 ns past the bound.
  task automatic aged_under_own_hits(int op, int bank, int row, int age_limit);
    int     conflict, n, hits_after, waited;
    int     stream [$];
    real    bound_ns, floor_ns, waited_ns;
    string  what;
    what = $sformatf("%0s to row %0d of bank %0d under hits of its queue to row %0d, age limit %0d",
                     op == OP_READ ? "read" : "write", row + 1, bank, row, age_limit);
    // high watermark 1 and low watermark 0 keep write mode while writes wait
    set_register(REG_WATERMARK, {4'd0, 12'(age_limit), 8'd0, 8'd1});
    begin
      int refs;
      refs = u_ddr.refreshes;
      for (waited = 0; u_ddr.refreshes == refs && waited < 10000; waited++)
        cycles(1);
      if (u_ddr.refreshes == refs) begin
        fail($sformatf("%0s: no REF within 10000 cycles", what));
        return;
      end
    end
    wait_answer(enqueue(op, 0, bank_line(bank, row, 127), 0, -1), "request that opens the row of the hits");
    for (n = 0; n < 4; n++)
      stream.push_back(enqueue(op, n % 4, bank_line(bank, row, n), n % 4, -1));
    conflict = enqueue(op, 0, bank_line(bank, row + 1, 0), 0, -1);
    bound_ns = served_bound_ns(age_limit);
    floor_ns = real'(age_limit) * mclk_ns;
    for (waited = 0; rq_state[conflict] <= ST_SENT && waited < 20000 &&
                     (rq_sent[conflict] == 0 || real'(ncycle - rq_sent[conflict]) * nclk_ns < bound_ns + 600.0);
         waited++) begin
      if (open_count < 16 && req_fifo.size() + arrivals.size() < 4) begin
        stream.push_back(enqueue(op, n % 4, bank_line(bank, row, n % 127), n % 4, -1));
        n++;
      end
      cycles(1);
    end
    wait_idle({what, ", hits and entry"});
    if (rq_state[conflict] != ST_DONE) begin
      fail($sformatf("%0s: entry not answered", what));
      return;
    end
    waited_ns  = real'(rq_answer[conflict] - rq_sent[conflict]) * nclk_ns;
    hits_after = 0;
    foreach (stream[k])
      if (rq_state[stream[k]] == ST_DONE && rq_sent[stream[k]] > rq_sent[conflict] &&
          rq_answer[stream[k]] < rq_answer[conflict])
        hits_after++;
    $display("%0s: answered after %.0f ns (at least %.0f, bound %.0f ns), %0d younger hits answered before it, %0d hits in all",
             what, waited_ns, floor_ns, bound_ns, hits_after, n);
    if (waited_ns > bound_ns)
      fail($sformatf("%0s: answered after %.0f ns, bound %.0f ns", what, waited_ns, bound_ns));
    if (waited_ns < floor_ns)
      fail($sformatf("%0s: answered after %.0f ns, before its age limit of %.0f ns, so the hits did not hold the row",
                     what, waited_ns, floor_ns));
  endtask

  task automatic test_age();
    power_on();
    u_ddr.livelock_limit = 4;

    if (wanted("close")) begin
      case_begin();
      note("precharges forced around row-hit column commands");
      set_register(REG_TIMING1, 32'h020A_0502);
      forced_close_sweep("tRTP 7, tWR 27");
      set_register(REG_TIMING0, 32'h011D_0F0F);
      set_register(REG_TIMING2, 32'h0106_0903);
      forced_close_sweep("tRTP 1, tWR 1");
      note("refresh falling due around column commands at tRTP 1, tWR 1");
      refresh_sweep(OP_READ, 13, 3000, 160, 160);
      refresh_sweep(OP_WRITE, 22, 3001, 161, 161);
      set_register(REG_REFRESH, RESET_REFRESH);
      set_register(REG_TIMING0, RESET_TIMING0);
      set_register(REG_TIMING1, RESET_TIMING1);
      set_register(REG_TIMING2, RESET_TIMING2);
      case_end("forced close");
    end

    if (wanted("pair")) begin
      case_begin();
      note("two entries past the age limit at once");
      set_register(REG_TIMING0, 32'h0728_2828);
      set_register(REG_WATERMARK, 32'h0008_1028);
      worst_aged = 0.0;
      for (int kind = 0; kind < 4; kind++)
        for (int trial = 0; trial < 8; trial++)
          aged_pair(kind, trial / 2, 8 * kind + trial);
      $display("aged pairs at age limit %0d, tRCD, tRP and tRAS 40: longest wait %.0f ns", aged_limit, worst_aged);
      set_register(REG_WATERMARK, RESET_WATERMARK);
      set_register(REG_TIMING0, RESET_TIMING0);
      case_end("aged pair");
    end
    if (wanted("hits")) begin
      case_begin();
      note("an entry aged under hits of its own queue to its bank");
      aged_under_own_hits(OP_READ, 6, 3600, 40);
      aged_under_own_hits(OP_READ, 23, 3610, 300);
      aged_under_own_hits(OP_WRITE, 14, 3620, 40);
      aged_under_own_hits(OP_WRITE, 29, 3630, 300);
      set_register(REG_WATERMARK, RESET_WATERMARK);
      case_end("aged under own hits");
    end
    final_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // restart: mrst_n alone around a completed write, and the registers after it
  // ---------------------------------------------------------------------------

  // Pulses mrst_n alone for length mclk cycles and waits for its handshake.
  task automatic mclk_pulse(int length);
    @(negedge mclk);
    #(0.31);
    mrst_n = 0;
    mclk_resets++;
    mclk_cycles(length);
    #(0.29);
    mrst_n = 1;
    for (int waited = 0; mclk_wait && waited < 4000; waited++)
      cycles(1);
    if (mclk_wait)
      fail("restart handshake after mrst_n did not end");
  endtask

  // A write at write latency 14, with mrst_n asserted offset mclk cycles
  // after its WR command. A completion that reached the source means the
  // line holds the new data.
  task automatic reset_after_write(int offset, inout int completed);
    int          old_write, new_write, probe, status;
    logic [29:0] line;
    int          writes;
    line = bank_line(offset % 32, 3600 + offset, offset);
    set_register(REG_LATENCY, 32'h0000_020E);
    old_write = write(0, line);
    wait_answer(old_write, "write of the old data");
    writes    = u_ddr.wr_count[int'(line)];
    new_write = write(1, line);
    while (u_ddr.wr_count[int'(line)] == writes)
      @(negedge mclk);
    mclk_cycles(offset);
    mclk_pulse(3);
    completed += int'(rq_state[new_write] == ST_DONE);
    probe = read(2, line);
    wait_answer(probe, "read after mrst_n");
    wait_idle("read after mrst_n");
    if (rq_state[new_write] == ST_DONE && read_got[probe] != expected_read(rq_data[new_write], line, status))
      fail($sformatf("mrst_n %0d cycles after a WR at write latency 14: write completed, read of line %h gave %0s data",
                     offset, line, read_got[probe] == expected_read(rq_data[old_write], line, status) ? "the old" : "other"));
  endtask

  // With dfi_init_complete held high through mrst_n, the DRAM still counts
  // tWR from a WR and tRFC from a REF issued before the reset.
  task automatic reset_inside_recovery(int kind, int offset);
    logic [29:0] line;
    int          refs, writes;
    line = bank_line(20 + offset % 8, 3650 + offset, 9);
    if (kind == 0) begin
      wait_answer(read(0, bank_line(20 + offset % 8, 3640, 1)), "read that opens the bank");
      writes = u_ddr.wr_count.exists(int'(line)) ? u_ddr.wr_count[int'(line)] : 0;
      void'(write(1, line));
      while (!u_ddr.wr_count.exists(int'(line)) || u_ddr.wr_count[int'(line)] == writes)
        @(negedge mclk);
    end else begin
      // tREFI 400, above tRFC, so that the kept value stays legal after the reset
      set_register(REG_REFRESH, 32'h010A_0190);
      refs = u_ddr.refreshes;
      while (u_ddr.refreshes == refs)
        @(negedge mclk);
    end
    mclk_cycles(offset);
    mclk_pulse(3);
    void'(read(2, bank_line(20 + offset % 8, 3660 + offset, 3)));
    wait_idle("read after mrst_n inside a recovery time");
  endtask

  // Every register a source can write, away from its reset value
  task automatic program_all();
    set_register(REG_TIMING0,   32'h0925_1315);
    set_register(REG_TIMING1,   32'h060E_0603);
    set_register(REG_TIMING2,   32'h2108_0A04);
    set_register(REG_REFRESH,   32'h012C_0960);
    set_register(REG_LATENCY,   32'h0000_0509);
    set_register(REG_WATERMARK, 32'h0258_0818);
    for (int c = 0; c < 4; c++) begin
      set_register(REG_CLASS + c, 32'h0000_0620);
      line_cap[c] = 6;
    end
  endtask

  // Read-data credits withheld, ten reads per class on four banks: exactly
  // the read-line cap of each class may issue.
  task automatic line_cap_probe(string when);
    int mark;
    drain_rdat_credits();
    cycles(200);
    mark = rd_seen;
    for (int k = 0; k < 40; k++) begin
      wait_fifo(8);
      void'(tracked_read(k % 4, bank_line(k % 4, 3750, k)));
    end
    cycles(1500);
    if (rd_seen - mark != 4 * line_cap[0])
      fail($sformatf("%0s: %0d reads issued with read-data credits withheld, read-line caps allow %0d",
                     when, rd_seen - mark, 4 * line_cap[0]));
    rdat_withhold = 0;
    wait_idle("read-line cap probe");
  endtask

  task automatic test_restart();
    power_on();
    track_lines = 1;

    if (wanted("write")) begin
      int completed;
      case_begin();
      note("mrst_n alone in each cycle after a WR at write latency 14");
      completed = 0;
      for (int offset = 0; offset <= 40; offset++)
        reset_after_write(offset, completed);
      $display("mrst_n 0 to 40 cycles after a WR at write latency 14: %0d of 41 writes completed before the reset",
               completed);
      case_end("completed write across mrst_n");
    end

    if (wanted("recovery")) begin
      case_begin();
      note("mrst_n inside tWR and tRFC, dfi_init_complete held high");
      u_ddr.keep_init = 1;
      for (int offset = 1; offset <= 25; offset += 8)
        reset_inside_recovery(0, offset);
      for (int offset = 1; offset <= 100; offset += 33)
        reset_inside_recovery(1, offset);
      set_register(REG_REFRESH, 32'h010A_0DB6);
      u_ddr.keep_init = 0;
      mclk_pulse(3);
      case_end("DRAM recovery across mrst_n");
    end

    if (wanted("registers")) begin
      case_begin();
      note("registers programmed once, then mrst_n alone");
      program_all();
      u_ddr.keep_timing = 1;
      gen_banks = 16;
      gen_rows  = 3;
      gen_write = 40;
      gen_rmw   = 10;
      make_hot(8);
      traffic(600);
      wait_idle("traffic at the programmed registers");
      line_cap_probe("before mrst_n");
      mclk_pulse(20);
      line_cap_probe("after mrst_n, nothing reprogrammed");
      traffic(600);
      wait_idle("traffic after mrst_n, nothing reprogrammed");
      case_end("registers kept across mrst_n");
    end
    read_back("read-back after mrst_n");
    final_checks(0);
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "reset_nclk": test_reset_nclk();
      "reset_mclk": test_reset_mclk();
      "chains":     test_chains();
      "caps":       test_caps();
      "ecc":        test_ecc();
      "refresh":    test_refresh();
      "busy":       test_busy();
      "config":     test_config();
      "order":      test_order();
      "workload":   test_workload();
      "age":        test_age();
      "restart":    test_restart();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ===========================================================================
  // Main sequence and watchdog
  // ===========================================================================

  task automatic clock_nclk();
    int  period_ps, high_ps;
    period_ps = int'(nclk_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) nclk = 1;
      #(real'(high_ps) / 1000.0) nclk = 0;
    end
  endtask

  task automatic clock_mclk();
    int  period_ps, high_ps;
    period_ps = int'(mclk_ns * 1000.0);
    high_ps   = period_ps / 2;
    #(0.237);
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) mclk = 1;
      #(real'(high_ps) / 1000.0) mclk = 0;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", nclk_ns));
    void'($value$plusargs("mclk_ns=%f", mclk_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("part=%s", part));
    rng_state = mix64(64'(seed) ^ 64'h2545_F491_4F6C_DD1D);
    u_ddr.noise   = mix64(64'(seed) + 64'h0123_4567_89AB_CDEF);
    u_ddr.verbose = verbose;
    for (int k = 0; k < 1024; k++)
      next_tag[k] = 16'(k * 37);
    for (int c = 0; c < 4; c++) begin
      class_lines[c] = 0;
      line_cap[c]    = 16;
      reads_done[c]  = 0;
    end
    for (int b = 0; b < 32; b++)
      act_seen[b] = 0;
    timeout_us = test_timeout(test_name);
    $display("dmc_tb: test %s, nclk %.3f ns, mclk %.3f ns, seed %0d", test_name, nclk_ns, mclk_ns, seed);

    fork
      clock_nclk();
      clock_mclk();
    join_none

    run_test(test_name);

    if (u_ddr.errors + errors == 0)
      $display("dmc_tb: %0d requests, %0d responses, %0d retries, %0d RD, %0d WR, %0d ACT, %0d REF",
               request_count, responses, retries, u_ddr.column_reads, u_ddr.column_writes,
               u_ddr.acts, u_ddr.refreshes);
    finish();
  end

  task automatic finish();
    if (errors + u_ddr.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mesh-side and %0d DFI-side errors", errors, u_ddr.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %.1f us", test_name, timeout_us));
    finish();
  end

  always @(negedge nclk)
    if (errors + u_ddr.errors > 40) begin
      $display("too many errors, stopping");
      finish();
    end

endmodule
