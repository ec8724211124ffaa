-- ============================================================================
-- msg.m : coherence messages between home, requester and sharers
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Node 0 is the home of the line and nodes 1 to 3 cache it. On the 2 x 2 grid
-- of groups and members, sharers 1 and 2 span a product that holds all four
-- nodes, so the home and requester 3 both fall in it. To stay under five
-- minutes, the requester sends no UPGRADE or PUTM and only it drops a shared
-- copy silently.
const
  NODES         : 4;
  HOME          : 0;
  REQUESTER     : 3;
  REQUEST_ROWS  : 2;
  MEMORY_QUEUE  : 2;

type
  Node     : 0..NODES-1;
  Cache    : 1..NODES-1;
  Value    : 0..1;
  Bit      : 0..1;
  AckCount : 0..NODES;

  MessageType : enum {
    NONE,
    GETS, GETM, UPGRADE, PUTM,
    INV, FWD_GETS, FWD_GETM, RECALL,
    DATA_S, DATA_E, ACK, WB_ACK, OWNER_DATA
  };

  Message : record
    kind      : MessageType;
    requester : Node;
    data      : Value;
  end;

  CacheState : enum {
    C_I, C_S, C_M,
    C_IS_D,
    C_IS_D_I,
    C_IM_D,
    C_SM_D,
    C_MI_A,
    C_II_A
  };

  DirState : enum { D_I, D_S, D_M };

  Directory : record
    state   : DirState;
    owner   : Node;
    groups  : array [Bit] of boolean;
    members : array [Bit] of boolean;
  end;

  TxnKind : enum {
    T_NONE, T_GETS, T_GETM, T_LOCAL_READ, T_LOCAL_WRITE, T_VICTIM
  };

  Transaction : record
    kind      : TxnKind;
    requester : Node;
    owner     : Node;
    forwarded : boolean;
    armed     : boolean;
    count     : AckCount;
    ackDone   : boolean;
    waitData  : boolean;
    data      : Value;
  end;

  QueryKind : enum { Q_NONE, Q_READ, Q_WRITE };

  MemoryKind : enum { MR_READ, MR_WRITE, MR_REPLY };

  MemoryRequest : record
    kind  : MemoryKind;
    data  : Value;
    write : boolean;
  end;

  LocalState : enum { L_I, L_S, L_M };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- caching nodes
  cacheState : array [Cache] of CacheState;
  cacheData  : array [Cache] of Value;
  transmit   : array [Cache] of Message;

  -- network, one slot per source or destination and class
  request    : array [Cache] of Message;
  forward    : array [Cache] of Message;
  response   : array [Cache] of Message;
  ownerData  : array [Cache] of Message;
  ack        : array [Cache] of boolean;

  -- home engine
  dir        : Directory;
  txn        : Transaction;
  queryFifo  : QueryKind;
  deferred   : QueryKind;
  memoryData : boolean;
  memoryRead : Value;

  -- memory controller and local socket
  memoryQueue : array [0..MEMORY_QUEUE-1] of MemoryRequest;
  memoryCount : 0..MEMORY_QUEUE;
  memory      : Value;
  localState  : LocalState;
  localData   : Value;
  localWait   : QueryKind;

  lastWrite  : Value;

-- ----------------------------------------------------------------------------
-- Grid and bitmap
-- ----------------------------------------------------------------------------

function GroupOf(n : Node) : Bit;
begin
  if n = 0 | n = 1 then return 0; endif;
  return 1;
end;

function MemberOf(n : Node) : Bit;
begin
  if n = 0 | n = 2 then return 1; endif;
  return 0;
end;

function InProduct(n : Node) : boolean;
begin
  return dir.groups[GroupOf(n)] & dir.members[MemberOf(n)];
end;

function ExpectedAcks() : AckCount;
var groups : 0..2;
    members : 0..2;
begin
  groups := 0;
  members := 0;
  for b : Bit do
    if dir.groups[b] then groups := groups + 1; endif;
    if dir.members[b] then members := members + 1; endif;
  endfor;
  if InProduct(HOME) then
    return groups * members - 1;
  endif;
  return groups * members;
end;

procedure ClearBitmap();
begin
  for b : Bit do
    dir.groups[b] := false;
    dir.members[b] := false;
  endfor;
end;

procedure AddSharer(n : Node);
begin
  dir.groups[GroupOf(n)] := true;
  dir.members[MemberOf(n)] := true;
end;

procedure SetInvalid();
begin
  dir.state := D_I;
  undefine dir.owner;
  undefine dir.groups;
  undefine dir.members;
end;

procedure SetOwner(n : Node);
begin
  dir.state := D_M;
  dir.owner := n;
  undefine dir.groups;
  undefine dir.members;
end;

-- ----------------------------------------------------------------------------
-- Sending
-- ----------------------------------------------------------------------------

function Make(kind : MessageType; requester : Node) : Message;
var m : Message;
begin
  m.kind := kind;
  m.requester := requester;
  undefine m.data;
  return m;
end;

function MakeData(kind : MessageType; requester : Node; v : Value) : Message;
var m : Message;
begin
  m.kind := kind;
  m.requester := requester;
  m.data := v;
  return m;
end;

procedure Vacate(var m : Message);
begin
  m.kind := NONE;
  undefine m.requester;
  undefine m.data;
end;

function RequestRows() : 0..2*NODES;
var rows : 0..2*NODES;
begin
  rows := 0;
  for c : Cache do
    if request[c].kind = PUTM then
      rows := rows + 2;
    elsif request[c].kind != NONE then
      rows := rows + 1;
    endif;
  endfor;
  return rows;
end;

function MemoryRoom(n : 0..MEMORY_QUEUE) : boolean;
begin
  return memoryCount + n <= MEMORY_QUEUE;
end;

procedure MemoryPush(kind : MemoryKind; v : Value; write : boolean);
begin
  assert memoryCount < MEMORY_QUEUE "memory queue overflow";
  memoryQueue[memoryCount].kind := kind;
  if kind = MR_WRITE then
    memoryQueue[memoryCount].data := v;
  else
    undefine memoryQueue[memoryCount].data;
  endif;
  if kind = MR_REPLY then
    memoryQueue[memoryCount].write := write;
  else
    undefine memoryQueue[memoryCount].write;
  endif;
  memoryCount := memoryCount + 1;
end;

procedure MemoryPop();
begin
  for i : 0..MEMORY_QUEUE-2 do
    memoryQueue[i] := memoryQueue[i+1];
  endfor;
  undefine memoryQueue[MEMORY_QUEUE-1];
  memoryCount := memoryCount - 1;
end;

-- An invalidation is one packet. The router holds it until every node of the
-- product except the sender has room on channel 1.
function MulticastRoom() : boolean;
begin
  for c : Cache do
    if InProduct(c) & forward[c].kind != NONE then return false; endif;
  endfor;
  return true;
end;

procedure Multicast(requester : Node);
begin
  for c : Cache do
    if InProduct(c) then
      forward[c] := Make(INV, requester);
    endif;
  endfor;
  txn.armed := true;
  txn.count := ExpectedAcks();
  if txn.count = 0 then
    txn.armed := false;
    txn.ackDone := true;
  endif;
end;

procedure Open(kind : TxnKind; requester : Node);
begin
  txn.kind := kind;
  txn.requester := requester;
  undefine txn.owner;
  txn.forwarded := false;
  txn.armed := false;
  undefine txn.count;
  txn.ackDone := false;
  txn.waitData := false;
  undefine txn.data;
end;

procedure Close();
begin
  txn.kind := T_NONE;
  undefine txn.requester;
  undefine txn.owner;
  undefine txn.forwarded;
  undefine txn.armed;
  undefine txn.count;
  undefine txn.ackDone;
  undefine txn.waitData;
  undefine txn.data;
end;

procedure Forward(kind : MessageType; requester : Node);
begin
  forward[dir.owner] := Make(kind, requester);
  txn.owner := dir.owner;
  txn.forwarded := true;
  txn.waitData := true;
end;

procedure ReadMemory();
begin
  MemoryPush(MR_READ, 0, false);
  txn.waitData := true;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate
begin
  for c : Cache do
    cacheState[c] := C_I;
    undefine cacheData[c];
    Vacate(transmit[c]);
    Vacate(request[c]);
    Vacate(forward[c]);
    Vacate(response[c]);
    Vacate(ownerData[c]);
    ack[c] := false;
  endfor;
  SetInvalid();
  Close();
  queryFifo := Q_NONE;
  deferred := Q_NONE;
  memoryData := false;
  undefine memoryRead;
  undefine memoryQueue;
  memoryCount := 0;
  memory := 0;
  localState := L_I;
  undefine localData;
  localWait := Q_NONE;
  lastWrite := 0;
end;

-- ----------------------------------------------------------------------------
-- Caching nodes
-- ----------------------------------------------------------------------------

ruleset c : Cache do

  -- local requests, a channel-0 event that needs transmit room
  rule "cache issues GETS"
    cacheState[c] = C_I & transmit[c].kind = NONE
  ==>
  begin
    transmit[c] := Make(GETS, c);
    cacheState[c] := C_IS_D;
  end;

  rule "cache issues GETM"
    cacheState[c] = C_I & transmit[c].kind = NONE
  ==>
  begin
    transmit[c] := Make(GETM, c);
    cacheState[c] := C_IM_D;
  end;

  rule "cache issues UPGRADE"
    c != REQUESTER & cacheState[c] = C_S & transmit[c].kind = NONE
  ==>
  begin
    transmit[c] := Make(UPGRADE, c);
    cacheState[c] := C_SM_D;
  end;

  rule "cache drops shared copy"
    c = REQUESTER & cacheState[c] = C_S
  ==>
  begin
    cacheState[c] := C_I;
    undefine cacheData[c];
  end;

  rule "cache writes"
    cacheState[c] = C_M
  ==>
  begin
    cacheData[c] := 1 - cacheData[c];
    lastWrite := cacheData[c];
  end;

  rule "cache issues PUTM"
    c != REQUESTER & cacheState[c] = C_M & transmit[c].kind = NONE
  ==>
  begin
    transmit[c] := MakeData(PUTM, c, cacheData[c]);
    cacheState[c] := C_MI_A;
  end;

  -- transmit queue to the home, on channel-0 credits
  rule "request enters home"
    transmit[c].kind != NONE &
    RequestRows() + (transmit[c].kind = PUTM ? 2 : 1) <= REQUEST_ROWS
  ==>
  begin
    assert request[c].kind = NONE "second request from one node";
    request[c] := transmit[c];
    Vacate(transmit[c]);
  end;

  -- channel 1, acked at once in every state
  rule "cache takes INV"
    forward[c].kind = INV & !ack[c]
  ==>
  begin
    switch cacheState[c]
      case C_S:
        cacheState[c] := C_I;
        undefine cacheData[c];
      case C_IS_D:
        cacheState[c] := C_IS_D_I;
      case C_SM_D:
        cacheState[c] := C_IM_D;
        undefine cacheData[c];
      case C_I, C_IS_D_I, C_IM_D, C_MI_A, C_II_A:
      else
        error "INV in unexpected state";
    endswitch;
    ack[c] := true;
    Vacate(forward[c]);
  end;

  -- forwards wait while this node's own write is outstanding
  rule "cache takes forward"
    (forward[c].kind = FWD_GETS | forward[c].kind = FWD_GETM |
     forward[c].kind = RECALL) &
    cacheState[c] != C_IM_D & cacheState[c] != C_SM_D
  ==>
  begin
    assert ownerData[c].kind = NONE "owner data slot taken";
    switch cacheState[c]
      case C_M:
        ownerData[c] := MakeData(OWNER_DATA, forward[c].requester, cacheData[c]);
        if forward[c].kind = FWD_GETS then
          cacheState[c] := C_S;
        else
          cacheState[c] := C_I;
          undefine cacheData[c];
        endif;
      case C_MI_A:
        ownerData[c] := MakeData(OWNER_DATA, forward[c].requester, cacheData[c]);
        cacheState[c] := C_II_A;
        undefine cacheData[c];
      else
        error "forward in unexpected state";
    endswitch;
    Vacate(forward[c]);
  end;

  -- channel 2
  rule "cache takes response"
    response[c].kind != NONE
  ==>
  begin
    switch response[c].kind
      case DATA_S:
        if cacheState[c] = C_IS_D then
          cacheState[c] := C_S;
          cacheData[c] := response[c].data;
        elsif cacheState[c] = C_IS_D_I then
          -- fill serves the waiting load once and is not kept
          cacheState[c] := C_I;
        else
          error "DATA_S in unexpected state";
        endif;
      case DATA_E:
        if cacheState[c] = C_IM_D | cacheState[c] = C_SM_D then
          cacheState[c] := C_M;
          cacheData[c] := response[c].data;
        else
          error "DATA_E in unexpected state";
        endif;
      case WB_ACK:
        if cacheState[c] = C_MI_A | cacheState[c] = C_II_A then
          cacheState[c] := C_I;
          undefine cacheData[c];
        else
          error "WB_ACK in unexpected state";
        endif;
      else
        error "unexpected response";
    endswitch;
    Vacate(response[c]);
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Home engine
-- ----------------------------------------------------------------------------

ruleset c : Cache do

  -- requests for a busy line stay in their rows until the line closes
  rule "home takes request"
    request[c].kind != NONE & txn.kind = T_NONE &
    MemoryRoom(1) & response[c].kind = NONE &
    (dir.state != D_M | forward[dir.owner].kind = NONE) &
    (dir.state != D_S | MulticastRoom())
  ==>
  begin
    switch request[c].kind
      case GETS:
        Open(T_GETS, c);
        if dir.state = D_M then
          Forward(FWD_GETS, c);
        else
          ReadMemory();
        endif;

      -- the bitmap cannot show that the requester still holds its copy, so an
      -- upgrade is answered with data like a read exclusive
      case GETM, UPGRADE:
        Open(T_GETM, c);
        if dir.state = D_M then
          Forward(FWD_GETM, c);
        else
          if dir.state = D_S then
            Multicast(c);
          endif;
          ReadMemory();
        endif;

      case PUTM:
        if dir.state = D_M & dir.owner = c then
          MemoryPush(MR_WRITE, request[c].data, false);
          SetInvalid();
        endif;
        response[c] := Make(WB_ACK, c);

      else
        error "unexpected request";
    endswitch;
    Vacate(request[c]);
  end;

  -- acks are counted by the collector and use no row
  rule "collector takes ACK"
    ack[c]
  ==>
  begin
    if txn.kind = T_NONE then
      error "ACK with no open transaction";
    endif;
    if !txn.armed then
      error "ACK for an entry not armed";
    endif;
    txn.count := txn.count - 1;
    if txn.count = 0 then
      txn.armed := false;
      txn.ackDone := true;
    endif;
    ack[c] := false;
  end;

  rule "home takes OWNER_DATA"
    ownerData[c].kind != NONE
  ==>
  begin
    if txn.kind = T_NONE then
      error "OWNER_DATA with no open transaction";
    endif;
    if !(txn.forwarded & txn.owner = c & txn.waitData) then
      error "OWNER_DATA from a node not forwarded to";
    endif;
    txn.data := ownerData[c].data;
    txn.waitData := false;
    Vacate(ownerData[c]);
  end;

endruleset;

rule "home takes MEM_DATA"
  memoryData
==>
begin
  if txn.kind = T_NONE | txn.forwarded | !txn.waitData then
    error "MEM_DATA not expected";
  endif;
  txn.data := memoryRead;
  txn.waitData := false;
  memoryData := false;
  undefine memoryRead;
end;

-- directory fast path, decided against the open transaction
rule "fast path decides query"
  queryFifo != Q_NONE & MemoryRoom(1)
==>
begin
  if txn.kind = T_NONE &
     (dir.state = D_I | (dir.state = D_S & queryFifo = Q_READ)) then
    MemoryPush(MR_REPLY, 0, queryFifo = Q_WRITE);
  else
    assert deferred = Q_NONE "second deferred query";
    deferred := queryFifo;
  endif;
  queryFifo := Q_NONE;
end;

rule "home takes deferred query"
  deferred != Q_NONE & txn.kind = T_NONE & MemoryRoom(1) &
  (dir.state != D_M | forward[dir.owner].kind = NONE) &
  (dir.state != D_S | MulticastRoom())
==>
begin
  if dir.state = D_I | (dir.state = D_S & deferred = Q_READ) then
    MemoryPush(MR_REPLY, 0, deferred = Q_WRITE);
  elsif deferred = Q_READ then
    Open(T_LOCAL_READ, HOME);
    Forward(FWD_GETS, HOME);
  elsif dir.state = D_M then
    Open(T_LOCAL_WRITE, HOME);
    Forward(RECALL, HOME);
  else
    Open(T_LOCAL_WRITE, HOME);
    Multicast(HOME);
  endif;
  deferred := Q_NONE;
end;

-- stands for a lookup of another line that needs this way
rule "home recalls victim"
  txn.kind = T_NONE & dir.state != D_I &
  (dir.state != D_M | forward[dir.owner].kind = NONE) &
  (dir.state != D_S | MulticastRoom())
==>
begin
  Open(T_VICTIM, HOME);
  if dir.state = D_M then
    Forward(RECALL, HOME);
  else
    Multicast(HOME);
  endif;
end;

rule "home completes transaction"
  txn.kind != T_NONE & !txn.waitData & !txn.armed &
  (txn.kind = T_GETS | txn.kind = T_GETM | txn.ackDone | txn.forwarded) &
  MemoryRoom(2)
==>
begin
  switch txn.kind
    case T_GETS:
      if txn.forwarded then
        MemoryPush(MR_WRITE, txn.data, false);
        ClearBitmap();
        AddSharer(txn.owner);
      elsif dir.state = D_I then
        ClearBitmap();
      endif;
      dir.state := D_S;
      undefine dir.owner;
      AddSharer(txn.requester);
      response[txn.requester] := MakeData(DATA_S, txn.requester, txn.data);

    case T_GETM:
      SetOwner(txn.requester);
      response[txn.requester] := MakeData(DATA_E, txn.requester, txn.data);

    case T_LOCAL_READ:
      MemoryPush(MR_WRITE, txn.data, false);
      MemoryPush(MR_REPLY, 0, false);
      dir.state := D_S;
      undefine dir.owner;
      ClearBitmap();
      AddSharer(txn.owner);

    case T_LOCAL_WRITE:
      if txn.forwarded then
        MemoryPush(MR_WRITE, txn.data, false);
      endif;
      MemoryPush(MR_REPLY, 0, true);
      SetInvalid();

    case T_VICTIM:
      if txn.forwarded then
        MemoryPush(MR_WRITE, txn.data, false);
      endif;
      SetInvalid();
  endswitch;
  Close();
end;

-- ----------------------------------------------------------------------------
-- Memory controller and local socket
-- ----------------------------------------------------------------------------

-- An engine read takes the line from the local caches first.
rule "memory serves request"
  memoryCount > 0 & !memoryData
==>
begin
  switch memoryQueue[0].kind
    case MR_READ:
      if localState = L_M then
        memory := localData;
      endif;
      localState := L_I;
      undefine localData;
      memoryRead := memory;
      memoryData := true;
    case MR_WRITE:
      memory := memoryQueue[0].data;
    case MR_REPLY:
      if memoryQueue[0].write then
        assert localWait = Q_WRITE "write grant without a write query";
        localState := L_M;
      else
        assert localWait = Q_READ "read grant without a read query";
        localState := L_S;
      endif;
      localData := memory;
      localWait := Q_NONE;
  endswitch;
  MemoryPop();
end;

rule "local read query"
  localState = L_I & localWait = Q_NONE
==>
begin
  localWait := Q_READ;
  queryFifo := Q_READ;
end;

rule "local write query"
  localState != L_M & localWait = Q_NONE
==>
begin
  localState := L_I;
  undefine localData;
  localWait := Q_WRITE;
  queryFifo := Q_WRITE;
end;

rule "local write"
  localState = L_M
==>
begin
  localData := 1 - localData;
  lastWrite := localData;
end;

rule "local eviction"
  localState != L_I & localWait = Q_NONE
==>
begin
  if localState = L_M then
    memory := localData;
  endif;
  localState := L_I;
  undefine localData;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single writer"
  forall c : Cache do
    cacheState[c] = C_M ->
      localState = L_I &
      forall d : Cache do
        d != c -> (cacheState[d] != C_M & cacheState[d] != C_S)
      endforall
  endforall &
  (localState = L_M ->
    forall c : Cache do
      cacheState[c] != C_M & cacheState[c] != C_S
    endforall);

invariant "copies hold the last write"
  (forall c : Cache do
    (cacheState[c] = C_S | cacheState[c] = C_M) -> cacheData[c] = lastWrite
  endforall) &
  (localState != L_I -> localData = lastWrite);

invariant "memory current when no node owns the line"
  (forall c : Cache do
    cacheState[c] != C_M & cacheState[c] != C_MI_A & transmit[c].kind != PUTM &
    request[c].kind != PUTM & ownerData[c].kind = NONE
  endforall &
  localState != L_M & txn.kind = T_NONE & memoryCount = 0 & dir.state != D_M)
  -> memory = lastWrite;

invariant "directory covers every copy"
  forall c : Cache do
    (cacheState[c] = C_M -> dir.state = D_M & dir.owner = c) &
    (cacheState[c] = C_S ->
      txn.kind != T_NONE | (dir.state = D_S & InProduct(c)))
  endforall;

liveness "every request completes"
  memoryCount = 0 & txn.kind = T_NONE & deferred = Q_NONE &
  queryFifo = Q_NONE & localWait = Q_NONE & !memoryData &
  forall c : Cache do
    (cacheState[c] = C_I | cacheState[c] = C_S | cacheState[c] = C_M) &
    transmit[c].kind = NONE & request[c].kind = NONE &
    forward[c].kind = NONE & response[c].kind = NONE &
    ownerData[c].kind = NONE & !ack[c]
  endforall;
