// ----------------------------------------------------------------------------
// dmc_queue.v : request queue with age matrix and line chains
// ----------------------------------------------------------------------------

module dmc_queue #(
  parameter IS_WRITE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        scan_en,

  input  wire        load_row,
  input  wire        ready_en,
  input  wire        search_free,
  input  wire [31:0] bank_ok,
  input  wire [3:0]  class_ok,
  input  wire        aged_col_ok,
  input  wire [11:0] age_limit,

  input  wire [29:0] cmp_addr,

  input  wire        ins_fire,
  input  wire        ins_write,
  input  wire [5:0]  ins_index,
  input  wire [1:0]  ins_class,
  input  wire [5:0]  ins_wline,
  input  wire        ins_hit,
  input  wire        ins_blocked,
  output wire        link_any,
  output wire        link_granted,

  input  wire        row_fire,
  input  wire        row_act,
  input  wire        row_all,

  input  wire        col_fire,
  input  wire        col_fire_any,
  input  wire [4:0]  col_fire_bank,
  input  wire        succ_release,
  input  wire [5:0]  succ_index,

  output wire        pick_valid,
  output wire        pick_aged,
  output wire [29:0] pick_addr,

  output reg         grant_col,
  output reg         grant_row,
  output reg  [5:0]  grant_index,
  output reg  [1:0]  grant_class,
  output reg  [5:0]  grant_wline,
  output reg         grant_tail,
  output reg         grant_succ_write,
  output reg  [5:0]  grant_succ_index,

  output reg         pending,
  output reg         empty,
  output reg         head,
  output reg         aged,
  output reg  [4:0]  aged_bank,
  output reg         aged_hit,
  output wire [31:0] hold
);

  localparam ENTRIES = 48;
  localparam BANKS   = 32;

  genvar i;
  genvar j;
  genvar k;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  reg  [ENTRIES-1:0] valid;
  reg  [ENTRIES-1:0] blocked;
  reg  [ENTRIES-1:0] tail;
  reg  [ENTRIES-1:0] succ_write;
  reg  [ENTRIES-1:0] hit;
  reg  [ENTRIES-1:0] ready;
  reg  [ENTRIES-1:0] grant;
  reg  [ENTRIES-1:0] oldest;

  // The index comes from a register without reset, so the decoded vector is
  // masked by the insert itself to keep it known while no entry is written.
  wire               insert = ins_fire & (ins_write == IS_WRITE);
  wire [ENTRIES-1:0] insert_onehot = {ENTRIES{insert}} & ({{(ENTRIES-1){1'b0}}, 1'b1} << ins_index);

  wire [ENTRIES-1:0] valid_next;
  wire [ENTRIES-1:0] blocked_next;
  wire [ENTRIES-1:0] tail_next;
  wire [ENTRIES-1:0] succ_next;
  wire [ENTRIES-1:0] hit_next;
  wire [ENTRIES-1:0] ready_next;
  wire [ENTRIES-1:0] fresh;
  wire [ENTRIES-1:0] survivor;
  wire [ENTRIES-1:0] link;
  wire [ENTRIES-1:0] class_fit;
  wire [ENTRIES-1:0] blocked_now;
  wire [ENTRIES-1:0] pick;

  wire [30*ENTRIES-1:0] addr_columns;
  wire [2*ENTRIES-1:0]  class_columns;
  wire [6*ENTRIES-1:0]  index_columns;
  wire [6*ENTRIES-1:0]  wline_columns;
  wire [6*ENTRIES-1:0]  succ_columns;

  // A new entry is written as blocked. ins_blocked tells in the next cycle,
  // a row issue cycle with no column issue, whether it really is, and every
  // reader sees the resolved bit.
  reg                resolve_pending;
  reg  [5:0]         resolve_index;
  wire [ENTRIES-1:0] resolve_clear = {{(ENTRIES-1){1'b0}}, resolve_pending & ~ins_blocked} << resolve_index;
  wire [ENTRIES-1:0] unblock       = {{(ENTRIES-1){1'b0}}, succ_release} << succ_index;

  assign blocked_now = blocked & ~resolve_clear;

  always @(posedge clk) begin
    if (!rst_n) begin
      resolve_pending <= 1'b0;
    end else begin
      resolve_pending <= insert;
    end
  end

  always @(posedge clk) begin
    resolve_index <= ins_index;
  end

  // Only valid qualifies these, so they need no reset.
  always @(posedge clk) begin
    blocked    <= blocked_next;
    tail       <= tail_next;
    succ_write <= succ_next;
    hit        <= hit_next;
  end

  // A search slot loads the valid entries instead of the ready ones, so the
  // pick finds the oldest entry and no grant is made.
  reg        searching;
  reg        oldest_known;
  reg  [2:0] unknown_count;
  wire       search = ~oldest_known & (search_free | load_row & (&unknown_count));

  always @(posedge clk) begin
    if (!rst_n) begin
      valid     <= {ENTRIES{1'b0}};
      ready     <= {ENTRIES{1'b0}};
      grant     <= {ENTRIES{1'b0}};
      searching <= 1'b0;
    end else begin
      valid     <= valid_next;
      ready     <= search ? valid & {ENTRIES{~clear}} : ready_next;
      grant     <= pick & {ENTRIES{~clear & ~searching}};
      searching <= search & ~clear;
    end
  end

  // ==========================================================================
  // Age matrix
  // ==========================================================================

  // older[ENTRIES*i+j] is set when entry i was inserted before entry j. Only
  // the upper triangle is stored, the lower one is its complement.
  wire [ENTRIES*ENTRIES-1:0] older;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_diag
      assign older[ENTRIES*i+i] = 1'b1;
    end

    for (i = 0; i < ENTRIES - 1; i = i + 1) begin : g_row
      for (j = i + 1; j < ENTRIES; j = j + 1) begin : g_col
        reg earlier;
        always @(posedge clk) begin
          if (insert_onehot[i] | insert_onehot[j]) begin
            earlier <= insert_onehot[j];
          end
        end
        assign older[ENTRIES*i+j] = earlier;
        assign older[ENTRIES*j+i] = ~earlier;
      end
    end
  endgenerate

  // ==========================================================================
  // Per-entry logic
  // ==========================================================================

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      reg  [29:0] addr;
      reg  [1:0]  class_q;
      reg  [5:0]  successor;
      wire        fields_clk;

      // fields load only at insertion
      dmc_icg u_icg (
        .clk         (clk),
        .enable      (insert_onehot[i]),
        .test_enable (scan_en),
        .gclk        (fields_clk)
      );

      always @(posedge fields_clk) begin
        addr    <= cmp_addr;
        class_q <= ins_class;
      end

      wire [4:0] bank         = addr[11:7];
      wire       bank_match   = bank == cmp_addr[11:7];
      wire       row_match    = addr[29:12] == cmp_addr[29:12];
      wire       column_match = addr[6:0] == cmp_addr[6:0];
      wire       here         = insert_onehot[i];
      wire       linked       = ins_fire & link[i];
      wire       issued       = col_fire & grant[i];
      wire       rewrite      = row_fire & (row_all | bank_match);
      wire       bank_fit     = bank_ok[bank];
      wire       live         = valid[i] & ~blocked_now[i];
      wire       row_ready    = ~hit[i] & bank_fit;
      wire       col_ready    = hit[i] & class_fit[i] & (bank_fit | oldest[i] & aged & aged_col_ok);

      assign class_fit[i]    = class_ok[class_q];
      assign link[i]         = valid[i] & tail[i] & bank_match & row_match & column_match;
      assign valid_next[i]   = ~clear & (here | valid[i] & ~issued);
      assign blocked_next[i] = here | blocked_now[i] & ~unblock[i];
      assign tail_next[i]    = here | tail[i] & ~linked;
      assign succ_next[i]    = linked ? ins_write : succ_write[i];
      assign hit_next[i]     = here ? ins_hit : rewrite ? row_act & bank_match & row_match : hit[i];
      assign fresh[i]        = live & bank_match & row_match;
      assign survivor[i]     = live & hit[i] & ~grant[i] & (bank == col_fire_bank);
      assign ready_next[i]   = ready_en & live & ~grant[i] & (load_row ? row_ready : col_ready);
      assign pick[i]         = ready[i] & (&(~ready | older[ENTRIES*i +: ENTRIES]));

      for (k = 0; k < 30; k = k + 1) begin : g_addr
        assign addr_columns[ENTRIES*k+i] = addr[k];
      end
      for (k = 0; k < 2; k = k + 1) begin : g_class
        assign class_columns[ENTRIES*k+i] = class_q[k];
      end
      // successor in the chain, written when a new entry links to this one
      always @(posedge clk) begin
        if (linked) begin
          successor <= ins_index;
        end
      end

      for (k = 0; k < 6; k = k + 1) begin : g_index
        assign index_columns[ENTRIES*k+i] = ((i >> k) % 2) == 1;
        assign succ_columns[ENTRIES*k+i]  = successor[k];
      end

      // write-data line, write queue only
      if (IS_WRITE) begin : g_wline
        reg [5:0] wline;
        always @(posedge fields_clk) begin
          wline <= ins_wline;
        end
        for (k = 0; k < 6; k = k + 1) begin : g_bit
          assign wline_columns[ENTRIES*k+i] = wline[k];
        end
      end else begin : g_no_wline
        for (k = 0; k < 6; k = k + 1) begin : g_bit
          assign wline_columns[ENTRIES*k+i] = 1'b0;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Grant fields
  // ==========================================================================

  // The granted entry's fields are taken from the pick and registered with
  // the grant, so the issue stage starts from flops. The address goes to the
  // scheduler, which registers the one it will issue.
  wire [1:0]  pick_class;
  wire [5:0]  pick_index;
  wire [5:0]  pick_wline;
  wire [5:0]  pick_successor;

  generate
    for (k = 0; k < 30; k = k + 1) begin : g_pick_addr
      assign pick_addr[k] = |(pick & addr_columns[ENTRIES*k +: ENTRIES]);
    end

    for (k = 0; k < 2; k = k + 1) begin : g_pick_class
      assign pick_class[k] = |(pick & class_columns[ENTRIES*k +: ENTRIES]);
    end

    for (k = 0; k < 6; k = k + 1) begin : g_pick_index
      assign pick_index[k] = |(pick & index_columns[ENTRIES*k +: ENTRIES]);
      assign pick_wline[k]     = |(pick & wline_columns[ENTRIES*k +: ENTRIES]);
      assign pick_successor[k] = |(pick & succ_columns[ENTRIES*k +: ENTRIES]);
    end
  endgenerate

  // The oldest entry wins any pick it is ready for, so both flags follow
  // from the ready register alone.
  assign pick_valid = (|ready) & ~clear & ~searching;
  assign pick_aged  = aged & (|(ready & oldest)) & ~searching;

  // The ready register holds column ready bits while row ones are computed.
  always @(posedge clk) begin
    if (!rst_n) begin
      grant_col <= 1'b0;
      grant_row <= 1'b0;
    end else begin
      grant_col <= pick_valid & load_row;
      grant_row <= pick_valid & ~load_row;
    end
  end

  always @(posedge clk) begin
    grant_class      <= pick_class;
    grant_index      <= pick_index;
    grant_wline      <= pick_wline;
    grant_tail       <= |(pick & tail);
    grant_succ_write <= |(pick & succ_write);
    grant_succ_index <= pick_successor;
  end

  assign link_any     = |link;
  assign link_granted = |(link & grant);

  // ==========================================================================
  // Issuable hits per bank
  // ==========================================================================

  // hold[b] is set while this queue has an unblocked hit in bank b. An
  // activate loads it from the entries that became hits, a column command
  // from those that remain. An insertion sets it one cycle late, in a row
  // issue cycle, where a precharge of its bank clears it with the hit.
  reg        ins_pending;
  reg  [4:0] ins_bank;
  wire       fresh_any    = |fresh;
  wire       survivor_any = |survivor;

  always @(posedge clk) begin
    if (!rst_n) begin
      ins_pending <= 1'b0;
    end else begin
      ins_pending <= insert & ins_hit;
    end
  end

  always @(posedge clk) begin
    ins_bank <= cmp_addr[11:7];
  end

  generate
    for (k = 0; k < BANKS; k = k + 1) begin : g_hold
      reg  flag;
      wire at_row    = row_fire & (row_all | (cmp_addr[11:7] == k));
      wire at_issue  = col_fire_any & (col_fire_bank == k);
      wire at_insert = ins_pending & ~ins_blocked & (ins_bank == k);
      wire kept      = col_fire ? survivor_any : flag;

      always @(posedge clk) begin
        if (!rst_n | clear) begin
          flag <= 1'b0;
        end else if (at_row) begin
          flag <= row_act & fresh_any;
        end else if (at_issue) begin
          flag <= kept | succ_release;
        end else begin
          flag <= flag | at_insert;
        end
      end

      assign hold[k] = flag;
    end
  endgenerate

  // ==========================================================================
  // Oldest entry, age limit and mode demand
  // ==========================================================================

  // The count restarts when the known oldest entry issues. While the oldest
  // is not known, any issue restarts it, so it never runs ahead of the age
  // of the entry found by the next search.
  reg  [11:0] age_count;
  wire        age_reached   = age_count >= age_limit;
  wire [ENTRIES-1:0] found  = pick & valid & ~(grant & {ENTRIES{col_fire}});
  wire        oldest_issued = col_fire & (|(grant & oldest));
  wire [4:0]  oldest_bank;

  generate
    for (k = 0; k < 5; k = k + 1) begin : g_oldest_bank
      assign oldest_bank[k] = |(oldest & addr_columns[ENTRIES*(k+7) +: ENTRIES]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      oldest        <= {ENTRIES{1'b0}};
      oldest_known  <= 1'b0;
      unknown_count <= 3'd0;
      age_count     <= 12'd0;
    end else begin
      if (searching) begin
        oldest       <= found;
        oldest_known <= |found;
      end else if (oldest_issued) begin
        oldest_known <= 1'b0;
      end

      if (oldest_known) begin
        unknown_count <= 3'd0;
      end else if (!(&unknown_count)) begin
        unknown_count <= unknown_count + 3'd1;
      end

      if (~(|valid) | col_fire & (oldest_issued | ~oldest_known)) begin
        age_count <= 12'd0;
      end else if (!age_reached) begin
        age_count <= age_count + 12'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n | clear) begin
      pending   <= 1'b0;
      empty     <= 1'b1;
      head      <= 1'b0;
      aged      <= 1'b0;
      aged_bank <= 5'd0;
      aged_hit  <= 1'b0;
    end else begin
      pending   <= |(valid & ~blocked_now & class_fit);
      empty     <= ~(|valid);
      head      <= |(valid & ~blocked_now & ~tail);
      aged      <= oldest_known & age_reached & (|(oldest & valid & ~blocked_now));
      aged_bank <= oldest_bank;
      aged_hit  <= |(oldest & hit);
    end
  end

endmodule
