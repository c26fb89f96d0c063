-- ----------------------------------------------------------------------
-- dcc_pipeline.m
-- Cycle model of the lookup pipeline at one index
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  REQUESTS             : 3;
  SLOTS                : 2;
  CHAINS               : 2;
  WB_LINES             : 2;
  TARGETS              : 2;
  MSHRS                : 1;
  WRITE_TARGET_SLOTS   : 1;
  CMD_DEPTH            : 2;
  OTHER_COMMANDS       : 1;
  OTHER_WRITEBACKS     : 0;
  PASS_LIMIT           : 1;
  WB_BATCH             : 1;

  -- Chains of other indices that may wait in the resource queue or hold a
  -- grant at one time
  OTHER_WAITS          : 0;

  -- False gives one write-back per chain, at its end or at a retry
  WB_BY_DECISIONS      : true;

  -- True gives other indices one park of a chain besides their one
  -- command, so that a line can wait while the park register is full
  OTHER_PARK_APART     : false;

  -- False keeps the chain of another index, once resumed by a swap, from
  -- swapping back
  OTHER_SWAP_BACK      : true;

  -- False gives release 1.1, without the park register
  PARK_REGISTER        : true;

  -- False keeps a parked chain's reserved write-back line until the end
  -- of its resumed pass, instead of queueing it at the park
  PARK_WRITEBACK       : true;

  -- Every switch is true in the design. Setting one false restores the
  -- hazard that the rule removes (see README.rst).
  RULE2_RETRIED        : true;
  CHAINING             : true;
  RETRY_KEEPS_CHAIN    : true;
  WB_RESERVED_AT_HEAD  : true;
  MSHR_TO_WAITING      : true;
  QUEUE_HOLDS_CLEAN    : true;
  INSTALL_AFTER_VICTIM : true;
  COMPLETE_AT_DRAM_WR  : true;
  STALE_AT_L3          : true;
  WB_IN_ORDER          : true;
  PASS_LIMITED         : true;
  PASS_REST_HELD       : true;
  WB_BATCH_IN_ORDER    : true;
  WB_BATCH_DIRTY       : true;
  PARK_STALE           : true;
  PARK_JOINS           : true;
  PARK_ENDS_PASS       : true;
  PARK_SWAP_STALE      : true;
  READ_TURN            : true;
  WB_TURNS             : true;

  -- Line values: 0 is the zeroed line, 1 the dirty line present at start,
  -- and request k writes value k + 1, so values grow in acceptance order.
  ZERO                 : 0;
  START_DIRTY          : 1;
  VALUES               : REQUESTS + 1;
  QUEUE_DEPTH          : CHAINS + OTHER_WAITS;

type
  Tag        : 0..1;
  Part       : 0..1;
  Value      : 0..VALUES;
  RequestId  : 1..REQUESTS;
  SlotId     : 0..SLOTS - 1;
  ChainId    : 0..CHAINS - 1;
  TargetId   : 0..TARGETS - 1;
  WbId       : 0..WB_LINES - 1;
  Data       : array [Part] of Value;
  RequestSet : array [RequestId] of boolean;

  -- Host choice in one cycle: none, read of a tag, or write of a tag's half
  HostChoice : 0..6;
  -- I2 preference: lookup read or write
  ArbChoice  : 0..1;
  -- Another index at L3: none, its pass ends (or its chain is parked for a
  -- line of the index), or its chain changes places with the parked chain
  OtherChoice : 0..2;

  Line : record
    valid : boolean;
    tag   : Tag;
    dirty : boolean;
    data  : Data;
  end;

  Request : record
    state  : enum { UNSENT, OUTSTANDING, ANSWERED };
    write  : boolean;
    tag    : Tag;
    part   : Part;
    expect : Data;
  end;

  -- A request retried once, or twice or more in a row, for a write-back line
  Slot : record
    state        : enum { FREE, MEMBER, TARGET };
    request      : RequestId;
    chain        : ChainId;
    line_retried : boolean;
    line_waits   : boolean;
  end;

  Reason : enum { NONE, WB_FULL, RESOURCE, INDEX_MSHR, TARGET_SLOTS, PASS_ENDED };

  Chain : record
    state   : enum { IDLE, WAITING, ISSUED, LOADED, PARKED };
    reason  : Reason;
    stale   : boolean;
    retried : boolean;
    visible : boolean;
    granted : boolean;
  end;

  WriteBack : record
    state    : enum { RESERVED, QUEUED, FOREIGN };
    install  : boolean;
    sent     : boolean;
    chain    : ChainId;
    line     : Line;
    complete : RequestSet;
  end;

  Mshr : record
    state       : enum { M_FREE, M_READY, M_SENT, M_RETURNED, M_SERVED, M_QUEUED };
    tag         : Tag;
    count       : 0..TARGETS;
    targets     : array [TargetId] of RequestId;
    victim_wait : boolean;
    own_victim  : boolean;
    fill        : Line;
    complete    : RequestSet;
  end;

  Victim : record
    state : enum { V_FREE, V_OTHER, V_HELD };
    tag   : Tag;
    data  : Data;
  end;

  -- Resource queue entry: a chain of the index or of another index
  QueueEntry : record
    other : boolean;
    chain : ChainId;
  end;

  CommandKind : enum { C_NONE, C_READ, C_WRITE, C_DIRECT, C_OTHER, C_FOREIGN };

  Register : record
    kind  : CommandKind;
    chain : ChainId;
  end;

  Command : record
    kind  : CommandKind;
    chain : ChainId;
    line  : Line;
  end;

  -- L3_OTHER: the line of another index, loaded at a park, is decided
  L3State : enum { L3_IDLE, L3_DECIDE, L3_WAIT_CMD, L3_OTHER };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  next_request : 1..REQUESTS + 1;
  requests     : array [RequestId] of Request;
  golden       : array [Tag] of Data;
  floor        : array [Tag] of Data;
  overtaken    : boolean;

  slots        : array [SlotId] of Slot;
  chains       : array [ChainId] of Chain;
  wb_count     : 0..WB_LINES;
  wb           : array [WbId] of WriteBack;
  mshr         : Mshr;
  mshr_others  : 0..MSHRS;
  victim       : Victim;

  queue_count  : 0..QUEUE_DEPTH;
  queue        : array [0..QUEUE_DEPTH - 1] of QueueEntry;
  other_grants : 0..OTHER_WAITS;

  i2           : Register;

  -- I2 hold register, and the writes loaded ahead of its read (the
  -- count stops at 2)
  hold         : Register;
  hold_writes  : 0..2;

  other_commands : 0..OTHER_COMMANDS;
  other_parks    : 0..1;
  other_writebacks : 0..OTHER_WRITEBACKS;

  -- Write-back line turns. turn_decided and turn_decided_retry hold the
  -- decision of the slot at the pointer within one cycle only.
  turn_slot          : SlotId;
  turn_valid         : boolean;
  turn_decided       : boolean;
  turn_decided_retry : boolean;
  line_overtaken     : boolean;

  l3           : L3State;
  l3_chain     : ChainId;
  l3_line      : Line;
  l3_written   : boolean;
  l3_complete  : RequestSet;
  l3_pass      : 0..PASS_LIMIT;
  l3_batch     : 0..WB_BATCH;

  dram         : Line;
  cmd_count    : 0..CMD_DEPTH;
  cmd          : array [0..CMD_DEPTH - 1] of Command;
  rd_valid     : boolean;
  rd           : Command;
  rd_decisions : 0..PASS_LIMIT;

  park_valid     : boolean;
  park_foreign   : boolean;
  park_chain     : ChainId;
  park_line      : Line;
  park_written   : boolean;
  park_complete  : RequestSet;
  park_batch     : 0..WB_BATCH;
  park_decisions : 0..PASS_LIMIT;

  media        : array [Tag] of Data;
  media_data   : Data;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function WriteValue(k : RequestId) : Value;
begin
  return k + 1;
end;

function Max(a : Value; b : Value) : Value;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

procedure EmptySet(var s : RequestSet);
begin
  for k : RequestId do
    s[k] := false;
  endfor;
end;

procedure Respond(k : RequestId; d : Data);
begin
  assert requests[k].state = OUTSTANDING "response for a request that is not outstanding";
  if requests[k].write then
    floor[requests[k].tag][requests[k].part] :=
      Max(floor[requests[k].tag][requests[k].part], WriteValue(k));
  else
    assert d = requests[k].expect "read returned a stale or future value";
  endif;
  requests[k].state := ANSWERED;
end;

procedure CompleteSet(s : RequestSet);
var d : Data;
begin
  for p : Part do
    d[p] := ZERO;
  endfor;
  for k : RequestId do
    if s[k] then
      Respond(k, d);
    endif;
  endfor;
end;

procedure FreeSlot(s : SlotId);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

function SlotOf(k : RequestId) : SlotId;
begin
  for s : SlotId do
    if slots[s].state != FREE then
      if slots[s].request = k then
        return s;
      endif;
    endif;
  endfor;
  error "request without a slot";
end;

function MshrOurs() : boolean;
begin
  return mshr.state != M_FREE;
end;

-- MSHRs are interchangeable, so other indices are counted, not placed
function FreeMshrs() : 0..MSHRS;
begin
  if MshrOurs() then
    return MSHRS - mshr_others - 1;
  endif;
  return MSHRS - mshr_others;
end;

function FreeVictims() : 0..1;
begin
  if victim.state = V_FREE then
    return 1;
  endif;
  return 0;
end;

function Grants() : 0..CHAINS + OTHER_WAITS;
var n : 0..CHAINS + OTHER_WAITS;
begin
  n := other_grants;
  for c : ChainId do
    if chains[c].state != IDLE then
      if chains[c].granted then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function OtherWaiting() : 0..OTHER_WAITS;
var n : 0..OTHER_WAITS;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].other then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function IndexWaits() : boolean;
begin
  return (exists i : 0..QUEUE_DEPTH - 1 do i < queue_count & !queue[i].other endexists)
       | (exists c : ChainId do chains[c].state != IDLE & chains[c].granted endexists);
end;

function TargetSlots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : SlotId do
    if slots[s].state = TARGET then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function IsMember(s : SlotId; c : ChainId) : boolean;
begin
  if slots[s].state = MEMBER then
    return slots[s].chain = c;
  endif;
  return false;
end;

function ChainHasMembers(c : ChainId) : boolean;
begin
  return exists s : SlotId do IsMember(s, c) endexists;
end;

function ChainHasWrite(c : ChainId) : boolean;
begin
  return exists s : SlotId do IsMember(s, c) & requests[slots[s].request].write endexists;
end;

function OldestMember(c : ChainId) : SlotId;
var best : SlotId;
    found : boolean;
begin
  found := false;
  best := 0;
  for s : SlotId do
    if IsMember(s, c) then
      if !found then
        best := s;
        found := true;
      elsif slots[s].request < slots[best].request then
        best := s;
      endif;
    endif;
  endfor;
  assert found "chain without a member";
  return best;
end;

function OldestRequest(c : ChainId) : RequestId;
begin
  return slots[OldestMember(c)].request;
end;

procedure ClearChain(c : ChainId);
begin
  undefine chains[c];
  chains[c].state := IDLE;
end;

procedure Enqueue(other : boolean; c : ChainId);
begin
  assert queue_count < QUEUE_DEPTH "resource queue overflow";
  queue[queue_count].other := other;
  if !other then
    queue[queue_count].chain := c;
  endif;
  queue_count := queue_count + 1;
end;

procedure Dequeue();
begin
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ----------------------------------------------------------------------
-- Write-back line turns
-- ----------------------------------------------------------------------

function LineWaiting() : boolean;
begin
  return exists s : SlotId do slots[s].state = MEMBER & slots[s].line_waits endexists;
end;

function HoldsTurn(s : SlotId) : boolean;
begin
  return turn_valid & turn_slot = s;
end;

-- While a request waits, one free line is kept for the request of the
-- turn, and any other write hit reserves only while both lines are free.
function LineFree(s : SlotId) : boolean;
begin
  if wb_count = WB_LINES then
    return false;
  endif;
  if !WB_TURNS | HoldsTurn(s) | !LineWaiting() then
    return true;
  endif;
  return wb_count = 0;
end;

-- A write hit other than the turn's that takes the last free line while
-- a request waits overtakes that request. other is a write hit of another
-- index.
procedure CheckLineTaken(other : boolean; s : SlotId);
begin
  if LineWaiting() & wb_count = WB_LINES - 1 then
    if other | !HoldsTurn(s) then
      line_overtaken := true;
    endif;
  endif;
end;

-- Every decision of a request, a retry included, ends its run of retries
-- for a write-back line unless it is another one.
procedure LineDecided(s : SlotId; retry : boolean);
begin
  if slots[s].state != FREE then
    if retry then
      cover "request waits for a write-back turn" slots[s].line_retried;
      cover "turn request retried again" HoldsTurn(s);
      slots[s].line_waits := slots[s].line_waits | slots[s].line_retried;
      slots[s].line_retried := true;
    else
      cover "write-back turn ends at a decision" HoldsTurn(s);
      slots[s].line_retried := false;
      slots[s].line_waits := false;
    endif;
  endif;
  if s = turn_slot then
    turn_decided := true;
    turn_decided_retry := retry;
  endif;
end;

-- The pointer steps one slot a cycle while no turn is held and a request
-- waits. It holds on a waiting slot that is decided in the cycle and takes
-- the turn in the next one if the slot still waits.
procedure StepTurn(waiting : boolean; owner_waited : boolean);
begin
  if !turn_valid then
    if owner_waited & !turn_decided then
      cover "write-back turn taken" true;
      turn_valid := true;
    elsif waiting & !owner_waited then
      turn_slot := (turn_slot + 1) % SLOTS;
    endif;
  elsif turn_decided & !turn_decided_retry then
    turn_valid := false;
    turn_slot := (turn_slot + 1) % SLOTS;
  endif;
  turn_decided := false;
  turn_decided_retry := false;
end;

-- Any decision of the head ends its grant, and a retry for a resource puts
-- the chain at the back of the queue.
procedure RetryChain(c : ChainId; why : Reason);
begin
  LineDecided(OldestMember(c), why = WB_FULL);
  cover "chain retried as stale" why = NONE;
  cover "chain retried for a write-back line" why = WB_FULL;
  cover "chain retried on the index's MSHR" why = INDEX_MSHR;
  cover "chain retried for write-target slots" why = TARGET_SLOTS;
  cover "chain retried at the pass limit" why = PASS_ENDED;
  chains[c].state := WAITING;
  chains[c].reason := why;
  chains[c].stale := false;
  chains[c].retried := true;
  chains[c].visible := RETRY_KEEPS_CHAIN;
  chains[c].granted := false;
  if why = RESOURCE then
    Enqueue(false, c);
  endif;
end;

function ReasonCleared(c : ChainId) : boolean;
begin
  switch chains[c].reason
  case NONE:         return true;
  case WB_FULL:      return wb_count < WB_LINES;
  case RESOURCE:     return chains[c].granted;
  case INDEX_MSHR:   return !MshrOurs();
  case TARGET_SLOTS: return TargetSlots() < WRITE_TARGET_SLOTS;
  case PASS_ENDED:   return true;
  endswitch;
  return false;
end;

-- Rule 4 outside a grant: an MSHR, or a victim entry for a dirty line, is
-- taken only while no chain waits and the free entries outnumber the
-- grants held.
function MayAllocate(dirty : boolean) : boolean;
begin
  return FreeMshrs() > Grants()
       & (!dirty | FreeVictims() > Grants())
       & (queue_count = 0 | (!dirty & !QUEUE_HOLDS_CLEAN));
end;

-- The oldest waiting chain, at most one a cycle, once the free MSHRs and
-- the free victim entries both outnumber the grants held. The grant holds
-- one of each, whether or not the line turns out dirty.
procedure Grant();
var c : ChainId;
begin
  if queue_count > 0 & FreeMshrs() > Grants() & FreeVictims() > Grants() then
    if queue[0].other then
      other_grants := other_grants + 1;
    else
      c := queue[0].chain;
      assert chains[c].state = WAITING & chains[c].reason = RESOURCE
        "grant for a chain that does not wait";
      cover "chain granted" true;
      chains[c].granted := true;
    endif;
    Dequeue();
  endif;
end;

-- Rule 2: a write-back or install of the index that dram_cmd has not taken
function WriteBackPending() : boolean;
begin
  return l3 = L3_WAIT_CMD
       | exists j : WbId do j < wb_count & wb[j].state != FOREIGN endexists;
end;

-- Chain whose head read may go to I2, oldest head first
function ReadyChain(var c : ChainId) : boolean;
var found : boolean;
begin
  found := false;
  for j : ChainId do
    if chains[j].state = WAITING then
      if ReasonCleared(j)
         & (!WriteBackPending()
            | (!RULE2_RETRIED & chains[j].retried)
            | (!PASS_REST_HELD & chains[j].reason = PASS_ENDED)) then
        if !found then
          c := j;
          found := true;
        elsif OldestRequest(j) < OldestRequest(c) then
          c := j;
        endif;
      endif;
    endif;
  endfor;
  return found;
end;

function ChainWriteBack(i : WbId) : boolean;
begin
  return wb[i].state = QUEUED & !wb[i].install;
end;

-- Two queued write-backs of the index can only be lines of one chain,
-- since rule 2 holds every other chain of the index meanwhile.
function ReadyWriteBack(i : WbId) : boolean;
begin
  if i >= wb_count then
    return false;
  endif;
  if WB_IN_ORDER & i != 0 then
    if WB_BATCH_IN_ORDER | i != 1 then
      return false;
    endif;
    if !(ChainWriteBack(0) & ChainWriteBack(1) & !wb[0].sent) then
      return false;
    endif;
  endif;
  return wb[i].state != RESERVED & !wb[i].sent;
end;

function SentLine() : WbId;
begin
  for j : WbId do
    if j < wb_count then
      if wb[j].sent then
        return j;
      endif;
    endif;
  endfor;
  error "write-back command without its line";
end;

procedure ReserveWriteBack(c : ChainId);
begin
  assert wb_count < WB_LINES "write-back buffer overflow";
  assert hold.kind != C_READ "write-back line reserved while a read of its index is held";
  undefine wb[wb_count];
  wb[wb_count].state := RESERVED;
  wb[wb_count].install := false;
  wb[wb_count].sent := false;
  wb[wb_count].chain := c;
  wb_count := wb_count + 1;
end;

function ReservedLine(c : ChainId; var i : WbId) : boolean;
begin
  for j : WbId do
    if j < wb_count then
      if wb[j].state = RESERVED then
        if wb[j].chain = c then
          i := j;
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure RemoveWriteBack(i : WbId);
begin
  for j : WbId do
    if j >= i & j + 1 < wb_count then
      wb[j] := wb[j + 1];
    endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

function Eventual() : Line;
var l : Line;
begin
  l := dram;
  for j : 0..CMD_DEPTH - 1 do
    if j < cmd_count then
      if cmd[j].kind = C_WRITE then
        l := cmd[j].line;
      endif;
    endif;
  endfor;
  for j : WbId do
    if j < wb_count then
      if wb[j].state = QUEUED then
        l := wb[j].line;
      elsif wb[j].state = RESERVED & l3 = L3_DECIDE then
        if wb[j].chain = l3_chain & l3_written then
          l := l3_line;
        endif;
      elsif wb[j].state = RESERVED & park_valid & !park_foreign then
        if wb[j].chain = park_chain & park_written then
          l := park_line;
        endif;
      endif;
    endif;
  endfor;
  if l3 = L3_WAIT_CMD then
    l := l3_line;
  elsif l3 = L3_DECIDE & !WB_RESERVED_AT_HEAD then
    if l3_written then
      l := l3_line;
    endif;
  endif;
  return l;
end;

function Survivor(t : Tag; p : Part) : Value;
var l : Line;
begin
  l := dram;
  for j : 0..CMD_DEPTH - 1 do
    if j < cmd_count then
      if cmd[j].kind = C_WRITE then
        l := cmd[j].line;
      endif;
    endif;
  endfor;
  if l.valid then
    if l.tag = t then
      return l.data[p];
    endif;
  endif;
  return media[t][p];
end;

function CleanMatches() : boolean;
var l : Line;
begin
  l := Eventual();
  if l.valid then
    if !l.dirty then
      return l.data = media[l.tag];
    endif;
  endif;
  return true;
end;

function Quiet() : boolean;
begin
  return (forall k : RequestId do requests[k].state != OUTSTANDING endforall)
       & (forall c : ChainId do chains[c].state = IDLE endforall)
       & wb_count = 0 & cmd_count = 0 & !rd_valid & i2.kind = C_NONE
       & hold.kind = C_NONE
       & l3 = L3_IDLE & !MshrOurs() & victim.state != V_HELD;
end;

-- ----------------------------------------------------------------------
-- Stage actions
-- ----------------------------------------------------------------------

procedure PushCommand(kind : CommandKind; c : ChainId; l : Line);
begin
  assert cmd_count < CMD_DEPTH "dram_cmd overflow";
  undefine cmd[cmd_count];
  cmd[cmd_count].kind := kind;
  if kind = C_READ then
    cmd[cmd_count].chain := c;
  elsif kind = C_WRITE then
    cmd[cmd_count].line := l;
  endif;
  cmd_count := cmd_count + 1;
end;

procedure PopCommand();
begin
  for j : 0..CMD_DEPTH - 2 do
    if j + 1 < cmd_count then
      cmd[j] := cmd[j + 1];
    endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmd[cmd_count];
end;

procedure MarkStale();
begin
  for j : ChainId do
    if chains[j].state = ISSUED | (STALE_AT_L3 & chains[j].state = LOADED) then
      chains[j].stale := true;
    elsif PARK_STALE & chains[j].state = PARKED then
      cover "parked chain made stale" true;
      chains[j].stale := true;
    endif;
  endfor;
end;

-- dram_cmd handshake on the I2 register
procedure CommandAccepted();
var nothing : Line;
    entry : WriteBack;
    i : WbId;
begin
  undefine nothing;
  switch i2.kind
  case C_READ:
    PushCommand(C_READ, i2.chain, nothing);
  case C_OTHER:
    PushCommand(C_OTHER, 0, nothing);
  case C_DIRECT:
    PushCommand(C_WRITE, 0, l3_line);
    CompleteSet(l3_complete);
    l3 := L3_IDLE;
    undefine l3_chain;
    undefine l3_line;
    undefine l3_written;
    undefine l3_complete;
  case C_WRITE:
    i := SentLine();
    entry := wb[i];
    RemoveWriteBack(i);
    if entry.state = FOREIGN then
      PushCommand(C_FOREIGN, 0, nothing);
    else
      PushCommand(C_WRITE, 0, entry.line);
      CompleteSet(entry.complete);
    endif;
    if entry.state != FOREIGN & entry.install then
      assert mshr.state = M_QUEUED "install accepted without its MSHR";
      undefine mshr;
      mshr.state := M_FREE;
      MarkStale();
    endif;
  endswitch;
  undefine i2;
  i2.kind := C_NONE;
end;

procedure DramExecutes();
var old : Line;
begin
  switch cmd[0].kind
  case C_WRITE:
    old := dram;
    if old.valid & old.dirty then
      if !cmd[0].line.valid | cmd[0].line.tag != old.tag then
        assert media[old.tag] = old.data
             | (victim.state = V_HELD & victim.tag = old.tag & victim.data = old.data)
          "dirty line replaced without a copy";
      endif;
    endif;
    dram := cmd[0].line;
  case C_READ:
    rd_valid := true;
    undefine rd;
    rd.kind := C_READ;
    rd.chain := cmd[0].chain;
    rd.line := dram;
  case C_OTHER:
    rd_valid := true;
    undefine rd;
    rd.kind := C_OTHER;
  case C_FOREIGN:
    -- another index, no effect on this line
  endswitch;
  PopCommand();
end;

procedure VictimAccepted();
begin
  media[victim.tag] := victim.data;
  if MshrOurs() then
    if mshr.tag = victim.tag then
      mshr.victim_wait := false;
    endif;
    mshr.own_victim := false;
  endif;
  undefine victim;
  victim.state := V_FREE;
end;

-- Rule 6: targets served in arrival order on the fill line
procedure Serve();
var fill : Line;
    written : boolean;
    k : RequestId;
begin
  fill.valid := true;
  fill.tag := mshr.tag;
  fill.data := media_data;
  undefine media_data;
  written := false;
  EmptySet(mshr.complete);
  for i : TargetId do
    if i < mshr.count then
      k := mshr.targets[i];
      if requests[k].write then
        cover "write target served" true;
        fill.data[requests[k].part] := WriteValue(k);
        written := true;
        FreeSlot(SlotOf(k));
        if COMPLETE_AT_DRAM_WR then
          mshr.complete[k] := true;
        else
          Respond(k, fill.data);
        endif;
      else
        Respond(k, fill.data);
      endif;
    endif;
  endfor;
  undefine mshr.targets;
  fill.dirty := written;
  mshr.fill := fill;
  mshr.state := M_SERVED;
end;

procedure QueueInstall();
begin
  undefine wb[wb_count];
  wb[wb_count].state := QUEUED;
  wb[wb_count].install := true;
  wb[wb_count].sent := false;
  wb[wb_count].line := mshr.fill;
  wb[wb_count].complete := mshr.complete;
  wb_count := wb_count + 1;
  mshr.state := M_QUEUED;
  undefine mshr.fill;
  undefine mshr.complete;
end;

procedure QueueChainLine(i : WbId);
begin
  wb[i].state := QUEUED;
  wb[i].line := l3_line;
  wb[i].complete := l3_complete;
  undefine wb[i].chain;
end;

-- End of the decided part of a chain: queue its write-back or release
-- its reserved line
procedure EndDecided(c : ChainId);
var i : WbId;
begin
  if ReservedLine(c, i) then
    if l3_written then
      QueueChainLine(i);
    else
      RemoveWriteBack(i);
    endif;
  endif;

  if !WB_RESERVED_AT_HEAD & l3_written then
    l3 := L3_WAIT_CMD;
    undefine l3_chain;
  else
    l3 := L3_IDLE;
    undefine l3_chain;
    undefine l3_line;
    undefine l3_written;
    undefine l3_complete;
  endif;
  undefine l3_pass;
  undefine l3_batch;
end;

-- Write-back by decided members: the count starts at the first write
-- merged since the last write-back, and the chain goes on in the other
-- line at its next write hit. waiting is the wait flag as the cycle
-- began, so the decision that ends a wait still holds the batch.
procedure Decided(c : ChainId; write : boolean; waiting : boolean);
var i : WbId;
begin
  if l3_pass < PASS_LIMIT then
    l3_pass := l3_pass + 1;
  endif;

  if WB_BY_DECISIONS & l3_written & ReservedLine(c, i) then
    if l3_batch < WB_BATCH then
      l3_batch := l3_batch + 1;
    endif;
    if l3_batch = WB_BATCH then
      if wb_count < WB_LINES & (!WB_TURNS | !waiting) then
        cover "write-back queued by decided members" true;
        cover "write-back queued at a read decision" !write;
        QueueChainLine(i);
        l3_written := false;
        EmptySet(l3_complete);
        l3_batch := 0;
        if !WB_BATCH_DIRTY then
          l3_line.dirty := false;
        endif;
      else
        cover "batch write-back waits for the other line" true;
      endif;
    endif;
  endif;
end;

procedure Allocate(k : RequestId; t : Tag);
begin
  assert FreeMshrs() > 0 "MSHR allocated while none is free";
  undefine mshr;
  mshr.state := M_READY;
  mshr.tag := t;
  mshr.count := 1;
  mshr.targets[0] := k;
  mshr.victim_wait := victim.state = V_HELD & victim.tag = t;
  mshr.own_victim := false;
  if l3_line.valid & l3_line.dirty then
    cover "dirty line sent to the victim buffer" true;
    assert victim.state = V_FREE "victim entry allocated while taken";
    victim.state := V_HELD;
    victim.tag := l3_line.tag;
    victim.data := l3_line.data;
    mshr.own_victim := true;
  endif;
end;

-- One request of the chain on the line register
procedure DecideOne(c : ChainId);
var s : SlotId;
    k : RequestId;
    t : Tag;
    why : Reason;
    i : WbId;
    write : boolean;
    dirty : boolean;
    granted : boolean;
    waiting : boolean;
begin
  waiting := LineWaiting();
  s := OldestMember(c);
  k := slots[s].request;
  t := requests[k].tag;
  write := requests[k].write;
  why := NONE;
  granted := chains[c].granted;
  chains[c].granted := false;

  if MshrOurs() then
    -- Rule 3: an active MSHR of the index overrides the tag compare
    if mshr.tag != t | mshr.count = TARGETS
       | !(mshr.state = M_READY | mshr.state = M_SENT | mshr.state = M_RETURNED) then
      why := INDEX_MSHR;
    elsif write & TargetSlots() >= WRITE_TARGET_SLOTS then
      why := TARGET_SLOTS;
    else
      cover "request merged into the MSHR" true;
      mshr.targets[mshr.count] := k;
      mshr.count := mshr.count + 1;
      if write then
        slots[s].state := TARGET;
        undefine slots[s].chain;
      else
        FreeSlot(s);
      endif;
    endif;

  elsif l3_line.valid & l3_line.tag = t then
    if write then
      -- Rule 1 for a write that joined after its head reached L3
      if WB_RESERVED_AT_HEAD & !ReservedLine(c, i) then
        if LineFree(s) then
          cover "write-back line reserved by a later write" true;
          CheckLineTaken(false, s);
          ReserveWriteBack(c);
        else
          why := WB_FULL;
        endif;
      endif;
      if why = NONE then
        l3_line.data[requests[k].part] := WriteValue(k);
        l3_line.dirty := true;
        l3_written := true;
        if COMPLETE_AT_DRAM_WR then
          l3_complete[k] := true;
        else
          Respond(k, l3_line.data);
        endif;
        FreeSlot(s);
      endif;
    else
      Respond(k, l3_line.data);
      FreeSlot(s);
    endif;

  else
    -- Rule 4: a miss allocates an MSHR and, for a dirty line, the victim
    dirty := l3_line.valid & l3_line.dirty;
    if write & TargetSlots() >= WRITE_TARGET_SLOTS then
      why := TARGET_SLOTS;
    elsif !granted & !MayAllocate(dirty) then
      cover "chain retried for the MSHR" FreeMshrs() <= Grants();
      cover "chain retried for the victim entry" dirty & FreeMshrs() > Grants();
      cover "clean miss retried behind a waiting chain" !dirty & FreeMshrs() > Grants();
      why := RESOURCE;
    else
      cover "granted clean miss leaves the victim entry free" granted & !dirty;
      Allocate(k, t);
      if write then
        slots[s].state := TARGET;
        undefine slots[s].chain;
      else
        FreeSlot(s);
      endif;
    endif;
  endif;

  if why != NONE then
    EndDecided(c);
    RetryChain(c, why);
  else
    LineDecided(s, false);
    Decided(c, write, waiting);
  endif;
end;

-- Line on dram_rd into the register. A chain of another index that held
-- the register can have been parked for it, which the choice stands for.
procedure LoadReturn(foreign : boolean);
var c : ChainId;
    i : WbId;
begin
  if rd.kind = C_READ then
    c := rd.chain;
    if chains[c].state != ISSUED then
      error "dram_rd for a chain without a read in flight";
    endif;
    if foreign then
      cover "chain of another index parked" true;
      park_valid := true;
      park_foreign := true;
      park_decisions := 0;
      if OTHER_PARK_APART then
        other_parks := 1;
      else
        other_commands := other_commands + 1;
      endif;
    endif;
    if chains[c].stale then
      RetryChain(c, NONE);
    elsif WB_RESERVED_AT_HEAD & ChainHasWrite(c) & !ReservedLine(c, i)
          & !LineFree(OldestMember(c)) then
      RetryChain(c, WB_FULL);
    else
      if WB_RESERVED_AT_HEAD & ChainHasWrite(c) & !ReservedLine(c, i) then
        CheckLineTaken(false, OldestMember(c));
        ReserveWriteBack(c);
      endif;
      chains[c].state := LOADED;
      chains[c].reason := NONE;
      l3 := L3_DECIDE;
      l3_chain := c;
      l3_line := rd.line;
      l3_written := false;
      EmptySet(l3_complete);
      l3_pass := 0;
      l3_batch := 0;
    endif;
  endif;
  rd_valid := false;
  undefine rd;
  rd_decisions := 0;
end;

-- Pass limit. While the park register is empty, a waiting line parks the
-- chain at its next decision instead. A full park register ends the pass
-- as a waiting line does, or the parked chain waits for the whole pass.
function PassEnds() : boolean;
begin
  if !PASS_LIMITED | l3_pass < PASS_LIMIT then
    return false;
  endif;
  if !PARK_REGISTER then
    return rd_valid;
  endif;
  if !park_valid then
    return false;
  endif;
  return rd_valid | PARK_ENDS_PASS;
end;

-- Without write-back lines a written line leaves through L3 at the end of
-- its pass, so such a chain is not parked.
function ParkAllowed(c : ChainId) : boolean;
begin
  return PARK_REGISTER & rd_valid & !park_valid
       & chains[c].state = LOADED & ChainHasMembers(c)
       & (WB_RESERVED_AT_HEAD | !l3_written);
end;

-- Swap at the limit decision of a pass while the park register is full
-- and no line waits. With a line waiting the next member is retried.
function SwapAllowed(c : ChainId; limit : boolean) : boolean;
begin
  return PARK_REGISTER & PARK_ENDS_PASS & limit & park_valid & !rd_valid
       & chains[c].state = LOADED & ChainHasMembers(c)
       & (WB_RESERVED_AT_HEAD | !l3_written);
end;

-- Park: the write-back line is queued as at the end of a pass, and the
-- chain keeps its members, so requests of the index still join it at I1.
procedure Park(c : ChainId);
var i : WbId;
begin
  cover "chain parked" true;
  undefine park_written;
  undefine park_complete;
  undefine park_batch;
  if ReservedLine(c, i) then
    if !PARK_WRITEBACK then
      park_written := l3_written;
      park_complete := l3_complete;
      park_batch := l3_batch;
    elsif l3_written then
      cover "write-back queued at a park" true;
      QueueChainLine(i);
    else
      RemoveWriteBack(i);
    endif;
  endif;

  park_valid := true;
  park_foreign := false;
  park_chain := c;
  park_line := l3_line;
  park_decisions := 0;
  chains[c].state := PARKED;

  l3 := L3_IDLE;
  undefine l3_chain;
  undefine l3_line;
  undefine l3_written;
  undefine l3_complete;
  undefine l3_pass;
  undefine l3_batch;
end;

-- Resume: both beats back into the register, without a DRAM read. The
-- chain of another index is decided at once, like its other lines.
procedure Resume(swap : boolean);
var c : ChainId;
    i : WbId;
begin
  if !park_foreign then
    cover "parked chain resumed" true;
    cover "parked chain resumed by a swap" swap;
    cover "stale chain resumed by a swap" swap & chains[park_chain].stale;
    c := park_chain;
    chains[c].state := LOADED;
    if swap & !PARK_SWAP_STALE then
      chains[c].stale := false;
    endif;
    l3 := L3_DECIDE;
    l3_chain := c;
    l3_line := park_line;
    l3_written := false;
    EmptySet(l3_complete);
    l3_pass := 0;
    l3_batch := 0;
    if !PARK_WRITEBACK & ReservedLine(c, i) then
      l3_written := park_written;
      l3_complete := park_complete;
      l3_batch := park_batch;
    endif;
  endif;
  park_valid := false;
  undefine park_foreign;
  undefine park_chain;
  undefine park_line;
  undefine park_written;
  undefine park_complete;
  undefine park_batch;
  park_decisions := 0;
end;

-- L3: load a returned line or decide one request of the loaded chain
procedure L3Step(other : OtherChoice);
var c : ChainId;
    limit : boolean;
begin
  if l3 = L3_DECIDE then
    c := l3_chain;
    if chains[c].stale then
      cover "chain made stale while at L3" true;
      EndDecided(c);
      RetryChain(c, NONE);
    elsif ChainHasMembers(c) then
      if PassEnds() then
        cover "pass ended at the limit while a chain is parked" park_valid;
        EndDecided(c);
        RetryChain(c, PASS_ENDED);
      else
        limit := l3_pass = PASS_LIMIT - 1;
        if rd_valid then
          assert rd_decisions < PASS_LIMIT "another line waits past the pass limit";
          rd_decisions := rd_decisions + 1;
        endif;
        if park_valid then
          assert park_decisions < PASS_LIMIT "parked chain waits past the pass limit";
          park_decisions := park_decisions + 1;
        endif;
        DecideOne(c);

        -- The waiting line is loaded in the cycle of the park
        if ParkAllowed(c) then
          Park(c);
          if rd.kind = C_OTHER then
            l3 := L3_OTHER;
          endif;
          LoadReturn(false);

        -- Swap. The chain of another index leaves the park register and
        -- holds the line register for any number of cycles.
        elsif SwapAllowed(c, limit) then
          cover "chain swapped with the parked chain" true;
          Park(c);
          l3 := L3_OTHER;
        endif;
      endif;
    else
      EndDecided(c);
      ClearChain(c);
    endif;

  -- Another index ends its pass, or swaps at its limit decision and
  -- takes the park register back
  elsif l3 = L3_OTHER then
    if other != 0 then
      l3 := L3_IDLE;
      Resume(other = 2);
    endif;
    if other = 2 then
      park_valid := true;
      park_foreign := true;
      park_decisions := 0;
    endif;

  elsif l3 = L3_IDLE & park_valid then
    Resume(false);

  elsif l3 = L3_IDLE & rd_valid then
    LoadReturn(other = 1);
  endif;
end;

-- I1: slot, index match and chaining of an accepted request
procedure Accept(write : boolean; t : Tag; p : Part);
var k : RequestId;
    s : SlotId;
    c : ChainId;
    found : boolean;
begin
  k := next_request;
  next_request := next_request + 1;
  requests[k].state := OUTSTANDING;
  requests[k].write := write;
  requests[k].tag := t;
  if write then
    requests[k].part := p;
    golden[t][p] := WriteValue(k);
  else
    requests[k].expect := golden[t];
  endif;

  found := false;
  if CHAINING then
    for j : ChainId do
      if chains[j].state != IDLE & (PARK_JOINS | chains[j].state != PARKED) then
        if chains[j].visible & ChainHasMembers(j) then
          c := j;
          found := true;
        endif;
      endif;
    endfor;
  endif;
  if !found then
    c := 0;
    while chains[c].state != IDLE do
      c := c + 1;
    endwhile;
    chains[c].state := WAITING;
    chains[c].reason := NONE;
    chains[c].stale := false;
    chains[c].retried := false;
    chains[c].visible := true;
    chains[c].granted := false;
  endif;

  s := 0;
  while slots[s].state != FREE do
    s := s + 1;
  endwhile;
  slots[s].state := MEMBER;
  slots[s].request := k;
  slots[s].chain := c;
  slots[s].line_retried := false;
  slots[s].line_waits := false;
end;

-- ----------------------------------------------------------------------
-- Input choices
-- ----------------------------------------------------------------------

-- A new chain entry is asked for even when the request would join a chain
function HostReady() : boolean;
begin
  return next_request <= REQUESTS
       & (exists s : SlotId do slots[s].state = FREE endexists)
       & (exists c : ChainId do chains[c].state = IDLE endexists);
end;

function DramTakes() : boolean;
begin
  return i2.kind != C_NONE & cmd_count < CMD_DEPTH & !rd_valid;
end;

-- A swap of another index needs a chain of the index in the park
-- register and no line waiting.
function OtherMayAct(other : OtherChoice) : boolean;
begin
  if !PARK_REGISTER then
    return false;
  endif;
  if l3 = L3_OTHER then
    if other = 2 then
      return OTHER_SWAP_BACK & PARK_ENDS_PASS & park_valid & !park_foreign & !rd_valid;
    endif;
    return true;
  endif;
  if other != 1 | l3 != L3_IDLE | !rd_valid | park_valid | rd.kind != C_READ then
    return false;
  endif;
  if OTHER_PARK_APART then
    return other_parks = 0;
  endif;
  return other_commands < OTHER_COMMANDS;
end;

function DramCanExecute() : boolean;
begin
  return cmd_count > 0 & (cmd[0].kind = C_WRITE | !rd_valid);
end;

-- The preference matters only in a cycle in which I2 loads a command
function ArbAllowed(a : ArbChoice; ready : boolean) : boolean;
begin
  if a = 0 then
    return true;
  endif;
  return i2.kind = C_NONE | ready;
end;

function OldestWriteBack(var i : WbId) : boolean;
begin
  for j : WbId do
    if ReadyWriteBack(j) then
      i := j;
      return true;
    endif;
  endfor;
  return false;
end;

function YoungestWriteBack(var i : WbId) : boolean;
var found : boolean;
begin
  found := false;
  for j : WbId do
    if ReadyWriteBack(j) then
      i := j;
      found := true;
    endif;
  endfor;
  return found;
end;

procedure LoadRead(c : ChainId);
begin
  i2.kind := C_READ;
  i2.chain := c;
  chains[c].state := ISSUED;
end;

procedure LoadWriteBack(i : WbId);
begin
  i2.kind := C_WRITE;
  wb[i].sent := true;
end;

procedure HoldRead(c : ChainId; writes : 0..1);
begin
  hold.kind := C_READ;
  hold.chain := c;
  chains[c].state := ISSUED;
  hold_writes := writes;
end;

procedure LoadHeld();
begin
  cover "held lookup read loaded at its read turn" hold_writes > 0;
  i2 := hold;
  undefine hold;
  hold.kind := C_NONE;
  hold_writes := 0;
end;

-- I2 arbitration between lookup reads, write-backs and other indices. A
-- lookup read that meets a write waits in the hold register, and once one
-- write has been loaded ahead of it, it goes before the next write.
procedure Arbitrate(a : ArbChoice);
var c : ChainId;
    i : WbId;
    turn : boolean;
    write : boolean;
begin
  turn := hold.kind != C_NONE & READ_TURN & hold_writes > 0;
  write := false;
  if a = 1 & !turn then
    if !WB_IN_ORDER | !WB_BATCH_IN_ORDER then
      write := YoungestWriteBack(i);
    else
      write := OldestWriteBack(i);
    endif;
  endif;

  if write then
    LoadWriteBack(i);
    if hold.kind != C_NONE then
      cover "read of another index held behind a write" hold.kind = C_OTHER;
      if hold_writes < 2 then
        hold_writes := hold_writes + 1;
      endif;
    elsif ReadyChain(c) then
      cover "lookup read held behind a write" true;
      HoldRead(c, 1);
    endif;
  elsif hold.kind != C_NONE then
    LoadHeld();
  elsif ReadyChain(c) then
    LoadRead(c);
  elsif OldestWriteBack(i) then
    LoadWriteBack(i);
  endif;
end;

-- A lookup read that finds the output register full is taken into the
-- hold register and counts the writes loaded ahead of it from there.
procedure HoldWhileBusy();
var c : ChainId;
begin
  if hold.kind = C_NONE & ReadyChain(c) then
    cover "lookup read held while dram_cmd is busy" true;
    HoldRead(c, 0);
  endif;
end;

-- ----------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------

procedure StartCommon();
begin
  next_request := 1;
  overtaken := false;
  for k : RequestId do
    undefine requests[k];
    requests[k].state := UNSENT;
  endfor;
  for t : Tag do
    for p : Part do
      golden[t][p] := ZERO;
      floor[t][p] := ZERO;
      media[t][p] := ZERO;
    endfor;
  endfor;
  for s : SlotId do
    FreeSlot(s);
  endfor;
  for c : ChainId do
    ClearChain(c);
  endfor;
  undefine wb;
  wb_count := 0;
  undefine mshr;
  mshr.state := M_FREE;
  mshr_others := 0;
  undefine victim;
  victim.state := V_FREE;
  undefine queue;
  queue_count := 0;
  other_grants := 0;
  undefine i2;
  i2.kind := C_NONE;
  undefine hold;
  hold.kind := C_NONE;
  hold_writes := 0;
  other_commands := 0;
  other_parks := 0;
  other_writebacks := 0;
  turn_slot := 0;
  turn_valid := false;
  turn_decided := false;
  turn_decided_retry := false;
  line_overtaken := false;
  l3 := L3_IDLE;
  undefine l3_chain;
  undefine l3_line;
  undefine l3_written;
  undefine l3_complete;
  undefine l3_pass;
  undefine l3_batch;
  undefine cmd;
  cmd_count := 0;
  rd_valid := false;
  undefine rd;
  rd_decisions := 0;
  undefine media_data;
  park_valid := false;
  undefine park_foreign;
  undefine park_chain;
  undefine park_line;
  undefine park_written;
  undefine park_complete;
  undefine park_batch;
  park_decisions := 0;
end;

-- Tag 1 plays the other tag, so the line present at start holds tag 0
startstate "zeroed DRAM"
begin
  StartCommon();
  undefine dram;
  dram.valid := false;
end;

startstate "clean line"
begin
  StartCommon();
  dram.valid := true;
  dram.tag := 0;
  dram.dirty := false;
  for p : Part do
    dram.data[p] := ZERO;
  endfor;
end;

startstate "dirty line"
begin
  StartCommon();
  dram.valid := true;
  dram.tag := 0;
  dram.dirty := true;
  for p : Part do
    dram.data[p] := START_DIRTY;
    golden[0][p] := START_DIRTY;
    floor[0][p] := START_DIRTY;
  endfor;
end;

-- ----------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------

-- Stages are evaluated from the DRAM side back to the host, so a stage
-- sees what the stages after it did in the same cycle.
ruleset host : HostChoice; ready : boolean; arb : ArbChoice; other : OtherChoice do
  rule "cycle"
    (host = 0 | HostReady())
    & (!ready | DramTakes())
    & ArbAllowed(arb, ready)
    & (other = 0 | OtherMayAct(other))
  ==>
  var waiting : boolean;
      owner_waited : boolean;
  begin
    waiting := LineWaiting();
    owner_waited := slots[turn_slot].state = MEMBER & slots[turn_slot].line_waits;

    -- dram_cmd
    if ready then
      CommandAccepted();
    endif;

    -- Fill and install
    if mshr.state = M_RETURNED then
      Serve();
    elsif mshr.state = M_SERVED & wb_count < WB_LINES
          & (!INSTALL_AFTER_VICTIM | !mshr.own_victim) then
      QueueInstall();
    endif;

    -- L3
    L3Step(other);

    -- Write-back turn pointer
    StepTurn(waiting, owner_waited);

    -- I2
    if i2.kind = C_NONE then
      if l3 = L3_WAIT_CMD then
        i2.kind := C_DIRECT;
      else
        Arbitrate(arb);
      endif;
    else
      HoldWhileBusy();
    endif;

    -- Resource queue
    Grant();

    -- I1
    if host != 0 then
      if host <= 2 then
        Accept(false, host - 1, 0);
      else
        Accept(true, (host - 3) / 2, (host - 3) % 2);
      endif;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Neighbours, between two cycles
-- ----------------------------------------------------------------------

rule "DRAM executes command"
  DramCanExecute()
==>
begin
  DramExecutes();
end;

rule "media_req accepted"
  mshr.state = M_READY & !mshr.victim_wait
==>
begin
  mshr.state := M_SENT;
  media_data := media[mshr.tag];
end;

rule "media_rd returns"
  mshr.state = M_SENT
==>
begin
  mshr.state := M_RETURNED;
end;

rule "media_wq accepted"
  victim.state = V_HELD
==>
begin
  VictimAccepted();
end;

-- Rule 4 for other indices. Outside a grant they take an entry only while
-- no chain waits and the free entries outnumber the grants held.
function OtherMayTake(free : 0..MSHRS; dirty : boolean) : boolean;
begin
  if free = 0 then
    return false;
  endif;
  if !MSHR_TO_WAITING then
    return true;
  endif;
  return free > Grants() & (queue_count = 0 | (!dirty & !QUEUE_HOLDS_CLEAN));
end;

procedure CheckOvertaking(free : 0..MSHRS);
begin
  if IndexWaits() & !(queue_count = 0 & free > Grants()) then
    overtaken := true;
  endif;
end;

rule "MSHR taken by another index"
  OtherMayTake(FreeMshrs(), false)
==>
begin
  CheckOvertaking(FreeMshrs());
  mshr_others := mshr_others + 1;
end;

rule "MSHR freed by another index"
  mshr_others > 0
==>
begin
  mshr_others := mshr_others - 1;
end;

rule "victim taken by another index"
  OtherMayTake(FreeVictims(), true)
==>
begin
  CheckOvertaking(FreeVictims());
  victim.state := V_OTHER;
end;

rule "victim freed by another index"
  victim.state = V_OTHER
==>
begin
  victim.state := V_FREE;
end;

rule "chain of another index waits for a resource"
  OtherWaiting() + other_grants < OTHER_WAITS
  & (queue_count > 0 | FreeMshrs() <= Grants() | FreeVictims() <= Grants())
==>
begin
  Enqueue(true, 0);
end;

-- The granted chain of another index takes nothing (a hit or another
-- retry), an MSHR, or an MSHR and the victim entry
ruleset take : 0..2 do
  rule "granted chain of another index decided"
    other_grants > 0 & (take = 0 | FreeMshrs() > 0) & (take < 2 | victim.state = V_FREE)
  ==>
  begin
    other_grants := other_grants - 1;
    if take > 0 then
      mshr_others := mshr_others + 1;
    endif;
    if take = 2 then
      victim.state := V_OTHER;
    endif;
  end;
endruleset;

-- I2 takes a lookup read of another index into the hold register, and
-- loads it in the next cycle in which no write goes first. A read that I2
-- loads at once is taken here between two cycles and loaded in the next,
-- which changes no order on dram_cmd.
rule "lookup read of another index taken"
  hold.kind = C_NONE & other_commands < OTHER_COMMANDS
==>
begin
  hold.kind := C_OTHER;
  other_commands := other_commands + 1;
end;

-- Other indices reserve as write hits that hold no turn, and use their
-- own count of write-backs first
rule "write-back of another index queued"
  wb_count < WB_LINES
  & (other_writebacks < OTHER_WRITEBACKS | other_commands < OTHER_COMMANDS)
  & (!WB_TURNS | !LineWaiting() | wb_count = 0)
==>
begin
  CheckLineTaken(true, 0);
  undefine wb[wb_count];
  wb[wb_count].state := FOREIGN;
  wb[wb_count].sent := false;
  wb_count := wb_count + 1;
  if other_writebacks < OTHER_WRITEBACKS then
    other_writebacks := other_writebacks + 1;
  else
    other_commands := other_commands + 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Coverage helpers
-- ----------------------------------------------------------------------

function PassRestHeld() : boolean;
begin
  return exists c : ChainId do
    chains[c].state = WAITING & chains[c].reason = PASS_ENDED & WriteBackPending()
  endexists;
end;

function ChainWriteBacks() : 0..WB_LINES;
var n : 0..WB_LINES;
begin
  n := 0;
  for j : WbId do
    if j < wb_count then
      if ChainWriteBack(j) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- The victim entry is taken together with an MSHR, as in the design,
-- while another MSHR is free beyond the grants and a chain waits
function VictimBesideFreeMshr() : boolean;
begin
  return ((victim.state = V_HELD & MshrOurs()) | (victim.state = V_OTHER & mshr_others > 0))
       & FreeMshrs() > Grants() & queue_count > 0;
end;

function RetriedHeadHeld() : boolean;
begin
  return exists c : ChainId do
    chains[c].state = WAITING & chains[c].retried
    & ReasonCleared(c) & WriteBackPending()
  endexists;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "completed write survives a core reset"
  forall t : Tag do
    forall p : Part do
      Survivor(t, p) >= floor[t][p]
    endforall
  endforall;

invariant "clean line equals the media"
  CleanMatches();

invariant "quiet state holds every write"
  Quiet() ->
    forall t : Tag do
      forall p : Part do
        Survivor(t, p) = golden[t][p]
      endforall
    endforall;

invariant "freed MSHR or victim goes to the waiting chain"
  !overtaken;

invariant "held lookup read waits for one write at most"
  hold_writes <= 1;

invariant "freed write-back line goes to the waiting request"
  !line_overtaken;

invariant "write-back turn held by a waiting request"
  turn_valid -> (slots[turn_slot].state = MEMBER & slots[turn_slot].line_waits);

invariant "granted MSHR and victim stay free"
  FreeMshrs() >= Grants() & FreeVictims() >= Grants();

-- An MSHR of the index is freed only after its own victim has gone to the
-- media, so a later miss of the index never finds its line there.
invariant "victim match at allocation never needed"
  INSTALL_AFTER_VICTIM -> !(MshrOurs() & mshr.victim_wait);

cover "retried head held by rule 2" RetriedHeadHeld();

cover "rest of a pass held by rule 2" PassRestHeld();

cover "two write-backs of one chain queued" ChainWriteBacks() = WB_LINES;

cover "install waits for its victim" mshr.state = M_SERVED & mshr.own_victim;

cover "host_req_ready low" next_request <= REQUESTS & !HostReady();

cover "every write-back line in use" wb_count = WB_LINES;

cover "full target list" MshrOurs() & mshr.count = TARGETS;

cover "dram_cmd refused while dram_rd waits" i2.kind != C_NONE & rd_valid;

cover "victim held with its MSHR while another MSHR is free and a chain waits" VictimBesideFreeMshr();

cover "two chains in the resource queue" queue_count = 2;

cover "line of another index kept for the turn" LineWaiting() & wb_count = 1 & (other_writebacks < OTHER_WRITEBACKS | other_commands < OTHER_COMMANDS);

liveness "every request is answered"
  forall k : RequestId do requests[k].state != OUTSTANDING endforall;
