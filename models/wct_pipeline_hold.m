-- Fornax-WCT hazard pipeline with the hold store, one rule firing a core_clk edge
--
-- Banks, request FIFO, stages and removals are as in wct_pipeline.m: two
-- banks of two sets with two ways, three lines, two writes in flight and the
-- two lookup ports with one tag each. The lookup queue has two entries, just
-- enough for two reads, and the hold store has one, so a second blocked
-- lookup finds it full and is looked up again in place.
--
-- With one tag a port, the port of a blocked read never offers, so a staged
-- re-lookup always goes out in the next cycle. The ready rule of the lookup
-- ports and the eight-cycle drop of port 1 are therefore left out, and the
-- free-count rule for re-lookups out of the store is kept but never holds
-- one back. At most one blocked entry waits to move at a time, so the move
-- takes the lowest one instead of going round robin. Bank conflicts and the
-- spare read paths, the drain order of the removal map, the overflow CAM,
-- tag aliasing at 6 or 7 banks, the ID table and the group-table fold are
-- left out as in wct_pipeline.m.
--
-- A lookup takes its queue entry at its bank read (edge n) and registers its
-- answer at n + 2. A removal written at an edge wakes every entry that is
-- live at that edge, one allocated there included. The move, the stage
-- register and the slots work on the state before the edge, so a blocked
-- lookup moves at n + 3 at the earliest. The woken bit of a blocked entry,
-- in the store or in place, is cleared when the stage register takes it,
-- and a removal written on the same edge sets it again. A new lookup's
-- queue entry starts with the bit clear at its bank read.

const
  -- true: the move writes the hold entry with the woken bit as updated by
  -- the removals of the same edge. false: it copies the bit from before
  -- the edge.
  MOVE_CARRIES_WAKE: true;

  -- true: a hold entry compares removals while its re-lookup runs. false:
  -- only while it waits.
  HOLD_WAKES_IN_RELOOKUP: true;

  LINE_COUNT: 3;
  WRITE_COUNT: 2;
  PORT_COUNT: 2;
  BANK_COUNT: 2;
  SET_COUNT: 2;
  WAY_COUNT: 2;
  QUEUE_COUNT: 2;
  HOLD_COUNT: 1;
  FIFO_DEPTH: WRITE_COUNT + PORT_COUNT;

type
  Line: 0 .. LINE_COUNT - 1;
  LineInput: 0 .. LINE_COUNT;
  Write: 0 .. WRITE_COUNT - 1;
  Port: 0 .. PORT_COUNT - 1;
  Bank: 0 .. BANK_COUNT - 1;
  Set: 0 .. SET_COUNT - 1;
  Way: 0 .. WAY_COUNT - 1;
  QueueIndex: 0 .. QUEUE_COUNT - 1;
  QueueFill: 0 .. QUEUE_COUNT;
  HoldIndex: 0 .. HOLD_COUNT - 1;
  FifoFill: 0 .. FIFO_DEPTH;
  FifoPosition: 0 .. FIFO_DEPTH - 1;
  RemovalFill: 0 .. WRITE_COUNT;
  RemovalPosition: 0 .. WRITE_COUNT - 1;
  CompletionSet: 0 .. (1 << WRITE_COUNT) - 1;
  OperationCount: 0 .. FIFO_DEPTH + 3;

  Kind: enum { INSERT, LOOKUP, QUEUE_RELOOKUP, STORE_RELOOKUP };
  WriteState: enum { NO_WRITE, INSERTING, INSERTED, REMOVING };
  QueueState: enum { FREE, LOOKING, BLOCKED, STAGED };
  HoldState: enum { EMPTY, WAITING, RELOOKING };
  ReadState: enum { NO_READ, PENDING, HELD };

  Copy: record
    valid: boolean;
    line: Line;
  end;

  WaySet: array [Way] of Copy;

  -- the candidate set of one line in each bank
  View: array [Bank] of WaySet;

  -- entry: the queue entry of a lookup from its bank read on, and of a
  -- re-lookup in place throughout. hold: the hold entry of a re-lookup out
  -- of the store.
  Operation: record
    valid: boolean;
    kind: Kind;
    line: Line;
    write: Write;
    port: Port;
    entry: QueueIndex;
    hold: HoldIndex;
  end;

  Stage: record
    operation: Operation;
    view: View;
  end;

  Removal: record
    set: Set;
    way: Way;
    line: Line;
    write: Write;
  end;

  WriteRecord: record
    state: WriteState;
    line: Line;
    bank: Bank;
    way: Way;
  end;

  -- relookup: the entry runs a re-lookup for hold entry hold, and its own
  -- woken bit is not kept
  QueueEntry: record
    state: QueueState;
    woken: boolean;
    line: Line;
    port: Port;
    relookup: boolean;
    hold: HoldIndex;
  end;

  HoldEntry: record
    state: HoldState;
    woken: boolean;
    line: Line;
    port: Port;
  end;

  HeldRead: record
    state: ReadState;
    line: Line;
    blockers: array [Write] of boolean;
  end;

var
  banks: array [Bank] of array [Set] of WaySet;
  fifo: array [FifoPosition] of Operation;
  fifo_fill: FifoFill;
  read_stage: Stage;
  compare_stage: Stage;
  removals: array [Bank] of array [RemovalPosition] of Removal;
  removal_fill: array [Bank] of RemovalFill;

  -- replay unit
  queue: array [QueueIndex] of QueueEntry;
  hold: array [HoldIndex] of HoldEntry;
  relookup_stage: Operation;
  store_first: boolean;

  -- scheduler and DIMM side
  writes: array [Write] of WriteRecord;
  reads: array [Port] of HeldRead;


-- Hash: bank 0 takes bit 0 of the line, bank 1 takes bit 1
function CandidateSet(x: Line; b: Bank): Set;
begin
  return (x >> b) & 1;
end;


-- Queries

function Hit(view: View; x: Line): boolean;
begin
  return exists b: Bank do exists w: Way do
    view[b][w].valid & view[b][w].line = x
  end end;
end;

function CopyInBanks(x: Line): boolean;
begin
  return exists b: Bank do exists w: Way do
    banks[b][CandidateSet(x, b)][w].valid
    & banks[b][CandidateSet(x, b)][w].line = x
  end end;
end;

function FreeWays(view: View; b: Bank): 0 .. WAY_COUNT;
var count: 0 .. WAY_COUNT;
begin
  count := 0;
  for w: Way do
    if !view[b][w].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function InsertPending(x: Line): boolean;
begin
  for p: FifoPosition do
    if p < fifo_fill then
      if fifo[p].kind = INSERT & fifo[p].line = x then
        return true;
      end;
    end;
  end;
  if read_stage.operation.valid then
    if read_stage.operation.kind = INSERT & read_stage.operation.line = x then
      return true;
    end;
  end;
  if compare_stage.operation.valid then
    if compare_stage.operation.kind = INSERT & compare_stage.operation.line = x then
      return true;
    end;
  end;
  return false;
end;

function WakeSource(x: Line): boolean;
begin
  return CopyInBanks(x) | InsertPending(x);
end;

function LineHeld(x: Line): boolean;
begin
  return exists p: Port do reads[p].state = HELD & reads[p].line = x end;
end;

function Blocked(p: Port): boolean;
begin
  return exists w: Write do reads[p].blockers[w] end;
end;

function FreeCount(): QueueFill;
var count: QueueFill;
begin
  count := 0;
  for e: QueueIndex do
    if queue[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Queue and hold entries that stand for the read of port p, not counting
-- the queue entry of a re-lookup out of the store
function Places(p: Port): 0 .. QUEUE_COUNT + HOLD_COUNT;
var count: 0 .. QUEUE_COUNT + HOLD_COUNT;
begin
  count := 0;
  for e: QueueIndex do
    if queue[e].state != FREE then
      if queue[e].port = p & !queue[e].relookup then
        count := count + 1;
      end;
    end;
  end;
  for h: HoldIndex do
    if hold[h].state != EMPTY then
      if hold[h].port = p then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function IsLookupOf(operation: Operation; p: Port): boolean;
begin
  if !operation.valid then
    return false;
  end;
  return operation.kind != INSERT & operation.port = p;
end;

-- Lookups and re-lookups of port p between the slot and the answer
function Operations(p: Port): OperationCount;
var count: OperationCount;
begin
  count := 0;
  for f: FifoPosition do
    if f < fifo_fill then
      if IsLookupOf(fifo[f], p) then
        count := count + 1;
      end;
    end;
  end;
  if IsLookupOf(relookup_stage, p) then
    count := count + 1;
  end;
  if IsLookupOf(read_stage.operation, p) then
    count := count + 1;
  end;
  if IsLookupOf(compare_stage.operation, p) then
    count := count + 1;
  end;
  return count;
end;

function IsStoreRelookup(operation: Operation; h: HoldIndex): boolean;
begin
  if !operation.valid then
    return false;
  end;
  if operation.kind != STORE_RELOOKUP then
    return false;
  end;
  return operation.hold = h;
end;

function StoreRelookups(h: HoldIndex): OperationCount;
var count: OperationCount;
begin
  count := 0;
  for f: FifoPosition do
    if f < fifo_fill then
      if IsStoreRelookup(fifo[f], h) then
        count := count + 1;
      end;
    end;
  end;
  if IsStoreRelookup(relookup_stage, h) then
    count := count + 1;
  end;
  if IsStoreRelookup(read_stage.operation, h) then
    count := count + 1;
  end;
  if IsStoreRelookup(compare_stage.operation, h) then
    count := count + 1;
  end;
  return count;
end;


-- Actions

procedure ClearOperation(var operation: Operation);
begin
  undefine operation;
  operation.valid := false;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.operation.valid := false;
end;

procedure Bypass(var stage: Stage; b: Bank; s: Set; w: Way);
begin
  if stage.operation.valid then
    if CandidateSet(stage.operation.line, b) = s then
      stage.view[b][w] := banks[b][s][w];
    end;
  end;
end;

procedure Push(operation: Operation);
begin
  assert "request FIFO overflow" fifo_fill < FIFO_DEPTH;
  fifo[fifo_fill] := operation;
  fifo_fill := fifo_fill + 1;
end;

procedure PushLookup(x: Line; p: Port);
var operation: Operation;
begin
  undefine operation;
  operation.valid := true;
  operation.kind := LOOKUP;
  operation.line := x;
  operation.port := p;
  Push(operation);
end;

procedure PushInsert(x: Line; w: Write);
var operation: Operation;
begin
  undefine operation;
  operation.valid := true;
  operation.kind := INSERT;
  operation.line := x;
  operation.write := w;
  Push(operation);
end;

procedure Pop();
begin
  for p: FifoPosition do
    if p + 1 < fifo_fill then
      fifo[p] := fifo[p + 1];
    end;
  end;
  fifo_fill := fifo_fill - 1;
  undefine fifo[fifo_fill];
end;

procedure PopRemoval(b: Bank);
begin
  for p: RemovalPosition do
    if p + 1 < removal_fill[b] then
      removals[b][p] := removals[b][p + 1];
    end;
  end;
  removal_fill[b] := removal_fill[b] - 1;
  undefine removals[b][removal_fill[b]];
end;

procedure FreeQueueEntry(e: QueueIndex);
begin
  undefine queue[e];
  queue[e].state := FREE;
end;

procedure FreeHoldEntry(h: HoldIndex);
begin
  undefine hold[h];
  hold[h].state := EMPTY;
end;

procedure FreeRead(p: Port);
begin
  undefine reads[p];
  reads[p].state := NO_READ;
end;

procedure Wake(x: Line);
begin
  for e: QueueIndex do
    if queue[e].state != FREE then
      if !queue[e].relookup & queue[e].line = x then
        queue[e].woken := true;
      end;
    end;
  end;
  for h: HoldIndex do
    if hold[h].state != EMPTY then
      if hold[h].line = x & (HOLD_WAKES_IN_RELOOKUP | hold[h].state = WAITING) then
        if hold[h].state = RELOOKING then
          cover "hold entry woken while its re-lookup runs" true;
        end;
        hold[h].woken := true;
      end;
    end;
  end;
end;

procedure Edge(write_in: LineInput; port0_in: LineInput; port1_in: LineInput;
               completions: CompletionSet);
var
  inserting: boolean;
  insert_bank: Bank;
  insert_set: Set;
  insert_way: Way;
  removing: array [Bank] of boolean;
  removed: array [Bank] of Removal;
  result: Operation;
  hit: boolean;
  reading: Stage;
  moving: boolean;
  move_entry: QueueIndex;
  move_hold: HoldIndex;
  move_woken: boolean;
  store_offer: boolean;
  store_pick: HoldIndex;
  queue_offer: boolean;
  queue_pick: QueueIndex;
  free_count: QueueFill;
  arriving: 0 .. PORT_COUNT;
  sending: boolean;
  loading: boolean;
  load_store: boolean;
  sent: Operation;
  inputs: array [Port] of LineInput;
  w: Write;
  e: QueueIndex;
begin
  inputs[0] := port0_in;
  inputs[1] := port1_in;

  -- move candidate, lowest blocked entry into the lowest free hold entry
  moving := false;
  undefine move_entry;
  undefine move_hold;
  undefine move_woken;
  for q: QueueIndex do
    if !moving & queue[q].state = BLOCKED then
      moving := true;
      move_entry := q;
      move_woken := queue[q].woken;
    end;
  end;
  if moving then
    moving := false;
    for h: HoldIndex do
      if !moving & hold[h].state = EMPTY then
        moving := true;
        move_hold := h;
      end;
    end;
  end;

  -- offers to the stage register
  store_offer := false;
  undefine store_pick;
  for h: HoldIndex do
    if !store_offer & hold[h].state = WAITING then
      if hold[h].woken then
        store_offer := true;
        store_pick := h;
      end;
    end;
  end;
  -- A blocked entry that moves at this edge is not offered, and its woken
  -- bit goes to the store with it.
  queue_offer := false;
  undefine queue_pick;
  for q: QueueIndex do
    if !queue_offer & queue[q].state = BLOCKED & !(moving & move_entry = q) then
      if queue[q].woken then
        queue_offer := true;
        queue_pick := q;
      end;
    end;
  end;

  -- registered free count and lookups arriving
  free_count := FreeCount();
  arriving := 0;
  for p: Port do
    if inputs[p] != LINE_COUNT then
      arriving := arriving + 1;
    end;
  end;

  -- stage register, sent and loaded on the same edge at most; the take
  -- clears the woken bit before this edge's removals are compared
  sending := relookup_stage.valid & arriving < PORT_COUNT
             & (relookup_stage.kind = QUEUE_RELOOKUP | free_count > arriving);
  loading := (store_offer | queue_offer) & (!relookup_stage.valid | sending);
  load_store := store_offer & (store_first | !queue_offer);
  if loading then
    if load_store then
      hold[store_pick].woken := false;
    else
      queue[queue_pick].woken := false;
    end;
  end;

  -- way pick of the insert in the compare stage, emptier set first
  inserting := false;
  if compare_stage.operation.valid then
    inserting := compare_stage.operation.kind = INSERT;
  end;
  if inserting then
    alias view: compare_stage.view do
      if FreeWays(view, 1) > FreeWays(view, 0) then
        insert_bank := 1;
      else
        insert_bank := 0;
      end;
      assert "no free way, overflow CAM not modelled" FreeWays(view, insert_bank) > 0;
      insert_set := CandidateSet(compare_stage.operation.line, insert_bank);
      insert_way := 0;
      while view[insert_bank][insert_way].valid do
        insert_way := insert_way + 1;
      end;
    end;
  end;

  -- write ports, inserts first
  for b: Bank do
    removing[b] := removal_fill[b] > 0 & !(inserting & insert_bank = b);
    if removing[b] then
      removed[b] := removals[b][0];
    else
      undefine removed[b];
    end;
  end;

  -- compare of the lookup in the compare stage
  result := compare_stage.operation;
  hit := false;
  if result.valid then
    if result.kind != INSERT then
      hit := Hit(compare_stage.view, result.line);
    end;
  end;

  -- bank read, old contents, and the queue entry of a lookup
  ClearStage(reading);
  if fifo_fill > 0 then
    reading.operation := fifo[0];
    for b: Bank do
      reading.view[b] := banks[b][CandidateSet(fifo[0].line, b)];
    end;
    Pop();
    alias operation: reading.operation do
      if operation.kind = LOOKUP | operation.kind = STORE_RELOOKUP then
        assert "lookup queue overflow" exists q: QueueIndex do queue[q].state = FREE end;
        e := 0;
        while queue[e].state != FREE do
          e := e + 1;
        end;
        operation.entry := e;
        undefine queue[e];
        queue[e].state := LOOKING;
        queue[e].line := operation.line;
        queue[e].port := operation.port;
        if operation.kind = LOOKUP then
          queue[e].relookup := false;
          queue[e].woken := false;
        else
          queue[e].relookup := true;
          queue[e].hold := operation.hold;
        end;
      end;
      if operation.kind = QUEUE_RELOOKUP then
        assert "re-lookup in place without its entry"
          queue[operation.entry].state = STAGED;
        queue[operation.entry].state := LOOKING;
      end;
    end;
  end;

  -- bank writes
  if inserting then
    banks[insert_bank][insert_set][insert_way].valid := true;
    banks[insert_bank][insert_set][insert_way].line := compare_stage.operation.line;
    alias write: writes[compare_stage.operation.write] do
      write.state := INSERTED;
      write.bank := insert_bank;
      write.way := insert_way;
    end;
  end;
  for b: Bank do
    if removing[b] then
      alias copy: banks[b][removed[b].set][removed[b].way] do
        assert "removal of a way that holds another line"
          copy.valid & copy.line = removed[b].line;
        undefine copy;
        copy.valid := false;
      end;
      PopRemoval(b);
      undefine writes[removed[b].write];
      writes[removed[b].write].state := NO_WRITE;
    end;
  end;

  -- wake-up by every removal written at this edge
  for b: Bank do
    if removing[b] then
      Wake(removed[b].line);
    end;
  end;

  -- move to the hold store
  if moving then
    if queue[move_entry].woken & !move_woken then
      cover "removal carried over by the move" true;
    end;
    if MOVE_CARRIES_WAKE then
      move_woken := queue[move_entry].woken;
    end;
    hold[move_hold].state := WAITING;
    hold[move_hold].woken := move_woken;
    hold[move_hold].line := queue[move_entry].line;
    hold[move_hold].port := queue[move_entry].port;
    FreeQueueEntry(move_entry);
  end;

  -- advance, with the insert bypass
  compare_stage := read_stage;
  read_stage := reading;
  if inserting then
    Bypass(compare_stage, insert_bank, insert_set, insert_way);
    Bypass(read_stage, insert_bank, insert_set, insert_way);
  end;

  -- answer and release
  if result.valid & result.kind != INSERT then
    assert "answer for an entry that is not looking up"
      queue[result.entry].state = LOOKING;
    if result.kind = LOOKUP then
      assert "answer with no lookup pending" reads[result.port].state = PENDING;
    else
      assert "re-lookup of a read that is not held" reads[result.port].state = HELD;
    end;
    if hit then
      if result.kind = LOOKUP then
        cover "block after every blocking write completed" !Blocked(result.port);
        reads[result.port].state := HELD;
      end;
      if result.kind = STORE_RELOOKUP then
        cover "re-lookup out of the store blocked again" true;
        hold[result.hold].state := WAITING;
        FreeQueueEntry(result.entry);
      else
        if result.kind = QUEUE_RELOOKUP then
          cover "re-lookup in place blocked again" true;
        end;
        queue[result.entry].state := BLOCKED;
      end;
    else
      if result.kind = LOOKUP then
        assert "clear while an earlier write is in flight" !Blocked(result.port);
      else
        assert "release while a blocking write is in flight" !Blocked(result.port);
      end;
      if result.kind = STORE_RELOOKUP then
        assert "release from a hold entry of another read"
          hold[result.hold].state = RELOOKING & hold[result.hold].port = result.port;
        FreeHoldEntry(result.hold);
        cover "store freed while a lookup is blocked in place"
          exists q: QueueIndex do
            queue[q].state != FREE & !queue[q].relookup
            & reads[queue[q].port].state = HELD
          end;
      end;
      if result.kind = QUEUE_RELOOKUP then
        cover "release from the queue" true;
      end;
      FreeRead(result.port);
      FreeQueueEntry(result.entry);
    end;
  end;

  -- stage register to an idle slot
  ClearOperation(sent);
  if sending then
    sent := relookup_stage;
    ClearOperation(relookup_stage);
  end;

  -- stage register load, store and queue in turn
  if loading then
    if store_offer & queue_offer then
      cover "store and queue offer together" true;
    end;
    if load_store then
      alias entry: hold[store_pick] do
        entry.state := RELOOKING;
        relookup_stage.valid := true;
        relookup_stage.kind := STORE_RELOOKUP;
        relookup_stage.line := entry.line;
        relookup_stage.port := entry.port;
        relookup_stage.hold := store_pick;
      end;
      store_first := false;
    else
      cover "lookup blocked in place looked up again" true;
      alias entry: queue[queue_pick] do
        entry.state := STAGED;
        relookup_stage.valid := true;
        relookup_stage.kind := QUEUE_RELOOKUP;
        relookup_stage.line := entry.line;
        relookup_stage.port := entry.port;
        relookup_stage.entry := queue_pick;
      end;
      store_first := true;
    end;
  end;

  -- completions, location from the write's record
  for v: Write do
    if ((completions >> v) & 1) = 1 then
      alias bank: writes[v].bank do
        assert "removal queue overflow" removal_fill[bank] < WRITE_COUNT;
        alias removal: removals[bank][removal_fill[bank]] do
          removal.set := CandidateSet(writes[v].line, bank);
          removal.way := writes[v].way;
          removal.line := writes[v].line;
          removal.write := v;
        end;
        removal_fill[bank] := removal_fill[bank] + 1;
      end;
      writes[v].state := REMOVING;
      for p: Port do
        if reads[p].state != NO_READ then
          reads[p].blockers[v] := false;
        end;
      end;
    end;
  end;

  -- lookup slots in order, a re-lookup in the first idle one, ahead of a
  -- write on the same edge
  for p: Port do
    if inputs[p] != LINE_COUNT then
      reads[p].state := PENDING;
      reads[p].line := inputs[p];
      for v: Write do
        reads[p].blockers[v] :=
          (writes[v].state = INSERTING | writes[v].state = INSERTED)
          & writes[v].line = inputs[p];
      end;
      PushLookup(inputs[p], p);
    elsif sending then
      Push(sent);
      sending := false;
    end;
  end;

  -- write transfer
  if write_in != LINE_COUNT then
    w := 0;
    while writes[w].state != NO_WRITE do
      w := w + 1;
    end;
    writes[w].state := INSERTING;
    writes[w].line := write_in;
    PushInsert(write_in, w);
  end;
end;


startstate "after the reset sweep"
begin
  for b: Bank do
    for s: Set do
      for v: Way do
        undefine banks[b][s][v];
        banks[b][s][v].valid := false;
      end;
    end;
    undefine removals[b];
    removal_fill[b] := 0;
  end;
  undefine fifo;
  fifo_fill := 0;
  ClearStage(read_stage);
  ClearStage(compare_stage);
  for e: QueueIndex do
    FreeQueueEntry(e);
  end;
  for h: HoldIndex do
    FreeHoldEntry(h);
  end;
  ClearOperation(relookup_stage);
  store_first := true;
  for p: Port do
    FreeRead(p);
  end;
  for w: Write do
    undefine writes[w];
    writes[w].state := NO_WRITE;
  end;
end;


-- The lookup ports are sch_lk0 and sch_lk1, one tag each.
ruleset write_in: LineInput; port0_in: LineInput; port1_in: LineInput;
        completions: CompletionSet do
  rule "edge"
    (write_in = LINE_COUNT
     | (exists w: Write do writes[w].state = NO_WRITE end & !LineHeld(write_in)))
    & (port0_in = LINE_COUNT | reads[0].state = NO_READ)
    & (port1_in = LINE_COUNT | reads[1].state = NO_READ)
    & forall w: Write do
        ((completions >> w) & 1) = 0 | writes[w].state = INSERTED
      end
  ==>
  begin
    Edge(write_in, port0_in, port1_in, completions);
  end;
end;


-- An entry that is blocked and not woken waits for the removal of a copy
-- of its line, so with no copy in the banks and none on its way there it
-- waits for ever.
invariant "blocked read has a wake-up source"
  (forall e: QueueIndex do
     (queue[e].state = BLOCKED & !queue[e].woken) -> WakeSource(queue[e].line)
   end)
  & (forall h: HoldIndex do
       (hold[h].state = WAITING & !hold[h].woken) -> WakeSource(hold[h].line)
     end);

invariant "read kept in one place"
  forall p: Port do
    Places(p) <= 1 & (reads[p].state = NO_READ -> Places(p) = 0)
  end;

invariant "one lookup a read in flight"
  forall p: Port do
    Operations(p) <= 1 & (reads[p].state = NO_READ -> Operations(p) = 0)
  end;

invariant "re-lookup entry matches its hold entry"
  forall e: QueueIndex do
    (queue[e].state != FREE & queue[e].relookup)
    -> (hold[queue[e].hold].state = RELOOKING
        & hold[queue[e].hold].port = queue[e].port
        & hold[queue[e].hold].line = queue[e].line)
  end;

invariant "hold entry has exactly its own re-lookup"
  forall h: HoldIndex do
    (hold[h].state = RELOOKING -> StoreRelookups(h) = 1)
    & (hold[h].state != RELOOKING -> StoreRelookups(h) = 0)
  end;

liveness "blocked reads are released"
  forall p: Port do reads[p].state = NO_READ end;
