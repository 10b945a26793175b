-- SIZES
const
  COLUMNS: 4;
  BEATS: 4;
  TABLE_ENTRIES: 3;
  QUEUE_DEPTH: 2;         -- MMA queue and load queue
  WB_ENTRIES: 2;
  WB_RESERVE: 3;          -- beats kept free behind a high tc_wb_ready
  READ_ENTRIES: 2;
  LOAD_ENTRIES: 2;
  DESC_DEPTH: 2;
  ANSWER_DEPTH: 2;
  BANK_LATENCY: 2;        -- slot grant to data in the column buffer
  DESCRIPTORS: 3;
  TC_FAULTS: 1;           -- early last per run
  MENU: 10;
  BYPASS: false;          -- late change: a load is copied from a complete write-back entry
  WITHHOLD: 0;            -- windows per run in which the write slot is refused
  SHORT_MMA: false;       -- menu entry 7 is a one-column MMA on column 1

type
  Column: 0..COLUMNS-1;
  Offset: 0..COLUMNS;
  Beat: 0..BEATS-1;
  Seq: 1..DESCRIPTORS;
  Version: 0..DESCRIPTORS;
  Choice: 1..MENU;
  WbSlot: 0..WB_ENTRIES-1;
  WbMatch: 0..WB_ENTRIES;      -- WB_ENTRIES for no match

  Op: enum { OP_MMA, OP_LOAD, OP_ALLOC, OP_COMMIT };
  Kind: enum { KIND_MMA, KIND_LOAD, KIND_COMMIT };
  BroadcastOp: enum { BCAST_MMA, BCAST_MMA_ACCUMULATE, BCAST_LOAD };
  Requester: 0..2;             -- read, write, load
  Values: array [Column] of Version;

  Descriptor: record
    op: Op;
    seq: Seq;
    first: Column;
    count: 0..COLUMNS-1;       -- columns minus one
    accumulate: boolean;
  end;

  -- ISSUE PARTITION
  TableEntry: record
    kind: Kind;
    seq: Seq;
    first: Column;
    last: Column;
    held: boolean;
    expect: Values;            -- checker only
  end;

  Broadcast: record
    valid: boolean;
    op: BroadcastOp;
    col: Column;
    count: 1..COLUMNS;         -- bcast_count
    tag: Seq;
    expect: Values;            -- checker only
  end;

  DoneReport: record
    valid: boolean;
    kind: Kind;
    tag: Seq;
  end;

  Answer: record
    arrival: boolean;          -- else an allocation result
    seq: Seq;
  end;

  -- QUADRANT
  MmaEntry: record
    seq: Seq;
    first: Column;
    last: Column;
    accumulate: boolean;
    closed: boolean;
    close_col: Column;
    flush_last: Column;        -- last column that the walk marked past close_col
    owed: boolean;
  end;

  LoadEntry: record
    seq: Seq;
    first: Column;
    last: Column;
    expect: Values;            -- checker only
  end;

  ColumnBuffer: record         -- read or load entry of the slices
    seq: Seq;
    col: Column;
    value: Version;
    expect: Version;           -- checker only
    last: boolean;
    wait: 0..BANK_LATENCY;
    beat: Beat;
    source: Column;            -- column whose data the entry holds
    copy_from: WbMatch;        -- copy read from this entry in the next cycle
  end;

  -- Tag and MMA are written when beat 3 lands and kept after the bank write.
  -- The data changes as soon as the first beat of the next column lands.
  WbEntry: record
    full: boolean;
    passed: boolean;           -- registered, full and passed by the read walk
    seq: Seq;
    col: Column;
    value: Version;
    source: Column;
  end;
  WbEntries: array [WbSlot] of WbEntry;

  WbBeat: record
    valid: boolean;
    value: Version;
    last: boolean;
  end;

  -- TENSOR CORES
  TcEntry: record
    seq: Seq;
    first: Column;
    last: Column;
    accumulate: boolean;
    prev: Values;              -- checker only
    reads: Offset;             -- columns fully received
    read_beat: Beat;
    writes: Offset;            -- columns fully sent
    write_beat: Beat;
    closed: boolean;
    close_col: Column;
  end;

var
  -- thread and descriptor port
  sent: 0..DESCRIPTORS;
  port: Descriptor;
  port_valid: boolean;
  queue: array [0..DESC_DEPTH-1] of Descriptor;
  queue_count: 0..DESC_DEPTH;

  -- issue partition
  table: array [0..TABLE_ENTRIES-1] of TableEntry;
  table_count: 0..TABLE_ENTRIES;
  mma_credits: 0..QUEUE_DEPTH+1;
  load_credits: 0..QUEUE_DEPTH+1;
  bcast: Broadcast;
  done_in: DoneReport;
  credit_mma_in: boolean;
  credit_load_in: boolean;
  answers: array [0..ANSWER_DEPTH-1] of Answer;
  answer_count: 0..ANSWER_DEPTH;

  -- quadrant
  mma: array [0..QUEUE_DEPTH-1] of MmaEntry;
  mma_count: 0..QUEUE_DEPTH;
  read_index: 0..QUEUE_DEPTH;
  read_offset: 0..COLUMNS-1;
  wb_index: 0..QUEUE_DEPTH;
  wb_offset: 0..COLUMNS-1;
  load: array [0..QUEUE_DEPTH-1] of LoadEntry;
  load_count: 0..QUEUE_DEPTH;
  load_index: 0..QUEUE_DEPTH;  -- load being walked, the ones before it owe their done
  load_loaded: boolean;
  load_position: Column;       -- column presented by a loaded sequencer
  load_hit: boolean;           -- registered match of the column presented now
  load_hit_entry: WbSlot;
  pending: array [Column] of boolean;
  store: Values;
  last_grant: Requester;       -- round-robin state of the slot arbiter
  read_buffer: array [0..READ_ENTRIES-1] of ColumnBuffer;
  read_count: 0..READ_ENTRIES;
  load_buffer: array [0..LOAD_ENTRIES-1] of ColumnBuffer;
  load_buffer_count: 0..LOAD_ENTRIES;
  wb: WbEntries;
  wb_gather: WbSlot;
  wb_write: WbSlot;
  wb_beat: 0..BEATS-1;         -- beats of the column being gathered
  wb_top: WbBeat;              -- top's tc_wb port register
  wb_input: WbBeat;            -- quadrant input register
  wb_ready: boolean;           -- quadrant's registered tc_wb_ready
  wb_ready_pin: boolean;       -- top's register of it, at the pin
  done_out: DoneReport;
  credit_mma_out: boolean;
  credit_load_out: boolean;

  -- tensor cores and register-file slice
  tc: array [0..TABLE_ENTRIES-1] of TcEntry;
  tc_count: 0..TABLE_ENTRIES;
  tc_faults: 0..TC_FAULTS;
  withholding: boolean;
  windows_left: 0..WITHHOLD;
  rf_busy: boolean;
  rf_seq: Seq;
  rf_col: Column;

  -- checker
  reference: Values;
  last_arrival: 0..DESCRIPTORS;
  idle_phase: boolean;

-- DESCRIPTOR MENU
-- Ranges are chosen to collide on columns 0 and 1. Entries 6 and 7 run
-- past the last column, so the LOAD is clipped and the MMA is dropped.
-- Entry 10 has more write-back beats than the buffer holds. The short MMA
-- lets two entries hold one column, since every other MMA starts at column 0
-- and has an even number of columns.
function menu(choice: Choice): Descriptor;
var d: Descriptor;
begin
  undefine d;
  switch choice
  case 1: d.op := OP_MMA;  d.first := 0; d.count := 1; d.accumulate := true;
  case 2: d.op := OP_MMA;  d.first := 0; d.count := 1; d.accumulate := false;
  case 3: d.op := OP_MMA;  d.first := 0; d.count := 3; d.accumulate := true;
  case 4: d.op := OP_LOAD; d.first := 1; d.count := 0;
  case 5: d.op := OP_LOAD; d.first := 2; d.count := 1;
  case 6: d.op := OP_LOAD; d.first := 1; d.count := 3;
  case 7:
    if SHORT_MMA then
      d.op := OP_MMA;  d.first := 1; d.count := 0; d.accumulate := false;
    else
      d.op := OP_MMA;  d.first := 3; d.count := 1; d.accumulate := true;
    end;
  case 8: d.op := OP_COMMIT;
  case 9: d.op := OP_ALLOC;
  else    d.op := OP_MMA;  d.first := 0; d.count := 3; d.accumulate := false;
  end;
  return d;
end;

-- TABLE
function overlap(a_first: Column; a_last: Column; b_first: Column; b_last: Column): boolean;
begin
  return a_first <= b_last & b_first <= a_last;
end;

function mma_blocks_load(index: 0..TABLE_ENTRIES; first: Column; last: Column): boolean;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < index & i < table_count then
      if table[i].kind = KIND_MMA & overlap(table[i].first, table[i].last, first, last) then
        return true;
      end;
    end;
  end;
  return false;
end;

function load_blocks_mma(first: Column; last: Column): boolean;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < table_count then
      if table[i].kind = KIND_LOAD & overlap(table[i].first, table[i].last, first, last) then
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

function first_commit(): 0..TABLE_ENTRIES;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < table_count then
      if table[i].kind = KIND_COMMIT then return i; end;
    end;
  end;
  return TABLE_ENTRIES;
end;

function releasable_load(): 0..TABLE_ENTRIES;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < table_count then
      if table[i].kind = KIND_LOAD & table[i].held then
        if !mma_blocks_load(i, table[i].first, table[i].last) then return i; end;
      end;
    end;
  end;
  return TABLE_ENTRIES;
end;

procedure remove_table_entry(index: 0..TABLE_ENTRIES-1);
begin
  for i := 0 to TABLE_ENTRIES-2 do
    if i >= index then table[i] := table[i+1]; end;
  end;
  undefine table[TABLE_ENTRIES-1];
  table_count := table_count - 1;
end;

procedure push_answer(arrival: boolean; seq: Seq);
begin
  assert answer_count < ANSWER_DEPTH "answer queue overflow";
  answers[answer_count].seq := seq;
  answers[answer_count].arrival := arrival;
  answer_count := answer_count + 1;
end;

-- QUADRANT
function read_passed(seq: Seq; col: Column): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < mma_count then
      if mma[i].seq = seq then
        return i < read_index | (i = read_index & col < mma[i].first + read_offset);
      end;
    end;
  end;
  return true;
end;

function done_column(index: 0..QUEUE_DEPTH-1): Column;
begin
  if mma[index].closed then return mma[index].close_col; end;
  return mma[index].last;
end;

function wb_beats_held(): 0..WB_ENTRIES*BEATS;
var beats: 0..WB_ENTRIES*BEATS;
begin
  beats := wb_beat;
  for i: WbSlot do
    if wb[i].full then beats := beats + BEATS; end;
  end;
  return beats;
end;

function wb_empty(): boolean;
begin
  return wb_beat = 0 & forall i: WbSlot do !wb[i].full end;
end;

function write_requested(): boolean;
begin
  return wb[wb_write].full & wb[wb_write].passed;
end;

-- BYPASS
-- With the change any full entry matches, passed or not, and of two the
-- one off the write pointer holds the later write-back. Without it the
-- match only serves the timing check, on passed entries.
function entry_match(entries: WbEntries; write_entry: WbSlot; col: Column): WbMatch;
var found: WbMatch;
begin
  found := WB_ENTRIES;
  for i: WbSlot do
    if entries[i].full & (BYPASS | entries[i].passed) & entries[i].col = col then
      if found = WB_ENTRIES | !BYPASS | i != write_entry then found := i; end;
    end;
  end;
  return found;
end;

-- An idle sequencer presents the first column of the load that has just
-- arrived, straight from the broadcast.
function load_column(): Column;
begin
  if load_loaded then return load_position; end;
  return load[load_index].first;
end;

-- Entry that the column presented now is copied from, WB_ENTRIES for none.
-- A loaded sequencer takes its hit register, still qualified by the entry
-- being full. An idle one compares the broadcast column with the entries in
-- this cycle. Without the change the timing check asks only about a loaded
-- sequencer and a pending column in a passed entry.
function copy_source(): WbMatch;
var col: Column;
begin
  if load_index >= load_count | load_buffer_count >= LOAD_ENTRIES then return WB_ENTRIES; end;
  col := load_column();
  if !(BYPASS | pending[col]) then return WB_ENTRIES; end;
  if load_loaded then
    if load_hit & wb[load_hit_entry].full then return load_hit_entry; end;
    return WB_ENTRIES;
  end;
  if BYPASS then return entry_match(wb, wb_write, col); end;
  return WB_ENTRIES;
end;

-- CHECKER
procedure forget_version(seq: Seq; first: Column; last: Column; prev: Values);
begin
  for c: Column do
    if c >= first & c <= last then
      if reference[c] = seq then reference[c] := prev[c]; end;
      for i := 0 to TABLE_ENTRIES-1 do
        if i < table_count then
          if table[i].kind = KIND_LOAD & c >= table[i].first & c <= table[i].last then
            if table[i].expect[c] = seq then table[i].expect[c] := prev[c]; end;
          end;
        end;
        if i < tc_count then
          if c >= tc[i].first & c <= tc[i].last then
            if tc[i].prev[c] = seq then tc[i].prev[c] := prev[c]; end;
          end;
        end;
      end;
      for i := 0 to QUEUE_DEPTH-1 do
        if i < load_count then
          if c >= load[i].first & c <= load[i].last then
            if load[i].expect[c] = seq then load[i].expect[c] := prev[c]; end;
          end;
        end;
      end;
      if bcast.valid then
        if bcast.op = BCAST_LOAD & c >= bcast.col & c < bcast.col + bcast.count then
          if bcast.expect[c] = seq then bcast.expect[c] := prev[c]; end;
        end;
      end;
    end;
  end;
end;

function older_mma_open(seq: Seq): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i >= wb_index & i < mma_count then
      if mma[i].seq < seq then return true; end;
    end;
  end;
  return false;
end;

function all_done(): boolean;
begin
  return sent = DESCRIPTORS & !port_valid & queue_count = 0 & table_count = 0
       & !bcast.valid & !done_in.valid & answer_count = 0
       & mma_count = 0 & load_count = 0 & read_count = 0 & load_buffer_count = 0
       & wb_empty() & !wb_top.valid & !wb_input.valid & !done_out.valid & tc_count = 0
       & mma_credits = QUEUE_DEPTH & load_credits = QUEUE_DEPTH
       & !credit_mma_in & !credit_load_in & !credit_mma_out & !credit_load_out;
end;

-- TENSOR CORES
function tc_read_slot(): 0..TABLE_ENTRIES;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < tc_count then
      if tc[i].reads <= tc[i].last - tc[i].first then return i; end;
    end;
  end;
  return TABLE_ENTRIES;
end;

function tc_write_slot(): 0..TABLE_ENTRIES;
begin
  for i := 0 to TABLE_ENTRIES-1 do
    if i < tc_count then
      if tc[i].writes <= tc[i].last - tc[i].first then return i; end;
    end;
  end;
  return TABLE_ENTRIES;
end;

-- Action 1 sends the next write-back beat, 2 the same beat with an early last.
-- The tensor cores may pause only between columns, for the reason given
-- at ready_choice, and a column in progress goes on while the pin is ready.
function tc_can_write(action: 0..2): boolean;
var slot: 0..TABLE_ENTRIES;
begin
  slot := tc_write_slot();
  if action = 0 then
    if slot = TABLE_ENTRIES | !wb_ready_pin then return true; end;
    return tc[slot].write_beat = 0;
  end;
  if !wb_ready_pin then return false; end;
  if slot = TABLE_ENTRIES then return false; end;
  if tc[slot].reads <= tc[slot].writes then return false; end;
  if action = 2 then
    return tc_faults > 0 & tc[slot].write_beat = BEATS-1 & tc[slot].first + tc[slot].writes < tc[slot].last;
  end;
  return true;
end;

procedure retire_tc_work();
begin
  while tc_count > 0
      & tc[0].reads = tc[0].last - tc[0].first + 1
      & tc[0].writes = tc[0].last - tc[0].first + 1 do
    for i := 0 to TABLE_ENTRIES-2 do tc[i] := tc[i+1]; end;
    undefine tc[TABLE_ENTRIES-1];
    tc_count := tc_count - 1;
  end;
end;

function read_beat_ready(): boolean;
begin
  return read_count > 0 & read_buffer[0].wait = 0;
end;

function load_beat_ready(): boolean;
begin
  return load_buffer_count > 0 & load_buffer[0].wait = 0;
end;

-- A receiver may hold ready low only before the first beat of a column,
-- because a stall inside a column only moves the column's last beat,
-- which a stall before the first beat can do as well.
function ready_choice(ready: boolean; beat_ready: boolean; beat: Beat): boolean;
begin
  if !beat_ready then return !ready; end;
  return ready | beat = 0;
end;

-- CLOCK
-- The environment may refuse the write slot in one window of cycles, as the
-- bench's force on write_request does. A window opens when an entry asks for
-- the slot and lasts as long as the environment chooses. The admission
-- counts every full entry as occupied, so a refused entry takes no beat.
ruleset send: 0..MENU; tc_rd_ready: boolean; rf_ld_ready: boolean; bar_ready: boolean;
        wb_action: 0..2; withhold: boolean do
rule "clock"
  (!withhold | withholding | (windows_left > 0 & write_requested()))
  & (!bar_ready | answer_count > 0)
  & (send = 0 | (sent < DESCRIPTORS & queue_count + (port_valid ? 1 : 0) < DESC_DEPTH))
  & ready_choice(tc_rd_ready, read_beat_ready(), read_buffer[0].beat)
  & ready_choice(rf_ld_ready, load_beat_ready(), load_buffer[0].beat)
  & tc_can_write(wb_action)
  & !all_done()
==>
var head: Descriptor;
var from_port: boolean;
var decode_valid: boolean;
var consumed: boolean;
var new_bcast: Broadcast;
var answer_push: boolean;
var release: 0..TABLE_ENTRIES;
var commit: 0..TABLE_ENTRIES;
var last: Column;
var index: 0..TABLE_ENTRIES;
var want_read: boolean;
var want_write: boolean;
var want_load: boolean;
var pass_column: boolean;
var grant: Requester;
var wants: array [Requester] of boolean;
var granted: boolean;
var c: Column;
var slot: 0..TABLE_ENTRIES;
var buffer: ColumnBuffer;
var beat: WbBeat;
var report: DoneReport;
var next_done: DoneReport;
var next_credit_mma: boolean;
var next_credit_load: boolean;
var free_beats: 0..WB_ENTRIES*BEATS;
var walk_valid: boolean;
var copy: boolean;
var source: WbMatch;
var advance: boolean;
var load_col: Column;
var candidate: Column;
var has_candidate: boolean;
var hit: WbMatch;
var entries: WbEntries;
var write_entry: WbSlot;
var passed_now: array [WbSlot] of boolean;
var retire: boolean;
begin
  -- The copy is decided from registers, the load entry's included.
  source := WB_ENTRIES;
  if BYPASS then source := copy_source(); end;
  copy := source < WB_ENTRIES;

  -- With the change an MMA entry is freed at the frozen done, from the
  -- registered pointers (walked and written). Its report goes out in this
  -- cycle if it has not gone before.
  retire := BYPASS & mma_count > 0 & read_index > 0 & wb_index > 0;

  -- REGISTER-FILE SLICE TAKES A LOAD BEAT
  if rf_ld_ready then
    alias entry: load_buffer[0] do
      if entry.beat = 0 then
        if rf_busy & (entry.seq != rf_seq | entry.col != rf_col + 1) then
          error "load column out of order";
        end;
        if entry.value != entry.expect | entry.source != entry.col then
          error "load returned the wrong version";
        end;
      end;
      if entry.beat = BEATS-1 then
        if entry.last then
          rf_busy := false;
          undefine rf_seq;
          undefine rf_col;
        else
          rf_busy := true;
          rf_seq := entry.seq;
          rf_col := entry.col;
        end;
        for i := 0 to LOAD_ENTRIES-2 do load_buffer[i] := load_buffer[i+1]; end;
        undefine load_buffer[LOAD_ENTRIES-1];
        load_buffer_count := load_buffer_count - 1;
      else
        entry.beat := entry.beat + 1;
      end;
    end;
  end;

  -- TENSOR CORES TAKE A READ BEAT
  if tc_rd_ready then
    slot := tc_read_slot();
    if slot = TABLE_ENTRIES then
      error "read that no MMA expects";
    end;
    alias entry: read_buffer[0] do
      alias work: tc[slot] do
        if entry.seq != work.seq | entry.col != work.first + work.reads
         | entry.beat != work.read_beat | entry.last != (entry.col = work.last) then
          error "read out of order";
        end;
        if entry.beat = 0 & entry.value != work.prev[entry.col]
         & !(work.closed & entry.col > work.close_col) then
          error "read returned a stale accumulator";
        end;
        if work.read_beat = BEATS-1 then
          work.read_beat := 0;
          work.reads := work.reads + 1;
        else
          work.read_beat := work.read_beat + 1;
        end;
      end;
      if entry.beat = BEATS-1 then
        for i := 0 to READ_ENTRIES-2 do read_buffer[i] := read_buffer[i+1]; end;
        undefine read_buffer[READ_ENTRIES-1];
        read_count := read_count - 1;
      else
        entry.beat := entry.beat + 1;
      end;
    end;
    retire_tc_work();
  end;

  -- SHARED MEMORY TAKES A BAR_ WRITE
  if bar_ready then
    if answers[0].arrival then
      if answers[0].seq <= last_arrival then
        error "arrivals out of commit order";
      end;
      if older_mma_open(answers[0].seq) then
        error "arrival before an earlier MMA is done";
      end;
      last_arrival := answers[0].seq;
    end;
    for i := 0 to ANSWER_DEPTH-2 do answers[i] := answers[i+1]; end;
    undefine answers[ANSWER_DEPTH-1];
    answer_count := answer_count - 1;
  end;

  -- COLUMN BUFFERS FILL
  for i := 0 to READ_ENTRIES-1 do
    if i < read_count then
      if read_buffer[i].wait > 0 then read_buffer[i].wait := read_buffer[i].wait - 1; end;
    end;
  end;
  for i := 0 to LOAD_ENTRIES-1 do
    if i < load_buffer_count then
      -- a copy takes the entry's lanes in the cycle after its decision
      if load_buffer[i].copy_from < WB_ENTRIES then
        load_buffer[i].value := wb[load_buffer[i].copy_from].value;
        load_buffer[i].source := wb[load_buffer[i].copy_from].source;
        load_buffer[i].copy_from := WB_ENTRIES;
      end;
      if load_buffer[i].wait > 0 then load_buffer[i].wait := load_buffer[i].wait - 1; end;
    end;
  end;

  -- ENTRY STATE AT THE START OF THE CYCLE
  entries := wb;
  write_entry := wb_write;
  for i: WbSlot do
    passed_now[i] := wb[i].full & read_passed(wb[i].seq, wb[i].col);
  end;

  -- SLOT REQUESTS
  -- A non-accumulating MMA marks one column a cycle and needs no slot.
  want_read := false;
  pass_column := false;
  if read_index < mma_count then
    c := mma[read_index].first + read_offset;
    if !pending[c] then
      if mma[read_index].accumulate then
        want_read := read_count < READ_ENTRIES;
      else
        pass_column := true;
      end;
    end;
  end;
  want_write := wb[write_entry].full & wb[write_entry].passed;
  if withhold then
    if !withholding then windows_left := windows_left - 1; end;
    want_write := false;
  end;
  withholding := withhold;
  walk_valid := load_index < load_count;
  want_load := false;
  if walk_valid then
    load_col := load_column();

    -- A copying load whose column is not pending asks for a slot as well,
    -- and the slot's read is discarded.
    want_load := !pending[load_col] & load_buffer_count < LOAD_ENTRIES;
  end;

  -- SLOT ARBITER
  wants[0] := want_read;
  wants[1] := want_write;
  wants[2] := want_load;
  granted := false;
  for k := 1 to 3 do
    if !granted & wants[(last_grant + k) % 3] then
      grant := (last_grant + k) % 3;
      granted := true;
    end;
  end;
  if granted then last_grant := grant; end;

  next_credit_mma := false;
  next_credit_load := false;

  -- READ SEQUENCER
  if (granted & grant = 0) | pass_column then
    alias entry: mma[read_index] do
      c := entry.first + read_offset;
      if granted & grant = 0 then
        undefine buffer;
        buffer.seq := entry.seq;
        buffer.col := c;
        buffer.value := store[c];
        buffer.last := c = entry.last;
        buffer.wait := BANK_LATENCY;
        buffer.beat := 0;
        read_buffer[read_count] := buffer;
        read_count := read_count + 1;
      end;
      if !entry.closed | c <= entry.close_col then
        pending[c] := true;
      end;
      if c = entry.last then
        read_index := read_index + 1;
        read_offset := 0;
      else
        read_offset := read_offset + 1;
      end;
    end;
  end;

  -- BANK WRITE
  if granted & grant = 1 then
    alias entry: wb[write_entry] do
      for i := 0 to QUEUE_DEPTH-1 do
        if i < mma_count then
          if mma[i].seq = entry.seq
           & (entry.value != entry.seq | entry.col < mma[i].first | entry.col > done_column(i)) then
            error "column written by a write-back it does not own";
          end;
        end;
      end;
      store[entry.col] := entry.value;
      pending[entry.col] := false;
      entry.full := false;
      entry.passed := false;
      -- without the copy nothing reads an empty entry
      if !BYPASS then
        undefine entry.seq;
        undefine entry.col;
        undefine entry.value;
        undefine entry.source;
      end;
    end;
    wb_write := (write_entry + 1) % WB_ENTRIES;
  end;

  -- LOAD SEQUENCER
  -- A copy steps the walk as a grant does, and its data wins over a grant.
  advance := (granted & grant = 2) | copy;
  has_candidate := false;
  if walk_valid then
    alias entry: load[load_index] do
      c := load_col;
      if advance then
        undefine buffer;
        buffer.seq := entry.seq;
        buffer.col := c;
        if copy then
          buffer.copy_from := source;
        else
          buffer.value := store[c];
          buffer.source := c;
          buffer.copy_from := WB_ENTRIES;
        end;
        buffer.expect := entry.expect[c];
        buffer.last := entry.last = c;
        buffer.wait := BANK_LATENCY;
        buffer.beat := 0;
        load_buffer[load_buffer_count] := buffer;
        load_buffer_count := load_buffer_count + 1;
      end;

      -- the hit register follows the walk's jump, step or hold
      if advance & c = entry.last then
        if load_index + 1 < load_count then
          has_candidate := true;
          candidate := load[load_index + 1].first;
        else
          load_loaded := false;
        end;
        load_index := load_index + 1;
      elsif advance then
        has_candidate := true;
        candidate := c + 1;
        load_loaded := true;
      else
        has_candidate := true;
        candidate := c;
        load_loaded := true;
      end;
    end;
  end;
  hit := WB_ENTRIES;
  if has_candidate then hit := entry_match(entries, write_entry, candidate); end;
  load_hit := hit < WB_ENTRIES;
  if load_hit then load_hit_entry := hit; else undefine load_hit_entry; end;
  if has_candidate then load_position := candidate; else load_position := 0; end;

  -- WRITE-BACK SEQUENCER
  if wb_input.valid then
    beat := wb_input;
    if wb_beat = 0 then
      if wb[wb_gather].full then
        error "write-back beat with no buffer space";
      end;
      if wb_index = mma_count then
        error "write-back with no MMA outstanding";
      end;
      wb[wb_gather].value := beat.value;
      wb[wb_gather].source := mma[wb_index].first + wb_offset;
    end;

    if wb_beat < BEATS-1 then
      wb_beat := wb_beat + 1;
    else
      wb[wb_gather].seq := mma[wb_index].seq;
      wb[wb_gather].col := mma[wb_index].first + wb_offset;
      wb[wb_gather].full := true;
      wb_gather := (wb_gather + 1) % WB_ENTRIES;
      wb_beat := 0;
      alias entry: mma[wb_index] do
        c := entry.first + wb_offset;
        if beat.last & c < entry.last then
          entry.closed := true;
          entry.close_col := c;
          if BYPASS then entry.flush_last := c; end;
          for d: Column do
            if d > c & d <= entry.last & read_passed(entry.seq, d) then
              -- with the change these bits are flushed at the frozen done
              if BYPASS then entry.flush_last := d; else pending[d] := false; end;
            end;
          end;
        end;
        if beat.last | c = entry.last then
          entry.owed := true;
          wb_index := wb_index + 1;
          wb_offset := 0;
        else
          wb_offset := wb_offset + 1;
        end;
      end;
    end;
  end;

  -- ENTRY PASSED
  for i: WbSlot do
    if passed_now[i] & wb[i].full then wb[i].passed := true; end;
  end;

  -- DONE REPORT
  -- MMA reports go first, and a LOAD report waits a cycle behind one. With
  -- the change an MMA is reported once its write-back is complete, walked or
  -- not, and the report leaves its entry in place.
  undefine next_done;
  next_done.valid := false;
  for i := 0 to QUEUE_DEPTH-1 do
    if !next_done.valid & i < mma_count then
      if mma[i].owed then
        if BYPASS | read_passed(mma[i].seq, done_column(i)) then
          next_done.valid := true;
          next_done.kind := KIND_MMA;
          next_done.tag := mma[i].seq;
          mma[i].owed := false;
        end;
      end;
    end;
  end;
  if !next_done.valid & load_index > 0 then
    next_done.valid := true;
    next_done.kind := KIND_LOAD;
    next_done.tag := load[0].seq;
    for i := 0 to QUEUE_DEPTH-2 do load[i] := load[i+1]; end;
    undefine load[QUEUE_DEPTH-1];
    load_count := load_count - 1;
    load_index := load_index - 1;
    next_credit_load := true;

    -- a LOAD report holds the frozen done back, as in the RTL
    retire := false;
  end;

  -- MMA QUEUE RELEASE
  -- Without the change the entry also waits for its buffered columns. With
  -- it the entry is freed at the frozen done, walked, written and flushed,
  -- as in the RTL, whose write-back entries keep their passed flags after
  -- the entry is gone. The flush takes no cycles here.
  if !BYPASS & mma_count > 0 & read_index > 0 & wb_index > 0 then
    retire := !mma[0].owed & !(exists i: WbSlot do wb[i].full & wb[i].seq = mma[0].seq end);
  end;
  if retire then
    if BYPASS & mma[0].closed then
      for d: Column do
        if d > mma[0].close_col & d <= mma[0].flush_last then pending[d] := false; end;
      end;
    end;
    for i := 0 to QUEUE_DEPTH-2 do mma[i] := mma[i+1]; end;
    undefine mma[QUEUE_DEPTH-1];
    mma_count := mma_count - 1;
    read_index := read_index - 1;
    wb_index := wb_index - 1;
    next_credit_mma := true;
  end;

  -- WRITE-BACK INPUT AND READY
  -- Four beats can still arrive after the ready register falls: two in the
  -- top's and the quadrant's input registers and two sent while the pin
  -- shows the older value. Ready therefore needs more than WB_RESERVE free.
  wb_input := wb_top;
  undefine beat;
  beat.valid := false;
  if wb_action > 0 then
    slot := tc_write_slot();
    alias work: tc[slot] do
      beat.valid := true;
      beat.value := work.seq;
      beat.last := work.write_beat = BEATS-1 & (wb_action = 2 | work.first + work.writes = work.last);
      if wb_action = 2 then
        tc_faults := tc_faults - 1;
        forget_version(work.seq, work.first + work.writes + 1, work.last, work.prev);
        work.closed := true;
        work.close_col := work.first + work.writes;
        work.writes := work.last - work.first + 1;
        work.write_beat := 0;
      elsif work.write_beat = BEATS-1 then
        work.write_beat := 0;
        work.writes := work.writes + 1;
      else
        work.write_beat := work.write_beat + 1;
      end;
    end;
    retire_tc_work();
  end;
  wb_top := beat;
  if !beat.valid then undefine wb_top; wb_top.valid := false; end;
  if !wb_input.valid then undefine wb_input; wb_input.valid := false; end;

  free_beats := WB_ENTRIES * BEATS - wb_beats_held();
  wb_ready_pin := wb_ready;
  wb_ready := free_beats > WB_RESERVE;

  -- ISSUE: DONE AND CREDIT INPUTS
  -- Decode below reads the table as it stood at the start of the cycle.
  report := done_in;
  done_in := done_out;
  done_out := next_done;
  if !done_out.valid then undefine done_out; done_out.valid := false; end;
  if !done_in.valid then undefine done_in; done_in.valid := false; end;

  -- QUADRANT QUEUE WRITE FROM THE BROADCAST
  if bcast.valid then
    if bcast.op = BCAST_LOAD then
      assert load_count < QUEUE_DEPTH "load queue overflow";
      load[load_count].seq := bcast.tag;
      load[load_count].first := bcast.col;
      load[load_count].last := bcast.col + bcast.count - 1;
      load[load_count].expect := bcast.expect;
      load_count := load_count + 1;
    else
      assert mma_count < QUEUE_DEPTH "MMA queue overflow";
      undefine mma[mma_count];
      mma[mma_count].seq := bcast.tag;
      mma[mma_count].first := bcast.col;
      mma[mma_count].last := bcast.col + bcast.count - 1;
      mma[mma_count].accumulate := bcast.op = BCAST_MMA_ACCUMULATE;
      mma[mma_count].closed := false;
      mma[mma_count].owed := false;
      mma_count := mma_count + 1;
    end;
  end;

  -- ISSUE: DECODE
  undefine new_bcast;
  new_bcast.valid := false;
  answer_push := false;
  consumed := false;
  from_port := queue_count = 0;
  decode_valid := queue_count > 0 | port_valid;
  if queue_count > 0 then head := queue[0]; else head := port; end;

  release := releasable_load();
  if release < TABLE_ENTRIES & load_credits = 0 then release := TABLE_ENTRIES; end;
  if release < TABLE_ENTRIES then
    -- a released LOAD takes the broadcast register ahead of decode
    new_bcast.valid := true;
    new_bcast.op := BCAST_LOAD;
    new_bcast.col := table[release].first;
    new_bcast.count := table[release].last - table[release].first + 1;
    new_bcast.tag := table[release].seq;
    new_bcast.expect := table[release].expect;
    table[release].held := false;
    load_credits := load_credits - 1;
  end;

  if decode_valid then
    switch head.op
    case OP_MMA:
      if head.first + head.count >= COLUMNS then
        consumed := true;
      elsif table_count < TABLE_ENTRIES & !new_bcast.valid & mma_credits > 0
          & !load_blocks_mma(head.first, head.first + head.count) then
        last := head.first + head.count;
        undefine table[table_count];
        table[table_count].kind := KIND_MMA;
        table[table_count].seq := head.seq;
        table[table_count].first := head.first;
        table[table_count].last := last;
        table_count := table_count + 1;
        new_bcast.valid := true;
        new_bcast.op := head.accumulate ? BCAST_MMA_ACCUMULATE : BCAST_MMA;
        new_bcast.col := head.first;
        new_bcast.count := head.count + 1;
        new_bcast.tag := head.seq;
        mma_credits := mma_credits - 1;

        -- tc_cmd reaches the tensor cores with the broadcast
        undefine tc[tc_count];
        tc[tc_count].seq := head.seq;
        tc[tc_count].first := head.first;
        tc[tc_count].last := last;
        tc[tc_count].accumulate := head.accumulate;
        for d: Column do
          if d >= head.first & d <= last then
            tc[tc_count].prev[d] := reference[d];
            reference[d] := head.seq;
          end;
        end;
        tc[tc_count].reads := head.accumulate ? 0 : head.count + 1;
        tc[tc_count].read_beat := 0;
        tc[tc_count].writes := 0;
        tc[tc_count].write_beat := 0;
        tc[tc_count].closed := false;
        tc_count := tc_count + 1;
        consumed := true;
      end;
    case OP_LOAD:
      if head.first + head.count >= COLUMNS then
        last := COLUMNS - 1;
      else
        last := head.first + head.count;
      end;
      if table_count < TABLE_ENTRIES then
        if mma_blocks_load(table_count, head.first, last) then
          index := table_count;
          undefine table[index];
          table[index].kind := KIND_LOAD;
          table[index].seq := head.seq;
          table[index].first := head.first;
          table[index].last := last;
          table[index].held := true;
          for d: Column do
            if d >= head.first & d <= last then table[index].expect[d] := reference[d]; end;
          end;
          table_count := table_count + 1;
          consumed := true;
        elsif !new_bcast.valid & load_credits > 0 then
          index := table_count;
          undefine table[index];
          table[index].kind := KIND_LOAD;
          table[index].seq := head.seq;
          table[index].first := head.first;
          table[index].last := last;
          table[index].held := false;
          for d: Column do
            if d >= head.first & d <= last then table[index].expect[d] := reference[d]; end;
          end;
          table_count := table_count + 1;
          new_bcast.valid := true;
          new_bcast.op := BCAST_LOAD;
          new_bcast.col := head.first;
          new_bcast.count := last - head.first + 1;
          new_bcast.tag := head.seq;
          new_bcast.expect := table[index].expect;
          load_credits := load_credits - 1;
          consumed := true;
        end;
      end;
    case OP_COMMIT:
      if table_count < TABLE_ENTRIES then
        undefine table[table_count];
        table[table_count].kind := KIND_COMMIT;
        table[table_count].seq := head.seq;
        table_count := table_count + 1;
        consumed := true;
      end;
    case OP_ALLOC:
      -- an ALLOC of a bad size is answered at once
      if answer_count < ANSWER_DEPTH then
        push_answer(false, head.seq);
        answer_push := true;
        consumed := true;
      end;
    end;
  end;

  -- ISSUE: COMMIT RETIRE
  -- A COMMIT decoded in this cycle is not in the table yet, so it is skipped.
  commit := first_commit();
  if commit < TABLE_ENTRIES & !answer_push & answer_count < ANSWER_DEPTH then
    if !mma_before(commit) & table[commit].seq < (consumed & head.op = OP_COMMIT ? head.seq : DESCRIPTORS + 1) then
      push_answer(true, table[commit].seq);
      remove_table_entry(commit);
    end;
  end;

  -- ISSUE: TABLE UPDATE FROM DONE
  if report.valid then
    index := TABLE_ENTRIES;
    for i := 0 to TABLE_ENTRIES-1 do
      if i < table_count then
        if table[i].seq = report.tag then index := i; end;
      end;
    end;
    if index = TABLE_ENTRIES then
      error "done report that no entry expects";
    end;
    if table[index].kind != report.kind | (table[index].kind = KIND_LOAD & table[index].held) then
      error "done report that no entry expects";
    end;
    remove_table_entry(index);
  end;

  -- ISSUE: CREDITS
  if credit_mma_in then mma_credits := mma_credits + 1; end;
  if credit_load_in then load_credits := load_credits + 1; end;
  credit_mma_in := credit_mma_out;
  credit_load_in := credit_load_out;
  credit_mma_out := next_credit_mma;
  credit_load_out := next_credit_load;

  bcast := new_bcast;
  if !bcast.valid then undefine bcast; bcast.valid := false; end;

  -- DESCRIPTOR PORT AND QUEUE
  if consumed then
    if from_port then
      undefine port;
      port_valid := false;
    else
      for i := 0 to DESC_DEPTH-2 do queue[i] := queue[i+1]; end;
      undefine queue[DESC_DEPTH-1];
      queue_count := queue_count - 1;
    end;
  end;
  if port_valid then
    queue[queue_count] := port;
    queue_count := queue_count + 1;
    undefine port;
    port_valid := false;
  end;
  if send > 0 then
    port := menu(send);
    port.seq := sent + 1;
    port_valid := true;
    sent := sent + 1;
  end;
end;
end;

-- Once all work is done the model alternates between two states, so that
-- only a design that stops short of it stutters.
rule "idle"
  all_done()
==>
begin
  idle_phase := !idle_phase;
end;

-- START
startstate
begin
  sent := 0;
  undefine port;
  port_valid := false;
  undefine queue;
  queue_count := 0;
  undefine table;
  table_count := 0;
  mma_credits := QUEUE_DEPTH;
  load_credits := QUEUE_DEPTH;
  undefine bcast;
  bcast.valid := false;
  undefine done_in;
  done_in.valid := false;
  credit_mma_in := false;
  credit_load_in := false;
  undefine answers;
  answer_count := 0;

  undefine mma;
  mma_count := 0;
  read_index := 0;
  read_offset := 0;
  wb_index := 0;
  wb_offset := 0;
  undefine load;
  load_count := 0;
  load_index := 0;
  load_loaded := false;
  load_position := 0;
  load_hit := false;
  undefine load_hit_entry;
  for c: Column do
    pending[c] := false;
    store[c] := 0;
    reference[c] := 0;
  end;
  last_grant := 2;
  undefine read_buffer;
  read_count := 0;
  undefine load_buffer;
  load_buffer_count := 0;
  undefine wb;
  for i: WbSlot do
    wb[i].full := false;
    wb[i].passed := false;
  end;
  wb_gather := 0;
  wb_write := 0;
  wb_beat := 0;
  undefine wb_top;
  wb_top.valid := false;
  undefine wb_input;
  wb_input.valid := false;
  wb_ready := true;
  wb_ready_pin := true;
  undefine done_out;
  done_out.valid := false;
  credit_mma_out := false;
  credit_load_out := false;

  undefine tc;
  tc_count := 0;
  tc_faults := TC_FAULTS;
  withholding := false;
  windows_left := WITHHOLD;
  rf_busy := false;
  undefine rf_seq;
  undefine rf_col;
  last_arrival := 0;
  idle_phase := false;
end;

-- PROPERTIES
invariant "every column holds its last MMA's write-back when idle"
  all_done() -> forall c: Column do store[c] = reference[c] end;

invariant "no pending bit when idle"
  all_done() -> forall c: Column do !pending[c] end;

-- Without the copy, a load must never wait for a write-back entry that it
-- could have been served from.
invariant "no load held with its column complete in an entry"
  BYPASS | copy_source() = WB_ENTRIES;
