-- ============================================================================
-- pipe.m : directory lookup pipeline and fast path, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One line, one set. The memory controller keeps at most two queries
-- unanswered here, so the query FIFO and the reply FIFO have two entries.
const
  QUERIES      : 2;
  MEMORY_QUEUE : 2;
  DECIDE_LIMIT : 7;

type
  DirState   : enum { D_I, D_S, D_M };
  QueryKind  : enum { Q_NONE, Q_READ, Q_WRITE };
  Source     : enum { FROM_QUERY, FROM_ENGINE };
  Age        : 0..15;
  Slot       : enum { READ_SLOT, WRITE_SLOT };
  Copy       : enum { NO_COPY, SHARED, OWNED };
  MemoryKind : enum { MR_READ, MR_WRITE, MR_REPLY };

  Lookup : record
    valid      : boolean;
    source     : Source;
    kind       : QueryKind;
    state      : DirState;
    busy       : boolean;
    age        : Age;
    contended  : boolean;
  end;

  Query : record
    kind      : QueryKind;
    age       : Age;
    contended : boolean;
  end;

  MemoryRequest : record
    kind  : MemoryKind;
  end;

  -- ahead counts the engine commands queued before the decision that have
  -- not yet left, and the reply waits for them
  Reply : record
    kind  : QueryKind;
    ahead : 0..MEMORY_QUEUE;
  end;

  Request : enum { REQ_GETS, REQ_GETM, REQ_RECALL };

  Step : enum {
    E_IDLE,
    E_OPEN,
    E_LOOKUP,
    E_RESULT,
    E_INVALIDATE,
    E_OWNER_DATA,
    E_READ,
    E_DATA,
    E_WRITE,
    E_CLOSE
  };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  slot        : Slot;

  -- directory macro and transaction table
  macro       : DirState;
  open        : boolean;
  writeCmd    : boolean;
  writeState  : DirState;

  -- query path
  fifo        : array [0..QUERIES-1] of Query;
  fifoCount   : 0..QUERIES;
  rd          : Lookup;
  dec         : Lookup;
  writeBack   : boolean;
  replies     : array [0..QUERIES-1] of Reply;
  replyCount  : 0..QUERIES;

  -- engine
  step        : Step;
  request     : Request;
  lookupCmd   : boolean;
  result      : DirState;
  resultValid : boolean;
  readServed  : boolean;
  memoryQueue : array [0..MEMORY_QUEUE-1] of MemoryRequest;
  memoryCount : 0..MEMORY_QUEUE;

  -- memory controller, local socket and the remote copies
  outstanding : 0..QUERIES;
  localCopy   : Copy;
  remoteCopy  : Copy;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure Empty(var l : Lookup);
begin
  l.valid := false;
  undefine l.source;
  undefine l.kind;
  undefine l.state;
  undefine l.busy;
  undefine l.age;
  undefine l.contended;
end;

function Older(a : Age) : Age;
begin
  if a = 15 then return 15; endif;
  return a + 1;
end;

function FastPath(l : Lookup) : boolean;
begin
  return !l.busy & (l.state = D_I | (l.state = D_S & l.kind = Q_READ));
end;

procedure PushMemory(kind : MemoryKind);
begin
  assert memoryCount < MEMORY_QUEUE "memory queue overflow";
  memoryQueue[memoryCount].kind := kind;
  memoryCount := memoryCount + 1;
end;

procedure PopMemory();
begin
  for i : 0..MEMORY_QUEUE-2 do
    memoryQueue[i] := memoryQueue[i+1];
  endfor;
  undefine memoryQueue[MEMORY_QUEUE-1];
  memoryCount := memoryCount - 1;
  for i : 0..QUERIES-1 do
    if i < replyCount then
      replies[i].ahead := replies[i].ahead - 1;
    endif;
  endfor;
end;

procedure PopReply();
begin
  for i : 0..QUERIES-2 do
    replies[i] := replies[i+1];
  endfor;
  replies[QUERIES-1].kind := Q_NONE;
  undefine replies[QUERIES-1].ahead;
  replyCount := replyCount - 1;
end;

procedure PopFifo();
begin
  for i : 0..QUERIES-2 do
    fifo[i] := fifo[i+1];
  endfor;
  fifo[QUERIES-1].kind := Q_NONE;
  undefine fifo[QUERIES-1].age;
  undefine fifo[QUERIES-1].contended;
  fifoCount := fifoCount - 1;
end;

procedure Serve(kind : MemoryKind; write : boolean);
begin
  switch kind
    case MR_REPLY:
      if write then
        localCopy := OWNED;
      else
        localCopy := SHARED;
      endif;
      outstanding := outstanding - 1;
    case MR_READ:
      localCopy := NO_COPY;
      readServed := true;
    case MR_WRITE:
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate
begin
  slot := READ_SLOT;
  macro := D_I;
  open := false;
  writeCmd := false;
  undefine writeState;
  for i : 0..QUERIES-1 do
    fifo[i].kind := Q_NONE;
    undefine fifo[i].age;
    undefine fifo[i].contended;
    replies[i].kind := Q_NONE;
    undefine replies[i].ahead;
  endfor;
  fifoCount := 0;
  replyCount := 0;
  Empty(rd);
  Empty(dec);
  writeBack := false;
  step := E_IDLE;
  undefine request;
  lookupCmd := false;
  undefine result;
  resultValid := false;
  readServed := false;
  undefine memoryQueue;
  memoryCount := 0;
  outstanding := 0;
  localCopy := NO_COPY;
  remoteCopy := NO_COPY;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- Inputs per edge: a new query, mem_req_ready, whether the engine issues its
-- next command, which request it starts, and who wins the read slot. Stages
-- are read (read slot), compare with the transaction match, and decision.
ruleset issue : QueryKind; ready : boolean; go : boolean;
        start : Request; engineFirst : boolean do
rule "clock"
  (issue = Q_NONE |
   (outstanding < QUERIES &
    (issue = Q_READ -> localCopy = NO_COPY) &
    (issue = Q_WRITE -> localCopy != OWNED))) &
  (go | start = REQ_GETS) &
  (step = E_IDLE | start = REQ_GETS) &
  (!engineFirst | (lookupCmd & fifoCount > 0 & slot = READ_SLOT))
==>
var
  nextOpen   : boolean;
  taken      : boolean;
  held       : boolean;
begin
  nextOpen := open;

  -- mem_req, a reply after the engine commands queued before its decision
  if ready then
    if replyCount > 0 & replies[0].ahead = 0 then
      Serve(MR_REPLY, replies[0].kind = Q_WRITE);
      PopReply();
    elsif memoryCount > 0 then
      Serve(memoryQueue[0].kind, false);
      PopMemory();
    endif;
  endif;

  -- write slot
  if slot = WRITE_SLOT then
    if writeCmd then
      macro := writeState;
      writeCmd := false;
      undefine writeState;
    endif;
    writeBack := false;
  endif;

  -- decision into the output register
  if dec.valid then
    if dec.source = FROM_QUERY then
      if FastPath(dec) then
        if !dec.contended then
          assert dec.age + 1 <= DECIDE_LIMIT "fast path later than 7 cycles";
        endif;
        assert replyCount < QUERIES "reply FIFO overflow";
        replies[replyCount].kind := dec.kind;
        replies[replyCount].ahead := memoryCount;
        replyCount := replyCount + 1;
      else
        -- deferred; the engine's answer is left to the message model
        outstanding := outstanding - 1;
      endif;
    else
      result := dec.state;
      resultValid := true;
    endif;
    writeBack := true;
  endif;

  -- correction, tag compare and transaction match
  dec := rd;
  if dec.valid then
    dec.busy := open;
    dec.age := Older(dec.age);
  endif;

  -- macro read in the read slot, held while a lookup of the set is in flight
  held := dec.valid | writeBack;
  taken := false;
  Empty(rd);
  if slot = READ_SLOT & !held then
    if lookupCmd & (engineFirst | fifoCount = 0) then
      rd.valid := true;
      rd.source := FROM_ENGINE;
      rd.state := macro;
      rd.age := 0;
      rd.contended := true;
      lookupCmd := false;
      taken := true;
    elsif fifoCount > 0 then
      rd.valid := true;
      rd.source := FROM_QUERY;
      rd.kind := fifo[0].kind;
      rd.state := macro;
      rd.age := Older(fifo[0].age);
      rd.contended := fifo[0].contended;
      PopFifo();
    endif;
  endif;
  for i : 0..QUERIES-1 do
    if i < fifoCount then
      fifo[i].age := Older(fifo[i].age);
      if held | taken | i > 0 then
        fifo[i].contended := true;
      endif;
    endif;
  endfor;

  -- new query into the port register at the head of the FIFO
  if issue != Q_NONE then
    assert fifoCount < QUERIES "query FIFO overflow";
    fifo[fifoCount].kind := issue;
    fifo[fifoCount].age := 0;
    fifo[fifoCount].contended := fifoCount > 0;
    fifoCount := fifoCount + 1;
    outstanding := outstanding + 1;
  endif;

  -- engine, one register command per edge, held commands retry
  if go then
    switch step
      case E_IDLE:
        if !open then
          request := start;
          step := E_OPEN;
        endif;
      case E_OPEN:
        nextOpen := true;
        step := E_LOOKUP;
      case E_LOOKUP:
        lookupCmd := true;
        resultValid := false;
        undefine result;
        step := E_RESULT;
      case E_RESULT:
        if resultValid & !lookupCmd then
          if result = D_M then
            if request = REQ_GETM then
              step := E_CLOSE;
            else
              step := E_OWNER_DATA;
            endif;
          elsif request = REQ_RECALL then
            step := E_CLOSE;
          elsif result = D_S & request = REQ_GETM then
            step := E_INVALIDATE;
          else
            step := E_READ;
          endif;
        endif;
      case E_INVALIDATE:
        remoteCopy := NO_COPY;
        step := E_READ;
      case E_OWNER_DATA:
        if memoryCount < MEMORY_QUEUE then
          PushMemory(MR_WRITE);
          if request = REQ_GETS then
            remoteCopy := SHARED;
            writeState := D_S;
          else
            remoteCopy := NO_COPY;
            writeState := D_I;
          endif;
          step := E_WRITE;
        endif;
      case E_READ:
        if memoryCount < MEMORY_QUEUE then
          readServed := false;
          PushMemory(MR_READ);
          step := E_DATA;
        endif;
      case E_DATA:
        if readServed then
          readServed := false;
          if request = REQ_GETM then
            remoteCopy := OWNED;
            writeState := D_M;
          else
            remoteCopy := SHARED;
            writeState := D_S;
          endif;
          step := E_WRITE;
        endif;
      case E_WRITE:
        if !writeCmd then
          writeCmd := true;
          step := E_CLOSE;
        endif;
      case E_CLOSE:
        -- held until earlier directory writes have reached the macro
        if !writeCmd then
          nextOpen := false;
          step := E_IDLE;
          undefine request;
          resultValid := false;
          undefine result;
        endif;
    endswitch;
  endif;

  open := nextOpen;
  if slot = READ_SLOT then
    slot := WRITE_SLOT;
  else
    slot := READ_SLOT;
  endif;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single writer across local and remote"
  !(localCopy = OWNED & remoteCopy != NO_COPY) &
  !(remoteCopy = OWNED & localCopy != NO_COPY);

invariant "directory agrees with remote copies when idle"
  (step = E_IDLE & !open & !writeCmd) ->
    ((macro = D_I -> remoteCopy = NO_COPY) &
     (macro = D_S -> remoteCopy != OWNED) &
     (macro = D_M -> remoteCopy = OWNED));

invariant "owner data reaches memory before a local grant"
  localCopy != NO_COPY ->
    forall i : 0..MEMORY_QUEUE-1 do
      i < memoryCount -> memoryQueue[i].kind != MR_WRITE
    endforall;

invariant "reads in read slots only"
  rd.valid -> slot = WRITE_SLOT;

liveness "pipeline drains"
  fifoCount = 0 & !rd.valid &
  !dec.valid & replyCount = 0 & memoryCount = 0 & step = E_IDLE & !open;
