-- ----------------------------------------------------------------------
-- dcc_messages.m
-- Message model of requests to one DRAM index
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  REQUESTS             : 3;
  SLOTS                : 3;
  CHAINS               : 3;
  WB_LINES             : 2;
  TARGETS              : 2;
  CMD_DEPTH            : 2;
  RD_DEPTH             : 2;
  OTHER_WRITES         : 1;

  -- Every switch is true in the design. Setting one false restores the
  -- hazard that the rule removes (see README.rst).
  RULE2_RETRIED        : true;
  CHAINING             : true;
  RETRY_KEEPS_CHAIN    : true;
  INSTALL_AFTER_VICTIM : true;
  COMPLETE_AT_DRAM_WR  : true;
  STALE_ON_INSTALL     : true;
  WB_IN_ORDER          : true;
  NEIGHBOUR_RESET      : true;

  -- Line values: 0 is the zeroed line, 1 the dirty line present at start,
  -- and request k writes value k + 1, so values grow in acceptance order.
  ZERO                 : 0;
  START_DIRTY          : 1;
  VALUES               : REQUESTS + 1;

type
  Tag        : scalarset(2);
  Part       : 0..1;
  Value      : 0..VALUES;
  RequestId  : 1..REQUESTS;
  SlotId     : 0..SLOTS - 1;
  ChainId    : 0..CHAINS - 1;
  TargetId   : 0..TARGETS - 1;
  Data       : array [Part] of Value;
  RequestSet : array [RequestId] of boolean;

  Line : record
    valid : boolean;
    tag   : Tag;
    dirty : boolean;
    data  : Data;
  end;

  Request : record
    state  : enum { UNSENT, OUTSTANDING, ANSWERED, DROPPED };
    write  : boolean;
    tag    : Tag;
    part   : Part;
    expect : Data;
    lowest : Data;
    exact  : boolean;
  end;

  Response : record
    valid : boolean;
    data  : Data;
  end;

  Slot : record
    state   : enum { FREE, MEMBER, TARGET };
    request : RequestId;
    chain   : ChainId;
  end;

  Reason : enum { NONE, WB_FULL, MSHR_FULL, VICTIM_FULL, INDEX_MSHR };

  Chain : record
    state   : enum { IDLE, WAITING, ISSUED };
    reason  : Reason;
    stale   : boolean;
    retried : boolean;
    visible : boolean;
  end;

  WriteBack : record
    foreign  : boolean;
    install  : boolean;
    line     : Line;
    complete : RequestSet;
  end;

  Mshr : record
    state       : enum { M_FREE, M_OTHER, M_READY, M_SENT, M_SERVED, M_QUEUED };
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

  Command : record
    kind  : enum { C_READ, C_WRITE, C_FOREIGN };
    chain : ChainId;
    line  : Line;
  end;

  LookupReturn : record
    chain : ChainId;
    line  : Line;
  end;

  MediaReturn : record
    valid : boolean;
    tag   : Tag;
    data  : Data;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  next_request : 1..REQUESTS + 1;
  requests     : array [RequestId] of Request;
  responses    : array [RequestId] of Response;
  golden       : array [Tag] of Data;
  floor        : array [Tag] of Data;
  after_reset  : array [Tag] of Data;
  reset_done   : boolean;

  slots        : array [SlotId] of Slot;
  chains       : array [ChainId] of Chain;
  wb_count     : 0..WB_LINES;
  other_writes : 0..OTHER_WRITES;
  wb           : array [0..WB_LINES - 1] of WriteBack;
  mshr         : Mshr;
  victim       : Victim;

  dram         : Line;
  cmd_count    : 0..CMD_DEPTH;
  cmd          : array [0..CMD_DEPTH - 1] of Command;
  rd_count     : 0..RD_DEPTH;
  rd           : array [0..RD_DEPTH - 1] of LookupReturn;

  media        : array [Tag] of Data;
  media_rd     : MediaReturn;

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

-- Values that a read of (t, p) may return: a start value or a write to it
function Legal(t : Tag; p : Part; v : Value) : boolean;
begin
  if v = ZERO | v = START_DIRTY then
    return true;
  endif;
  for k : RequestId do
    if WriteValue(k) = v & requests[k].state != UNSENT & requests[k].write
       & requests[k].tag = t & requests[k].part = p then
      return true;
    endif;
  endfor;
  return false;
end;

procedure Respond(k : RequestId; d : Data);
begin
  assert requests[k].state = OUTSTANDING "response for a request that is not outstanding";
  assert !responses[k].valid "second response for one request";
  responses[k].valid := true;
  if requests[k].write then
    for p : Part do
      if p = requests[k].part then
        floor[requests[k].tag][p] := Max(floor[requests[k].tag][p], WriteValue(k));
      endif;
    endfor;
    undefine responses[k].data;
  else
    responses[k].data := d;
  endif;
end;

procedure CompleteSet(s : RequestSet);
var d : Data;
begin
  undefine d;
  for k : RequestId do
    if s[k] then
      Respond(k, d);
    endif;
  endfor;
end;

function SlotOf(k : RequestId) : SlotId;
begin
  for s : SlotId do
    if slots[s].state != FREE & slots[s].request = k then
      return s;
    endif;
  endfor;
  error "request without a slot";
end;

function FreeSlotExists() : boolean;
begin
  return exists s : SlotId do slots[s].state = FREE endexists;
end;

function MshrOurs() : boolean;
begin
  return mshr.state != M_FREE & mshr.state != M_OTHER;
end;

function ChainHasMembers(c : ChainId) : boolean;
begin
  return exists s : SlotId do slots[s].state = MEMBER & slots[s].chain = c endexists;
end;

-- Oldest undecided member of a chain, in acceptance order
function OldestMember(c : ChainId) : SlotId;
var best : SlotId;
    found : boolean;
begin
  found := false;
  best := 0;
  for s : SlotId do
    if slots[s].state = MEMBER & slots[s].chain = c then
      if !found | slots[s].request < slots[best].request then
        best := s;
        found := true;
      endif;
    endif;
  endfor;
  assert found "chain without a member";
  return best;
end;

function ChainHasWrite(c : ChainId) : boolean;
begin
  return exists s : SlotId do
    slots[s].state = MEMBER & slots[s].chain = c & requests[slots[s].request].write
  endexists;
end;

procedure ClearChain(c : ChainId);
begin
  undefine chains[c];
  chains[c].state := IDLE;
end;

procedure RetryChain(c : ChainId; why : Reason);
begin
  cover "chain retried as stale" why = NONE;
  cover "chain retried for a write-back line" why = WB_FULL;
  cover "chain retried for the MSHR" why = MSHR_FULL;
  cover "chain retried for the victim entry" why = VICTIM_FULL;
  cover "chain retried on the index's MSHR" why = INDEX_MSHR;
  chains[c].state := WAITING;
  chains[c].reason := why;
  chains[c].stale := false;
  chains[c].retried := true;
  chains[c].visible := RETRY_KEEPS_CHAIN;
end;

-- A retried chain is issued again once the resource that it lacked is free
function ReasonCleared(why : Reason) : boolean;
begin
  switch why
  case NONE:        return true;
  case WB_FULL:     return wb_count < WB_LINES;
  case MSHR_FULL:   return mshr.state = M_FREE;
  case VICTIM_FULL: return victim.state = V_FREE;
  case INDEX_MSHR:  return !MshrOurs();
  endswitch;
  return false;
end;

-- A chain that lacked a resource keeps its reason until its line returns,
-- so that rule 4 holds the freed resource for it meanwhile.
function ChainWaitsFor(why : Reason) : boolean;
begin
  return exists c : ChainId do
    (chains[c].state = WAITING | chains[c].state = ISSUED) & chains[c].reason = why
  endexists;
end;

-- Rule 2: a write-back or install of the index that dram_cmd has not taken
function WriteBackPending() : boolean;
begin
  return exists j : 0..WB_LINES - 1 do j < wb_count & !wb[j].foreign endexists;
end;

procedure PushWriteBack(install : boolean; l : Line; s : RequestSet);
begin
  assert wb_count < WB_LINES "write-back buffer overflow";
  wb[wb_count].foreign := false;
  wb[wb_count].install := install;
  wb[wb_count].line := l;
  wb[wb_count].complete := s;
  wb_count := wb_count + 1;
end;

procedure PopWriteBack(i : 0..WB_LINES - 1);
begin
  for j : 0..WB_LINES - 2 do
    if j >= i & j + 1 < wb_count then
      wb[j] := wb[j + 1];
    endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

procedure PushCommand(entry : Command);
begin
  assert cmd_count < CMD_DEPTH "dram_cmd overflow";
  cmd[cmd_count] := entry;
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

procedure PopReturn();
begin
  for j : 0..RD_DEPTH - 2 do
    if j + 1 < rd_count then
      rd[j] := rd[j + 1];
    endif;
  endfor;
  rd_count := rd_count - 1;
  undefine rd[rd_count];
end;

-- Line of tag t that survives a reset of clk_core: DRAM after its accepted
-- commands, else the media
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

-- DRAM line once every accepted and queued write has been executed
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
  for j : 0..WB_LINES - 1 do
    if j < wb_count then
      if !wb[j].foreign then
        l := wb[j].line;
      endif;
    endif;
  endfor;
  return l;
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
       & wb_count = 0 & cmd_count = 0 & rd_count = 0
       & !MshrOurs() & victim.state != V_HELD & !media_rd.valid;
end;

-- ----------------------------------------------------------------------
-- Lookup decision of one chain on its returned line
-- ----------------------------------------------------------------------

procedure Decide(c : ChainId; line : Line);
var lr : Line;
    written : boolean;
    complete : RequestSet;
    s : SlotId;
    k : RequestId;
    t : Tag;
    done : boolean;
    why : Reason;
    nothing : Data;
begin
  lr := line;
  written := false;
  done := false;
  why := NONE;
  undefine nothing;
  for j : RequestId do
    complete[j] := false;
  endfor;

  -- Rule 1: a chain with a write needs a write-back line
  if ChainHasWrite(c) & wb_count = WB_LINES then
    RetryChain(c, WB_FULL);
    return;
  endif;

  while !done & ChainHasMembers(c) do
    s := OldestMember(c);
    k := slots[s].request;
    t := requests[k].tag;

    if MshrOurs() then
      -- Rule 3: an active MSHR of the index overrides the tag compare
      if mshr.tag = t & mshr.count < TARGETS
         & (mshr.state = M_READY | mshr.state = M_SENT) then
        cover "request merged into the MSHR" true;
        mshr.targets[mshr.count] := k;
        mshr.count := mshr.count + 1;
        if requests[k].write then
          slots[s].state := TARGET;
          undefine slots[s].chain;
        else
          undefine slots[s];
          slots[s].state := FREE;
        endif;
      else
        why := INDEX_MSHR;
        done := true;
      endif;

    elsif lr.valid & lr.tag = t then
      if requests[k].write then
        lr.data[requests[k].part] := WriteValue(k);
        lr.dirty := true;
        written := true;
        if COMPLETE_AT_DRAM_WR then
          complete[k] := true;
        else
          Respond(k, nothing);
        endif;
      else
        Respond(k, lr.data);
      endif;
      undefine slots[s];
      slots[s].state := FREE;

    else
      -- Rule 4: miss allocates the MSHR and, for a dirty line, the victim
      if mshr.state != M_FREE then
        why := MSHR_FULL;
        done := true;
      elsif lr.valid & lr.dirty & victim.state != V_FREE then
        why := VICTIM_FULL;
        done := true;
      else
        undefine mshr;
        mshr.state := M_READY;
        mshr.tag := t;
        mshr.count := 1;
        mshr.targets[0] := k;
        mshr.victim_wait := victim.state = V_HELD & victim.tag = t;
        mshr.own_victim := false;
        if lr.valid & lr.dirty then
          cover "dirty line sent to the victim buffer" true;
          victim.state := V_HELD;
          victim.tag := lr.tag;
          victim.data := lr.data;
          mshr.own_victim := true;
        endif;
        if requests[k].write then
          slots[s].state := TARGET;
          undefine slots[s].chain;
        else
          undefine slots[s];
          slots[s].state := FREE;
        endif;
      endif;
    endif;
  endwhile;

  if written then
    PushWriteBack(false, lr, complete);
  endif;

  if ChainHasMembers(c) then
    RetryChain(c, why);
  else
    ClearChain(c);
  endif;
end;

-- ----------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------

procedure ClearCore();
begin
  for s : SlotId do
    undefine slots[s];
    slots[s].state := FREE;
  endfor;
  for c : ChainId do
    ClearChain(c);
  endfor;
  undefine wb;
  wb_count := 0;
  undefine mshr;
  mshr.state := M_FREE;
  undefine victim;
  victim.state := V_FREE;
  undefine media_rd;
  media_rd.valid := false;
end;

procedure StartCommon();
begin
  next_request := 1;
  reset_done := false;
  other_writes := 0;
  for k : RequestId do
    undefine requests[k];
    requests[k].state := UNSENT;
    undefine responses[k];
    responses[k].valid := false;
  endfor;
  for t : Tag do
    for p : Part do
      golden[t][p] := ZERO;
      floor[t][p] := ZERO;
      after_reset[t][p] := ZERO;
      media[t][p] := ZERO;
    endfor;
  endfor;
  ClearCore();
  undefine cmd;
  cmd_count := 0;
  undefine rd;
  rd_count := 0;
end;

startstate "zeroed DRAM"
begin
  StartCommon();
  undefine dram;
  dram.valid := false;
end;

ruleset t : Tag do
  startstate "clean line"
  begin
    StartCommon();
    dram.valid := true;
    dram.tag := t;
    dram.dirty := false;
    for p : Part do
      dram.data[p] := ZERO;
    endfor;
  end;

  startstate "dirty line"
  begin
    StartCommon();
    dram.valid := true;
    dram.tag := t;
    dram.dirty := true;
    for p : Part do
      dram.data[p] := START_DIRTY;
      golden[t][p] := START_DIRTY;
      floor[t][p] := START_DIRTY;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------

ruleset write : boolean; t : Tag; p : Part do
  rule "host_req accepted"
    next_request <= REQUESTS & FreeSlotExists() & (write | p = 0)
  ==>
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
      if reset_done then
        after_reset[t][p] := WriteValue(k);
      endif;
    else
      requests[k].expect := golden[t];
      requests[k].exact := !reset_done;
      for q : Part do
        requests[k].lowest[q] := Max(floor[t][q], after_reset[t][q]);
      endfor;
    endif;

    -- Chain behind the youngest undecided entry of the index
    found := false;
    if CHAINING then
      for j : ChainId do
        if chains[j].state != IDLE & chains[j].visible & ChainHasMembers(j) then
          c := j;
          found := true;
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
    endif;

    s := 0;
    while slots[s].state != FREE do
      s := s + 1;
    endwhile;
    slots[s].state := MEMBER;
    slots[s].request := k;
    slots[s].chain := c;
  end;
endruleset;

ruleset k : RequestId do
  rule "host_rsp taken"
    responses[k].valid
  ==>
  begin
    if requests[k].state != OUTSTANDING then
      error "host_rsp for a request that is not outstanding";
    endif;
    if !requests[k].write then
      if requests[k].exact then
        assert responses[k].data = requests[k].expect "read returned a stale or future value";
      else
        for p : Part do
          assert responses[k].data[p] >= requests[k].lowest[p]
            "read after reset lost a completed write";
          assert responses[k].data[p] <= requests[k].expect[p]
            "read after reset returned a later write";
          assert Legal(requests[k].tag, p, responses[k].data[p])
            "read returned data of another line";
        endfor;
      endif;
    endif;
    requests[k].state := ANSWERED;
    undefine responses[k];
    responses[k].valid := false;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Lookup reads, write-backs and installs onto dram_cmd
-- ----------------------------------------------------------------------

ruleset c : ChainId do
  rule "lookup read accepted"
    chains[c].state = WAITING & cmd_count < CMD_DEPTH
    & ReasonCleared(chains[c].reason)
    & (!WriteBackPending() | (!RULE2_RETRIED & chains[c].retried))
  ==>
  var entry : Command;
  begin
    undefine entry;
    entry.kind := C_READ;
    entry.chain := c;
    PushCommand(entry);
    chains[c].state := ISSUED;
    chains[c].stale := false;
  end;
endruleset;

ruleset i : 0..WB_LINES - 1 do
  rule "write-back accepted"
    i < wb_count & cmd_count < CMD_DEPTH & (i = 0 | !WB_IN_ORDER)
  ==>
  var entry : WriteBack;
      command : Command;
  begin
    entry := wb[i];
    PopWriteBack(i);
    undefine command;
    if entry.foreign then
      command.kind := C_FOREIGN;
    else
      command.kind := C_WRITE;
      command.line := entry.line;
      CompleteSet(entry.complete);
    endif;
    PushCommand(command);

    if !entry.foreign & entry.install then
      assert mshr.state = M_QUEUED "install accepted without its MSHR";
      undefine mshr;
      mshr.state := M_FREE;

      -- Rule 2: a head issued before the install read the old line
      if STALE_ON_INSTALL then
        for j : ChainId do
          if chains[j].state = ISSUED then
            chains[j].stale := true;
          endif;
        endfor;
      endif;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- DRAM controller
-- ----------------------------------------------------------------------

rule "DRAM executes command"
  cmd_count > 0 & (cmd[0].kind != C_READ | rd_count < RD_DEPTH)
==>
var old : Line;
begin
  if cmd[0].kind = C_WRITE then
    old := dram;

    -- Replacing a dirty line of another tag needs its copy in the media
    -- or the victim buffer
    if old.valid & old.dirty then
      if !cmd[0].line.valid | cmd[0].line.tag != old.tag then
        assert media[old.tag] = old.data
             | (victim.state = V_HELD & victim.tag = old.tag & victim.data = old.data)
          "dirty line replaced without a copy";
      endif;
    endif;

    dram := cmd[0].line;
  elsif cmd[0].kind = C_READ then
    rd[rd_count].chain := cmd[0].chain;
    rd[rd_count].line := dram;
    rd_count := rd_count + 1;
  endif;
  PopCommand();
end;

-- ----------------------------------------------------------------------
-- Lookup returns on dram_rd
-- ----------------------------------------------------------------------

rule "dram_rd taken"
  rd_count > 0
==>
var c : ChainId;
    line : Line;
begin
  c := rd[0].chain;
  line := rd[0].line;
  PopReturn();
  if chains[c].state != ISSUED then
    error "dram_rd for a chain without a read in flight";
  endif;
  chains[c].reason := NONE;
  if chains[c].stale then
    RetryChain(c, NONE);
  else
    Decide(c, line);
  endif;
end;

-- ----------------------------------------------------------------------
-- MSHR, media and victim
-- ----------------------------------------------------------------------

rule "media_req accepted"
  mshr.state = M_READY & !mshr.victim_wait & !media_rd.valid
==>
begin
  mshr.state := M_SENT;
  media_rd.valid := true;
  media_rd.tag := mshr.tag;
  media_rd.data := media[mshr.tag];
end;

rule "media_rd taken"
  media_rd.valid
==>
var fill : Line;
    written : boolean;
    k : RequestId;
    s : SlotId;
    nothing : Data;
begin
  if mshr.state != M_SENT | mshr.tag != media_rd.tag then
    error "media_rd without a waiting MSHR";
  endif;
  undefine nothing;

  -- Rule 6: targets served in arrival order on the fill line
  fill.valid := true;
  fill.tag := mshr.tag;
  fill.data := media_rd.data;
  written := false;
  for j : RequestId do
    mshr.complete[j] := false;
  endfor;
  for i : TargetId do
    if i < mshr.count then
      k := mshr.targets[i];
      if requests[k].write then
        cover "write target served" true;
        fill.data[requests[k].part] := WriteValue(k);
        written := true;
        s := SlotOf(k);
        undefine slots[s];
        slots[s].state := FREE;
        if COMPLETE_AT_DRAM_WR then
          mshr.complete[k] := true;
        else
          Respond(k, nothing);
        endif;
      else
        Respond(k, fill.data);
      endif;
    endif;
  endfor;
  fill.dirty := written;
  mshr.fill := fill;
  mshr.state := M_SERVED;
  undefine media_rd;
  media_rd.valid := false;
end;

rule "install queued"
  mshr.state = M_SERVED & wb_count < WB_LINES
  & (!INSTALL_AFTER_VICTIM | !mshr.own_victim)
==>
begin
  PushWriteBack(true, mshr.fill, mshr.complete);
  mshr.state := M_QUEUED;
end;

rule "media_wq accepted"
  victim.state = V_HELD
==>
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

-- ----------------------------------------------------------------------
-- Other indices
-- ----------------------------------------------------------------------

-- Rule 4: a freed MSHR or victim entry goes to a waiting chain first
rule "MSHR taken by another index"
  mshr.state = M_FREE & !ChainWaitsFor(MSHR_FULL)
==>
begin
  mshr.state := M_OTHER;
end;

rule "MSHR freed by another index"
  mshr.state = M_OTHER
==>
begin
  mshr.state := M_FREE;
end;

rule "victim taken by another index"
  victim.state = V_FREE & !ChainWaitsFor(VICTIM_FULL)
==>
begin
  victim.state := V_OTHER;
end;

rule "victim freed by another index"
  victim.state = V_OTHER
==>
begin
  victim.state := V_FREE;
end;

rule "write-back of another index queued"
  wb_count < WB_LINES & other_writes < OTHER_WRITES
==>
begin
  undefine wb[wb_count];
  wb[wb_count].foreign := true;
  wb_count := wb_count + 1;
  other_writes := other_writes + 1;
end;

-- ----------------------------------------------------------------------
-- Reset of clk_core alone
-- ----------------------------------------------------------------------

-- The DRAM and media controllers drop returns for earlier commands and keep
-- accepted writes. The host drops every outstanding request.
rule "rst_core_n pulse"
  !reset_done
==>
var j : 0..CMD_DEPTH;
begin
  reset_done := true;
  for k : RequestId do
    if requests[k].state = OUTSTANDING then
      requests[k].state := DROPPED;
    endif;
    undefine responses[k];
    responses[k].valid := false;
  endfor;
  ClearCore();

  if NEIGHBOUR_RESET then
    j := 0;
    while j < cmd_count do
      if cmd[j].kind != C_READ then
        j := j + 1;
      else
        for i : 0..CMD_DEPTH - 2 do
          if i >= j & i + 1 < cmd_count then
            cmd[i] := cmd[i + 1];
          endif;
        endfor;
        cmd_count := cmd_count - 1;
        undefine cmd[cmd_count];
      endif;
    endwhile;
    undefine rd;
    rd_count := 0;
  endif;
end;

-- ----------------------------------------------------------------------
-- Coverage helpers
-- ----------------------------------------------------------------------

function RetriedHeadHeld() : boolean;
begin
  return exists c : ChainId do
    chains[c].state = WAITING & chains[c].retried
    & ReasonCleared(chains[c].reason) & WriteBackPending()
  endexists;
end;

function ReadAfterResetAnswered() : boolean;
begin
  return exists k : RequestId do
    requests[k].state = ANSWERED & !requests[k].write & !requests[k].exact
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

-- After a reset the media can hold a write that was never completed, which
-- a clean DRAM line lacks until the host sends it again.
invariant "clean line equals the media"
  !reset_done -> CleanMatches();

invariant "quiet state holds every write"
  Quiet() ->
    forall t : Tag do
      forall p : Part do
        Survivor(t, p) >= floor[t][p]
        & Survivor(t, p) <= golden[t][p]
        & (reset_done | Survivor(t, p) = golden[t][p])
      endforall
    endforall;

-- An MSHR of the index is freed only after its own victim has gone to the
-- media, so a later miss of the index never finds its line there.
invariant "victim match at allocation never needed"
  INSTALL_AFTER_VICTIM -> !(MshrOurs() & mshr.victim_wait);

cover "retried head held by rule 2" RetriedHeadHeld();

cover "install waits for its victim" mshr.state = M_SERVED & mshr.own_victim;

cover "every write-back line in use" wb_count = WB_LINES;

cover "full target list" MshrOurs() & mshr.count = TARGETS;

cover "reset with a write-back in DRAM's queue" reset_done & cmd_count > 0;

cover "read after a reset answered" ReadAfterResetAnswered();

liveness "every request is answered"
  forall k : RequestId do requests[k].state != OUTSTANDING endforall;
