-- Entry update pipeline

const
  FREE_SLOT_LIMIT: 7;
  WAIT_FOR_HEAD_VERSION: true;
  RETRY_UNCORRECTABLE_HEAD: false;

type
  Version: 0..7;
  KeyId: 0..1;
  Segment: 0..1;
  Action: 0..2;
  Age: 0..2;
  Stage: 1..3;
  LookupInput: 0..2;
  WriteInput: 0..7;

  HeadWord: record
    valid: boolean;
    segment: Segment;
    version: Version;
    action: Action;
    uncorrectable: boolean;
  end;

  TailWord: record
    valid: boolean;
    segment: Segment;
    version: Version;
  end;

  Lookup: record
    present: boolean;
    key: KeyId;
    oldest: Age;
    newest: Age;
  end;

  CommandKind: enum {
    HeadRead, TailWrite, EntryHeadWrite, ActionHeadWrite,
    InvalidHeadWrite, ZeroHeadWrite, ClearWrite
  };

  Command: record
    valid: boolean;
    kind: CommandKind;
    segment: Segment;
    version: Version;
    entry_valid: boolean;
    action: Action;
  end;

  ReadData: record
    valid: boolean;
    word: HeadWord;
  end;

  Readback: record
    fresh: boolean;
    word: HeadWord;
  end;

  Operation: enum {
    NoOperation, EntryOperation, DeleteOperation, ActionOperation, ClearOperation
  };

  Step: enum { ReadHead, WriteTail, WriteHead, RewriteHead, DeleteHead, ClearRow };

  Entry: record
    valid: boolean;
    key: KeyId;
    action: Action;
    miss_allowed: boolean;
  end;

var
  -- table words
  head: HeadWord;
  tail: TailWord;

  -- lookup pipeline up to the SRAM address latch
  lookup: array [Stage] of Lookup;
  enable: boolean;
  clear_required: boolean;

  -- read and write pipeline
  issue: Command;
  block: Command;
  sram_read: ReadData;
  readback: Readback;

  -- write unit
  operation: Operation;
  step: Step;
  staged_key: KeyId;
  staged_action: Action;
  new_version: Version;
  version_known: boolean;
  free_slots: 0..FREE_SLOT_LIMIT;

  -- reference tables
  history: array [Age] of Entry;
  settled: boolean;
  table_unknown: boolean;
  read_version: Version;
  read_uncorrectable: boolean;

function Segment0(key: KeyId): Segment;
begin
  return 0;
end;

function Segment1(key: KeyId): Segment;
begin
  return key;
end;

function Expected(entry: Entry; key: KeyId): Action;
begin
  if entry.valid & entry.key = key then
    return entry.action;
  endif;
  return 0;
end;

function WriteReady(): boolean;
begin
  return !clear_required & operation = NoOperation;
end;

procedure ZeroHead();
begin
  head.valid := false;
  head.segment := 0;
  head.version := 0;
  head.action := 0;
  head.uncorrectable := false;
end;

procedure EmptyEntry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.key;
  entry.action := 0;
  entry.miss_allowed := true;
end;

procedure ClearCommand(var command: Command);
begin
  undefine command;
  command.valid := false;
end;

procedure DropLookup(i: Stage);
begin
  undefine lookup[i];
  lookup[i].present := false;
end;

procedure DropReadback();
begin
  readback.fresh := false;
  if WAIT_FOR_HEAD_VERSION then
    undefine readback.word;
  endif;
end;

procedure FinishOperation();
begin
  operation := NoOperation;
  undefine step;
  undefine staged_key;
  undefine staged_action;
  undefine new_version;
  version_known := false;
  free_slots := 0;
  DropReadback();
end;

procedure IssueHead(kind: CommandKind; entry_valid: boolean; segment: Segment;
                    version: Version; action: Action);
begin
  issue.valid := true;
  issue.kind := kind;
  issue.entry_valid := entry_valid;
  issue.segment := segment;
  issue.version := version;
  issue.action := action;
end;

procedure IssueZero(kind: CommandKind);
begin
  IssueHead(kind, false, 0, 0, 0);
end;

-- check one lookup at its SRAM access
procedure CheckLookup(entry: Lookup);
var actual: Action;
var older: Action;
var newer: Action;
var may_miss: boolean;
begin
  actual := 0;
  if head.valid & !head.uncorrectable & tail.valid
     & head.segment = Segment0(entry.key) & tail.segment = Segment1(entry.key)
     & tail.version = head.version then
    actual := head.action;
  endif;

  -- A double error in the head makes the way a mismatch, so any miss is
  -- accepted while the head reads uncorrectable.
  if head.uncorrectable then
    return;
  endif;

  older := Expected(history[entry.oldest], entry.key);
  newer := Expected(history[entry.newest], entry.key);
  may_miss := entry.oldest != entry.newest & history[entry.newest].miss_allowed;

  assert actual = 0 | actual = older | actual = newer
    "lookup hit on a mixture of entries";
  assert actual != 0 | older = 0 | newer = 0 | may_miss
    "live key missed";
end;

-- perform the SRAM access of this edge
procedure AccessSram(fault: boolean);
begin
  undefine sram_read;
  sram_read.valid := false;

  if lookup[3].present then
    assert !block.valid "write command met a lookup in one SRAM cycle";
    CheckLookup(lookup[3]);
    return;
  endif;

  if !block.valid then
    return;
  endif;

  switch block.kind
  case HeadRead:
    if fault then
      head.uncorrectable := true;
    endif;
    sram_read.valid := true;
    sram_read.word := head;
    read_version := head.version;
    read_uncorrectable := head.uncorrectable;

  case TailWrite:
    tail.valid := block.entry_valid;
    tail.segment := block.segment;
    tail.version := block.version;

  case EntryHeadWrite:
    if read_uncorrectable then
      assert block.version = 1 "head written out of version sequence";
    else
      assert block.version = (read_version + 1) % 8 "head written out of version sequence";
    endif;
    assert tail.version = block.version "head and tail versions differ after a commit";
    head.valid := block.entry_valid;
    head.segment := block.segment;
    head.version := block.version;
    head.action := block.action;
    head.uncorrectable := false;
    undefine read_version;
    undefine read_uncorrectable;

  case ActionHeadWrite:
    assert block.version = read_version "action update changed the version";
    head.valid := block.entry_valid;
    head.segment := block.segment;
    head.version := block.version;
    head.action := block.action;
    head.uncorrectable := false;
    undefine read_version;
    undefine read_uncorrectable;

  case InvalidHeadWrite:
    ZeroHead();

  case ZeroHeadWrite:
    ZeroHead();
    undefine read_version;
    undefine read_uncorrectable;

  case ClearWrite:
    ZeroHead();
    tail.valid := false;
    tail.segment := 0;
    tail.version := 0;
  endswitch;
end;

-- choose the write unit's command for the SRAM cycle two edges ahead
procedure Decide(slot_free: boolean; returned: Readback);
begin
  ClearCommand(issue);
  if operation = NoOperation | !slot_free then
    return;
  endif;

  assert free_slots < FREE_SLOT_LIMIT "operation did not end within its free cycles";
  free_slots := free_slots + 1;

  switch step
  case ReadHead:
    IssueHead(HeadRead, false, 0, 0, 0);
    undefine issue.entry_valid;
    undefine issue.segment;
    undefine issue.version;
    undefine issue.action;
    DropReadback();
    if operation = EntryOperation then
      step := WriteTail;
    else
      step := RewriteHead;
    endif;

  case WriteTail:
    if !version_known then
      -- Without the wait the tail takes whatever version the readback
      -- register still holds from an earlier read.
      if WAIT_FOR_HEAD_VERSION & !returned.fresh then
        return;
      endif;
      if returned.fresh & returned.word.uncorrectable then
        IssueZero(InvalidHeadWrite);
        new_version := 1;
        version_known := true;
        if RETRY_UNCORRECTABLE_HEAD then
          step := ReadHead;
          version_known := false;
          undefine new_version;
        endif;
        return;
      endif;
      new_version := (returned.word.version + 1) % 8;
      version_known := true;
    endif;
    IssueHead(TailWrite, true, Segment1(staged_key), new_version, 0);
    undefine issue.action;
    step := WriteHead;

  case WriteHead:
    IssueHead(EntryHeadWrite, true, Segment0(staged_key), new_version, staged_action);
    FinishOperation();

  case RewriteHead:
    if !returned.fresh then
      return;
    endif;
    if returned.word.uncorrectable then
      IssueZero(ZeroHeadWrite);
      EmptyEntry(history[0]);
    else
      IssueHead(ActionHeadWrite, returned.word.valid, returned.word.segment,
                returned.word.version, staged_action);
    endif;
    FinishOperation();

  case DeleteHead:
    IssueZero(ZeroHeadWrite);
    FinishOperation();

  case ClearRow:
    IssueZero(ClearWrite);
    undefine issue.entry_valid;
    undefine issue.segment;
    undefine issue.version;
    undefine issue.action;
    clear_required := false;
    EmptyEntry(history[0]);
    history[0].miss_allowed := false;
    table_unknown := false;
    FinishOperation();
  endswitch;
end;

-- accept the last transfer of a write-port operation
procedure Accept(input: WriteInput);
var next: Entry;
begin
  for i: Stage do
    if lookup[i].present then
      assert lookup[i].oldest < 2 & lookup[i].newest < 2
        "more than three table views in flight";
      lookup[i].oldest := lookup[i].oldest + 1;
      lookup[i].newest := lookup[i].newest + 1;
    endif;
  endfor;

  next := history[0];
  if input <= 4 then
    operation := EntryOperation;
    step := ReadHead;
    staged_key := (input - 1) / 2;
    staged_action := (input - 1) % 2 + 1;
    next.valid := true;
    next.key := staged_key;
    next.action := staged_action;
    next.miss_allowed := true;
  elsif input = 5 then
    operation := DeleteOperation;
    step := DeleteHead;
    EmptyEntry(next);
  else
    operation := ActionOperation;
    staged_action := input - 5;
    step := ReadHead;
    if next.valid then
      next.action := staged_action;
    endif;
    next.miss_allowed := false;
  endif;

  history[2] := history[1];
  history[1] := history[0];
  history[0] := next;
  settled := false;
  free_slots := 0;
end;

-- forget reference tables that no lookup can still need
procedure PruneHistory();
var needed: boolean;
begin
  for age: 1..2 do
    needed := age = 1 & !settled;
    for i: Stage do
      if lookup[i].present & lookup[i].oldest >= age then
        needed := true;
      endif;
    endfor;
    if !needed then
      undefine history[age];
    endif;
  endfor;
end;

-- advance one core clock edge
procedure ClockEdge(lookup_input: LookupInput; write_input: WriteInput; fault: boolean);
var ready: boolean;
var slot_free: boolean;
var returned: Readback;
var captured: ReadData;
begin
  ready := WriteReady();
  slot_free := !lookup[1].present;
  returned := readback;
  captured := sram_read;

  AccessSram(fault);

  if captured.valid then
    readback.fresh := true;
    readback.word := captured.word;
  endif;

  block := issue;
  Decide(slot_free, returned);

  -- shift the lookup pipeline
  lookup[3] := lookup[2];
  lookup[2] := lookup[1];
  DropLookup(1);

  if write_input != 0 then
    Accept(write_input);
  endif;

  -- sample a key with its allowed views
  if lookup_input != 0 then
    assert !table_unknown "lookup enabled before the table was cleared";
    lookup[1].present := true;
    lookup[1].key := lookup_input - 1;
    if write_input != 0 then
      lookup[1].oldest := 1;
      lookup[1].newest := 1;
    elsif !settled then
      lookup[1].oldest := 1;
      lookup[1].newest := 0;
    else
      lookup[1].oldest := 0;
      lookup[1].newest := 0;
    endif;
  endif;

  if write_input = 0 & ready then
    settled := true;
  endif;

  PruneHistory();
end;

startstate "table cleared and enabled"
begin
  ZeroHead();
  tail.valid := false;
  tail.segment := 0;
  tail.version := 0;
  for i: Stage do
    DropLookup(i);
  endfor;
  enable := true;
  clear_required := false;
  ClearCommand(issue);
  ClearCommand(block);
  undefine sram_read;
  sram_read.valid := false;
  undefine readback;
  readback.fresh := false;
  if !WAIT_FOR_HEAD_VERSION then
    readback.word := head;
  endif;
  undefine read_version;
  undefine read_uncorrectable;
  undefine history;
  EmptyEntry(history[0]);
  history[0].miss_allowed := false;
  settled := true;
  table_unknown := false;
  FinishOperation();
end;

ruleset lookup_input: LookupInput; write_input: WriteInput; fault: boolean do
  rule "core clock edge"
    (lookup_input = 0 | enable)
    & (write_input = 0 | WriteReady())
    & (!fault | (block.valid & block.kind = HeadRead & !lookup[3].present))
  ==>
  begin
    ClockEdge(lookup_input, write_input, fault);
  end;
end;

-- A core reset drops everything but the SRAM contents and requires a clear.
rule "core reset"
begin
  for i: Stage do
    DropLookup(i);
  endfor;
  ClearCommand(issue);
  ClearCommand(block);
  undefine sram_read;
  sram_read.valid := false;
  readback.fresh := false;
  if WAIT_FOR_HEAD_VERSION then
    undefine readback.word;
  else
    readback.word.valid := false;
    readback.word.segment := 0;
    readback.word.version := 0;
    readback.word.action := 0;
    readback.word.uncorrectable := false;
  endif;
  FinishOperation();
  enable := false;
  clear_required := true;
  undefine read_version;
  undefine read_uncorrectable;
  undefine history;
  settled := true;
  table_unknown := true;
end;

rule "start table clear"
  clear_required & !enable & operation = NoOperation
==>
begin
  operation := ClearOperation;
  step := ClearRow;
  free_slots := 0;
end;

rule "enable lookups"
  !enable & !clear_required & operation = NoOperation & !issue.valid
==>
begin
  enable := true;
end;

invariant "valid head and tail agree when no operation runs"
  (operation = NoOperation & !issue.valid & !block.valid & !clear_required
   & !head.uncorrectable & head.valid)
  -> (tail.valid & tail.version = head.version);

-- reachability of the cases that matter
cover "version wrapped from 7 to 0"
  operation = EntryOperation & version_known & new_version = 0;

cover "action update with a live key under lookup"
  operation = ActionOperation & lookup[3].present & history[1].valid;

cover "commit went on after an uncorrectable head"
  block.valid & block.kind = InvalidHeadWrite;

cover "core reset left a half-written entry"
  table_unknown & head.valid & tail.valid & tail.version != head.version;
