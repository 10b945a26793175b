package tmem_tb_pkg;

  import tmem_pkg::*;

  typedef logic [DESC_WIDTH-1:0] desc_t;
  typedef logic [BEAT_WIDTH-1:0] beat_t;
  typedef logic [32*32-1:0] column_t;       // 32 lanes of one quadrant

  // PORT NUMBERS FOR KNOBS
  localparam int PORT_CMD = 0;
  localparam int PORT_RD = 1;               // plus quadrant
  localparam int PORT_LD = 5;               // plus quadrant
  localparam int PORT_BAR = 9;
  localparam int PORTS = 10;

  localparam int TOGGLE = -1;               // ready or valid alternates every cycle

  // RUN STATE
  longint unsigned cycle = 0;
  int errors = 0;
  int reset_epoch = 0;
  bit tag_reserved [64] = '{default: 0};    // tags of loads not yet accepted

  // KNOBS
  int ready_percent [PORTS] = '{default: 100};
  int desc_gap_percent = 0;                 // TOGGLE: one idle cycle after every transfer
  int wb_gap_percent [QUADRANTS] = '{default: 0};
  int tc_latency_min = 0;
  int tc_latency_max = 0;
  int tc_hold_id = -1;                      // write-back of this MMA waits
  int tc_hold_from = -1;                    // write-back of this MMA and every later one waits
  int tc_stray_columns [QUADRANTS] = '{default: 0};
  int rd_allowance [QUADRANTS] = '{default: -1};   // tc_rd beats still taken, -1 for no limit

  // Applied to the next accepted MMA and then cleared.
  logic [3:0] fault_mask = 4'h0;
  int fault_early_columns = 0;              // columns sent before an early last
  int fault_early_beats = 0;                // beats of one more column sent before that last
  int fault_late_columns = 0;               // columns sent past the range

  // LATE CHANGE
  // Written by the monitor that the late-change check binds into each quadrant. The bench never reaches inside
  // the design, and without the monitor these stay at their initial values.
  localparam bit LATE_COPY = 0;             // the forced cases expect the load served from the write-back entry
  bit late_bound [QUADRANTS] = '{default: 0};
  bit late_forced = 0;                      // a case withheld a bank write in this run
  bit withhold_wanted [QUADRANTS] = '{default: 0};
  bit withhold_lift_on_load [QUADRANTS] = '{default: 0};
  bit withhold_active [QUADRANTS] = '{default: 0};
  longint unsigned withhold_lifted [QUADRANTS] = '{default: 0};
  bit gather_next [QUADRANTS] = '{default: 0};
  longint unsigned pending_wait_cycles = 0;
  longint unsigned exact_wait_cycles = 0;   // of these, on the exact bit rather than the granule bit
  longint unsigned complete_wait_cycles = 0;
  int done_to_write_cycles = 0;
  longint unsigned load_copies [QUADRANTS] = '{default: 0};

  // Static methods, so that Verilator builds each once instead of inlining it at every call.
  class bench;

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    static function void check_register(logic [7:0] address, logic [31:0] data, logic [31:0] expected, logic [31:0] mask);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // Only a run with the late-change monitor bound prints these, so sign-off's runs read as before.
    static function void late_report();
      longint unsigned copies = 0;
      if (!late_bound[0])
        return;
      for (int q = 0; q < QUADRANTS; q++)
        copies += load_copies[q];
      $display("FIGURE pending_wait_cycles %0d", pending_wait_cycles);
      $display("FIGURE exact_wait_cycles %0d", exact_wait_cycles);
      $display("FIGURE complete_wait_cycles %0d", complete_wait_cycles);
      $display("FIGURE load_copies %0d", copies);
      $display("FIGURE done_to_write_cycles %0d", done_to_write_cycles);
      if (!late_forced && complete_wait_cycles > 0)
        fail($sformatf("a load waited %0d cycles on a pending bit with its column complete in a write-back entry",
                       complete_wait_cycles));
      if (!late_forced && copies > 0)
        fail($sformatf("%0d loads were served from a write-back entry without a withheld write", copies));
    endfunction

    // RANDOM NUMBERS
    // Own generator, so that a run repeats exactly whatever the simulator seeds.
    static longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

    static function void seed_random(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0)
        random_state = 1;
    endfunction

    static function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    static function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    static function bit next_ready(int percent, bit now);
      if (percent == TOGGLE)
        return !now;
      return chance(percent);
    endfunction

    // KNOBS
    static function void set_ready_all(int percent);
      for (int port = 0; port < PORTS; port++)
        ready_percent[port] = percent;
    endfunction

    static function void set_valid_gaps(int percent);
      desc_gap_percent = percent;
      for (int q = 0; q < QUADRANTS; q++)
        wb_gap_percent[q] = percent;
    endfunction

    // TENSOR-CORE AGENT STATE
    // Filled by the port monitors and drained by the write-back drivers.
    static int jobs [QUADRANTS][$];
    static longint unsigned job_cycle [int];
    static column_t read_data [longint];
    static longint unsigned read_cycle [longint];

    static function longint read_key(int id, int q, int index);
      return longint'(id) * 1024 + q * 256 + index;
    endfunction

    static function void tc_flush();
      for (int q = 0; q < QUADRANTS; q++)
        jobs[q].delete();
      job_cycle.delete();
      read_data.delete();
      read_cycle.delete();
    endfunction

    static function void job_add(int q, int id);
      jobs[q].push_back(id);
      job_cycle[id] = cycle;
    endfunction

    static function int job_count(int q);
      return jobs[q].size();
    endfunction

    static function int job_head(int q);
      return jobs[q].size() > 0 ? jobs[q][0] : -1;
    endfunction

    static function void job_finish(int q);
      void'(jobs[q].pop_front());
    endfunction

    static function longint unsigned job_start(int id);
      return job_cycle.exists(id) ? job_cycle[id] : cycle;
    endfunction

    static function void read_add(int id, int q, int index, int beat, beat_t data);
      longint key = read_key(id, q, index);
      if (!read_data.exists(key))
        read_data[key] = '0;
      read_data[key] = put_beat(read_data[key], beat, data);
      if (beat == BEATS - 1)
        read_cycle[key] = cycle;
    endfunction

    static function bit read_arrived(int id, int q, int index, output longint unsigned when);
      longint key = read_key(id, q, index);
      when = 0;
      if (!read_cycle.exists(key))
        return 0;
      when = read_cycle[key];
      return 1;
    endfunction

    static function column_t read_take(int id, int q, int index);
      longint key = read_key(id, q, index);
      column_t value = read_data.exists(key) ? read_data[key] : '0;
      read_data.delete(key);
      read_cycle.delete(key);
      return value;
    endfunction

    // STREAM TIMING
    // A push_back into an array of queues whose size is not a power of two
    // is lost in Verilator 5.046, so the twelve streams get sixteen queues.
    static longint unsigned stream_starts [16][$];
    static int stream_beats [16];

    static function void stream_beat(int stream, bit measuring);
      if (stream_beats[stream] == 0 && measuring)
        stream_starts[stream].push_back(cycle);
      stream_beats[stream] = (stream_beats[stream] + 1) % BEATS;
    endfunction

    static function int stream_count(int stream);
      return stream_starts[stream].size();
    endfunction

    static function longint unsigned stream_at(int stream, int index);
      return stream_starts[stream][index];
    endfunction

    static function void stream_reset();
      for (int s = 0; s < 3 * QUADRANTS; s++)
        stream_beats[s] = 0;
    endfunction

    static function void stream_clear();
      for (int s = 0; s < 3 * QUADRANTS; s++)
        stream_starts[s].delete();
    endfunction

    // DESCRIPTOR FIELDS
    static function logic [3:0] desc_opcode(desc_t d);
      return d[F_OPCODE_LSB +: 4];
    endfunction

    static function logic [3:0] desc_mask(desc_t d);
      return d[F_MASK_LSB +: 4];
    endfunction

    static function int desc_column(desc_t d);
      return int'(d[F_COLUMN_LSB +: 8]);
    endfunction

    static function int desc_columns(desc_t d);
      return int'(d[F_COUNT_LSB +: 8]) + 1;
    endfunction

    static function bit desc_accumulate(desc_t d);
      return d[F_ACCUMULATE];
    endfunction

    static function logic [5:0] desc_tag(desc_t d);
      return d[F_TAG_LSB +: 6];
    endfunction

    static function logic [31:0] desc_address(desc_t d);
      return d[F_ADDRESS_LSB +: 32];
    endfunction

    // DESCRIPTOR BUILDERS
    // Fields a kind does not use, and the reserved bit, carry random bits.
    static function desc_t random_desc();
      desc_t d;
      for (int word = 0; word < DESC_WIDTH / 32; word++)
        d[32*word +: 32] = random32();
      return d;
    endfunction

    static function desc_t make_desc(logic [3:0] opcode, logic [3:0] mask, int column, int columns, logic [5:0] tag);
      desc_t d = random_desc();
      d[F_OPCODE_LSB +: 4] = opcode;
      d[F_MASK_LSB +: 4] = mask;
      d[F_COLUMN_LSB +: 8] = 8'(column);
      d[F_COUNT_LSB +: 8] = 8'(columns - 1);
      d[F_TAG_LSB +: 6] = tag;
      return d;
    endfunction

    static function desc_t make_mma(logic [3:0] mask, int column, int columns, bit accumulate, logic [5:0] tag = 6'(random32()));
      desc_t d = make_desc(OP_MMA, mask, column, columns, tag);
      d[F_ACCUMULATE] = accumulate;
      return d;
    endfunction

    static function desc_t make_load(logic [3:0] mask, int column, int columns, logic [5:0] tag);
      return make_desc(OP_LOAD, mask, column, columns, tag);
    endfunction

    static function desc_t make_alloc(int columns, logic [31:0] address);
      desc_t d = make_desc(OP_ALLOC, 4'(random32()), int'(random32() % 256), columns, 6'(random32()));
      d[F_ADDRESS_LSB +: 32] = address;
      return d;
    endfunction

    static function desc_t make_free(int column, int columns);
      return make_desc(OP_FREE, 4'(random32()), column, columns, 6'(random32()));
    endfunction

    static function desc_t make_commit(logic [5:0] tag, logic [31:0] address);
      desc_t d = make_desc(OP_COMMIT, 4'(random32()), int'(random32() % 256), int'(random32() % 256) + 1, tag);
      d[F_ADDRESS_LSB +: 32] = address;
      return d;
    endfunction

    // BEATS
    // Beat b holds lane 4m+b of the quadrant in bits [32m+31:32m].
    static function beat_t beat_of(column_t value, int beat);
      beat_t data;
      for (int m = 0; m < 8; m++)
        data[32*m +: 32] = value[32*(4*m+beat) +: 32];
      return data;
    endfunction

    static function column_t put_beat(column_t value, int beat, beat_t data);
      column_t result = value;
      for (int m = 0; m < 8; m++)
        result[32*(4*m+beat) +: 32] = data[32*m +: 32];
      return result;
    endfunction

    // TENSOR-CORE ARITHMETIC
    static function logic [31:0] mix32(logic [31:0] x);
      logic [31:0] h = x;
      h = h ^ (h >> 16);
      h = h * 32'h7FEB_352D;
      h = h ^ (h >> 15);
      h = h * 32'h846C_A68B;
      h = h ^ (h >> 16);
      return h;
    endfunction

    // A write-back lane is the old lane plus a hash of descriptor, lane and
    // column, or the hash alone without accumulate.
    static function column_t tc_result(column_t old, desc_t d, int q, int column);
      column_t result;
      logic [31:0] key = d[31:0] ^ d[95:64] ^ d[127:96] ^ d[159:128] ^ d[191:160];
      for (int lane = 0; lane < 32; lane++) begin
        logic [31:0] h = mix32(key ^ {12'(column), 4'(q), 8'(lane), 8'h5A});
        result[32*lane +: 32] = desc_accumulate(d) ? old[32*lane +: 32] + h : h;
      end
      return result;
    endfunction

  endclass

endpackage
