-- ===========================================================================
-- dmc_pipe.m  Queue, pick and issue pipeline, cycle by cycle
-- ===========================================================================

-- ===========================================================================
-- Sizes and timing
-- ===========================================================================

const
  QUEUE_DEPTH   : 2;
  HIGH_MARK     : 2;
  LOW_MARK      : 1;
  T_RCD         : 2;
  T_RP          : 2;
  T_RTP         : 2;
  T_WR          : 3;
  T_RFC         : 2;
  AGE_LIMIT     : 3;
  SERVICE_LIMIT : 16;

type
  Entry  : scalarset(4);
  Bank   : scalarset(2);
  Row    : scalarset(2);
  Line   : 0..1;
  Op     : enum { RD, WR };
  RowCmd : enum { ACT, PRE, PREA, REF };
  LineState : enum { FREE, WAIT, FULL };

  EntryRecord : record
    valid   : boolean;
    op      : Op;
    bank    : Bank;
    row     : Row;
    hit     : boolean;
    blocked : boolean;
    pointer : Entry;
    data    : boolean;
  end;

  BankRecord : record
    open      : boolean;
    row       : Row;
    since_act : 0..T_RCD;
    since_pre : 0..T_RP;
    since_rd  : 0..T_RTP;
    since_wr  : 0..T_WR;
  end;

  DramBank : record
    open : boolean;
    row  : Row;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- queues and age matrix
  entry : array [Entry] of EntryRecord;
  older : array [Entry] of array [Entry] of boolean;

  -- bank table and refresh
  bank      : array [Bank] of BankRecord;
  since_ref : 0..T_RFC;
  ref_due   : boolean;

  -- scheduler
  odd       : boolean;
  mode      : Op;
  age       : 0..AGE_LIMIT;
  col_grant : record
    valid : boolean;
    entry : Entry;
  end;
  row_grant : record
    valid : boolean;
    cmd   : RowCmd;
    bank  : Bank;
    row   : Row;
  end;
  last_row : record
    valid : boolean;
    cmd   : RowCmd;
    bank  : Bank;
  end;

  -- read data lines
  line : array [Line] of record
    state  : LineState;
    data   : boolean;
    expect : boolean;
  end;

  -- checker only
  dram      : array [Bank] of DramBank;
  memory    : array [Bank] of array [Row] of boolean;
  latest    : array [Bank] of array [Row] of boolean;
  service   : 0..SERVICE_LIMIT;
  refreshed : boolean;

-- ===========================================================================
-- Queue views
-- ===========================================================================

function same_line(a: Entry; b: Entry): boolean;
begin
  return entry[a].bank = entry[b].bank & entry[a].row = entry[b].row;
end;

function count_op(op: Op): 0..4;
var
  n : 0..4;
begin
  n := 0;
  for e: Entry do
    if entry[e].valid then
      if entry[e].op = op then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function is_oldest(e: Entry): boolean;
begin
  if !entry[e].valid then
    return false;
  end;
  for f: Entry do
    if entry[f].valid & f != e then
      if older[f][e] then
        return false;
      end;
    end;
  end;
  return true;
end;

function aged(): boolean;
begin
  return age = AGE_LIMIT;
end;

-- An aged oldest entry stops further hits to its bank.
function stopped(e: Entry): boolean;
begin
  if !aged() then
    return false;
  end;
  for o: Entry do
    if is_oldest(o) & o != e then
      if entry[o].bank = entry[e].bank then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_free(): boolean;
begin
  return exists l: Line do line[l].state = FREE end;
end;

-- Column eligibility without the mode, from the registered state.
function eligible(e: Entry): boolean;
begin
  if !entry[e].valid then
    return false;
  end;
  if entry[e].blocked | !entry[e].hit | ref_due | stopped(e) then
    return false;
  end;
  if bank[entry[e].bank].since_act < T_RCD - 1 then
    return false;
  end;
  if entry[e].op = RD & !line_free() then
    return false;
  end;
  return true;
end;

function ready(e: Entry): boolean;
begin
  return eligible(e) & entry[e].op = mode;
end;

function chain_head(e: Entry): Entry;
var
  h : Entry;
begin
  h := e;
  for i: 0..3 do
    if entry[h].blocked then
      h := entry[h].pointer;
    end;
  end;
  return h;
end;

-- A blocked entry raises the mode of its chain's head while that head can
-- issue, so a chain never waits on a watermark.
function raised(op: Op): boolean;
var
  h : Entry;
begin
  for e: Entry do
    if entry[e].valid & entry[e].blocked then
      h := chain_head(e);
      if entry[h].op = op & eligible(h) then
        return true;
      end;
    end;
  end;
  return false;
end;

function issuable_hit(b: Bank): boolean;
begin
  for f: Entry do
    if entry[f].valid then
      if entry[f].bank = b & !entry[f].blocked & entry[f].hit
         & entry[f].op = mode & !stopped(f) then
        return true;
      end;
    end;
  end;
  return false;
end;

function may_activate(b: Bank): boolean;
begin
  return !bank[b].open & bank[b].since_pre >= T_RP - 1 & since_ref >= T_RFC - 1;
end;

-- The column grant issuing in the row pick cycle is not yet in the bank
-- timers, so its bank is not precharged in the next cycle.
function may_precharge(b: Bank): boolean;
begin
  if col_grant.valid then
    if entry[col_grant.entry].valid then
      if entry[col_grant.entry].bank = b then
        return false;
      end;
    end;
  end;
  return bank[b].since_rd >= T_RTP - 1 & bank[b].since_wr >= T_WR - 1;
end;

-- Row command an entry asks for, ACT or PRE, or REF when it asks for none.
function row_request(e: Entry): RowCmd;
var
  b : Bank;
begin
  if !entry[e].valid | entry[e].blocked then
    return REF;
  end;
  b := entry[e].bank;
  if !bank[b].open then
    if may_activate(b) then
      return ACT;
    end;
  elsif bank[b].row != entry[e].row then
    if (!issuable_hit(b) | aged() & is_oldest(e)) & may_precharge(b) then
      return PRE;
    end;
  end;
  return REF;
end;

-- ===========================================================================
-- Checker
-- ===========================================================================

procedure check_column(e: Entry);
var
  b : Bank;
begin
  assert entry[e].valid "column command for an entry already issued";
  b := entry[e].bank;
  assert dram[b].open "column command to a closed bank";
  assert dram[b].row = entry[e].row "column command to another row";
  assert bank[b].since_act >= T_RCD "tRCD violated";
  for f: Entry do
    if entry[f].valid & f != e then
      if same_line(f, e) then
        assert !older[f][e] "same-line column commands out of arrival order";
      end;
    end;
  end;
end;

procedure check_row();
var
  b : Bank;
begin
  switch row_grant.cmd
  case ACT:
    b := row_grant.bank;
    assert !dram[b].open "activate to an open bank";
    assert bank[b].since_pre >= T_RP "tRP violated";
    assert since_ref >= T_RFC "tRFC violated";
  case PRE:
    b := row_grant.bank;
    assert dram[b].open "precharge to a closed bank";
    assert bank[b].since_rd >= T_RTP "tRTP violated";
    assert bank[b].since_wr >= T_WR "tWR violated";
  case PREA:
    for c: Bank do
      assert bank[c].since_rd >= T_RTP "tRTP violated by precharge-all";
      assert bank[c].since_wr >= T_WR "tWR violated by precharge-all";
    end;
  case REF:
    assert since_ref >= T_RFC "tRFC violated by refresh";
    for c: Bank do
      assert !dram[c].open "refresh with a bank open";
      assert bank[c].since_pre >= T_RP "tRP violated by refresh";
    end;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  for e: Entry do
    entry[e].valid := false;
    undefine entry[e].op;
    undefine entry[e].bank;
    undefine entry[e].row;
    undefine entry[e].hit;
    undefine entry[e].blocked;
    undefine entry[e].pointer;
    undefine entry[e].data;
    for f: Entry do
      older[e][f] := false;
    end;
  end;
  for b: Bank do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].since_act := T_RCD;
    bank[b].since_pre := T_RP;
    bank[b].since_rd  := T_RTP;
    bank[b].since_wr  := T_WR;
    dram[b].open := false;
    undefine dram[b].row;
    for r: Row do
      memory[b][r] := false;
      latest[b][r] := false;
    end;
  end;
  since_ref := T_RFC;
  ref_due   := false;
  odd       := false;
  mode      := RD;
  age       := 0;
  col_grant.valid := false;
  undefine col_grant.entry;
  row_grant.valid := false;
  undefine row_grant.cmd;
  undefine row_grant.bank;
  undefine row_grant.row;
  last_row.valid := false;
  undefine last_row.cmd;
  undefine last_row.bank;
  for l: Line do
    line[l].state := FREE;
    undefine line[l].data;
    undefine line[l].expect;
  end;
  service   := 0;
  refreshed := false;
end;

-- ===========================================================================
-- One mclk cycle
-- ===========================================================================

procedure cycle(arrive: boolean; op: Op; var b: Bank; var r: Row; var slot: Entry);
var
  pick_valid  : boolean;
  pick        : Entry;
  row_valid   : boolean;
  row_cmd     : RowCmd;
  row_bank    : Bank;
  row_row     : Row;
  col_issue   : boolean;
  col_entry   : Entry;
  oldest_done : boolean;
  next_mode   : Op;
  any_rd      : boolean;
  any_wr      : boolean;
  is_aged     : boolean;
  aged_op     : Op;
  aged_read   : boolean;
  tail_valid  : boolean;
  tail        : Entry;
  new_line    : Line;
  request     : RowCmd;
  best        : boolean;
begin
  -- picks from the registered state
  pick_valid := false;
  undefine pick;
  if !odd then
    for e: Entry do
      if ready(e) then
        best := true;
        for f: Entry do
          if f != e & ready(f) then
            if older[f][e] then
              best := false;
            end;
          end;
        end;
        if best then
          pick_valid := true;
          pick := e;
        end;
      end;
    end;
  end;

  row_valid := false;
  undefine row_cmd;
  undefine row_bank;
  undefine row_row;
  if odd then
    if ref_due then
      if exists c: Bank do bank[c].open end then
        if forall c: Bank do !bank[c].open | may_precharge(c) end then
          row_valid := true;
          row_cmd := PREA;
        end;
      elsif since_ref >= T_RFC - 1
            & forall c: Bank do bank[c].since_pre >= T_RP - 1 end then
        row_valid := true;
        row_cmd := REF;
      end;
    else
      for e: Entry do
        request := row_request(e);
        if request != REF then
          best := true;
          for f: Entry do
            if f != e & entry[f].valid then
              if older[f][e] & row_request(f) != REF then
                best := false;
              end;
            end;
          end;
          if best then
            row_valid := true;
            row_cmd := request;
            row_bank := entry[e].bank;
            if request = ACT then
              row_row := entry[e].row;
            end;
          end;
        end;
      end;
    end;
  end;

  -- mode and age from the registered state
  is_aged := false;
  undefine aged_op;
  aged_read := false;
  if aged() then
    for o: Entry do
      if is_oldest(o) then
        is_aged := true;
        aged_op := entry[o].op;
        aged_read := entry[o].op = RD;
      end;
    end;
  end;
  any_rd := exists e: Entry do eligible(e) & entry[e].op = RD end;
  any_wr := exists e: Entry do eligible(e) & entry[e].op = WR end;
  next_mode := mode;
  if is_aged then
    next_mode := aged_op;
  elsif mode = RD then
    if any_wr & (count_op(WR) >= HIGH_MARK | !any_rd | raised(WR) & !raised(RD)) then
      next_mode := WR;
    end;
  else
    if !any_wr | count_op(WR) <= LOW_MARK & !raised(WR) | raised(RD) & !raised(WR) then
      next_mode := RD;
    end;
  end;

  -- column issue, odd cycles
  col_issue := false;
  undefine col_entry;
  if odd & col_grant.valid then
    col_entry := col_grant.entry;
    col_issue := true;
    if last_row.valid then
      if last_row.cmd = PREA | last_row.cmd = REF
         | last_row.bank = entry[col_entry].bank then
        col_issue := false;
      end;
    end;
  end;
  oldest_done := false;
  if col_issue then
    check_column(col_entry);
    oldest_done := is_oldest(col_entry);
  end;

  -- row issue, even cycles
  if !odd & row_grant.valid then
    check_row();
  end;

  -- chain lookup for the arriving entry
  tail_valid := false;
  undefine tail;
  if arrive then
    assert !entry[slot].valid "arriving entry placed in a valid slot";
    for f: Entry do
      if entry[f].valid then
        if entry[f].bank = b & entry[f].row = r then
          if !exists g: Entry do
               entry[g].valid & entry[g].blocked & entry[g].pointer = f
             end then
            if !(col_issue & col_entry = f) then
              tail_valid := true;
              tail := f;
            end;
          end;
        end;
      end;
    end;
  end;

  -- timers advance
  for c: Bank do
    if bank[c].since_act < T_RCD then bank[c].since_act := bank[c].since_act + 1; end;
    if bank[c].since_pre < T_RP then bank[c].since_pre := bank[c].since_pre + 1; end;
    if bank[c].since_rd < T_RTP then bank[c].since_rd := bank[c].since_rd + 1; end;
    if bank[c].since_wr < T_WR then bank[c].since_wr := bank[c].since_wr + 1; end;
  end;
  if since_ref < T_RFC then since_ref := since_ref + 1; end;

  -- read data returns one cycle after its command
  for l: Line do
    if line[l].state = WAIT then
      line[l].state := FULL;
    end;
  end;

  -- column command takes effect
  if col_issue then
    if entry[col_entry].op = RD then
      assert line_free() "read issued with no free read data line";
      new_line := 0;
      if line[0].state != FREE then
        new_line := 1;
      end;
      line[new_line].state  := WAIT;
      line[new_line].data   := memory[entry[col_entry].bank][entry[col_entry].row];
      line[new_line].expect := entry[col_entry].data;
      bank[entry[col_entry].bank].since_rd := 1;
    else
      memory[entry[col_entry].bank][entry[col_entry].row] := entry[col_entry].data;
      bank[entry[col_entry].bank].since_wr := 1;
    end;
    for f: Entry do
      if entry[f].valid & f != col_entry then
        if entry[f].blocked then
          if entry[f].pointer = col_entry then
            entry[f].blocked := false;
            undefine entry[f].pointer;
          end;
        end;
      end;
      older[col_entry][f] := false;
      older[f][col_entry] := false;
    end;
    entry[col_entry].valid := false;
    undefine entry[col_entry].op;
    undefine entry[col_entry].bank;
    undefine entry[col_entry].row;
    undefine entry[col_entry].hit;
    undefine entry[col_entry].blocked;
    undefine entry[col_entry].pointer;
    undefine entry[col_entry].data;
  end;

  -- row command takes effect and rewrites the hit bits of its banks
  last_row.valid := false;
  undefine last_row.cmd;
  undefine last_row.bank;
  if !odd & row_grant.valid then
    last_row.valid := true;
    last_row.cmd   := row_grant.cmd;
    switch row_grant.cmd
    case ACT:
      last_row.bank := row_grant.bank;
      bank[row_grant.bank].open := true;
      bank[row_grant.bank].row  := row_grant.row;
      bank[row_grant.bank].since_act := 1;
      dram[row_grant.bank].open := true;
      dram[row_grant.bank].row  := row_grant.row;
      for f: Entry do
        if entry[f].valid then
          if entry[f].bank = row_grant.bank then
            entry[f].hit := entry[f].row = row_grant.row;
          end;
        end;
      end;
    case PRE:
      last_row.bank := row_grant.bank;
      bank[row_grant.bank].open := false;
      undefine bank[row_grant.bank].row;
      bank[row_grant.bank].since_pre := 1;
      dram[row_grant.bank].open := false;
      undefine dram[row_grant.bank].row;
      for f: Entry do
        if entry[f].valid then
          if entry[f].bank = row_grant.bank then
            entry[f].hit := false;
          end;
        end;
      end;
    case PREA:
      for c: Bank do
        bank[c].open := false;
        undefine bank[c].row;
        bank[c].since_pre := 1;
        dram[c].open := false;
        undefine dram[c].row;
      end;
      for f: Entry do
        if entry[f].valid then
          entry[f].hit := false;
        end;
      end;
    case REF:
      since_ref := 1;
      ref_due := false;
    end;
  end;

  -- insertion, with the hit bit taken as this cycle's row command leaves it
  if arrive then
    entry[slot].valid := true;
    entry[slot].op    := op;
    entry[slot].bank  := b;
    entry[slot].row   := r;
    entry[slot].hit   := bank[b].open;
    if bank[b].open then
      entry[slot].hit := bank[b].row = r;
    end;
    entry[slot].blocked := tail_valid;
    if tail_valid then
      entry[slot].pointer := tail;
    end;
    if op = WR then
      latest[b][r] := !latest[b][r];
    end;
    entry[slot].data := latest[b][r];
    for f: Entry do
      if entry[f].valid & f != slot then
        older[f][slot] := true;
        older[slot][f] := false;
      end;
    end;
  end;

  -- A line that no entry names has no observable value, so its memory value
  -- is set to one value to keep equal states equal.
  for c: Bank do
    for w: Row do
      if !exists e: Entry do
           entry[e].valid & entry[e].bank = c & entry[e].row = w
         end then
        memory[c][w] := false;
        latest[c][w] := false;
      end;
    end;
  end;

  -- aged entry service bound
  if oldest_done | !exists e: Entry do entry[e].valid end then
    age := 0;
    service := 0;
    refreshed := false;
  else
    if is_aged then
      if !(aged_read & !line_free()) then
        assert service < SERVICE_LIMIT "aged entry not served";
        service := service + 1;
      end;
    elsif age < AGE_LIMIT then
      age := age + 1;
    end;
  end;

  -- grants register
  if !odd then
    col_grant.valid := pick_valid;
    if pick_valid then
      col_grant.entry := pick;
    else
      undefine col_grant.entry;
    end;
    row_grant.valid := false;
    undefine row_grant.cmd;
    undefine row_grant.bank;
    undefine row_grant.row;
  else
    col_grant.valid := false;
    undefine col_grant.entry;
    row_grant.valid := row_valid;
    if row_valid then
      row_grant.cmd := row_cmd;
      if row_cmd = ACT | row_cmd = PRE then
        row_grant.bank := row_bank;
      end;
      if row_cmd = ACT then
        row_grant.row := row_row;
      end;
    end;
  end;

  mode := next_mode;
  odd  := !odd;
end;

-- ===========================================================================
-- Rules
-- ===========================================================================

ruleset op: Op; b: Bank; r: Row; slot: Entry do
  rule "cycle with arrival"
    !entry[slot].valid & count_op(op) < QUEUE_DEPTH
  ==>
  var
    new_bank : Bank;
    new_row  : Row;
    new_slot : Entry;
  begin
    new_bank := b;
    new_row  := r;
    new_slot := slot;
    cycle(true, op, new_bank, new_row, new_slot);
  end;
end;

rule "cycle"
  true
==>
var
  new_bank : Bank;
  new_row  : Row;
  new_slot : Entry;
begin
  undefine new_bank;
  undefine new_row;
  undefine new_slot;
  cycle(false, RD, new_bank, new_row, new_slot);
end;

-- Egress sends a line when the mesh grants credit, at any time.
ruleset l: Line do
  rule "egress frees read data line"
    line[l].state = FULL
  ==>
  begin
    assert line[l].data = line[l].expect "read returned other data than the last write";
    line[l].state := FREE;
    undefine line[l].data;
    undefine line[l].expect;
  end;
end;

-- Refresh may fall due in any cycle, but at most once while an aged entry is
-- served, which stands for tREFI being far longer than that service.
rule "refresh falls due"
  !ref_due & !(aged() & refreshed)
==>
begin
  ref_due := true;
  if aged() then
    refreshed := true;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "bank table matches DRAM"
  forall c: Bank do
    bank[c].open = dram[c].open
    & (bank[c].open -> bank[c].row = dram[c].row)
  end;

invariant "hit bit matches the open row"
  forall e: Entry do
    entry[e].valid ->
      entry[e].hit = (bank[entry[e].bank].open & bank[entry[e].bank].row = entry[e].row)
  end;

invariant "queue depth"
  count_op(RD) <= QUEUE_DEPTH & count_op(WR) <= QUEUE_DEPTH;

invariant "chain pointer names an older entry of the line"
  forall e: Entry do
    entry[e].valid & entry[e].blocked ->
      entry[entry[e].pointer].valid & older[entry[e].pointer][e]
      & same_line(entry[e].pointer, e)
  end;

invariant "oldest entry never blocked"
  forall e: Entry do
    is_oldest(e) -> !entry[e].blocked
  end;

cover "column grant dropped after a row command"
  odd & col_grant.valid & last_row.valid & entry[col_grant.entry].valid
  & (last_row.cmd = PREA | last_row.bank = entry[col_grant.entry].bank);

cover "refresh falls due with a column grant in flight"
  odd & ref_due & col_grant.valid;

cover "chain of three"
  exists e: Entry do
    entry[e].valid & entry[e].blocked & entry[entry[e].pointer].blocked
  end;

cover "read-write-read chain"
  exists e: Entry do
    entry[e].valid & entry[e].blocked & entry[e].op = RD
    & entry[entry[e].pointer].op = WR & entry[entry[e].pointer].blocked
    & entry[entry[entry[e].pointer].pointer].op = RD
  end;

cover "write mode"
  mode = WR;

cover "aged entry"
  aged();

cover "read waits for a read data line"
  !line_free()
  & exists e: Entry do
      entry[e].valid & entry[e].op = RD & !entry[e].blocked & entry[e].hit
    end;
