-- sizes
const
  GROUPS: 2;
  BANKS_PER_GROUP: 2;
  BANKS: 4;
  ROWS: 2;
  ENTRIES: 3;
  REQUESTS: 2;
  BURSTS: 4;

  -- timings in cycles, cut down so that the state space stays small
  T_RCD: 2;
  T_RP: 2;
  T_RFCPB: 3;
  T_COLUMN_TO_PRE: 2;
  T_TURN: 3;
  REF_POSTPONE: 2;
  REFRESH_TICKS: 1;

  -- write batching
  WM_HIGH: 2;
  WM_LOW: 1;
  BATCH_MAX: 4;

  -- most younger requests that may finish ahead of a watched one
  OVERTAKE_LIMIT: 4;

  -- stage 3 sees the row command and the last burst picked in the same cycle
  ROW_BYPASS: true;
  LAST_BURST_BYPASS: true;

type
  Bank: 0..BANKS-1;
  Group: 0..GROUPS-1;
  Row: 0..ROWS-1;
  Beat: 0..BURSTS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Slot: 0..ENTRIES-1;
  Owed: 0..REF_POSTPONE;

  Request: record
    write: boolean;
    bank: Bank;
    row: Row;
    watched: boolean;
  end;

  Entry: record
    write: boolean;
    bank: Bank;
    row: Row;
    watched: boolean;
    slot: Slot;
    beat: Beat;
    hit: boolean;
    waits: EntryCount;
  end;

  RowCommand: enum { NoRow, Activate, Precharge, Refresh };

  ColumnPick: record
    bank: Bank;
    slot: Slot;
    first: boolean;
    last: boolean;
  end;

var
  -- DRAM as the checker sees it
  open: array [Bank] of boolean;
  openRow: array [Bank] of Row;
  timer: array [Bank] of 0..3;
  lastColumnGroup: Group;
  lastColumnWrite: boolean;
  turnTimer: 0..T_TURN;

  -- channel tables
  count: EntryCount;
  queue: array [EntryIndex] of Entry;
  inputValid: boolean;
  input: Request;
  owed: array [Bank] of Owed;
  ticksLeft: 0..REFRESH_TICKS;
  writePhase: boolean;
  phaseColumns: 0..BATCH_MAX;
  phaseServed: boolean;

  -- payload SRAM, staged write, registered pick and holding registers
  payload: array [Slot] of Slot;
  payloadWriteValid: boolean;
  payloadWriteSlot: Slot;
  pickValid: boolean;
  pick: ColumnPick;
  holding: array [Bank] of Slot;

  requestsLeft: 0..REQUESTS;

  -- starvation watch
  overtakes: 0..OVERTAKE_LIMIT;

function GroupOf(bank: Bank): Group;
begin
  return bank / BANKS_PER_GROUP;
end;

function Forced(bank: Bank): boolean;
begin
  return owed[bank] = REF_POSTPONE;
end;

function Owner(bank: Bank): boolean;
begin
  return exists i: EntryIndex do i < count & queue[i].bank = bank & queue[i].beat > 0 endexists;
end;

function Queued(bank: Bank): boolean;
begin
  return exists i: EntryIndex do i < count & queue[i].bank = bank endexists;
end;

function Writes(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for i: EntryIndex do
    if i < count & queue[i].write then n := n + 1; endif;
  endfor;
  return n;
end;

function Reads(): EntryCount;
begin
  return count - Writes();
end;

function Watching(): boolean;
begin
  return (inputValid & input.watched)
    | exists i: EntryIndex do i < count & queue[i].watched endexists;
end;

function ColumnReady(i: EntryIndex): boolean;
var e: Entry;
begin
  e := queue[i];
  if !e.hit | e.waits > 0 | timer[e.bank] > 0 then return false; endif;
  if !isundefined(lastColumnGroup) & lastColumnGroup = GroupOf(e.bank) then return false; endif;
  if !isundefined(lastColumnWrite) & lastColumnWrite != e.write & turnTimer > 0 then return false; endif;
  if e.beat > 0 then return true; endif;

  -- first burst
  if inputValid | Owner(e.bank) | Forced(e.bank) | e.write != writePhase then return false; endif;

  -- a younger hit never passes an older request of its direction that needs another row
  return !exists j: EntryIndex do
    j < i & queue[j].bank = e.bank & queue[j].row != e.row & queue[j].write = e.write
  endexists;
end;

-- the request whose row its bank serves next: the oldest of the phase's direction, else the oldest
function Leads(i: EntryIndex): boolean;
var e: Entry;
begin
  e := queue[i];
  if e.write = writePhase then
    return !exists j: EntryIndex do j < i & queue[j].bank = e.bank & queue[j].write = writePhase endexists;
  endif;
  return !exists j: EntryIndex do
    j < count & queue[j].bank = e.bank & (j < i | queue[j].write = writePhase)
  endexists;
end;

startstate "startup done"
begin
  for b: Bank do
    open[b] := false;
    undefine openRow[b];
    timer[b] := 0;
    owed[b] := REF_POSTPONE;
    undefine holding[b];
  endfor;
  undefine lastColumnGroup;
  undefine lastColumnWrite;
  turnTimer := 0;
  count := 0;
  undefine queue;
  inputValid := false;
  undefine input;
  ticksLeft := REFRESH_TICKS;
  writePhase := false;
  phaseColumns := 0;
  phaseServed := false;
  undefine payload;
  payloadWriteValid := false;
  undefine payloadWriteSlot;
  pickValid := false;
  undefine pick;
  overtakes := 0;
  requestsLeft := REQUESTS;
end;

procedure Edge(tick: boolean; arrives: boolean; request: Request);
var
  column: EntryIndex;
  columnValid: boolean;
  columnEntry: Entry;
  rowCommand: RowCommand;
  rowBank: Bank;
  rowRow: Row;
  found: boolean;
  readSlot: Slot;
  readValid: boolean;
  entry: Entry;
  leaving: boolean;
  turn: boolean;
  slotUsed: boolean;
  hitBefore: boolean;
begin
  -- column pick
  columnValid := false;
  for i: EntryIndex do
    if !columnValid & i < count & queue[i].beat > 0 & Forced(queue[i].bank) & ColumnReady(i) then
      column := i;
      columnValid := true;
    endif;
  endfor;
  for i: EntryIndex do
    if !columnValid & i < count & ColumnReady(i) then
      column := i;
      columnValid := true;
    endif;
  endfor;

  -- row pick
  rowCommand := NoRow;
  for b: Bank do
    if rowCommand = NoRow & Forced(b) & timer[b] = 0
       & !(columnValid & queue[column].bank = b) then
      if !open[b] then
        rowCommand := Refresh;
        rowBank := b;
      elsif !Owner(b) then
        rowCommand := Precharge;
        rowBank := b;
      endif;
    endif;
  endfor;

  -- owed refresh preferred while the column slot waits out a turn
  if rowCommand = NoRow & turnTimer > 0 & !isundefined(lastColumnWrite) & lastColumnWrite != writePhase then
    for b: Bank do
      if rowCommand = NoRow & owed[b] > 0 & !open[b] & timer[b] = 0 & !Owner(b)
         & !(columnValid & queue[column].bank = b) then
        rowCommand := Refresh;
        rowBank := b;
      endif;
    endfor;
  endif;

  -- oldest request of each bank that needs its row
  for i: EntryIndex do
    if rowCommand = NoRow & i < count & !queue[i].hit then
      entry := queue[i];
      if !Forced(entry.bank) & timer[entry.bank] = 0 & !Owner(entry.bank)
         & !(columnValid & queue[column].bank = entry.bank)
         & Leads(i) then
        if open[entry.bank] then
          rowCommand := Precharge;
        else
          rowCommand := Activate;
          rowRow := entry.row;
        endif;
        rowBank := entry.bank;
      endif;
    endif;
  endfor;

  -- early refresh of an idle bank
  for b: Bank do
    if rowCommand = NoRow & owed[b] > 0 & !open[b] & timer[b] = 0 & !Queued(b)
       & !(columnValid & queue[column].bank = b) then
      rowCommand := Refresh;
      rowBank := b;
    endif;
  endfor;

  -- DRAM rules, ownership and order
  if columnValid then
    columnEntry := queue[column];
    assert open[columnEntry.bank] & openRow[columnEntry.bank] = columnEntry.row "column command to a closed bank or another row";
    assert timer[columnEntry.bank] = 0 "column command breaks a bank timing";
    assert isundefined(lastColumnGroup) | lastColumnGroup != GroupOf(columnEntry.bank) "column command breaks T_CCDL";
    assert isundefined(lastColumnWrite) | lastColumnWrite = columnEntry.write | turnTimer = 0 "column command breaks a turnaround";
    assert !exists j: EntryIndex do j < count & j != column & queue[j].bank = columnEntry.bank & queue[j].beat > 0 endexists
      "column command to a bank owned by another request";
    assert columnEntry.beat > 0
      | !exists j: EntryIndex do j < column & queue[j].bank = columnEntry.bank & queue[j].row = columnEntry.row endexists
      "burst issued before an older request to the same line finished";
  endif;
  if rowCommand != NoRow then
    assert timer[rowBank] = 0 "row command breaks a bank timing";
    assert !(columnValid & columnEntry.bank = rowBank) "row and column command to one bank";
    assert !Owner(rowBank) "row command to an owned bank";
    switch rowCommand
    case Activate:
      assert !open[rowBank] "ACT to an open bank";
      assert !Forced(rowBank) "ACT to a bank that is forced to refresh";
    case Precharge:
      assert open[rowBank] "PRE to a closed bank";
    case Refresh:
      assert !open[rowBank] "REFpb to an open bank";
      assert owed[rowBank] > 0 "REFpb to a bank that owes none";
    endswitch;
  endif;

  -- sideband of last cycle's pick, with the payload port
  readValid := pickValid & pick.first;
  if readValid then
    readSlot := pick.slot;
    assert !payloadWriteValid "payload read meets the enqueue write";
    assert !isundefined(payload[readSlot]) "payload read of an empty word";
    holding[pick.bank] := payload[readSlot];
  endif;
  if pickValid then
    assert !isundefined(holding[pick.bank]) & holding[pick.bank] = pick.slot "sideband carries another request's payload";
    if pick.last then undefine holding[pick.bank]; endif;
  endif;
  if payloadWriteValid then
    payload[payloadWriteSlot] := payloadWriteSlot;
    payloadWriteValid := false;
    undefine payloadWriteSlot;
    endif;

  -- register the column pick
  if columnValid then
    pickValid := true;
    pick.bank := columnEntry.bank;
    pick.slot := columnEntry.slot;
    pick.first := columnEntry.beat = 0;
    pick.last := columnEntry.beat = BURSTS - 1;
  else
    pickValid := false;
    undefine pick;
  endif;

  -- bank timers and refresh interval
  for b: Bank do
    if timer[b] > 0 then timer[b] := timer[b] - 1; endif;
  endfor;
  if turnTimer > 0 then turnTimer := turnTimer - 1; endif;
  if tick then
    ticksLeft := ticksLeft - 1;
    for b: Bank do
      assert owed[b] < REF_POSTPONE "bank owes more than REF_POSTPONE refreshes";
      owed[b] := owed[b] + 1;
    endfor;
  endif;

  if inputValid then
    hitBefore := open[input.bank] & openRow[input.bank] = input.row;
  endif;

  -- apply the row command
  switch rowCommand
  case Activate:
    open[rowBank] := true;
    openRow[rowBank] := rowRow;
    timer[rowBank] := T_RCD - 1;
  case Precharge:
    open[rowBank] := false;
    undefine openRow[rowBank];
    timer[rowBank] := T_RP - 1;
  case Refresh:
    owed[rowBank] := owed[rowBank] - 1;
    timer[rowBank] := T_RFCPB - 1;
  endswitch;
  if rowCommand != NoRow then
    for i: EntryIndex do
      if i < count & queue[i].bank = rowBank then
        queue[i].hit := rowCommand = Activate & queue[i].row = rowRow;
      endif;
    endfor;
  endif;

  -- apply the column command
  leaving := false;
  if columnValid then
    timer[columnEntry.bank] := T_COLUMN_TO_PRE - 1;
    lastColumnGroup := GroupOf(columnEntry.bank);
    lastColumnWrite := columnEntry.write;
    turnTimer := T_TURN - 1;
    if phaseColumns < BATCH_MAX then phaseColumns := phaseColumns + 1; endif;
    if columnEntry.beat = BURSTS - 1 then
      leaving := true;
      if columnEntry.write = writePhase then phaseServed := true; endif;
      for j: EntryIndex do
        if j > column & j < count & queue[j].bank = columnEntry.bank & queue[j].row = columnEntry.row then
          queue[j].waits := queue[j].waits - 1;
        endif;
      endfor;
    else
      queue[column].beat := columnEntry.beat + 1;
    endif;
  else
    undefine lastColumnGroup;
  endif;

  -- stage 3 evaluation of the input register, then the queue write
  if inputValid then
    entry.write := input.write;
    entry.bank := input.bank;
    entry.row := input.row;
    entry.watched := input.watched;
    entry.beat := 0;
    if ROW_BYPASS then
      entry.hit := open[input.bank] & openRow[input.bank] = input.row;
    else
      entry.hit := hitBefore;
    endif;
    entry.waits := 0;
    for j: EntryIndex do
      if j < count & queue[j].bank = input.bank & queue[j].row = input.row
         & !(LAST_BURST_BYPASS & leaving & j = column) then
        entry.waits := entry.waits + 1;
      endif;
    endfor;
    found := false;
    for s: Slot do
      slotUsed := exists j: EntryIndex do j < count & queue[j].slot = s & !(leaving & j = column) endexists;
      if !found & !slotUsed then
        entry.slot := s;
        found := true;
      endif;
    endfor;
    assert found "no payload word for a new request";
    payloadWriteValid := true;
    payloadWriteSlot := entry.slot;
  endif;

  -- retire the finished request
  if leaving then
    if columnEntry.watched then
      overtakes := 0;
    elsif exists j: EntryIndex do j < column & queue[j].watched endexists then
      assert overtakes < OVERTAKE_LIMIT "a request was overtaken more often than the bound";
      overtakes := overtakes + 1;
    endif;
    undefine payload[columnEntry.slot];
    for j: EntryIndex do
      if j >= column & j < count - 1 then
        queue[j] := queue[j + 1];
      endif;
    endfor;
    count := count - 1;
    undefine queue[count];
  endif;
  if inputValid then
    assert count < ENTRIES "queue overflow";
    queue[count] := entry;
    count := count + 1;
  endif;

  -- write-batch turn
  turn := false;
  if !writePhase then
    turn := Writes() > 0 & (phaseServed | Reads() = 0)
      & (Writes() >= WM_HIGH | Reads() = 0 | phaseColumns >= BATCH_MAX);
  else
    turn := Reads() > 0 & (phaseServed | Writes() = 0)
      & (Writes() <= WM_LOW | Writes() = 0 | phaseColumns >= BATCH_MAX);
  endif;
  if turn then
    writePhase := !writePhase;
    phaseColumns := 0;
    phaseServed := false;
  endif;


  -- next request into the input register
  if arrives then
    input := request;
    inputValid := true;
  else
    inputValid := false;
    undefine input;
  endif;
end;

function TickAllowed(tick: boolean): boolean;
begin
  return !tick | (ticksLeft > 0 & !exists b: Bank do Forced(b) endexists);
end;

ruleset tick: boolean do
  rule "edge"
    TickAllowed(tick)
  ==>
  var request: Request;
  begin
    undefine request;
    Edge(tick, false, request);
  end;
endruleset;

ruleset tick: boolean; write: boolean; bank: Bank; row: Row; watched: boolean do
  rule "edge with a request"
    TickAllowed(tick)
    & requestsLeft > 0
    & count + (inputValid ? 1 : 0) < ENTRIES
    & (!watched | !Watching())
  ==>
  var request: Request;
  begin
    requestsLeft := requestsLeft - 1;
    request.write := write;
    request.bank := bank;
    request.row := row;
    request.watched := watched;
    Edge(tick, true, request);
  end;
endruleset;

liveness "the queue drains"
  count = 0 & !inputValid;

liveness "forced refreshes finish"
  forall b: Bank do !Forced(b) endforall;
