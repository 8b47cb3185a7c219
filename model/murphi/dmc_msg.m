-- ===========================================================================
-- dmc_msg.m  Mesh messages, resets and restart handshake
-- ===========================================================================

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  TAGS       : 2;
  ENTRIES    : 2;
  WLINES     : 1;
  RLINES     : 1;
  REQ_DEPTH  : 1;
  WDAT_DEPTH : 2;
  RSP_DEPTH  : 1;
  RDAT_DEPTH : 1;

type
  Tag      : scalarset(TAGS);
  Entry    : scalarset(ENTRIES);
  WLine    : 0..WLINES-1;
  RLine    : 0..RLINES-1;
  Op       : enum { RD, WR };
  RspKind  : enum { RETRY, DONE, HEADER };
  SrcState : enum { S_IDLE, S_WAIT, S_DATA };
  NState   : enum { N_RUN, N_DRAIN, N_REQ, N_REL };
  MState   : enum { M_RUN, M_DRAIN, M_HALT, M_ACK };
  Crossing : enum { X_INSERT, X_RFREE, X_EFREE, X_WFREE, X_DESC };

  ReqFlit : record
    tag : Tag;
    op  : Op;
  end;

  RspFlit : record
    kind : RspKind;
    tag  : Tag;
  end;

  Payload : record
    tag  : Tag;
    op   : Op;
    line : WLine;
  end;

  EntryFree : record
    entry : Entry;
    done  : boolean;
    tag   : Tag;
  end;

  ReadDesc : record
    line : RLine;
    tag  : Tag;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- requester
  src : array [Tag] of record
    state : SrcState;
    op    : Op;
    flits : 0..1;
    lost  : boolean;
  end;
  headers : record
    item  : array [0..TAGS-1] of Tag;
    count : 0..TAGS;
  end;

  -- mesh stop side of the four channels
  req_credit  : 0..REQ_DEPTH;
  wdat_credit : 0..WDAT_DEPTH;
  write_data  : record
    item  : array [0..TAGS-1] of Tag;
    count : 0..TAGS;
    sent  : 0..1;
  end;
  rsp_fifo : record
    item  : array [0..RSP_DEPTH-1] of RspFlit;
    count : 0..RSP_DEPTH;
  end;
  rdat_fifo : record
    item  : array [0..RDAT_DEPTH-1] of Tag;
    count : 0..RDAT_DEPTH;
  end;
  rsp_owed  : 0..RSP_DEPTH;
  rdat_owed : 0..RDAT_DEPTH;

  -- nclk domain
  n_held    : boolean;
  n_fsm     : NState;
  mrst_sync : boolean;
  ack_sync    : boolean;
  ack_sampled : boolean;
  ack_low     : boolean;

  req_fifo : record
    item  : array [0..REQ_DEPTH-1] of ReqFlit;
    count : 0..REQ_DEPTH;
  end;
  req_owed  : 0..REQ_DEPTH;
  wdat_fifo : record
    item  : array [0..WDAT_DEPTH-1] of Tag;
    count : 0..WDAT_DEPTH;
  end;
  wdat_owed : 0..WDAT_DEPTH;

  admit : record
    busy   : boolean;
    tag    : Tag;
    accept : boolean;
    entry  : Entry;
    line   : WLine;
    flits  : 0..1;
  end;
  entry_free : array [Entry] of boolean;
  wline_free : array [WLine] of boolean;

  rsp_credit  : 0..RSP_DEPTH;
  rdat_credit : 0..RDAT_DEPTH;
  egress : record
    busy : boolean;
    tag  : Tag;
    line : RLine;
    step : 0..2;
  end;

  -- two-clock macros
  payload : array [Entry] of Payload;
  wdb     : array [WLine] of array [0..1] of Tag;
  rdb     : array [RLine] of Tag;

  -- crossings
  x_insert : record
    item  : array [0..ENTRIES-1] of Entry;
    count : 0..ENTRIES;
  end;
  x_rfree : record
    item  : array [0..RLINES-1] of RLine;
    count : 0..RLINES;
  end;
  x_efree : record
    item  : array [0..ENTRIES-1] of EntryFree;
    count : 0..ENTRIES;
  end;
  x_wfree : record
    item  : array [0..WLINES-1] of WLine;
    count : 0..WLINES;
  end;
  x_desc : record
    item  : array [0..RLINES-1] of ReadDesc;
    count : 0..RLINES;
  end;
  x_used : array [Crossing] of boolean;
  x_bad  : array [Crossing] of boolean;

  -- mclk domain
  m_held    : boolean;
  m_fsm     : MState;
  nrst_sync : boolean;
  req_sync  : boolean;

  queue_valid : array [Entry] of boolean;
  rline_free  : array [RLine] of boolean;
  burst : record
    busy  : boolean;
    entry : Entry;
    tag   : Tag;
    line : WLine;
    step : 0..1;
  end;
  reads : record
    item  : array [0..RLINES-1] of ReadDesc;
    count : 0..RLINES;
  end;

  -- checker only
  written   : array [Tag] of boolean;
  active    : boolean;

-- ===========================================================================
-- Handshake levels
-- ===========================================================================

-- n_req rises only once m_ack has been seen low in REQ, because a level left
-- high by the round before a reset cannot be told from a new one.
function n_req(): boolean;
begin
  return !n_held & n_fsm = N_REQ & ack_low;
end;

function m_ack(): boolean;
begin
  return m_fsm = M_ACK;
end;

function n_open(): boolean;
begin
  return !n_held & n_fsm = N_RUN & !mrst_sync;
end;

function m_open(): boolean;
begin
  return !m_held & m_fsm = M_RUN & !nrst_sync;
end;

function n_clear(): boolean;
begin
  return n_held | n_fsm = N_REQ;
end;

function m_clear(): boolean;
begin
  return m_held | m_fsm = M_HALT;
end;

-- ===========================================================================
-- Crossing ends
-- ===========================================================================

-- A Gray-pointer FIFO whose one end is cleared while the other has moved
-- holds garbage until both ends are cleared together.
procedure settle();
begin
  if n_clear() & m_clear() then
    for c: Crossing do
      x_used[c] := false;
      x_bad[c]  := false;
    end;
    for i: 0..ENTRIES-1 do
      undefine x_insert.item[i];
      undefine x_efree.item[i];
    end;
    for i: 0..RLINES-1 do
      undefine x_rfree.item[i];
      undefine x_desc.item[i];
    end;
    for i: 0..WLINES-1 do
      undefine x_wfree.item[i];
    end;
    x_insert.count := 0;
    x_efree.count  := 0;
    x_rfree.count  := 0;
    x_desc.count   := 0;
    x_wfree.count  := 0;
    for e: Entry do
      undefine payload[e];
    end;
    for l: WLine do
      undefine wdb[l];
    end;
    for l: RLine do
      undefine rdb[l];
    end;
  elsif n_clear() | m_clear() then
    for c: Crossing do
      if x_used[c] then
        x_bad[c] := true;
      end;
    end;
  end;
end;

procedure use_crossing(c: Crossing);
begin
  assert !x_bad[c] "crossing pushed with one end cleared";
  assert !n_clear() & !m_clear() "crossing pushed while its far end is cleared";
  x_used[c] := true;
end;

-- ===========================================================================
-- Ownership
-- ===========================================================================

function entry_held(e: Entry): boolean;
begin
  if queue_valid[e] then
    return true;
  end;
  if burst.busy then
    if burst.entry = e then
      return true;
    end;
  end;
  if admit.busy & admit.accept then
    if admit.entry = e then
      return true;
    end;
  end;
  for i: 0..ENTRIES-1 do
    if i < x_insert.count then
      if x_insert.item[i] = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function wline_held(l: WLine): boolean;
begin
  if admit.busy & admit.accept then
    if !isundefined(admit.line) then
      if admit.line = l then
        return true;
      end;
    end;
  end;
  if burst.busy then
    if burst.line = l then
      return true;
    end;
  end;
  for e: Entry do
    if entry_held(e) & !isundefined(payload[e].op) then
      if payload[e].op = WR & payload[e].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function rline_held(l: RLine): boolean;
begin
  for i: 0..RLINES-1 do
    if i < reads.count then
      if reads.item[i].line = l then
        return true;
      end;
    end;
    if i < x_desc.count then
      if x_desc.item[i].line = l then
        return true;
      end;
    end;
  end;
  if egress.busy then
    if egress.line = l then
      return true;
    end;
  end;
  return false;
end;

-- ===========================================================================
-- Request bookkeeping
-- ===========================================================================

function queued_at_ingress(t: Tag): boolean;
begin
  for i: 0..REQ_DEPTH-1 do
    if i < req_fifo.count then
      if req_fifo.item[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function refused(t: Tag): boolean;
begin
  if admit.busy & !admit.accept then
    if admit.tag = t then
      return true;
    end;
  end;
  for i: 0..RSP_DEPTH-1 do
    if i < rsp_fifo.count then
      if rsp_fifo.item[i].kind = RETRY & rsp_fifo.item[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A request is accepted from the cycle that admission takes its entry.
function accepted(t: Tag): boolean;
begin
  return src[t].state != S_IDLE & !queued_at_ingress(t) & !refused(t);
end;

-- The requester's time-out is modelled as longer than any live request.
function live(t: Tag): boolean;
begin
  if src[t].state = S_DATA | queued_at_ingress(t) then
    return true;
  end;
  if admit.busy then
    if admit.tag = t then
      return true;
    end;
  end;
  for e: Entry do
    if entry_held(e) & !isundefined(payload[e].tag) then
      if payload[e].tag = t then
        return true;
      end;
    end;
  end;
  if burst.busy then
    if burst.tag = t then
      return true;
    end;
  end;
  for i: 0..RLINES-1 do
    if i < reads.count then
      if reads.item[i].tag = t then
        return true;
      end;
    end;
    if i < x_desc.count then
      if x_desc.item[i].tag = t then
        return true;
      end;
    end;
  end;
  for i: 0..ENTRIES-1 do
    if i < x_efree.count then
      if x_efree.item[i].done then
        if x_efree.item[i].tag = t then
          return true;
        end;
      end;
    end;
  end;
  if egress.busy then
    if egress.tag = t then
      return true;
    end;
  end;
  for i: 0..RSP_DEPTH-1 do
    if i < rsp_fifo.count then
      if rsp_fifo.item[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ===========================================================================
-- Channel pushes
-- ===========================================================================

procedure push_rsp(kind: RspKind; t: Tag);
begin
  assert rsp_credit > 0 "response sent without credit";
  assert rsp_fifo.count < RSP_DEPTH "response FIFO overflow";
  rsp_credit := rsp_credit - 1;
  rsp_fifo.item[rsp_fifo.count].kind := kind;
  rsp_fifo.item[rsp_fifo.count].tag  := t;
  rsp_fifo.count := rsp_fifo.count + 1;
end;

procedure push_insert(e: Entry);
begin
  use_crossing(X_INSERT);
  assert x_insert.count < ENTRIES "insert crossing overflow";
  x_insert.item[x_insert.count] := e;
  x_insert.count := x_insert.count + 1;
end;

procedure push_efree(e: Entry; done: boolean; t: Tag);
begin
  use_crossing(X_EFREE);
  assert x_efree.count < ENTRIES "entry free crossing overflow";
  x_efree.item[x_efree.count].entry := e;
  x_efree.item[x_efree.count].done  := done;
  if done then
    x_efree.item[x_efree.count].tag := t;
  else
    undefine x_efree.item[x_efree.count].tag;
  end;
  x_efree.count := x_efree.count + 1;
end;

-- ===========================================================================
-- Resets
-- ===========================================================================

procedure clear_nclk();
begin
  n_fsm := N_REQ;
  ack_low := false;
  undefine req_fifo.item;
  req_fifo.count := 0;
  req_owed := REQ_DEPTH;
  undefine wdat_fifo.item;
  wdat_fifo.count := 0;
  wdat_owed := WDAT_DEPTH;
  admit.busy := false;
  undefine admit.tag;
  undefine admit.accept;
  undefine admit.entry;
  undefine admit.line;
  undefine admit.flits;
  for e: Entry do
    entry_free[e] := true;
  end;
  for l: WLine do
    wline_free[l] := true;
  end;
  rsp_credit  := 0;
  rdat_credit := 0;
  egress.busy := false;
  undefine egress.tag;
  undefine egress.line;
  undefine egress.step;
end;

procedure clear_mesh_stop();
begin
  req_credit  := 0;
  wdat_credit := 0;
  undefine write_data.item;
  write_data.count := 0;
  write_data.sent  := 0;
  undefine rsp_fifo.item;
  rsp_fifo.count := 0;
  undefine rdat_fifo.item;
  rdat_fifo.count := 0;
  rsp_owed  := RSP_DEPTH;
  rdat_owed := RDAT_DEPTH;
  undefine headers.item;
  headers.count := 0;
  for t: Tag do
    if src[t].state != S_IDLE then
      src[t].lost  := true;
      src[t].state := S_WAIT;
      undefine src[t].flits;
    end;
  end;
end;

procedure clear_mclk();
begin
  m_fsm := M_HALT;
  for e: Entry do
    queue_valid[e] := false;
  end;
  for l: RLine do
    rline_free[l] := true;
  end;
  burst.busy := false;
  undefine burst.entry;
  undefine burst.tag;
  undefine burst.line;
  undefine burst.step;
  undefine reads.item;
  reads.count := 0;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "power on"
begin
  for t: Tag do
    src[t].state := S_IDLE;
    undefine src[t].op;
    undefine src[t].flits;
    src[t].lost := false;
    written[t]  := false;
  end;
  clear_mesh_stop();
  clear_nclk();
  clear_mclk();
  undefine payload;
  undefine wdb;
  undefine rdb;
  undefine x_insert.item;
  undefine x_rfree.item;
  undefine x_efree.item;
  undefine x_wfree.item;
  undefine x_desc.item;
  x_insert.count := 0;
  x_rfree.count  := 0;
  x_efree.count  := 0;
  x_wfree.count  := 0;
  x_desc.count   := 0;
  for c: Crossing do
    x_used[c] := false;
    x_bad[c]  := false;
  end;
  n_held := false;
  m_held := false;
  mrst_sync := false;
  nrst_sync := false;
  ack_sync := false;
  ack_sampled := false;
  req_sync := false;
  active := true;
end;

-- ===========================================================================
-- Requester and mesh stop
-- ===========================================================================

ruleset t: Tag; op: Op do
  rule "source sends request"
    active & src[t].state = S_IDLE & req_credit > 0 & !n_held
    & (op = RD | write_data.count < TAGS)
  ==>
  begin
    src[t].state := S_WAIT;
    src[t].op    := op;
    src[t].lost  := false;
    written[t]   := false;
    req_credit := req_credit - 1;
    req_fifo.item[req_fifo.count].tag := t;
    req_fifo.item[req_fifo.count].op  := op;
    req_fifo.count := req_fifo.count + 1;
    if op = WR then
      write_data.item[write_data.count] := t;
      write_data.count := write_data.count + 1;
    end;
  end;
end;

rule "source sends write data"
  write_data.count > 0 & wdat_credit > 0 & !n_held
==>
begin
  wdat_credit := wdat_credit - 1;
  wdat_fifo.item[wdat_fifo.count] := write_data.item[0];
  wdat_fifo.count := wdat_fifo.count + 1;
  if write_data.sent = 0 then
    write_data.sent := 1;
  else
    write_data.sent := 0;
    for i: 0..TAGS-1 do
      if i + 1 < write_data.count then
        write_data.item[i] := write_data.item[i+1];
      else
        undefine write_data.item[i];
      end;
    end;
    write_data.count := write_data.count - 1;
  end;
end;

rule "source takes response"
  rsp_fifo.count > 0 & !n_held
==>
var
  flit : RspFlit;
begin
  flit := rsp_fifo.item[0];
  for i: 0..RSP_DEPTH-1 do
    if i + 1 < rsp_fifo.count then
      rsp_fifo.item[i] := rsp_fifo.item[i+1];
    else
      undefine rsp_fifo.item[i];
    end;
  end;
  rsp_fifo.count := rsp_fifo.count - 1;
  rsp_owed := rsp_owed + 1;

  assert src[flit.tag].state = S_WAIT "response for a request not outstanding";
  switch flit.kind
  case RETRY:
    src[flit.tag].state := S_IDLE;
    undefine src[flit.tag].op;
  case DONE:
    assert src[flit.tag].op = WR "completion for a read";
    assert written[flit.tag] "completion before the write reached DRAM";
    src[flit.tag].state := S_IDLE;
    undefine src[flit.tag].op;
  case HEADER:
    assert src[flit.tag].op = RD "read header for a write";
    src[flit.tag].state := S_DATA;
    src[flit.tag].flits := 0;
    headers.item[headers.count] := flit.tag;
    headers.count := headers.count + 1;
  end;
end;

-- The two channels are independent, so data waits for its header.
rule "source takes read data"
  rdat_fifo.count > 0 & headers.count > 0 & !n_held
==>
var
  data : Tag;
  t    : Tag;
begin
  data := rdat_fifo.item[0];
  for i: 0..RDAT_DEPTH-1 do
    if i + 1 < rdat_fifo.count then
      rdat_fifo.item[i] := rdat_fifo.item[i+1];
    else
      undefine rdat_fifo.item[i];
    end;
  end;
  rdat_fifo.count := rdat_fifo.count - 1;
  rdat_owed := rdat_owed + 1;

  t := headers.item[0];
  assert data = t "read data of another request";
  if src[t].flits = 0 then
    src[t].flits := 1;
  else
    src[t].state := S_IDLE;
    undefine src[t].op;
    undefine src[t].flits;
    for i: 0..TAGS-1 do
      if i + 1 < headers.count then
        headers.item[i] := headers.item[i+1];
      else
        undefine headers.item[i];
      end;
    end;
    headers.count := headers.count - 1;
  end;
end;

-- The mesh stop leaves reset with the block's nclk logic, so it grants its
-- credits only once that logic can count them.
rule "mesh stop grants response credit"
  rsp_owed > 0 & !n_held
==>
begin
  rsp_owed := rsp_owed - 1;
  rsp_credit := rsp_credit + 1;
end;

rule "mesh stop grants read data credit"
  rdat_owed > 0 & !n_held
==>
begin
  rdat_owed := rdat_owed - 1;
  rdat_credit := rdat_credit + 1;
end;

ruleset t: Tag do
  rule "source times out"
    src[t].state != S_IDLE & !live(t)
  ==>
  begin
    assert src[t].lost "request lost without a reset";
    src[t].state := S_IDLE;
    undefine src[t].op;
    undefine src[t].flits;
  end;
end;

-- ===========================================================================
-- nclk: ingress and admission
-- ===========================================================================

rule "ingress grants request credit"
  n_open() & req_owed > 0
==>
begin
  req_owed := req_owed - 1;
  req_credit := req_credit + 1;
end;

rule "ingress grants write data credit"
  n_open() & wdat_owed > 0
==>
begin
  wdat_owed := wdat_owed - 1;
  wdat_credit := wdat_credit + 1;
end;

procedure pop_request();
begin
  for i: 0..REQ_DEPTH-1 do
    if i + 1 < req_fifo.count then
      req_fifo.item[i] := req_fifo.item[i+1];
    else
      undefine req_fifo.item[i];
    end;
  end;
  req_fifo.count := req_fifo.count - 1;
  req_owed := req_owed + 1;
end;

-- A write is taken only once both its data flits are queued, because a drain
-- that waited for them would wait on credits that are not granted.
ruleset e: Entry; l: WLine do
  rule "admission accepts"
    n_open() & !admit.busy & req_fifo.count > 0 & entry_free[e]
    & (req_fifo.item[0].op = RD | wline_free[l] & wdat_fifo.count >= 2)
  ==>
  var
    flit : ReqFlit;
  begin
    flit := req_fifo.item[0];
    pop_request();
    assert !entry_held(e) "queue entry reused while held";
    entry_free[e] := false;
    if flit.op = RD then
      payload[e].tag := flit.tag;
      payload[e].op  := RD;
      undefine payload[e].line;
      push_insert(e);
    else
      assert !wline_held(l) "write data line reused while held";
      wline_free[l] := false;
      admit.busy   := true;
      admit.tag    := flit.tag;
      admit.accept := true;
      admit.entry  := e;
      admit.line   := l;
      admit.flits  := 0;
    end;
  end;
end;

-- Class caps are not modelled, so any request may be refused.
rule "admission refuses"
  n_open() & !admit.busy & req_fifo.count > 0 & rsp_credit > 0
  & (req_fifo.item[0].op = RD | wdat_fifo.count >= 2)
==>
var
  flit : ReqFlit;
begin
  flit := req_fifo.item[0];
  pop_request();
  push_rsp(RETRY, flit.tag);
  if flit.op = WR then
    admit.busy   := true;
    admit.tag    := flit.tag;
    admit.accept := false;
    undefine admit.entry;
    undefine admit.line;
    admit.flits  := 0;
  end;
end;

rule "admission takes write data"
  !n_held & (n_fsm = N_RUN | n_fsm = N_DRAIN) & admit.busy & wdat_fifo.count > 0
==>
var
  data : Tag;
begin
  data := wdat_fifo.item[0];
  for i: 0..WDAT_DEPTH-1 do
    if i + 1 < wdat_fifo.count then
      wdat_fifo.item[i] := wdat_fifo.item[i+1];
    else
      undefine wdat_fifo.item[i];
    end;
  end;
  wdat_fifo.count := wdat_fifo.count - 1;
  wdat_owed := wdat_owed + 1;

  assert data = admit.tag "write data paired with another request";
  if admit.accept then
    wdb[admit.line][admit.flits] := data;
  end;
  if admit.flits = 0 then
    admit.flits := 1;
  else
    if admit.accept then
      payload[admit.entry].tag  := admit.tag;
      payload[admit.entry].op   := WR;
      payload[admit.entry].line := admit.line;
      if n_open() then
        push_insert(admit.entry);
      end;
    end;
    admit.busy := false;
    undefine admit.tag;
    undefine admit.accept;
    undefine admit.entry;
    undefine admit.line;
    undefine admit.flits;
  end;
end;

-- ===========================================================================
-- nclk: returns from mclk and egress
-- ===========================================================================

rule "egress takes freed entry"
  n_open() & x_efree.count > 0
  & (!x_efree.item[0].done | rsp_credit > 0)
==>
var
  item : EntryFree;
begin
  assert !x_bad[X_EFREE] "entry free crossing read with one end cleared";
  item := x_efree.item[0];
  for i: 0..ENTRIES-1 do
    if i + 1 < x_efree.count then
      x_efree.item[i] := x_efree.item[i+1];
    else
      undefine x_efree.item[i];
    end;
  end;
  x_efree.count := x_efree.count - 1;

  assert !entry_free[item.entry] "queue entry freed twice";
  entry_free[item.entry] := true;
  if item.done then
    push_rsp(DONE, item.tag);
  end;
end;

rule "admission takes freed write data line"
  n_open() & x_wfree.count > 0
==>
var
  l : WLine;
begin
  assert !x_bad[X_WFREE] "line free crossing read with one end cleared";
  l := x_wfree.item[0];
  for i: 0..WLINES-1 do
    if i + 1 < x_wfree.count then
      x_wfree.item[i] := x_wfree.item[i+1];
    else
      undefine x_wfree.item[i];
    end;
  end;
  x_wfree.count := x_wfree.count - 1;

  assert !wline_free[l] "write data line freed twice";
  wline_free[l] := true;
end;

rule "egress takes read descriptor"
  n_open() & x_desc.count > 0 & !egress.busy
==>
begin
  assert !x_bad[X_DESC] "descriptor crossing read with one end cleared";
  egress.busy := true;
  egress.tag  := x_desc.item[0].tag;
  egress.line := x_desc.item[0].line;
  egress.step := 0;
  for i: 0..RLINES-1 do
    if i + 1 < x_desc.count then
      x_desc.item[i] := x_desc.item[i+1];
    else
      undefine x_desc.item[i];
    end;
  end;
  x_desc.count := x_desc.count - 1;
end;

rule "egress sends read header"
  !n_held & (n_fsm = N_RUN | n_fsm = N_DRAIN)
  & egress.busy & egress.step = 0 & rsp_credit > 0
==>
begin
  push_rsp(HEADER, egress.tag);
  egress.step := 1;
end;

rule "egress sends read data"
  !n_held & (n_fsm = N_RUN | n_fsm = N_DRAIN)
  & egress.busy & egress.step > 0 & rdat_credit > 0
==>
begin
  rdat_credit := rdat_credit - 1;
  rdat_fifo.item[rdat_fifo.count] := rdb[egress.line];
  rdat_fifo.count := rdat_fifo.count + 1;
  if egress.step = 1 then
    egress.step := 2;
  else
    if n_open() then
      use_crossing(X_RFREE);
      assert x_rfree.count < RLINES "line free crossing overflow";
      x_rfree.item[x_rfree.count] := egress.line;
      x_rfree.count := x_rfree.count + 1;
    end;
    egress.busy := false;
    undefine egress.tag;
    undefine egress.line;
    undefine egress.step;
  end;
end;

-- ===========================================================================
-- mclk: queue, issue and data
-- ===========================================================================

rule "queue takes insert record"
  m_open() & x_insert.count > 0
==>
var
  e : Entry;
begin
  assert !x_bad[X_INSERT] "insert crossing read with one end cleared";
  e := x_insert.item[0];
  for i: 0..ENTRIES-1 do
    if i + 1 < x_insert.count then
      x_insert.item[i] := x_insert.item[i+1];
    else
      undefine x_insert.item[i];
    end;
  end;
  x_insert.count := x_insert.count - 1;

  assert !queue_valid[e] "insert record for a valid entry";
  queue_valid[e] := true;
end;

ruleset e: Entry do
  rule "scheduler issues write"
    m_open() & queue_valid[e] & !burst.busy & payload[e].op = WR
  ==>
  begin
    queue_valid[e] := false;
    burst.busy  := true;
    burst.entry := e;
    burst.tag   := payload[e].tag;
    burst.line  := payload[e].line;
    burst.step  := 0;
    undefine payload[e];
  end;
end;

ruleset e: Entry; l: RLine do
  rule "scheduler issues read"
    m_open() & queue_valid[e] & payload[e].op = RD & rline_free[l]
  ==>
  begin
    assert !rline_held(l) "read data line reused while held";
    assert reads.count < RLINES "read data overflow";
    queue_valid[e] := false;
    rline_free[l] := false;
    reads.item[reads.count].tag  := payload[e].tag;
    reads.item[reads.count].line := l;
    reads.count := reads.count + 1;
    push_efree(e, false, payload[e].tag);
    undefine payload[e];
  end;
end;

-- The completion leaves with the last data beat, not with the column command.
-- An mrst_n pulse between the two would otherwise lose a completed write.
rule "write data leaves"
  !m_held & (m_fsm = M_RUN | m_fsm = M_DRAIN) & burst.busy
==>
begin
  assert wdb[burst.line][burst.step] = burst.tag "write data of another request";
  if burst.step = 0 then
    burst.step := 1;
  else
    written[burst.tag] := true;
    if m_open() then
      push_efree(burst.entry, true, burst.tag);
      use_crossing(X_WFREE);
      assert x_wfree.count < WLINES "line free crossing overflow";
      x_wfree.item[x_wfree.count] := burst.line;
      x_wfree.count := x_wfree.count + 1;
    end;
    undefine wdb[burst.line];
    burst.busy := false;
    undefine burst.entry;
    undefine burst.tag;
    undefine burst.line;
    undefine burst.step;
  end;
end;

rule "read data returns"
  !m_held & (m_fsm = M_RUN | m_fsm = M_DRAIN) & reads.count > 0
==>
var
  item : ReadDesc;
begin
  item := reads.item[0];
  for i: 0..RLINES-1 do
    if i + 1 < reads.count then
      reads.item[i] := reads.item[i+1];
    else
      undefine reads.item[i];
    end;
  end;
  reads.count := reads.count - 1;

  rdb[item.line] := item.tag;
  if m_open() then
    use_crossing(X_DESC);
    assert x_desc.count < RLINES "descriptor crossing overflow";
    x_desc.item[x_desc.count] := item;
    x_desc.count := x_desc.count + 1;
  end;
end;

rule "scheduler takes freed read data line"
  m_open() & x_rfree.count > 0
==>
var
  l : RLine;
begin
  assert !x_bad[X_RFREE] "line free crossing read with one end cleared";
  l := x_rfree.item[0];
  for i: 0..RLINES-1 do
    if i + 1 < x_rfree.count then
      x_rfree.item[i] := x_rfree.item[i+1];
    else
      undefine x_rfree.item[i];
    end;
  end;
  x_rfree.count := x_rfree.count - 1;

  assert !rline_free[l] "read data line freed twice";
  rline_free[l] := true;
  undefine rdb[l];
end;

-- ===========================================================================
-- Restart handshake
-- ===========================================================================

rule "nclk run to drain"
  !n_held & n_fsm = N_RUN & (ack_sync | mrst_sync)
==>
begin
  n_fsm := N_DRAIN;
  settle();
end;

rule "nclk drain to request"
  !n_held & n_fsm = N_DRAIN & !admit.busy & !egress.busy
==>
begin
  n_fsm := N_REQ;
  ack_low := false;
  for e: Entry do
    entry_free[e] := true;
  end;
  for l: WLine do
    wline_free[l] := true;
  end;
  settle();
end;

rule "nclk release on mclk reset"
  !n_held & n_fsm = N_REL & mrst_sync
==>
begin
  n_fsm := N_REQ;
  ack_low := false;
  settle();
end;

rule "nclk sees m_ack low"
  !n_held & n_fsm = N_REQ & !ack_low & ack_sampled & !ack_sync
==>
begin
  ack_low := true;
end;

rule "nclk request to release"
  !n_held & n_fsm = N_REQ & ack_low & ack_sync & !mrst_sync
==>
begin
  n_fsm := N_REL;
  undefine ack_low;
  settle();
end;

rule "nclk release to run"
  !n_held & n_fsm = N_REL & !ack_sync & !mrst_sync
==>
begin
  n_fsm := N_RUN;
  settle();
end;

rule "mclk run to drain"
  !m_held & m_fsm = M_RUN & (req_sync | nrst_sync)
==>
begin
  m_fsm := M_DRAIN;
  settle();
end;

rule "mclk drain to halt"
  !m_held & m_fsm = M_DRAIN & !burst.busy & reads.count = 0
==>
begin
  clear_mclk();
  settle();
end;

rule "mclk halt to acknowledge"
  !m_held & m_fsm = M_HALT & req_sync
==>
begin
  m_fsm := M_ACK;
  settle();
end;

rule "mclk acknowledge to halt on nclk reset"
  !m_held & m_fsm = M_ACK & nrst_sync
==>
begin
  m_fsm := M_HALT;
  settle();
end;

rule "mclk acknowledge to run"
  !m_held & m_fsm = M_ACK & !req_sync & !nrst_sync
==>
begin
  m_fsm := M_RUN;
  settle();
end;

-- Each level synchronizer is held clear by both resets. A level sampled
-- before a reset would otherwise be taken as an answer in the next round,
-- and a cleared m_ack synchronizer is not taken as m_ack seen low.
rule "n_req synchronizer samples"
  !m_held & !nrst_sync & req_sync != n_req()
==>
begin
  req_sync := n_req();
end;

rule "m_ack synchronizer samples"
  !n_held & !mrst_sync & (!ack_sampled | ack_sync != m_ack())
==>
begin
  ack_sync    := m_ack();
  ack_sampled := true;
end;

-- ===========================================================================
-- Resets
-- ===========================================================================

rule "nrst_n asserted"
  active & !n_held
==>
begin
  n_held    := true;
  nrst_sync := true;
  req_sync  := false;
  ack_sync  := false;
  ack_sampled := false;
  clear_nclk();
  clear_mesh_stop();
  settle();
end;

rule "nclk leaves reset"
  n_held
==>
begin
  n_held := false;
  settle();
end;

-- The synchronizer holds its output for two mclk edges after release, so the
-- mclk FSM has taken the reset into account before it reads low.
rule "mclk sees nrst_n released"
  nrst_sync & (m_held | m_fsm = M_DRAIN | m_fsm = M_HALT)
==>
begin
  nrst_sync := false;
end;

rule "mrst_n asserted"
  active & !m_held
==>
begin
  for t: Tag do
    if accepted(t) then
      src[t].lost := true;
    end;
  end;
  m_held    := true;
  mrst_sync := true;
  ack_sync  := false;
  ack_sampled := false;
  req_sync  := false;
  clear_mclk();
  settle();
end;

rule "mclk leaves reset"
  m_held
==>
begin
  m_held := false;
  settle();
end;

rule "nclk sees mrst_n released"
  mrst_sync & (n_held | n_fsm = N_DRAIN | n_fsm = N_REQ)
==>
begin
  mrst_sync := false;
end;

-- From here on the block must drain to idle with no further resets and no
-- new requests.
rule "traffic and resets stop"
  active
==>
begin
  active := false;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "request credits conserved"
  req_credit + req_fifo.count + req_owed = REQ_DEPTH;

invariant "write data credits conserved"
  wdat_credit + wdat_fifo.count + wdat_owed = WDAT_DEPTH;

invariant "response credits conserved"
  rsp_credit + rsp_fifo.count + rsp_owed = RSP_DEPTH;

invariant "read data credits conserved"
  rdat_credit + rdat_fifo.count + rdat_owed = RDAT_DEPTH;

liveness "returns to idle"
  active
  | (forall t: Tag do src[t].state = S_IDLE end
     & n_fsm = N_RUN & m_fsm = M_RUN & !n_held & !m_held
     & req_credit = REQ_DEPTH & wdat_credit = WDAT_DEPTH
     & rsp_credit = RSP_DEPTH & rdat_credit = RDAT_DEPTH
     & forall e: Entry do entry_free[e] end
     & forall l: WLine do wline_free[l] end
     & forall l: RLine do rline_free[l] end);

cover "retry sent"
  exists i: 0..RSP_DEPTH-1 do
    i < rsp_fifo.count & rsp_fifo.item[i].kind = RETRY
  end;

cover "completion sent"
  exists i: 0..RSP_DEPTH-1 do
    i < rsp_fifo.count & rsp_fifo.item[i].kind = DONE
  end;

cover "read data sent"
  rdat_fifo.count > 0;

cover "lost request times out"
  exists t: Tag do src[t].state != S_IDLE & src[t].lost & !live(t) end;

cover "both domains in reset"
  n_held & m_held;

cover "crossing holds garbage"
  exists c: Crossing do x_bad[c] end;

cover "nclk drain finishes a read response"
  !n_held & n_fsm = N_DRAIN & egress.busy;

cover "mclk drain finishes a write burst"
  !m_held & m_fsm = M_DRAIN & burst.busy;

cover "mclk drain absorbs read data"
  !m_held & m_fsm = M_DRAIN & reads.count > 0;
