-- Fornax-WCT hazard-bank and replay pipeline, one rule firing a core_clk edge
--
-- Two banks of two sets with two ways, three lines, two writes in flight
-- and the two lookup ports with one tag each. Every line has one candidate
-- set in each bank, and line 0 shares a set with each of the others. Each
-- operation therefore reads both banks in one cycle, and the request FIFO in
-- front of the banks is the only stall. The model leaves out the overflow
-- CAM (two writes cannot fill four ways), tag aliasing at 6 or 7 banks, the
-- ID table (a write keeps its location in its own record) and the
-- group-table fold. A write's record is reused only after its removal has
-- been written, and a completion comes only after the insert has written
-- its location.
--
-- An operation that leaves the FIFO at edge n reads the banks at n and gets
-- the old contents of a row written at n. It compares in the cycle after
-- n + 1, and at n + 2 an insert writes its way and a lookup registers its
-- result. Inserts own the write port, and removals wait in a queue a bank.

const
  -- false: the replay entry is allocated when the bank read starts, and
  -- every removal is compared with every allocated entry. true: the entry is
  -- allocated at the result, and a removal wakes only waiting entries.
  REPLAY_AT_RESULT: false;

  LINE_COUNT: 3;
  WRITE_COUNT: 2;
  PORT_COUNT: 2;
  BANK_COUNT: 2;
  SET_COUNT: 2;
  WAY_COUNT: 2;
  FIFO_DEPTH: WRITE_COUNT + PORT_COUNT;

type
  Line: 0 .. LINE_COUNT - 1;
  LineInput: 0 .. LINE_COUNT;
  Write: 0 .. WRITE_COUNT - 1;
  Port: 0 .. PORT_COUNT - 1;
  Bank: 0 .. BANK_COUNT - 1;
  Set: 0 .. SET_COUNT - 1;
  Way: 0 .. WAY_COUNT - 1;
  FifoFill: 0 .. FIFO_DEPTH;
  FifoPosition: 0 .. FIFO_DEPTH - 1;
  RemovalFill: 0 .. WRITE_COUNT;
  RemovalPosition: 0 .. WRITE_COUNT - 1;
  CompletionSet: 0 .. (1 << WRITE_COUNT) - 1;

  Kind: enum { INSERT, LOOKUP, RELOOKUP };
  WriteState: enum { NO_WRITE, INSERTING, INSERTED, REMOVING };
  EntryState: enum { FREE, LOOKING, WAITING, WOKEN };
  ReadState: enum { NO_READ, PENDING, HELD };

  Copy: record
    valid: boolean;
    line: Line;
  end;

  WaySet: array [Way] of Copy;

  -- the candidate set of one line in each bank
  View: array [Bank] of WaySet;

  Operation: record
    valid: boolean;
    kind: Kind;
    line: Line;
    write: Write;
    port: Port;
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

  ReplayEntry: record
    state: EntryState;
    woken: boolean;
    line: Line;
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
  replay: array [Port] of ReplayEntry;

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

function LineHeld(x: Line): boolean;
begin
  return exists p: Port do reads[p].state = HELD & reads[p].line = x end;
end;

function Blocked(p: Port): boolean;
begin
  return exists w: Write do reads[p].blockers[w] end;
end;


-- Actions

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

procedure Push(kind: Kind; x: Line; w: Write; p: Port);
begin
  assert "request FIFO overflow" fifo_fill < FIFO_DEPTH;
  alias entry: fifo[fifo_fill] do
    entry.valid := true;
    entry.kind := kind;
    entry.line := x;
    if kind = INSERT then
      entry.write := w;
    else
      entry.port := p;
    end;
  end;
  fifo_fill := fifo_fill + 1;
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

procedure FreeEntry(p: Port);
begin
  undefine replay[p];
  replay[p].state := FREE;
end;

procedure FreeRead(p: Port);
begin
  undefine reads[p];
  reads[p].state := NO_READ;
end;

procedure Wake(x: Line);
begin
  for p: Port do
    if replay[p].state != FREE then
      if replay[p].line = x then
        if !REPLAY_AT_RESULT then
          replay[p].woken := true;
        end;
        if replay[p].state = WAITING then
          replay[p].state := WOKEN;
        end;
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
  woken_before: array [Port] of boolean;
  inputs: array [Port] of LineInput;
  w: Write;
begin
  for p: Port do
    woken_before[p] := replay[p].state = WOKEN;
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

  -- bank read, old contents
  ClearStage(reading);
  if fifo_fill > 0 then
    reading.operation := fifo[0];
    for b: Bank do
      reading.view[b] := banks[b][CandidateSet(fifo[0].line, b)];
    end;
    Pop();
    alias operation: reading.operation do
      if operation.kind = LOOKUP & !REPLAY_AT_RESULT then
        replay[operation.port].state := LOOKING;
        replay[operation.port].woken := false;
        replay[operation.port].line := operation.line;
      end;
      if operation.kind = RELOOKUP & !REPLAY_AT_RESULT then
        replay[operation.port].woken := false;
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

  -- advance, with the insert bypass
  compare_stage := read_stage;
  read_stage := reading;
  if inserting then
    Bypass(compare_stage, insert_bank, insert_set, insert_way);
    Bypass(read_stage, insert_bank, insert_set, insert_way);
  end;

  -- lookup result and release
  if result.valid then
    if result.kind = LOOKUP then
      assert "lookup result with no lookup pending" reads[result.port].state = PENDING;
      if hit then
        cover "block after every blocking write completed" !Blocked(result.port);
        reads[result.port].state := HELD;
        if REPLAY_AT_RESULT then
          replay[result.port].state := WAITING;
          replay[result.port].woken := false;
          replay[result.port].line := result.line;
        else
          replay[result.port].state := replay[result.port].woken ? WOKEN : WAITING;
        end;
      else
        assert "clear while an earlier write is in flight" !Blocked(result.port);
        FreeRead(result.port);
        FreeEntry(result.port);
      end;
    end;
    if result.kind = RELOOKUP then
      if hit then
        cover "re-lookup blocked again" true;
        if REPLAY_AT_RESULT then
          replay[result.port].state := WAITING;
        else
          replay[result.port].state := replay[result.port].woken ? WOKEN : WAITING;
        end;
      else
        assert "release of a read that is not held" reads[result.port].state = HELD;
        assert "release while a blocking write is in flight" !Blocked(result.port);
        FreeRead(result.port);
        FreeEntry(result.port);
      end;
    end;
  end;

  -- re-lookups of entries woken before this edge
  for p: Port do
    if woken_before[p] then
      Push(RELOOKUP, replay[p].line, 0, p);
      replay[p].state := LOOKING;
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

  -- lookup transfers, ahead of a write on the same edge
  inputs[0] := port0_in;
  inputs[1] := port1_in;
  for p: Port do
    if inputs[p] != LINE_COUNT then
      reads[p].state := PENDING;
      reads[p].line := inputs[p];
      for v: Write do
        reads[p].blockers[v] :=
          (writes[v].state = INSERTING | writes[v].state = INSERTED)
          & writes[v].line = inputs[p];
      end;
      Push(LOOKUP, inputs[p], 0, p);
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
    Push(INSERT, write_in, w, 0);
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
  for p: Port do
    FreeEntry(p);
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


-- A waiting entry is woken only by the removal of a copy of its line, so
-- one with no copy in the banks and none on its way there waits for ever.
invariant "blocked read has a wake-up source"
  forall p: Port do
    replay[p].state != WAITING
    | CopyInBanks(replay[p].line) | InsertPending(replay[p].line)
  end;

liveness "blocked reads are released"
  forall p: Port do reads[p].state = NO_READ end;
