-- SIZES
const
  QUADRANTS: 2;
  COLUMNS: 2;
  TABLE_ENTRIES: 3;
  QUEUE_DEPTH: 2;         -- MMA queue and load queue of a quadrant
  WB_ENTRIES: 2;
  DONE_DEPTH: 3;
  ANSWER_DEPTH: 2;
  ALLOC_FIFO_DEPTH: 1;
  GRANULES: 2;
  DESCRIPTORS: 3;
  LONGEST: 2;             -- longest MMA or LOAD range, in columns
  ALLOCATOR: false;       -- descriptors include ALLOC and FREE
  TC_FAULTS: 0;           -- early or late last per run
  BEATS: 1;               -- beats of a write-back column
  BYPASS: false;          -- late change: a load is copied from a complete write-back entry

type
  Quadrant: scalarset(QUADRANTS);
  Column: 0..COLUMNS-1;
  Offset: 0..COLUMNS;
  Beat: 0..BEATS-1;
  WbPosition: 0..WB_ENTRIES-1;
  Seq: 1..DESCRIPTORS;
  Version: 0..DESCRIPTORS;     -- 0 is the value before any MMA
  Granule: 0..GRANULES-1;
  Size: 1..GRANULES+1;         -- granules; GRANULES+1 is not a legal size

  Op: enum { OP_MMA, OP_LOAD, OP_ALLOC, OP_FREE, OP_COMMIT };
  Kind: enum { KIND_MMA, KIND_LOAD, KIND_COMMIT };
  AnswerKind: enum { ARRIVAL, GRANT, RETRY, BAD_SIZE };

  Mask: array [Quadrant] of boolean;
  Values: array [Column] of Version;
  QuadrantValues: array [Quadrant] of Values;

  Descriptor: record
    op: Op;
    seq: Seq;
    mask: Mask;
    first: Column;
    count: 0..COLUMNS-1;       -- columns minus one
    accumulate: boolean;
    size: Size;                -- ALLOC, FREE
    granule: Granule;          -- FREE
  end;

  -- ISSUE UNIT
  TableEntry: record
    kind: Kind;
    seq: Seq;
    mask: Mask;
    first: Column;
    last: Column;
    held: boolean;
    done: Mask;
    expect: QuadrantValues;    -- checker only
  end;

  AllocRequest: record
    seq: Seq;
    size: Size;
  end;

  Answer: record
    kind: AnswerKind;
    seq: Seq;
  end;

  -- QUADRANT
  MmaEntry: record
    seq: Seq;
    first: Column;
    last: Column;
    accumulate: boolean;
    closed: boolean;           -- by an early last
    close_end: Offset;         -- first column that the write-back did not deliver
    flush_end: Offset;         -- one past the last column that the read marked from close_end
    owed: boolean;             -- write-back complete, done not yet reported
  end;

  LoadEntry: record
    seq: Seq;
    first: Column;
    last: Column;
    expect: Values;            -- checker only
  end;

  -- Tag (MMA and column) is written with the last beat of a column and kept
  -- after the bank write. The lanes change with every beat that lands.
  WbEntry: record
    seq: Seq;
    col: Column;
    value: Version;
    source: Column;            -- column of the lanes
    beats: 1..BEATS;           -- beats of that column in the lanes
  end;

  DoneReport: record
    kind: Kind;
    seq: Seq;
  end;

  QuadrantState: record
    mma: array [0..QUEUE_DEPTH-1] of MmaEntry;
    mma_count: 0..QUEUE_DEPTH;
    read_index: 0..QUEUE_DEPTH;
    read_offset: 0..COLUMNS-1;
    wb_index: 0..QUEUE_DEPTH;
    wb_offset: 0..COLUMNS-1;
    dropping: boolean;
    load: array [0..QUEUE_DEPTH-1] of LoadEntry;
    load_count: 0..QUEUE_DEPTH;
    load_offset: 0..COLUMNS-1;
    pending: array [Column] of boolean;
    store: Values;
    wb_buffer: array [WbPosition] of WbEntry;    -- in write order, then the empty ones
    wb_count: 0..WB_ENTRIES;                     -- entries full or gathering
    wb_beat: Beat;                               -- beats of the column being gathered
    wb_first: WbPosition;                        -- entry at the write pointer
    done: array [0..DONE_DEPTH-1] of DoneReport;
    done_count: 0..DONE_DEPTH;
  end;

  -- TENSOR CORES
  TcEntry: record
    seq: Seq;
    first: Column;
    last: Column;
    accumulate: boolean;
    prev: Values;              -- checker only
    reads: Offset;
    writes: Offset;
    write_beat: Beat;
    late: boolean;             -- final column sent without last
    closed: boolean;           -- early last sent
    close_end: Offset;
  end;

  TcQuadrant: record
    work: array [0..TABLE_ENTRIES-1] of TcEntry;
    count: 0..TABLE_ENTRIES;
  end;

  -- REGISTER-FILE SLICE
  RfState: record
    busy: boolean;
    seq: Seq;
    next: Offset;
  end;

var
  desc: Descriptor;
  desc_valid: boolean;
  sent: 0..DESCRIPTORS;
  commits_sent: 0..DESCRIPTORS;
  arrivals_seen: 0..DESCRIPTORS;

  table: array [0..TABLE_ENTRIES-1] of TableEntry;
  table_count: 0..TABLE_ENTRIES;
  mma_credits: array [Quadrant] of 0..QUEUE_DEPTH;
  load_credits: array [Quadrant] of 0..QUEUE_DEPTH;
  allocated: array [Granule] of boolean;
  alloc_fifo: array [0..ALLOC_FIFO_DEPTH-1] of AllocRequest;
  alloc_count: 0..ALLOC_FIFO_DEPTH;
  answers: array [0..ANSWER_DEPTH-1] of Answer;
  answer_count: 0..ANSWER_DEPTH;

  quadrants: array [Quadrant] of QuadrantState;
  tensor_cores: array [Quadrant] of TcQuadrant;
  rf: array [Quadrant] of RfState;
  tc_faults: 0..TC_FAULTS;

  reference: QuadrantValues;   -- last MMA in descriptor order on each column
  last_arrival: 0..DESCRIPTORS;
  last_grant: 0..DESCRIPTORS;

-- RANGES AND TABLE
function overlap(a_mask: Mask; a_first: Column; a_last: Column;
                 b_mask: Mask; b_first: Column; b_last: Column): boolean;
begin
  return (exists q: Quadrant do a_mask[q] & b_mask[q] end)
       & a_first <= b_last & b_first <= a_last;
end;

function mma_blocks_load(index: 0..TABLE_ENTRIES; mask: Mask; first: Column; last: Column): boolean;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < index & i < table_count then
      if table[i].kind = KIND_MMA
       & overlap(table[i].mask, table[i].first, table[i].last, mask, first, last) then
        return true;
      end;
    end;
  end;
  return false;
end;

function load_blocks_mma(mask: Mask; first: Column; last: Column): boolean;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < table_count then
      if table[i].kind = KIND_LOAD
       & overlap(table[i].mask, table[i].first, table[i].last, mask, first, last) then
        return true;
      end;
    end;
  end;
  return false;
end;

function mma_before(index: 0..TABLE_ENTRIES-1): boolean;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < index then
      if table[i].kind = KIND_MMA then return true; end;
    end;
  end;
  return false;
end;

function commit_before(index: 0..TABLE_ENTRIES-1): boolean;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < index then
      if table[i].kind = KIND_COMMIT then return true; end;
    end;
  end;
  return false;
end;

function credits_for(mask: Mask; kind: Kind): boolean;
begin
  for q: Quadrant do
    if mask[q] then
      if kind = KIND_MMA & mma_credits[q] = 0 then return false; end;
      if kind = KIND_LOAD & load_credits[q] = 0 then return false; end;
    end;
  end;
  return true;
end;

procedure remove_table_entry(index: 0..TABLE_ENTRIES-1);
begin
  for i := 0 to TABLE_ENTRIES-2 do
    if i >= index then table[i] := table[i+1]; end;
  end;
  undefine table[TABLE_ENTRIES-1];
  table_count := table_count - 1;
end;

-- ALLOCATOR
function block_free(size: Size): boolean;
begin
  return exists g: Granule do
           g % size = 0 & g + size <= GRANULES
           & (forall h: Granule do (h >= g & h < g + size) -> !allocated[h] end)
         end;
end;

procedure push_answer(kind: AnswerKind; seq: Seq);
begin
  assert answer_count < ANSWER_DEPTH "answer queue overflow";
  answers[answer_count].kind := kind;
  answers[answer_count].seq := seq;
  answer_count := answer_count + 1;
end;

-- QUADRANT HELPERS
procedure push_done(var quad: QuadrantState; kind: Kind; seq: Seq);
begin
  assert quad.done_count < DONE_DEPTH "done report lost";
  quad.done[quad.done_count].kind := kind;
  quad.done[quad.done_count].seq := seq;
  quad.done_count := quad.done_count + 1;
end;

function read_passed(q: Quadrant; seq: Seq; col: Column): boolean;
begin
  alias quad: quadrants[q] do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < quad.mma_count then
        if quad.mma[i].seq = seq then
          return i < quad.read_index
               | (i = quad.read_index & col < quad.mma[i].first + quad.read_offset);
        end;
      end;
    end;
  end;
  return true;
end;

-- An MMA closed inside its first column waits for the walk to pass that
-- column, as any other MMA does for the columns that it delivered.
function done_column(entry: MmaEntry): Column;
begin
  if entry.closed & entry.close_end > entry.first then return entry.close_end - 1; end;
  if entry.closed then return entry.first; end;
  return entry.last;
end;

function wb_full(q: Quadrant; position: WbPosition): boolean;
begin
  return position + (quadrants[q].wb_beat > 0 ? 1 : 0) < quadrants[q].wb_count;
end;

-- The copy takes any full entry of the column, passed or not. Entries are
-- kept in write order, so of two the later one holds the later write-back.
function copy_entry(q: Quadrant; c: Column): 0..WB_ENTRIES;
var found: 0..WB_ENTRIES;
begin
  found := WB_ENTRIES;
  alias quad: quadrants[q] do
    for i := 0 to WB_ENTRIES-1 do
      if wb_full(q, i) & quad.wb_buffer[i].col = c then found := i; end;
    end;
  end;
  return found;
end;

-- An MMA queue entry and its credit are released once both sequencers have
-- passed it and its done is reported. Without the change the entry also
-- waits until none of its columns is left in the write-back buffer, because
-- a buffered column is matched against the entry that the read sequencer
-- walks. The RTL of the change keeps that match in sticky flags instead, and
-- flushes the bits of an early last here, at the frozen done.
procedure release_mma_entries(q: Quadrant);
var busy: boolean;
begin
  alias quad: quadrants[q] do
    while quad.mma_count > 0 & quad.read_index > 0 & quad.wb_index > 0 do
      busy := quad.mma[0].owed;
      for i := 0 to WB_ENTRIES-1 do
        if !BYPASS & wb_full(q, i) then
          if quad.wb_buffer[i].seq = quad.mma[0].seq then busy := true; end;
        end;
      end;
      if busy then return; end;
      if BYPASS & quad.mma[0].closed then
        for d: Column do
          if d >= quad.mma[0].close_end & d < quad.mma[0].flush_end then quad.pending[d] := false; end;
        end;
      end;
      for i := 0 to QUEUE_DEPTH-2 do quad.mma[i] := quad.mma[i+1]; end;
      undefine quad.mma[QUEUE_DEPTH-1];
      quad.mma_count := quad.mma_count - 1;
      quad.read_index := quad.read_index - 1;
      quad.wb_index := quad.wb_index - 1;
      mma_credits[q] := mma_credits[q] + 1;
    end;
  end;
end;

-- CHECKER HELPERS
-- Columns that an early last leaves unwritten keep the version before the
-- MMA, so every expectation that names the MMA on them is moved back.
procedure forget_version(q: Quadrant; seq: Seq; first: Column; last: Column; prev: Values);
begin
  for c: Column do
    if c >= first & c <= last then
      if reference[q][c] = seq then reference[q][c] := prev[c]; end;
      for i := 0 to TABLE_ENTRIES-1 do
        if i < table_count then
          if table[i].kind = KIND_LOAD & table[i].mask[q] & c >= table[i].first & c <= table[i].last then
            if table[i].expect[q][c] = seq then table[i].expect[q][c] := prev[c]; end;
          end;
        end;
      end;
      for i := 0 to QUEUE_DEPTH-1 do
        if i < quadrants[q].load_count then
          if c >= quadrants[q].load[i].first & c <= quadrants[q].load[i].last then
            if quadrants[q].load[i].expect[c] = seq then quadrants[q].load[i].expect[c] := prev[c]; end;
          end;
        end;
      end;
      for i := 0 to TABLE_ENTRIES-1 do
        if i < tensor_cores[q].count then
          if c >= tensor_cores[q].work[i].first & c <= tensor_cores[q].work[i].last then
            if tensor_cores[q].work[i].prev[c] = seq then tensor_cores[q].work[i].prev[c] := prev[c]; end;
          end;
        end;
      end;
    end;
  end;
end;

function older_mma_open(seq: Seq): boolean;
begin
  for q: Quadrant do
    for i := 0 to QUEUE_DEPTH-1 do
      if i >= quadrants[q].wb_index & i < quadrants[q].mma_count then
        if quadrants[q].mma[i].seq < seq then return true; end;
      end;
    end;
  end;
  return false;
end;

-- An ALLOC may still wait at the end for granules that no FREE returns.
function all_done(): boolean;
begin
  if sent < DESCRIPTORS | desc_valid | table_count > 0 | answer_count > 0 then
    return false;
  end;
  if alloc_count > 0 then
    if block_free(alloc_fifo[0].size) then return false; end;
  end;
  for q: Quadrant do
    if quadrants[q].mma_count > 0 | quadrants[q].load_count > 0 | quadrants[q].wb_count > 0
     | quadrants[q].done_count > 0 | quadrants[q].dropping | tensor_cores[q].count > 0 then
      return false;
    end;
  end;
  return true;
end;

-- THREAD
function mask_of(quadrant: Quadrant; all: boolean): Mask;
var mask: Mask;
begin
  for q: Quadrant do mask[q] := all | q = quadrant; end;
  return mask;
end;

procedure send(d: Descriptor);
begin
  desc := d;
  desc.seq := sent + 1;
  desc_valid := true;
  sent := sent + 1;
end;

ruleset quadrant: Quadrant; all: boolean; first: Column; count: 0..COLUMNS-1; accumulate: boolean do
  rule "send MMA"
    !desc_valid & sent < DESCRIPTORS & first + count < COLUMNS & count < LONGEST
  ==>
  var d: Descriptor;
  begin
    undefine d;
    d.op := OP_MMA;
    d.mask := mask_of(quadrant, all);
    d.first := first;
    d.count := count;
    d.accumulate := accumulate;
    send(d);
  end;
end;

ruleset quadrant: Quadrant; all: boolean; first: Column; count: 0..COLUMNS-1 do
  rule "send LOAD"
    !desc_valid & sent < DESCRIPTORS & first + count < COLUMNS & count < LONGEST
  ==>
  var d: Descriptor;
  begin
    undefine d;
    d.op := OP_LOAD;
    d.mask := mask_of(quadrant, all);
    d.first := first;
    d.count := count;
    send(d);
  end;
end;

ruleset size: Size do
  rule "send ALLOC"
    ALLOCATOR & !desc_valid & sent < DESCRIPTORS
  ==>
  var d: Descriptor;
  begin
    undefine d;
    d.op := OP_ALLOC;
    d.size := size;
    send(d);
  end;
end;

-- A warp frees its columns only after its barrier completed, so a FREE
-- waits for the arrivals of every earlier COMMIT.
ruleset size: 1..GRANULES; granule: Granule do
  rule "send FREE"
    ALLOCATOR & !desc_valid & sent < DESCRIPTORS & arrivals_seen = commits_sent
  ==>
  var d: Descriptor;
  begin
    undefine d;
    d.op := OP_FREE;
    d.size := size;
    d.granule := granule;
    send(d);
  end;
end;

rule "send COMMIT"
  !desc_valid & sent < DESCRIPTORS
==>
var d: Descriptor;
begin
  undefine d;
  d.op := OP_COMMIT;
  send(d);
  commits_sent := commits_sent + 1;
end;

-- DECODE
rule "decode MMA"
  desc_valid & desc.op = OP_MMA & table_count < TABLE_ENTRIES
  & !load_blocks_mma(desc.mask, desc.first, desc.first + desc.count)
  & credits_for(desc.mask, KIND_MMA)
==>
var last: Column;
var entry: MmaEntry;
var work: TcEntry;
begin
  last := desc.first + desc.count;

  undefine table[table_count];
  table[table_count].kind := KIND_MMA;
  table[table_count].seq := desc.seq;
  table[table_count].mask := desc.mask;
  table[table_count].first := desc.first;
  table[table_count].last := last;
  for q: Quadrant do table[table_count].done[q] := false; end;
  table_count := table_count + 1;

  -- The broadcast lands in the quadrant's queue before any write-back beat
  -- of this MMA can reach the quadrant, so both happen in this step.
  undefine entry;
  entry.seq := desc.seq;
  entry.first := desc.first;
  entry.last := last;
  entry.accumulate := desc.accumulate;
  entry.closed := false;
  entry.owed := false;
  for q: Quadrant do
    if desc.mask[q] then
      quadrants[q].mma[quadrants[q].mma_count] := entry;
      quadrants[q].mma_count := quadrants[q].mma_count + 1;
      mma_credits[q] := mma_credits[q] - 1;

      undefine work;
      work.seq := desc.seq;
      work.first := desc.first;
      work.last := last;
      work.accumulate := desc.accumulate;
      for c: Column do
        if c >= desc.first & c <= last then
          work.prev[c] := reference[q][c];
          reference[q][c] := desc.seq;
        end;
      end;
      if desc.accumulate then work.reads := 0; else work.reads := desc.count + 1; end;
      work.writes := 0;
      work.write_beat := 0;
      work.late := false;
      work.closed := false;
      tensor_cores[q].work[tensor_cores[q].count] := work;
      tensor_cores[q].count := tensor_cores[q].count + 1;
    end;
  end;

  undefine desc;
  desc_valid := false;
end;

procedure broadcast_load(index: 0..TABLE_ENTRIES-1);
var entry: LoadEntry;
begin
  for q: Quadrant do
    if table[index].mask[q] then
      undefine entry;
      entry.seq := table[index].seq;
      entry.first := table[index].first;
      entry.last := table[index].last;
      entry.expect := table[index].expect[q];
      quadrants[q].load[quadrants[q].load_count] := entry;
      quadrants[q].load_count := quadrants[q].load_count + 1;
      load_credits[q] := load_credits[q] - 1;
    end;
  end;
  table[index].held := false;
end;

rule "decode LOAD"
  desc_valid & desc.op = OP_LOAD & table_count < TABLE_ENTRIES
  & (mma_blocks_load(table_count, desc.mask, desc.first, desc.first + desc.count)
     | credits_for(desc.mask, KIND_LOAD))
==>
var index: 0..TABLE_ENTRIES-1;
begin
  index := table_count;
  undefine table[index];
  table[index].kind := KIND_LOAD;
  table[index].seq := desc.seq;
  table[index].mask := desc.mask;
  table[index].first := desc.first;
  table[index].last := desc.first + desc.count;
  for q: Quadrant do
    table[index].done[q] := false;
    if desc.mask[q] then
      for c: Column do
        if c >= desc.first & c <= desc.first + desc.count then
          table[index].expect[q][c] := reference[q][c];
        end;
      end;
    end;
  end;
  table_count := table_count + 1;

  if mma_blocks_load(index, desc.mask, desc.first, desc.first + desc.count) then
    table[index].held := true;
  else
    broadcast_load(index);
  end;

  undefine desc;
  desc_valid := false;
end;

rule "decode COMMIT"
  desc_valid & desc.op = OP_COMMIT & table_count < TABLE_ENTRIES
==>
begin
  undefine table[table_count];
  table[table_count].kind := KIND_COMMIT;
  table[table_count].seq := desc.seq;
  table_count := table_count + 1;
  undefine desc;
  desc_valid := false;
end;

-- Only an ALLOC that is answered at once waits, and only for queue space.
rule "decode ALLOC"
  desc_valid & desc.op = OP_ALLOC
  & (answer_count < ANSWER_DEPTH | (desc.size <= GRANULES & alloc_count < ALLOC_FIFO_DEPTH))
==>
begin
  if desc.size > GRANULES then
    push_answer(BAD_SIZE, desc.seq);
  elsif alloc_count = ALLOC_FIFO_DEPTH then
    push_answer(RETRY, desc.seq);
  else
    alloc_fifo[alloc_count].seq := desc.seq;
    alloc_fifo[alloc_count].size := desc.size;
    alloc_count := alloc_count + 1;
  end;
  undefine desc;
  desc_valid := false;
end;

rule "decode FREE"
  desc_valid & desc.op = OP_FREE
==>
var legal: boolean;
begin
  legal := desc.granule % desc.size = 0 & desc.granule + desc.size <= GRANULES;
  if legal then
    for g: Granule do
      if g >= desc.granule & g < desc.granule + desc.size & !allocated[g] then legal := false; end;
    end;
  end;
  if legal then
    for g: Granule do
      if g >= desc.granule & g < desc.granule + desc.size then allocated[g] := false; end;
    end;
  end;
  undefine desc;
  desc_valid := false;
end;

-- ISSUE UNIT
ruleset index: 0..TABLE_ENTRIES-1 do
  rule "release held LOAD"
    index < table_count & table[index].kind = KIND_LOAD & table[index].held
    & !mma_blocks_load(index, table[index].mask, table[index].first, table[index].last)
    & credits_for(table[index].mask, KIND_LOAD)
  ==>
  begin
    broadcast_load(index);
  end;

  rule "retire COMMIT"
    index < table_count & table[index].kind = KIND_COMMIT
    & !commit_before(index) & !mma_before(index)
    & answer_count < ANSWER_DEPTH
  ==>
  begin
    push_answer(ARRIVAL, table[index].seq);
    remove_table_entry(index);
  end;
end;

rule "grant ALLOC"
  alloc_count > 0 & answer_count < ANSWER_DEPTH & block_free(alloc_fifo[0].size)
==>
var granted: boolean;
begin
  granted := false;
  for g: Granule do
    if !granted & g % alloc_fifo[0].size = 0 & g + alloc_fifo[0].size <= GRANULES then
      if forall h: Granule do (h >= g & h < g + alloc_fifo[0].size) -> !allocated[h] end then
        for h: Granule do
          if h >= g & h < g + alloc_fifo[0].size then allocated[h] := true; end;
        end;
        granted := true;
      end;
    end;
  end;
  push_answer(GRANT, alloc_fifo[0].seq);
  for i: 0..ALLOC_FIFO_DEPTH-1 do
    if i < ALLOC_FIFO_DEPTH-1 then alloc_fifo[i] := alloc_fifo[i+1]; end;
  end;
  undefine alloc_fifo[ALLOC_FIFO_DEPTH-1];
  alloc_count := alloc_count - 1;
end;

ruleset q: Quadrant do
  rule "take done report"
    quadrants[q].done_count > 0
  ==>
  var report: DoneReport;
  var found: boolean;
  begin
    report := quadrants[q].done[0];
    for i := 0 to DONE_DEPTH-2 do quadrants[q].done[i] := quadrants[q].done[i+1]; end;
    undefine quadrants[q].done[DONE_DEPTH-1];
    quadrants[q].done_count := quadrants[q].done_count - 1;

    found := false;
    for i := 0 to TABLE_ENTRIES-1 do
      if !found & i < table_count then
        if table[i].seq = report.seq then
          found := true;
          if table[i].kind != report.kind | !table[i].mask[q] | table[i].done[q]
           | (table[i].kind = KIND_LOAD & table[i].held) then
            error "done report that no entry expects";
          end;
          table[i].done[q] := true;
          if forall p: Quadrant do table[i].mask[p] -> table[i].done[p] end then
            remove_table_entry(i);
          end;
        end;
      end;
    end;
    if !found then
      error "done report that no entry expects";
    end;
  end;
end;

-- TENSOR CORES
procedure retire_tc_work(q: Quadrant);
begin
  alias tc: tensor_cores[q] do
    while tc.count > 0
        & tc.work[0].reads = tc.work[0].last - tc.work[0].first + 1
        & tc.work[0].writes = tc.work[0].last - tc.work[0].first + 1
        & !tc.work[0].late do
      for i := 0 to TABLE_ENTRIES-2 do tc.work[i] := tc.work[i+1]; end;
      undefine tc.work[TABLE_ENTRIES-1];
      tc.count := tc.count - 1;
    end;
  end;
end;

function tc_read_slot(q: Quadrant): 0..TABLE_ENTRIES;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < tensor_cores[q].count then
      if tensor_cores[q].work[i].reads <= tensor_cores[q].work[i].last - tensor_cores[q].work[i].first then
        return i;
      end;
    end;
  end;
  return TABLE_ENTRIES;
end;

function tc_write_slot(q: Quadrant): 0..TABLE_ENTRIES;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < tensor_cores[q].count then
      if tensor_cores[q].work[i].writes <= tensor_cores[q].work[i].last - tensor_cores[q].work[i].first
       | tensor_cores[q].work[i].late then
        return i;
      end;
    end;
  end;
  return TABLE_ENTRIES;
end;

function tc_can_write(q: Quadrant; style: 0..3): boolean;
var slot: 0..TABLE_ENTRIES;
begin
  slot := tc_write_slot(q);
  if slot = TABLE_ENTRIES then return false; end;
  alias work: tensor_cores[q].work[slot] do
    if work.late then return style = 0; end;
    if work.reads <= work.writes then return false; end;
    switch style
    case 0: return true;
    case 1: return tc_faults > 0 & work.write_beat = BEATS-1 & work.first + work.writes < work.last;
    case 2: return tc_faults > 0 & work.write_beat = BEATS-1 & work.first + work.writes = work.last;
    else return tc_faults > 0 & work.write_beat < BEATS-1;
    end;
  end;
end;

procedure tc_take_read(q: Quadrant; seq: Seq; col: Column; value: Version; last: boolean);
var slot: 0..TABLE_ENTRIES;
begin
  slot := tc_read_slot(q);
  if slot = TABLE_ENTRIES then
    error "read that no MMA expects";
  end;
  alias work: tensor_cores[q].work[slot] do
    if seq != work.seq | col != work.first + work.reads | last != (col = work.last) then
      error "read out of order";
    end;
    if value != work.prev[col] & !(work.closed & col >= work.close_end) then
      error "read returned a stale accumulator";
    end;
    work.reads := work.reads + 1;
  end;
  retire_tc_work(q);
end;

-- REGISTER-FILE SLICE
procedure rf_take_column(q: Quadrant; seq: Seq; col: Column; value: Version; source: Column;
                         expect: Version; last: boolean);
begin
  if rf[q].busy & (seq != rf[q].seq | col != rf[q].next) then
    error "load column out of order";
  end;
  if value != expect | source != col then
    error "load returned the wrong version";
  end;
  if last then
    undefine rf[q];
    rf[q].busy := false;
  else
    rf[q].busy := true;
    rf[q].seq := seq;
    rf[q].next := col + 1;
  end;
end;

-- QUADRANT
procedure load_step(q: Quadrant; c: Column);
begin
  alias quad: quadrants[q] do
    alias entry: quad.load[0] do
      if c = entry.last then
        push_done(quad, KIND_LOAD, entry.seq);
        quad.load_offset := 0;
        for i := 0 to QUEUE_DEPTH-2 do quad.load[i] := quad.load[i+1]; end;
        undefine quad.load[QUEUE_DEPTH-1];
        quad.load_count := quad.load_count - 1;
        load_credits[q] := load_credits[q] + 1;
      else
        quad.load_offset := quad.load_offset + 1;
      end;
    end;
  end;
end;

ruleset q: Quadrant do
  alias quad: quadrants[q] do

  rule "read sequencer"
    quad.read_index < quad.mma_count
    & !quad.pending[quad.mma[quad.read_index].first + quad.read_offset]
  ==>
  var c: Column;
  var index: 0..QUEUE_DEPTH-1;
  begin
    index := quad.read_index;
    alias entry: quad.mma[index] do
      c := entry.first + quad.read_offset;
      if entry.accumulate then tc_take_read(q, entry.seq, c, quad.store[c], c = entry.last); end;
      if !entry.closed | c < entry.close_end then
        quad.pending[c] := true;
      end;
      if c = entry.last then
        quad.read_index := quad.read_index + 1;
        quad.read_offset := 0;
      else
        quad.read_offset := quad.read_offset + 1;
      end;
    end;
    release_mma_entries(q);
  end;

  -- Without the change the done report waits until the read sequencer has
  -- marked every column that the write-back delivered, because once the MMA
  -- is done only a pending bit stops a load of a column still in the
  -- write-back buffer. With it the copy serves that load, and the report
  -- follows the write-back alone. The entry stays until the frozen done.
  ruleset index: 0..QUEUE_DEPTH-1 do
    rule "report MMA done"
      index < quad.mma_count & quad.mma[index].owed
      & !(exists i: 0..QUEUE_DEPTH-1 do i < index & quad.mma[i].owed end)
      & (BYPASS | read_passed(q, quad.mma[index].seq, done_column(quad.mma[index])))
    ==>
    begin
      push_done(quad, KIND_MMA, quad.mma[index].seq);
      quad.mma[index].owed := false;
      release_mma_entries(q);
    end;
  end;

  rule "write column to banks"
    wb_full(q, 0)
    & read_passed(q, quad.wb_buffer[0].seq, quad.wb_buffer[0].col)
  ==>
  var head: WbEntry;
  begin
    head := quad.wb_buffer[0];
    for i := 0 to QUEUE_DEPTH-1 do
      if i < quad.mma_count then
        if quad.mma[i].seq = head.seq
         & (head.value != head.seq | head.col < quad.mma[i].first | head.col > done_column(quad.mma[i])) then
          error "column written by a write-back it does not own";
        end;
      end;
    end;
    quad.store[head.col] := head.value;
    quad.pending[head.col] := false;

    -- the written entry goes behind the others, and keeps its tag and lanes
    for i := 0 to WB_ENTRIES-2 do quad.wb_buffer[i] := quad.wb_buffer[i+1]; end;
    quad.wb_buffer[WB_ENTRIES-1] := head;
    if BYPASS then
      quad.wb_first := (quad.wb_first + 1) % WB_ENTRIES;
    else
      undefine quad.wb_buffer[WB_ENTRIES-1];
    end;
    quad.wb_count := quad.wb_count - 1;
    release_mma_entries(q);
  end;

  rule "load sequencer"
    quad.load_count > 0
    & !quad.pending[quad.load[0].first + quad.load_offset]
    & !(BYPASS & copy_entry(q, quad.load[0].first + quad.load_offset) < WB_ENTRIES)
  ==>
  var c: Column;
  begin
    alias entry: quad.load[0] do
      c := entry.first + quad.load_offset;
      rf_take_column(q, entry.seq, c, quad.store[c], c, entry.expect[c], c = entry.last);
      load_step(q, c);
    end;
  end;

  -- A load of a column that is complete in a write-back entry takes that
  -- entry's lanes, whether the column is pending or not. A bank read made
  -- beside the copy is discarded, so it is left out.
  rule "load copy"
    BYPASS & quad.load_count > 0
    & copy_entry(q, quad.load[0].first + quad.load_offset) < WB_ENTRIES
  ==>
  var c: Column;
  begin
    alias entry: quad.load[0] do
      c := entry.first + quad.load_offset;
      alias source: quad.wb_buffer[copy_entry(q, c)] do
        -- lanes of two columns are never a right answer
        if source.beats < BEATS then
          error "load returned the wrong version";
        end;
        rf_take_column(q, entry.seq, c, source.value, source.source, entry.expect[c], c = entry.last);
      end;
      load_step(q, c);
    end;
  end;

  -- Style 0 is a correct beat, 1 an early last on the final beat of a
  -- column, 2 a final column without last that an extra beat closes later,
  -- and 3 an early last inside a column, which drops that column.
  ruleset style: 0..3 do
    rule "write-back beat"
      (quad.dropping | quad.wb_beat > 0 | quad.wb_count < WB_ENTRIES) & tc_can_write(q, style)
    ==>
    var slot: 0..TABLE_ENTRIES-1;
    var seq: Seq;
    var c: Column;
    var last: boolean;
    var final: boolean;
    var index: 0..QUEUE_DEPTH-1;
    var position: WbPosition;
    begin
      -- tensor cores
      slot := tc_write_slot(q);
      alias work: tensor_cores[q].work[slot] do
        seq := work.seq;
        if work.late then
          last := true;
          work.late := false;
        else
          c := work.first + work.writes;
          if style = 1 then
            last := true;
            tc_faults := tc_faults - 1;
            forget_version(q, work.seq, c + 1, work.last, work.prev);
            work.closed := true;
            work.close_end := c + 1;
            work.writes := work.last - work.first + 1;
            work.write_beat := 0;
          elsif style = 2 then
            last := false;
            tc_faults := tc_faults - 1;
            work.writes := work.writes + 1;
            work.write_beat := 0;
            work.late := true;
          elsif style = 3 then
            last := true;
            tc_faults := tc_faults - 1;
            forget_version(q, work.seq, c, work.last, work.prev);
            work.closed := true;
            work.close_end := c;
            work.writes := work.last - work.first + 1;
            work.write_beat := 0;
          elsif work.write_beat = BEATS-1 then
            last := c = work.last;
            work.writes := work.writes + 1;
            work.write_beat := 0;
          else
            last := false;
            work.write_beat := work.write_beat + 1;
          end;
        end;
      end;
      retire_tc_work(q);

      -- quadrant
      if quad.dropping then
        if last then quad.dropping := false; end;
      elsif quad.wb_index = quad.mma_count then
        error "write-back with no MMA outstanding";
      else
        index := quad.wb_index;
        alias entry: quad.mma[index] do
          c := entry.first + quad.wb_offset;
          final := quad.wb_beat = BEATS-1;
          if quad.wb_beat = 0 then
            position := quad.wb_count;
            quad.wb_buffer[position].value := seq;
            quad.wb_buffer[position].source := c;
            quad.wb_buffer[position].beats := 1;
            quad.wb_count := quad.wb_count + 1;
          else
            position := quad.wb_count - 1;
            quad.wb_buffer[position].beats := quad.wb_buffer[position].beats + 1;
          end;

          if final then
            quad.wb_buffer[position].seq := entry.seq;
            quad.wb_buffer[position].col := c;
            quad.wb_beat := 0;
          elsif last then
            -- the partial column is dropped and its lanes stay in the entry
            quad.wb_count := quad.wb_count - 1;
            quad.wb_beat := 0;
            if !BYPASS then undefine quad.wb_buffer[position]; end;
          else
            quad.wb_beat := quad.wb_beat + 1;
          end;

          if last & (!final | c < entry.last) then
            entry.closed := true;
            entry.close_end := final ? c + 1 : c;
            if BYPASS then entry.flush_end := entry.close_end; end;
            -- only bits set by this MMA's read, at the frozen done with the change
            for d: Column do
              if d >= entry.close_end & d <= entry.last & read_passed(q, entry.seq, d) then
                if BYPASS then entry.flush_end := d + 1; else quad.pending[d] := false; end;
              end;
            end;
          elsif final & c = entry.last & !last then
            quad.dropping := true;
          end;

          if last | (final & c = entry.last) then
            entry.owed := true;
            quad.wb_index := quad.wb_index + 1;
            quad.wb_offset := 0;
          elsif final then
            quad.wb_offset := quad.wb_offset + 1;
          end;
        end;
        release_mma_entries(q);
      end;
    end;
  end;

  end;
end;

-- SHARED MEMORY
rule "shared memory takes bar_ write"
  answer_count > 0
==>
var answer: Answer;
begin
  answer := answers[0];
  for i := 0 to ANSWER_DEPTH-2 do answers[i] := answers[i+1]; end;
  undefine answers[ANSWER_DEPTH-1];
  answer_count := answer_count - 1;

  switch answer.kind
  case ARRIVAL:
    if answer.seq <= last_arrival then
      error "arrivals out of commit order";
    end;
    if older_mma_open(answer.seq) then
      error "arrival before an earlier MMA is done";
    end;
    last_arrival := answer.seq;
    arrivals_seen := arrivals_seen + 1;
  case GRANT:
    if answer.seq <= last_grant then
      error "grants out of request order";
    end;
    last_grant := answer.seq;
  else
  end;
end;

rule "all work done"
  all_done()
==>
begin
end;

-- START
startstate
begin
  undefine desc;
  desc_valid := false;
  sent := 0;
  commits_sent := 0;
  arrivals_seen := 0;
  undefine table;
  table_count := 0;
  for q: Quadrant do
    mma_credits[q] := QUEUE_DEPTH;
    load_credits[q] := QUEUE_DEPTH;
  end;
  for g: Granule do allocated[g] := false; end;
  undefine alloc_fifo;
  alloc_count := 0;
  undefine answers;
  answer_count := 0;

  for q: Quadrant do
    undefine quadrants[q];
    quadrants[q].mma_count := 0;
    quadrants[q].read_index := 0;
    quadrants[q].read_offset := 0;
    quadrants[q].wb_index := 0;
    quadrants[q].wb_offset := 0;
    quadrants[q].dropping := false;
    quadrants[q].load_count := 0;
    quadrants[q].load_offset := 0;
    quadrants[q].wb_count := 0;
    quadrants[q].wb_beat := 0;
    quadrants[q].wb_first := 0;
    quadrants[q].done_count := 0;
    for c: Column do
      quadrants[q].pending[c] := false;
      quadrants[q].store[c] := 0;
      reference[q][c] := 0;
    end;
    undefine tensor_cores[q];
    tensor_cores[q].count := 0;
    undefine rf[q];
    rf[q].busy := false;
  end;
  tc_faults := TC_FAULTS;
  last_arrival := 0;
  last_grant := 0;
end;

-- PROPERTIES
invariant "every column holds its last MMA's write-back when idle"
  all_done() -> forall q: Quadrant do forall c: Column do
                  quadrants[q].store[c] = reference[q][c] end end;

invariant "no pending bit when idle"
  all_done() -> forall q: Quadrant do forall c: Column do !quadrants[q].pending[c] end end;
