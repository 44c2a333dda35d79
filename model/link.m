-- sizes
const
  CHANNELS: 1;
  ADDRESSES: 2;
  IDS_PER_BANK: 2;
  SLOTS: 2;
  INPUTS: 2;
  CREDIT_LIMIT: 2;
  QUEUE_DEPTH: 2;
  TAGS: 4;
  RESETS: 1;

  -- an accept that finds no free ID in the bank not being read takes one from
  -- the bank being read, and the completion read waits a cycle
  ACCEPT_WINS: true;

  -- the sender leaves reset no later than the block's first credit
  SENDER_FIRST: true;

type
  Channel: 0..CHANNELS-1;
  Address: 0..ADDRESSES-1;
  Bank: 0..1;
  Id: 0..2*IDS_PER_BANK-1;
  Slot: 0..SLOTS-1;
  Tag: scalarset(TAGS);
  InputCount: 0..INPUTS;
  InputIndex: 0..INPUTS-1;
  QueueCount: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  CreditCount: 0..CREDIT_LIMIT;

  Entry: record
    id: Id;
    tag: Tag;
    address: Address;
    write: boolean;
    slot: Slot;
  end;

  TagState: enum { Idle, Sent, Issued };

  Phase: enum { Running, SenderInReset, BothInReset, BlockInReset, SenderStillInReset };

var
  phase: Phase;
  resetsLeft: 0..RESETS;

  -- sender and data path
  credits: CreditCount;
  tagState: array [Tag] of TagState;
  tagAddress: array [Tag] of Address;
  tagWrite: array [Tag] of boolean;
  tagSlot: array [Tag] of Slot;
  olderPending: array [Tag] of array [Tag] of boolean;
  slotHolder: array [Slot] of Tag;

  -- credit pulses on their way to the sender
  creditWire: CreditCount;

  -- ingress
  outstanding: CreditCount;
  inputCount: InputCount;
  inputBuffer: array [InputIndex] of Entry;
  ortBusy: array [Id] of boolean;
  ortTag: array [Id] of Tag;
  ortWrite: array [Id] of boolean;
  ortSlot: array [Id] of Slot;
  ortChannel: array [Id] of Channel;
  doneStore: array [Id] of boolean;
  slotBusy: array [Slot] of boolean;
  channelFree: array [Channel] of QueueCount;
  cplValid: boolean;
  cplTag: Tag;
  cplWrite: boolean;
  cplSlot: Slot;
  cplChannel: Channel;

  -- write-buffer releases, 16 cycles behind the last WR
  wfreeWire: array [Slot] of boolean;

  -- channels
  queueCount: array [Channel] of QueueCount;
  queue: array [Channel] of array [QueueIndex] of Entry;

function ChannelOf(address: Address): Channel;
begin
  return address % CHANNELS;
end;

function BankOf(id: Id): Bank;
begin
  return id % 2;
end;

function BlockRunning(): boolean;
begin
  return phase = Running | phase = SenderInReset | phase = SenderStillInReset;
end;

function SenderRunning(): boolean;
begin
  return phase = Running | phase = BlockInReset;
end;

function FreeIds(): 0..2*IDS_PER_BANK;
var count: 0..2*IDS_PER_BANK;
begin
  count := 0;
  for i: Id do
    if !ortBusy[i] then count := count + 1; endif;
  endfor;
  return count;
end;

function FreeIdsInBank(bank: Bank): 0..IDS_PER_BANK;
var count: 0..IDS_PER_BANK;
begin
  count := 0;
  for i: Id do
    if BankOf(i) = bank & !ortBusy[i] then count := count + 1; endif;
  endfor;
  return count;
end;

function FreeSlots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: Slot do
    if !slotBusy[s] then count := count + 1; endif;
  endfor;
  return count;
end;

function CanSend(tag: Tag): boolean;
begin
  return phase = Running & credits > 0 & tagState[tag] = Idle;
end;

procedure ClearTag(t: Tag);
begin
  tagState[t] := Idle;
  undefine tagAddress[t];
  undefine tagWrite[t];
  undefine tagSlot[t];
  for u: Tag do
    olderPending[t][u] := false;
  endfor;
end;

procedure ResetSender();
begin
  credits := 0;
  for t: Tag do
    ClearTag(t);
  endfor;
  for s: Slot do
    undefine slotHolder[s];
  endfor;
end;

procedure ResetBlock();
begin
  creditWire := 0;
  outstanding := 0;
  inputCount := 0;
  undefine inputBuffer;
  for i: Id do
    ortBusy[i] := false;
    doneStore[i] := false;
  endfor;
  undefine ortTag;
  undefine ortWrite;
  undefine ortSlot;
  undefine ortChannel;
  for s: Slot do
    slotBusy[s] := false;
    wfreeWire[s] := false;
  endfor;
  for c: Channel do
    channelFree[c] := QUEUE_DEPTH;
    queueCount[c] := 0;
  endfor;
  undefine queue;
  cplValid := false;
  undefine cplTag;
  undefine cplWrite;
  undefine cplSlot;
  undefine cplChannel;
end;

procedure Send(tag: Tag; address: Address; write: boolean);
begin
  credits := credits - 1;
  tagState[tag] := Sent;
  tagAddress[tag] := address;
  tagWrite[tag] := write;
  for u: Tag do
    olderPending[tag][u] := tagState[u] = Sent & u != tag & tagAddress[u] = address;
  endfor;
end;

-- the request is accepted in the cycle in which it is on the link
procedure Accept(tag: Tag; address: Address; write: boolean; bank: Bank);
var
  entry: Entry;
  found: boolean;
begin
  assert outstanding > 0 "request arrived without a credit";
  assert inputCount < INPUTS "input buffer overflow";

  found := false;
  for i: Id do
    if !found & BankOf(i) = bank & !ortBusy[i] then
      entry.id := i;
      found := true;
    endif;
  endfor;
  assert found "no free ID in the bank chosen for an accept";

  entry.tag := tag;
  entry.address := address;
  entry.write := write;
  if write then
    found := false;
    for s: Slot do
      if !found & !slotBusy[s] then
        entry.slot := s;
        found := true;
      endif;
    endfor;
    assert found "no write slot for a credited write";
    slotBusy[entry.slot] := true;

    -- allocation link
    assert isundefined(slotHolder[entry.slot]) "slot given to a write before the last one's data was read";
    slotHolder[entry.slot] := tag;
    tagSlot[tag] := entry.slot;
  endif;

  ortBusy[entry.id] := true;
  ortTag[entry.id] := tag;
  ortWrite[entry.id] := write;
  if write then ortSlot[entry.id] := entry.slot; endif;
  ortChannel[entry.id] := ChannelOf(address);

  inputBuffer[inputCount] := entry;
  inputCount := inputCount + 1;
  outstanding := outstanding - 1;
end;

procedure ReadCompletion(id: Id);
begin
  assert ortBusy[id] "completion of a free ID";
  cplValid := true;
  cplTag := ortTag[id];
  cplWrite := ortWrite[id];
  if ortWrite[id] then cplSlot := ortSlot[id]; endif;
  cplChannel := ortChannel[id];
  ortBusy[id] := false;
  undefine ortTag[id];
  undefine ortWrite[id];
  undefine ortSlot[id];
  undefine ortChannel[id];
  doneStore[id] := false;
end;

startstate "reset released"
begin
  phase := Running;
  resetsLeft := RESETS;
  ResetSender();
  ResetBlock();
end;

-- sender and data path

rule "sender takes a credit"
  creditWire > 0
==>
begin
  creditWire := creditWire - 1;
  if SenderRunning() then
    assert credits < CREDIT_LIMIT "sender holds more credits than the block grants";
    credits := credits + 1;
  endif;
end;

ruleset tag: Tag; address: Address; write: boolean; bank: Bank do
  rule "request sent and accepted"
    CanSend(tag) & FreeIdsInBank(bank) > 0
  ==>
  begin
    Send(tag, address, write);
    Accept(tag, address, write, bank);
  end;
endruleset;

ruleset tag: Tag do
  rule "request sent with no free ID"
    CanSend(tag) & FreeIds() = 0
  ==>
  begin
    error "credited request finds no free ID";
  end;
endruleset;

ruleset tag: Tag; address: Address; write: boolean; id: Id do
  rule "request accepted while a completion is read"
    CanSend(tag) & doneStore[id] & !cplValid
  ==>
  var other: Bank;
  begin
    Send(tag, address, write);
    other := 1 - BankOf(id);
    if FreeIdsInBank(other) > 0 then
      Accept(tag, address, write, other);
      ReadCompletion(id);
    elsif ACCEPT_WINS then
      Accept(tag, address, write, BankOf(id));
    else
      error "accept finds no free ID in the bank not being read";
    endif;
  end;
endruleset;

rule "data path takes a completion"
  cplValid
==>
begin
  if SenderRunning() then
    assert tagState[cplTag] = Issued "completion for a tag that has not issued";
    assert cplWrite = tagWrite[cplTag] "completion carries the wrong direction";
    assert cplChannel = ChannelOf(tagAddress[cplTag]) "completion names the wrong channel";
    if cplWrite then
      assert cplSlot = tagSlot[cplTag] "completion carries another write's slot";
    endif;
    ClearTag(cplTag);
  endif;
  cplValid := false;
  undefine cplTag;
  undefine cplWrite;
  undefine cplSlot;
  undefine cplChannel;
end;

-- ingress

rule "ingress grants a credit"
  BlockRunning()
  & outstanding < CREDIT_LIMIT
  & INPUTS - inputCount > outstanding
  & FreeIds() > outstanding
  & FreeSlots() > outstanding
==>
begin
  outstanding := outstanding + 1;
  creditWire := creditWire + 1;
end;

ruleset id: Id do
  rule "ingress reads a completion"
    BlockRunning() & doneStore[id] & !cplValid
  ==>
  begin
    ReadCompletion(id);
  end;
endruleset;

rule "ingress launches to a channel"
  BlockRunning() & inputCount > 0 & channelFree[ChannelOf(inputBuffer[0].address)] > 0
==>
var channel: Channel;
begin
  channel := ChannelOf(inputBuffer[0].address);
  channelFree[channel] := channelFree[channel] - 1;
  assert queueCount[channel] < QUEUE_DEPTH "channel queue overflow";
  queue[channel][queueCount[channel]] := inputBuffer[0];
  queueCount[channel] := queueCount[channel] + 1;
  for i := 0 to INPUTS - 2 do
    inputBuffer[i] := inputBuffer[i + 1];
  endfor;
  inputCount := inputCount - 1;
  undefine inputBuffer[inputCount];
end;

ruleset slot: Slot do
  rule "ingress takes wfree"
    BlockRunning() & wfreeWire[slot]
  ==>
  begin
    wfreeWire[slot] := false;
    assert slotBusy[slot] "wfree for a slot that is not in use";
    slotBusy[slot] := false;
  end;
endruleset;

-- channels

ruleset channel: Channel; index: QueueIndex do
  rule "channel issues a request"
    BlockRunning()
    & index < queueCount[channel]
    & !exists older: QueueIndex do
        older < index & queue[channel][older].address = queue[channel][index].address
      endexists
  ==>
  var entry: Entry;
  begin
    entry := queue[channel][index];

    -- order and data as seen on the sideband
    if SenderRunning() then
      assert tagState[entry.tag] = Sent "burst for a tag that is not outstanding";
      assert !exists u: Tag do olderPending[entry.tag][u] endexists "same-address request overtook an older one";
      if entry.write then
        assert tagSlot[entry.tag] = entry.slot "WR sideband names another slot";
        assert slotHolder[entry.slot] = entry.tag "WR reads a slot that holds another write";
        undefine slotHolder[entry.slot];
      endif;
      tagState[entry.tag] := Issued;
      for t: Tag do
        olderPending[t][entry.tag] := false;
      endfor;
    elsif entry.write then
      undefine slotHolder[entry.slot];
    endif;

    for i := 0 to QUEUE_DEPTH - 2 do
      if i >= index then
        queue[channel][i] := queue[channel][i + 1];
      endif;
    endfor;
    queueCount[channel] := queueCount[channel] - 1;
    undefine queue[channel][queueCount[channel]];

    -- slot_free comes with done_valid at the latest
    channelFree[channel] := channelFree[channel] + 1;

    assert ortBusy[entry.id] & !doneStore[entry.id] "done for an ID that is not waiting";
    doneStore[entry.id] := true;
    if entry.write then
      assert !wfreeWire[entry.slot] "second wfree for one slot";
      wfreeWire[entry.slot] := true;
    endif;
  end;
endruleset;

-- reset of the clk domain

rule "rst_n falls"
  phase = Running & resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  ResetSender();
  phase := SenderInReset;
end;

rule "block enters reset"
  phase = SenderInReset
==>
begin
  ResetBlock();
  phase := BothInReset;
end;

rule "rst_n rises, sender leaves reset"
  phase = BothInReset & SENDER_FIRST
==>
begin
  phase := BlockInReset;
end;

rule "block leaves reset"
  phase = BlockInReset
==>
begin
  phase := Running;
end;

rule "block leaves reset before the sender"
  phase = BothInReset & !SENDER_FIRST
==>
begin
  phase := SenderStillInReset;
end;

rule "sender leaves reset late"
  phase = SenderStillInReset
==>
begin
  phase := Running;
end;

-- properties

invariant "credits add up"
  phase != Running | outstanding = creditWire + credits;

invariant "one ID for each request"
  forall i: Id do forall j: Id do
    i = j | !ortBusy[i] | !ortBusy[j] | ortTag[i] != ortTag[j]
  endforall endforall;

liveness "every request completes"
  forall t: Tag do tagState[t] = Idle endforall;

liveness "the sender can get a credit"
  credits > 0 | creditWire > 0;
