package tmem_model_pkg;

  import tmem_pkg::*;
  import tmem_tb_pkg::*;

  // RECORDS
  typedef struct {
    desc_t desc;
    logic [3:0] mask;
    int first;
    int columns;
    bit accumulate;
    logic [QUADRANTS-1:0][8:0] sent;        // columns the tensor cores return
    logic [QUADRANTS-1:0][8:0] extra;       // columns past the range
    logic [QUADRANTS-1:0][1:0] partial;     // beats of a column cut short by an early last
    logic [3:0] done;
    logic [QUADRANTS-1:0][63:0] done_cycle;
    bit flushed;
  } mma_t;

  typedef struct {
    int id;
    int index;
    int column;
    bit final_column;
    column_t value;
    bit known;
  } read_t;

  typedef struct {
    int id;
    logic [5:0] tag;
    int first;
    int columns;
    bit may_wait;
    int beats;
  } load_t;

  typedef struct {
    logic [31:0] address;
    logic [31:0] data;
    int mma_limit;                          // every MMA below this id is done first
  } answer_t;

  typedef struct {
    int granules;
    logic [31:0] address;
  } request_t;

  // Static methods, so that Verilator builds each once instead of inlining it at every call.
  class tmem_model;

    // A done older than this has reached the in-flight table, and a write-back
    // older than this has left the quadrant's buffer. Both bound what the model
    // may assume about timing it cannot see.
    localparam int SAFE_DONE_CYCLES = 16;
    localparam int SAFE_WRITE_CYCLES = 64;

    // ACCUMULATOR STORE
    static column_t store [QUADRANTS][COLUMNS];
    static bit known [QUADRANTS][COLUMNS];

    // MMA RECORDS
    static mma_t mmas [$];                           // indexed by MMA id
    static int mma_scan = 0;                         // older MMAs are done long ago or flushed

    // EXPECTED COMMANDS AND READS
    static desc_t commands [$];
    static int command_ids [$];

    static read_t reads [QUADRANTS][$];
    static int read_beat [QUADRANTS] = '{default: 0};

    // EXPECTED LOADS
    static load_t loads [QUADRANTS][$];
    static column_t load_value [longint];
    static bit load_known [longint];
    static int load_parts [int];                     // quadrants still to deliver
    static longint unsigned load_start [int];
    static longint unsigned load_finish [int];
    static int tag_use [64] = '{default: 0};
    static int next_load = 0;

    // EXPECTED BAR_ WRITES
    static answer_t arrivals [$];
    static answer_t grants [$];
    static answer_t retries [$];
    static answer_t bad_sizes [$];

    // ALLOCATOR
    static logic [GRANULES-1:0] allocated = '0;
    static request_t waiting [$];

    // ERROR FLAGS
    static logic [31:0] error_flags = '0;

    static function int quadrant_flag(int q, int kind);
      return 8 + 4 * q + kind;
    endfunction

    // RESET
    static function void clear_expectations();
      commands.delete();
      command_ids.delete();
      for (int q = 0; q < QUADRANTS; q++) begin
        reads[q].delete();
        read_beat[q] = 0;
        loads[q].delete();
      end
      load_value.delete();
      load_known.delete();
      load_parts.delete();
      for (int tag = 0; tag < 64; tag++)
        tag_use[tag] = 0;
      arrivals.delete();
      grants.delete();
      retries.delete();
      bad_sizes.delete();
      waiting.delete();
      allocated = '0;
      error_flags = '0;
      fault_mask = '0;
      fault_early_columns = 0;
      fault_early_beats = 0;
      fault_late_columns = 0;
    endfunction

    static function void model_init();
      for (int q = 0; q < QUADRANTS; q++)
        for (int c = 0; c < COLUMNS; c++) begin
          store[q][c] = '0;
          known[q][c] = 0;
        end
      mmas.delete();
      mma_scan = 0;
      clear_expectations();
    endfunction

    // The store keeps its contents through a reset, except columns whose
    // write-back may have been lost on the way to the banks.
    static function void model_reset();
      for (int id = mma_scan; id < mmas.size(); id++) begin
        if (mmas[id].flushed)
          continue;
        for (int q = 0; q < QUADRANTS; q++)
          if (mmas[id].mask[q] && !(mmas[id].done[q] && mmas[id].done_cycle[q] + SAFE_WRITE_CYCLES <= cycle))
            for (int c = mmas[id].first; c < mmas[id].first + mmas[id].columns; c++)
              known[q][c] = 0;
        mmas[id].flushed = 1;
      end
      mma_scan = mmas.size();
      clear_expectations();
    endfunction

    // MMA STATE
    static function bit mma_done(int id);
      return mmas[id].flushed || mmas[id].done == mmas[id].mask;
    endfunction

    static function bit mma_settled(int id, int cycles);
      if (mmas[id].flushed)
        return 1;
      for (int q = 0; q < QUADRANTS; q++)
        if (mmas[id].mask[q] && !(mmas[id].done[q] && mmas[id].done_cycle[q] + cycles <= cycle))
          return 0;
      return 1;
    endfunction

    static function void advance_scan();
      while (mma_scan < mmas.size() && mma_settled(mma_scan, SAFE_WRITE_CYCLES))
        mma_scan++;
    endfunction

    static function void writeback_done(int q, int id);
      if (id < 0 || id >= mmas.size())
        return;
      mmas[id].done[q] = 1;
      mmas[id].done_cycle[q] = cycle;
    endfunction

    // DESCRIPTORS
    static function void accept_mma(desc_t d);
      mma_t mma;
      int id;
      mma.desc = d;
      mma.mask = bench::desc_mask(d);
      mma.first = bench::desc_column(d);
      mma.columns = bench::desc_columns(d);
      mma.accumulate = bench::desc_accumulate(d);
      mma.done = '0;
      mma.done_cycle = '0;
      mma.flushed = 0;

      if (mma.mask == 0) begin
        error_flags[ERR_EMPTY_MASK] = 1;
        return;
      end
      if (mma.first + mma.columns > COLUMNS) begin
        error_flags[ERR_MMA_RANGE] = 1;
        return;
      end

      // tensor-core faults planned by the test
      for (int q = 0; q < QUADRANTS; q++) begin
        mma.sent[q] = 9'(mma.columns);
        mma.extra[q] = '0;
        mma.partial[q] = '0;
        if (mma.mask[q] && fault_mask[q]) begin
          if (fault_early_columns > 0 && fault_early_columns < mma.columns) begin
            mma.sent[q] = 9'(fault_early_columns);
            if (fault_early_columns + 1 < mma.columns)
              mma.partial[q] = 2'(fault_early_beats);
            error_flags[quadrant_flag(q, ERR_EARLY_LAST)] = 1;
          end
          if (fault_late_columns > 0) begin
            mma.extra[q] = 9'(fault_late_columns);
            error_flags[quadrant_flag(q, ERR_LATE_LAST)] = 1;
          end
        end
      end
      fault_mask = '0;
      fault_early_columns = 0;
      fault_early_beats = 0;
      fault_late_columns = 0;

      id = mmas.size();
      mmas.push_back(mma);
      commands.push_back(d);
      command_ids.push_back(id);

      for (int q = 0; q < QUADRANTS; q++) begin
        if (!mma.mask[q])
          continue;
        if (mma.accumulate)
          for (int i = 0; i < mma.columns; i++) begin
            read_t r;
            r.id = id;
            r.index = i;
            r.column = mma.first + i;
            r.final_column = i == mma.columns - 1;
            r.value = store[q][mma.first + i];
            r.known = known[q][mma.first + i];
            reads[q].push_back(r);
          end
        for (int i = 0; i < int'(mma.sent[q]); i++) begin
          int c = mma.first + i;
          store[q][c] = bench::tc_result(mma.accumulate ? store[q][c] : '0, d, q, c);
          if (!mma.accumulate)
            known[q][c] = 1;
        end
      end
    endfunction

    static function bit overlaps_busy_mma(logic [3:0] mask, int first, int columns);
      advance_scan();
      for (int id = mma_scan; id < mmas.size(); id++) begin
        if (mmas[id].flushed || (mmas[id].mask & mask) == 0)
          continue;
        if (first > mmas[id].first + mmas[id].columns - 1 || mmas[id].first > first + columns - 1)
          continue;
        if (!mma_settled(id, SAFE_DONE_CYCLES))
          return 1;
      end
      return 0;
    endfunction

    static function void accept_load(desc_t d);
      logic [3:0] mask = bench::desc_mask(d);
      int first = bench::desc_column(d);
      int columns = bench::desc_columns(d);
      int id;
      bit may_wait;

      if (mask == 0) begin
        error_flags[ERR_EMPTY_MASK] = 1;
        return;
      end
      if (first + columns > COLUMNS) begin
        columns = COLUMNS - first;
        error_flags[ERR_LOAD_CLIPPED] = 1;
      end

      id = next_load++;
      may_wait = overlaps_busy_mma(mask, first, columns);
      load_parts[id] = 0;
      for (int q = 0; q < QUADRANTS; q++) begin
        load_t load;
        if (!mask[q])
          continue;
        load.id = id;
        load.tag = bench::desc_tag(d);
        load.first = first;
        load.columns = columns;
        load.may_wait = may_wait;
        load.beats = 0;
        loads[q].push_back(load);
        for (int i = 0; i < columns; i++) begin
          load_value[bench::read_key(id, q, i)] = store[q][first + i];
          load_known[bench::read_key(id, q, i)] = known[q][first + i];
        end
        tag_use[bench::desc_tag(d)]++;
        load_parts[id]++;
      end
    endfunction

    static function bit size_ok(int columns);
      return columns == 32 || columns == 64 || columns == 128 || columns == 256;
    endfunction

    static function void try_grant();
      while (waiting.size() > 0) begin
        int size = waiting[0].granules;
        int found = -1;
        for (int g = 0; g < GRANULES && found < 0; g += size) begin
          bit free = 1;
          for (int k = g; k < g + size; k++)
            if (allocated[k])
              free = 0;
          if (free)
            found = g;
        end
        if (found < 0)
          break;
        for (int k = found; k < found + size; k++)
          allocated[k] = 1;
        grants.push_back('{waiting[0].address, {ALLOC_GRANTED, 14'd0, 8'(32 * size - 1), 8'(32 * found)}, 0});
        void'(waiting.pop_front());
      end
    endfunction

    static function void accept_alloc(desc_t d);
      int columns = bench::desc_columns(d);
      logic [31:0] address = bench::desc_address(d);
      if (!size_ok(columns)) begin
        error_flags[ERR_ALLOC_SIZE] = 1;
        bad_sizes.push_back('{address, {ALLOC_BAD_SIZE, 30'd0}, 0});
      end else if (waiting.size() == ALLOC_FIFO_DEPTH) begin
        error_flags[ERR_ALLOC_RETRY] = 1;
        retries.push_back('{address, {ALLOC_RETRY, 30'd0}, 0});
      end else begin
        waiting.push_back('{columns / 32, address});
        try_grant();
      end
    endfunction

    static function void accept_free(desc_t d);
      int columns = bench::desc_columns(d);
      int first = bench::desc_column(d);
      bit ok = size_ok(columns) && first % columns == 0;
      if (ok)
        for (int k = first / 32; k < (first + columns) / 32; k++)
          if (!allocated[k])
            ok = 0;
      if (!ok) begin
        error_flags[ERR_FREE_UNALLOCATED] = 1;
        return;
      end
      for (int k = first / 32; k < (first + columns) / 32; k++)
        allocated[k] = 0;
      try_grant();
    endfunction

    static function void accept(desc_t d);
      case (bench::desc_opcode(d))
        OP_MMA: accept_mma(d);
        OP_LOAD: accept_load(d);
        OP_ALLOC: accept_alloc(d);
        OP_FREE: accept_free(d);
        OP_COMMIT: arrivals.push_back('{bench::desc_address(d), {26'd0, bench::desc_tag(d)}, mmas.size()});
        default: error_flags[ERR_BAD_OPCODE] = 1;
      endcase
    endfunction

    static function void expect_stray(int q);
      error_flags[quadrant_flag(q, ERR_STRAY_WRITEBACK)] = 1;
    endfunction

    // PORT OBSERVATIONS
    static function int observe_command(desc_t d);
      int id;
      if (commands.size() == 0) begin
        bench::fail("tc_cmd transfer with no MMA outstanding");
        return -1;
      end
      id = command_ids.pop_front();
      if (d !== commands.pop_front())
        bench::fail($sformatf("tc_cmd of MMA %0d differs: got %h", id, d));
      return id;
    endfunction

    // Returns the read's MMA id and column index, or -1.
    static function int observe_read(int q, beat_t data, bit last, output int index, output int beat);
      read_t r;
      index = 0;
      beat = 0;
      if (reads[q].size() == 0) begin
        bench::fail($sformatf("tc_rd_q%0d beat with no read outstanding", q));
        return -1;
      end
      r = reads[q][0];
      beat = read_beat[q];
      index = r.index;
      if (last !== (r.final_column && beat == 3))
        bench::fail($sformatf("tc_rd_q%0d last %b on MMA %0d column %0d beat %0d", q, last, r.id, r.column, beat));
      if (r.known && data !== bench::beat_of(r.value, beat))
        bench::fail($sformatf("tc_rd_q%0d data of MMA %0d column %0d beat %0d: got %h expected %h",
                       q, r.id, r.column, beat, data, bench::beat_of(r.value, beat)));
      read_beat[q]++;
      if (read_beat[q] == BEATS) begin
        read_beat[q] = 0;
        void'(reads[q].pop_front());
      end
      return r.id;
    endfunction

    static function void observe_load(int q, logic [5:0] tag, beat_t data, bit last);
      int k = -1;
      int index;
      int beat;
      longint key;

      // a load in progress finishes before another starts
      for (int j = 0; j < loads[q].size(); j++)
        if (loads[q][j].beats > 0)
          k = j;
      if (k >= 0 && loads[q][k].tag != tag) begin
        bench::fail($sformatf("rf_ld_q%0d tag %0d interrupts load %0d of tag %0d", q, tag, loads[q][k].id, loads[q][k].tag));
        k = -1;
      end
      if (k < 0) begin
        for (int j = 0; j < loads[q].size() && k < 0; j++)
          if (loads[q][j].tag == tag)
            k = j;
        if (k < 0) begin
          bench::fail($sformatf("rf_ld_q%0d beat with tag %0d and no such load outstanding", q, tag));
          return;
        end
      end

      if (loads[q][k].beats == 0) begin
        for (int j = 0; j < k; j++)
          if (!loads[q][j].may_wait)
            bench::fail($sformatf("rf_ld_q%0d load %0d (tag %0d) passes earlier load %0d (tag %0d)",
                           q, loads[q][k].id, tag, loads[q][j].id, loads[q][j].tag));
        if (!load_start.exists(loads[q][k].id))
          load_start[loads[q][k].id] = cycle;
      end

      index = loads[q][k].beats / BEATS;
      beat = loads[q][k].beats % BEATS;
      key = bench::read_key(loads[q][k].id, q, index);
      if (last !== (index == loads[q][k].columns - 1 && beat == 3))
        bench::fail($sformatf("rf_ld_q%0d last %b on load %0d column %0d beat %0d", q, last, loads[q][k].id,
                       loads[q][k].first + index, beat));
      if (load_known[key] && data !== bench::beat_of(load_value[key], beat))
        bench::fail($sformatf("rf_ld_q%0d data of load %0d (tag %0d) column %0d beat %0d: got %h expected %h",
                       q, loads[q][k].id, tag, loads[q][k].first + index, beat, data, bench::beat_of(load_value[key], beat)));

      loads[q][k].beats++;
      if (loads[q][k].beats == BEATS * loads[q][k].columns) begin
        int id = loads[q][k].id;
        tag_use[tag]--;
        load_parts[id]--;
        if (load_parts[id] == 0)
          load_finish[id] = cycle;
        for (int i = 0; i < loads[q][k].columns; i++) begin
          load_value.delete(bench::read_key(id, q, i));
          load_known.delete(bench::read_key(id, q, i));
        end
        loads[q].delete(k);
      end
    endfunction

    static function void check_answer(string kind, ref answer_t expected [$], logic [31:0] address, logic [31:0] data);
      answer_t head;
      if (expected.size() == 0) begin
        bench::fail($sformatf("bar_ %s to %h (data %h) not expected", kind, address, data));
        return;
      end
      head = expected.pop_front();
      if (address !== head.address || data !== head.data)
        bench::fail($sformatf("bar_ %s: got address %h data %h, expected %h %h", kind, address, data, head.address, head.data));
    endfunction

    static function void observe_bar(logic kind, logic [31:0] address, logic [31:0] data);
      if (kind == BAR_ARRIVAL) begin
        int limit = arrivals.size() > 0 ? arrivals[0].mma_limit : 0;
        check_answer("arrival", arrivals, address, data);
        for (int id = mma_scan; id < limit; id++)
          if (!mma_done(id))
            bench::fail($sformatf("arrival at %h before MMA %0d is done (done mask %b of %b)", address, id,
                           mmas[id].done, mmas[id].mask));
      end else
        case (data[31:30])
          ALLOC_GRANTED: check_answer("grant", grants, address, data);
          ALLOC_RETRY: check_answer("retry", retries, address, data);
          ALLOC_BAD_SIZE: check_answer("bad-size answer", bad_sizes, address, data);
          default: bench::fail($sformatf("bar_ allocation result with status 3 at %h", address));
        endcase
    endfunction

    // STATE FOR THE BENCH
    static function bit command_pending();
      return commands.size() > 0;
    endfunction

    static function bit read_pending(int q);
      return reads[q].size() > 0;
    endfunction

    static function bit load_pending(int q);
      return loads[q].size() > 0;
    endfunction

    static function bit answer_pending();
      return arrivals.size() + grants.size() + retries.size() + bad_sizes.size() > 0;
    endfunction

    static function bit writeback_pending();
      for (int id = mma_scan; id < mmas.size(); id++)
        if (!mma_done(id))
          return 1;
      return 0;
    endfunction

    static function bit quiet();
      if (command_pending() || answer_pending() || writeback_pending())
        return 0;
      for (int q = 0; q < QUADRANTS; q++)
        if (read_pending(q) || load_pending(q))
          return 0;
      return 1;
    endfunction

    static function string pending_text();
      string text = $sformatf("commands %0d arrivals %0d grants %0d retries %0d bad %0d waiting %0d",
                              commands.size(), arrivals.size(), grants.size(), retries.size(), bad_sizes.size(),
                              waiting.size());
      for (int q = 0; q < QUADRANTS; q++)
        text = {text, $sformatf(" | q%0d reads %0d loads %0d", q, reads[q].size(), loads[q].size())};
      for (int id = mma_scan; id < mmas.size(); id++)
        if (!mma_done(id))
          text = {text, $sformatf(" | MMA %0d done %b of %b", id, mmas[id].done, mmas[id].mask)};
      return text;
    endfunction

    // A free tag, searched from start on, or -1.
    static function int pick_tag(int start);
      for (int k = 0; k < 64; k++) begin
        int tag = (start + k) % 64;
        if (tag_use[tag] == 0 && !tag_reserved[tag])
          return tag;
      end
      return -1;
    endfunction

    static function int last_mma();
      return mmas.size() - 1;
    endfunction

    static function int last_load();
      return next_load - 1;
    endfunction

  endclass

endpackage
