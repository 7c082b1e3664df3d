-- Fornax-WCT message model
--
-- One DIMM with two write IDs, a queue of two entries, credit limits up to
-- 2, two lines, two groups, two lookup tags and two flush requests. Every
-- transfer, grant and response field is one atomic step, so the same-edge
-- ordering rules of the specification appear only as the order of two
-- steps. The model leaves out a second DIMM (the arbiter and the
-- independence of the DIMM queues), because two DIMMs run past five
-- minutes even with one ID each. It also leaves out the grant and done
-- queues (both readies are held high), the response FIFOs and the dfi
-- reset, the bank pipeline and overflow CAM, the ring transport and fields
-- on the wrong channel.

const
  DIMM_COUNT: 1;
  ID_COUNT: 2;
  QUEUE_DEPTH: 2;
  LIMIT_MAX: 2;
  LINE_COUNT: 2;
  GROUP_COUNT: 2;
  TAG_COUNT: 2;
  REQUEST_COUNT: 2;

  -- The scheduler sends the persist command of a PERSIST only while its DIMM
  -- is online, and only once no earlier PERSIST of its DIMM and group is
  -- waiting. Clearing either constant shows the acknowledgment being lost.
  PERSIST_ONLINE: true;
  PERSIST_IN_TURN: true;

  -- An acknowledgment counts for one PERSIST, the oldest of its DIMM and
  -- group. Clearing it lets one acknowledgment mark every PERSIST of the
  -- group that waits or is queued.
  ACK_FOR_ONE: true;

type
  Dimm: 0 .. DIMM_COUNT - 1;
  Index: 0 .. ID_COUNT - 1;
  Line: scalarset(LINE_COUNT);
  Group: scalarset(GROUP_COUNT);
  Tag: scalarset(TAG_COUNT);
  Request: scalarset(REQUEST_COUNT);
  Credit: 0 .. LIMIT_MAX;
  Fill: 0 .. QUEUE_DEPTH;
  Position: 0 .. QUEUE_DEPTH - 1;
  Copies: 0 .. DIMM_COUNT * (QUEUE_DEPTH + ID_COUNT);
  Outstanding: 0 .. ID_COUNT;
  Stale: 0 .. ID_COUNT + 1 + REQUEST_COUNT;
  Kind: enum { WRITE, FLUSH, PERSIST };
  Waiting: enum { IDLE, FLUSHING, PERSISTING };
  Command: enum { UNSENT, SENT, ACKNOWLEDGED };
  Mask: array [Request] of boolean;

  QueueEntry: record
    kind: Kind;
    line: Line;
    group: Group;
    request: Request;
    covered: Mask;
    marked: boolean;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    group: Group;
    covered: Mask;
  end;

  GroupRow: record
    waiting: Waiting;
    request: Request;
    acknowledged: boolean;
    outstanding: Outstanding;
  end;

  ReplayEntry: record
    blocked: boolean;
    line: Line;
  end;

  HeldRead: record
    held: boolean;
    line: Line;
  end;

  FlushRequest: record
    valid: boolean;
    dimm: Dimm;
    group: Group;
    persist: boolean;
    earlier: Mask;
    command: Command;
    granted_since: boolean;
    covers: Mask;
    durable: boolean;
  end;

var
  -- tracker
  queue: array [Dimm] of array [Position] of QueueEntry;
  fill: array [Dimm] of Fill;
  enabled: array [Dimm] of boolean;
  online: array [Dimm] of boolean;
  limit: array [Dimm] of Credit;
  credit: array [Dimm] of Credit;
  id_table: array [Dimm] of array [Index] of TableEntry;
  rows: array [Dimm] of array [Group] of GroupRow;
  copies: array [Line] of Copies;
  replay: array [Tag] of ReplayEntry;

  -- scheduler
  reads: array [Tag] of HeldRead;
  requests: array [Request] of FlushRequest;

  -- DIMMs
  holding: array [Dimm] of array [Index] of boolean;
  owed: array [Dimm] of Credit;
  stale: array [Dimm] of Stale;

  -- once set, no more core resets, so that liveness means progress
  resets_over: boolean;


-- Ghost queries

function WriteInFlight(x: Line): boolean;
begin
  for d: Dimm do
    for p: Position do
      if p < fill[d] then
        if queue[d][p].kind = WRITE & queue[d][p].line = x then
          return true;
        end;
      end;
    end;
    for i: Index do
      if id_table[d][i].valid & id_table[d][i].line = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function CoveredQueued(r: Request): boolean;
begin
  for d: Dimm do
    for p: Position do
      if p < fill[d] then
        if queue[d][p].kind = WRITE & queue[d][p].covered[r] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function CoveredInFlight(r: Request): boolean;
begin
  for d: Dimm do
    for i: Index do
      if id_table[d][i].valid & id_table[d][i].covered[r] then
        return true;
      end;
    end;
  end;
  return false;
end;

function LineHeld(x: Line): boolean;
begin
  return exists t: Tag do reads[t].held & reads[t].line = x end;
end;

function EarlierPersistWaiting(r: Request): boolean;
begin
  return exists s: Request do
    s != r & requests[s].valid & requests[s].persist & requests[r].earlier[s]
    & requests[s].dimm = requests[r].dimm & requests[s].group = requests[r].group
  end;
end;


-- Tracker queries

function PersistPending(d: Dimm; g: Group): boolean;
begin
  if rows[d][g].waiting = PERSISTING then
    return true;
  end;
  for p: Position do
    if p < fill[d] then
      if queue[d][p].kind = PERSIST & queue[d][p].group = g then
        return true;
      end;
    end;
  end;
  return false;
end;

function AcknowledgmentHeld(r: Request): boolean;
begin
  alias d: requests[r].dimm do
    if rows[d][requests[r].group].acknowledged then
      return true;
    end;
    if !ACK_FOR_ONE then
      for p: Position do
        if p < fill[d] then
          if queue[d][p].kind = PERSIST & queue[d][p].request = r then
            return queue[d][p].marked;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function FreeIndex(d: Dimm): boolean;
begin
  return exists i: Index do !id_table[d][i].valid end;
end;


-- Tracker actions

procedure ClearEntry(d: Dimm; p: Position);
begin
  undefine queue[d][p];
end;

procedure PopQueue(d: Dimm);
begin
  for p: Position do
    if p + 1 < fill[d] then
      queue[d][p] := queue[d][p + 1];
    end;
  end;
  fill[d] := fill[d] - 1;
  ClearEntry(d, fill[d]);
end;

procedure FreeTableEntry(d: Dimm; i: Index);
begin
  undefine id_table[d][i];
  id_table[d][i].valid := false;
end;

procedure FreeRequest(r: Request);
begin
  undefine requests[r];
  requests[r].valid := false;
  for s: Request do
    if requests[s].valid then
      requests[s].earlier[r] := false;
      requests[s].covers[r] := false;
    end;
  end;
end;

procedure TakeCompletion(d: Dimm; i: Index);
var
  x: Line;
  g: Group;
begin
  if !online[d] then
    cover "completion dropped, DIMM offline" true;
    return;
  end;
  if !id_table[d][i].valid then
    cover "completion dropped, ID not in flight" true;
    return;
  end;
  x := id_table[d][i].line;
  g := id_table[d][i].group;
  assert "hazard copy missing at completion" copies[x] > 0;
  copies[x] := copies[x] - 1;
  assert "group count missing at completion" rows[d][g].outstanding > 0;
  rows[d][g].outstanding := rows[d][g].outstanding - 1;
  FreeTableEntry(d, i);
end;

procedure TakeCredit(d: Dimm; count: Credit);
begin
  if !online[d] then
    cover "credit return dropped, DIMM offline" true;
    return;
  end;
  if credit[d] + count > limit[d] then
    cover "credit return saturates at the limit" true;
    credit[d] := limit[d];
  else
    credit[d] := credit[d] + count;
  end;
end;

procedure TakeAcknowledgment(d: Dimm; g: Group);
begin
  if !online[d] then
    cover "acknowledgment dropped, DIMM offline" true;
    return;
  end;
  if !PersistPending(d, g) then
    cover "acknowledgment dropped, no PERSIST waiting" true;
    return;
  end;
  if ACK_FOR_ONE then
    rows[d][g].acknowledged := true;
    return;
  end;
  if rows[d][g].waiting = PERSISTING then
    rows[d][g].acknowledged := true;
  end;
  for p: Position do
    if p < fill[d] then
      if queue[d][p].kind = PERSIST & queue[d][p].group = g then
        queue[d][p].marked := true;
      end;
    end;
  end;
end;

procedure CoreReset();
begin
  for d: Dimm do
    for i: Index do
      if holding[d][i] then
        stale[d] := stale[d] + 1;
        holding[d][i] := false;
      end;
      FreeTableEntry(d, i);
    end;
    if owed[d] > 0 then
      stale[d] := stale[d] + 1;
      owed[d] := 0;
    end;
    for p: Position do
      ClearEntry(d, p);
    end;
    fill[d] := 0;
    enabled[d] := false;
    online[d] := false;
    limit[d] := 0;
    credit[d] := 0;
    for g: Group do
      undefine rows[d][g];
      rows[d][g].waiting := IDLE;
      rows[d][g].acknowledged := false;
      rows[d][g].outstanding := 0;
    end;
  end;
  for x: Line do
    copies[x] := 0;
  end;
  for t: Tag do
    undefine replay[t];
    replay[t].blocked := false;
    undefine reads[t];
    reads[t].held := false;
  end;
  for r: Request do
    if requests[r].valid then
      if requests[r].command = SENT then
        stale[requests[r].dimm] := stale[requests[r].dimm] + 1;
      end;
      undefine requests[r];
      requests[r].valid := false;
    end;
  end;
end;


startstate "after the reset sweep"
begin
  resets_over := false;
  for d: Dimm do
    for i: Index do
      holding[d][i] := false;
    end;
    owed[d] := 0;
    stale[d] := 0;
  end;
  for r: Request do
    undefine requests[r];
    requests[r].valid := false;
  end;
  CoreReset();
end;


-- Scheduler

ruleset d: Dimm; x: Line; g: Group do
  rule "write request"
    fill[d] < QUEUE_DEPTH & !LineHeld(x)
  ==>
  begin
    alias entry: queue[d][fill[d]] do
      entry.kind := WRITE;
      entry.line := x;
      entry.group := g;
      for r: Request do
        entry.covered[r] := false;
      end;
    end;
    fill[d] := fill[d] + 1;
    copies[x] := copies[x] + 1;
  end;
end;

ruleset t: Tag; x: Line do
  rule "lookup"
    !reads[t].held
  ==>
  begin
    if copies[x] > 0 then
      assert "block without an earlier write in flight" WriteInFlight(x);
      replay[t].blocked := true;
      replay[t].line := x;
      reads[t].held := true;
      reads[t].line := x;
    else
      assert "clear while an earlier write is in flight" !WriteInFlight(x);
    end;
  end;
end;

ruleset d: Dimm; g: Group; persist: boolean; r: Request do
  rule "flush or persist request"
    fill[d] < QUEUE_DEPTH & !requests[r].valid
  ==>
  begin
    alias entry: queue[d][fill[d]] do
      entry.kind := persist ? PERSIST : FLUSH;
      entry.group := g;
      entry.request := r;
      if persist & !ACK_FOR_ONE then
        entry.marked := false;
      end;
    end;
    fill[d] := fill[d] + 1;

    -- covered writes
    for p: Position do
      if p + 1 < fill[d] then
        if queue[d][p].kind = WRITE & queue[d][p].group = g then
          queue[d][p].covered[r] := true;
        end;
      end;
    end;
    for i: Index do
      if id_table[d][i].valid & id_table[d][i].group = g then
        id_table[d][i].covered[r] := true;
      end;
    end;

    alias request: requests[r] do
      request.valid := true;
      request.dimm := d;
      request.group := g;
      request.persist := persist;
      request.command := UNSENT;
      request.durable := false;
      for s: Request do
        request.earlier[s] := requests[s].valid & s != r;
        request.covers[s] := false;
      end;
    end;
    for s: Request do
      if requests[s].valid & s != r then
        requests[s].earlier[r] := false;
      end;
    end;

    -- an earlier persist command with no write of the group granted since
    -- covers this request too, unless writes of the group are queued
    if persist & !CoveredQueued(r) then
      for s: Request do
        if requests[s].valid & s != r then
          if requests[s].persist & requests[s].command != UNSENT
             & requests[s].dimm = d & requests[s].group = g
             & !requests[s].granted_since then
            requests[s].covers[r] := true;
            if requests[s].command = ACKNOWLEDGED then
              requests[r].durable := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

ruleset r: Request do
  rule "persist command"
    requests[r].valid & requests[r].persist & requests[r].command = UNSENT
    & !CoveredQueued(r)
    & (!PERSIST_ONLINE | online[requests[r].dimm])
    & (!PERSIST_IN_TURN | !EarlierPersistWaiting(r))
  ==>
  begin
    requests[r].command := SENT;
    requests[r].granted_since := false;
    for s: Request do
      if requests[s].valid then
        if requests[s].persist & requests[s].dimm = requests[r].dimm
           & requests[s].group = requests[r].group & !CoveredQueued(s) then
          requests[r].covers[s] := true;
        end;
      end;
    end;
  end;
end;


-- DIMMs

ruleset d: Dimm; i: Index do
  rule "write completion"
    holding[d][i]
  ==>
  begin
    holding[d][i] := false;
    TakeCompletion(d, i);
  end;

  rule "completion for an ID not in flight"
    online[d] & !holding[d][i]
  ==>
  begin
    TakeCompletion(d, i);
  end;
end;

ruleset d: Dimm; count: 1 .. LIMIT_MAX do
  rule "credit return"
    owed[d] >= count
  ==>
  begin
    owed[d] := owed[d] - count;
    TakeCredit(d, count);
  end;
end;

ruleset d: Dimm do
  rule "credit return with every credit home"
    online[d] & owed[d] = 0
  ==>
  begin
    TakeCredit(d, 1);
  end;
end;

ruleset r: Request do
  rule "persist acknowledgment"
    requests[r].valid & requests[r].command = SENT
  ==>
  begin
    requests[r].command := ACKNOWLEDGED;
    for s: Request do
      if requests[r].covers[s] then
        requests[s].durable := true;
      end;
    end;
    TakeAcknowledgment(requests[r].dimm, requests[r].group);
  end;
end;

ruleset d: Dimm; g: Group do
  rule "acknowledgment with no PERSIST waiting"
    online[d]
    & !exists r: Request do
      requests[r].valid & requests[r].persist
      & requests[r].dimm = d & requests[r].group = g
    end
  ==>
  begin
    assert "tracker holds a PERSIST that the scheduler does not" !PersistPending(d, g);
    TakeAcknowledgment(d, g);
  end;
end;

-- A stale field goes through the ordinary checks. Its ID or group is any
-- value, because only the offline drop may stop it.
ruleset d: Dimm; i: Index; g: Group do
  rule "stale completion"
    stale[d] > 0
  ==>
  begin
    stale[d] := stale[d] - 1;
    TakeCompletion(d, i);
  end;

  rule "stale persist acknowledgment"
    stale[d] > 0
  ==>
  begin
    stale[d] := stale[d] - 1;
    TakeAcknowledgment(d, g);
  end;
end;

ruleset d: Dimm do
  rule "stale credit return"
    stale[d] > 0
  ==>
  begin
    stale[d] := stale[d] - 1;
    TakeCredit(d, 1);
  end;

  rule "DIMM reset while offline"
    !online[d] & stale[d] > 0
  ==>
  begin
    stale[d] := 0;
  end;
end;


-- Ring

ruleset d: Dimm do
  rule "enable"
    !enabled[d] & stale[d] = 0
  ==>
  begin
    enabled[d] := true;
    online[d] := true;
  end;

  rule "disable"
    enabled[d]
  ==>
  begin
    enabled[d] := false;
  end;
end;

ruleset d: Dimm; value: Credit do
  rule "limit write"
    value != limit[d]
  ==>
  begin
    if !enabled[d] & credit[d] = limit[d] then
      limit[d] := value;
      credit[d] := value;
    else
      cover "limit write ignored" true;
    end;
  end;
end;

rule "core reset"
  !resets_over
==>
begin
  CoreReset();
end;

rule "no more core resets"
  !resets_over
==>
begin
  resets_over := true;
end;


-- Tracker

ruleset d: Dimm do
  rule "grant"
    fill[d] > 0 & enabled[d] & credit[d] > 0 & FreeIndex(d)
    & queue[d][0].kind = WRITE
    & rows[d][queue[d][0].group].waiting = IDLE
  ==>
  var i: Index;
  begin
    i := 0;
    while id_table[d][i].valid do
      i := i + 1;
    end;
    assert "write ID granted while the DIMM still holds it" !holding[d][i];
    assert "write ID granted while pre-reset responses remain" stale[d] = 0;
    assert "DIMM overrun" owed[d] < limit[d];

    alias head: queue[d][0] do
      for s: Request do
        if requests[s].valid then
          if requests[s].persist & requests[s].command != UNSENT
             & requests[s].dimm = d & requests[s].group = head.group then
            requests[s].granted_since := true;
          end;
        end;
      end;
      id_table[d][i].valid := true;
      id_table[d][i].line := head.line;
      id_table[d][i].group := head.group;
      id_table[d][i].covered := head.covered;
      rows[d][head.group].outstanding := rows[d][head.group].outstanding + 1;
    end;
    credit[d] := credit[d] - 1;
    PopQueue(d);

    holding[d][i] := true;
    owed[d] := owed[d] + 1;
  end;

  rule "marker leaves the queue head"
    fill[d] > 0 & queue[d][0].kind != WRITE
    & rows[d][queue[d][0].group].waiting = IDLE
  ==>
  begin
    alias head: queue[d][0] do
      rows[d][head.group].waiting := head.kind = PERSIST ? PERSISTING : FLUSHING;
      rows[d][head.group].request := head.request;
      if head.kind = PERSIST & !ACK_FOR_ONE then
        rows[d][head.group].acknowledged := head.marked;
      end;
    end;
    PopQueue(d);
  end;
end;

ruleset d: Dimm; g: Group do
  rule "flush or persist done"
    rows[d][g].waiting != IDLE & rows[d][g].outstanding = 0
    & (rows[d][g].waiting = FLUSHING | rows[d][g].acknowledged)
  ==>
  var r: Request;
  begin
    r := rows[d][g].request;
    assert "done for a request that is not waiting"
      requests[r].valid & requests[r].dimm = d & requests[r].group = g
      & requests[r].persist = (rows[d][g].waiting = PERSISTING);
    assert "done before a covered write completed"
      !CoveredQueued(r) & !CoveredInFlight(r);
    assert "PERSIST done without a covering acknowledgment"
      !requests[r].persist | requests[r].durable;

    if rows[d][g].waiting = PERSISTING then
      rows[d][g].acknowledged := false;
    end;
    rows[d][g].waiting := IDLE;
    undefine rows[d][g].request;
    FreeRequest(r);
  end;
end;

ruleset t: Tag do
  rule "release"
    replay[t].blocked & copies[replay[t].line] = 0
  ==>
  begin
    assert "release of a read that is not held"
      reads[t].held & reads[t].line = replay[t].line;
    assert "release while a blocking write is in flight"
      !WriteInFlight(replay[t].line);
    undefine replay[t];
    replay[t].blocked := false;
    undefine reads[t];
    reads[t].held := false;
  end;
end;


-- Ownership

invariant "credits conserved"
  forall d: Dimm do credit[d] + owed[d] = limit[d] end;

invariant "ID table matches the DIMM"
  forall d: Dimm do forall i: Index do
    id_table[d][i].valid = holding[d][i]
  end end;

invariant "stale responses only while offline"
  forall d: Dimm do stale[d] = 0 | !online[d] end;

-- The scheduler sends one persist command a PERSIST, so an acknowledgment
-- that leaves no trace in the group row can never be made up.
invariant "acknowledgment kept for its PERSIST"
  forall r: Request do
    !(requests[r].valid & requests[r].persist)
    | requests[r].command != ACKNOWLEDGED
    | AcknowledgmentHeld(r)
    | exists s: Request do
        s != r & requests[s].valid & requests[s].command = SENT
        & requests[s].dimm = requests[r].dimm & requests[s].group = requests[r].group
      end
  end;

invariant "replay queue matches the held reads"
  forall t: Tag do replay[t].blocked = reads[t].held end;


-- Progress

liveness "blocked reads are released"
  !resets_over | forall t: Tag do !reads[t].held end;

liveness "flush and persist requests complete"
  !resets_over | forall r: Request do !requests[r].valid end;

liveness "writes complete"
  !resets_over | forall d: Dimm do
    fill[d] = 0 & forall i: Index do !holding[d][i] end
  end;
