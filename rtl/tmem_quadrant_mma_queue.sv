// MMA range queue with the read sequencer, the write-back pointer and MMA done reporting.
module tmem_quadrant_mma_queue
  import tmem_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(MMA_QUEUE_DEPTH)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // BROADCAST INPUT REGISTER
  input  logic                           bcast_mma,
  input  logic                           bcast_accumulate,
  input  logic [7:0]                     bcast_first,
  input  logic [7:0]                     bcast_last,
  input  logic [TAG_WIDTH-1:0]           bcast_tag,
  input  logic                           bcast_pending,

  // READ SEQUENCER
  output logic [7:0]                     read_next_first,
  output logic                           read_step,
  output logic                           read_jump,
  input  logic                           read_pending,    // pending bit of read_column, registered
  input  logic                           read_entry_free,
  output logic                           read_request,
  input  logic                           read_grant,
  output logic [7:0]                     read_column,
  output logic                           read_final,
  output logic                           pending_set,
  output logic [7:0]                     pending_set_column,

  // WRITE-BACK SEQUENCER
  output logic                           writeback_available,
  output logic [INDEX_BITS-1:0]          writeback_entry,
  output logic [7:0]                     writeback_first,
  output logic [7:0]                     writeback_last,
  input  logic                           writeback_finish,
  input  logic                           writeback_early,
  input  logic [8:0]                     writeback_flush_from,
  input  logic [1:0][INDEX_BITS-1:0]     check_entry,
  input  logic [1:0][7:0]                check_column,
  output logic [1:0]                     check_passed,
  output logic [1:0]                     check_owned,

  // FLUSH AND DONE
  input  logic                           clear_busy,
  output logic                           flush_clear,
  output logic [7:0]                     flush_column,
  input  logic                           done_blocked,
  output logic                           done_fire,
  output logic [TAG_WIDTH-1:0]           done_tag
);

  // ENTRIES
  logic [MMA_QUEUE_DEPTH-1:0][7:0]           entry_first;
  logic [MMA_QUEUE_DEPTH-1:0][7:0]           entry_last;
  logic [MMA_QUEUE_DEPTH-1:0]                entry_accumulate;
  logic [MMA_QUEUE_DEPTH-1:0][TAG_WIDTH-1:0] entry_tag;
  logic [MMA_QUEUE_DEPTH-1:0][8:0]           entry_set_end;     // one past the last column this MMA marked pending
  logic [MMA_QUEUE_DEPTH-1:0][8:0]           entry_flush_from;  // first column an early last left unwritten
  logic [MMA_QUEUE_DEPTH-1:0]                entry_walked;
  logic [MMA_QUEUE_DEPTH-1:0]                entry_written;     // every write-back beat accepted
  logic [MMA_QUEUE_DEPTH-1:0]                entry_closed;      // ended by an early last

  // POINTERS
  logic [INDEX_BITS:0]                       write_pointer;
  logic [INDEX_BITS:0]                       read_pointer;
  logic [INDEX_BITS:0]                       writeback_pointer;
  logic [INDEX_BITS:0]                       done_pointer;
  logic [INDEX_BITS-1:0]                     write_index;
  logic [INDEX_BITS-1:0]                     read_index;
  logic [INDEX_BITS-1:0]                     read_next_index;
  logic [INDEX_BITS-1:0]                     done_index;

  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign read_index = read_pointer[INDEX_BITS-1:0];
  assign read_next_index = read_index + 1'b1;
  assign done_index = done_pointer[INDEX_BITS-1:0];
  assign writeback_entry = writeback_pointer[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (bcast_mma) begin
      entry_first[write_index] <= bcast_first;
      entry_last[write_index] <= bcast_last;
      entry_accumulate[write_index] <= bcast_accumulate;
      entry_tag[write_index] <= bcast_tag;
    end
  end

  // READ SEQUENCER
  // With no MMA loaded, the walk starts from the broadcast input register in
  // the cycle the entry is written, so an idle quadrant reaches the banks at once.
  logic       read_loaded;
  logic [7:0] read_position;
  logic       walk_valid;
  logic       walk_accumulate;
  logic       walk_blocked;
  logic       walk_closed;
  logic [7:0] walk_last;
  logic       walk_pass;
  logic       walk_finish;
  logic       read_next_queued;

  assign walk_valid = read_loaded || bcast_mma;
  assign read_column = read_loaded ? read_position : bcast_first;
  assign walk_last = read_loaded ? entry_last[read_index] : bcast_last;
  assign walk_accumulate = read_loaded ? entry_accumulate[read_index] : bcast_accumulate;
  assign walk_blocked = read_loaded ? read_pending : bcast_pending;
  assign walk_closed = read_loaded && entry_closed[read_index];

  assign read_request = walk_valid && walk_accumulate && !walk_blocked && read_entry_free;
  assign walk_pass = walk_valid && !walk_blocked && (walk_accumulate ? read_grant : 1'b1);
  assign read_final = read_column == walk_last;
  assign walk_finish = walk_pass && read_final;
  // A closed MMA still marks the columns that its write-back delivered, since
  // they may wait in the write-back entries for this walk. Columns past its
  // early last are never written, so they are left clear.
  logic       walk_unwritten;

  assign walk_unwritten = walk_closed && ({1'b0, read_position} >= entry_flush_from[read_index]);
  assign pending_set = walk_pass && !walk_unwritten;
  assign pending_set_column = read_column;
  assign read_next_queued = (read_pointer + 1'b1) != write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_loaded <= 1'b0;
    end else if (walk_finish) begin
      read_pointer <= read_pointer + 1'b1;
      read_loaded <= read_loaded && (read_next_queued || bcast_mma);
    end else if (walk_valid) begin
      read_loaded <= 1'b1;
    end
  end

  assign read_next_first = read_next_queued ? entry_first[read_next_index] : bcast_first;
  assign read_step = walk_pass;
  assign read_jump = walk_finish;

  always_ff @(posedge clk) begin
    if (walk_finish) begin
      read_position <= read_next_first;
    end else if (walk_pass) begin
      read_position <= read_column + 8'd1;
    end else if (!read_loaded) begin
      read_position <= bcast_first;
    end
  end

  // WRITE-BACK HEAD
  logic writeback_queued;

  assign writeback_queued = writeback_pointer != write_pointer;
  assign writeback_available = writeback_queued || bcast_mma;
  assign writeback_first = writeback_queued ? entry_first[writeback_entry] : bcast_first;
  assign writeback_last = writeback_queued ? entry_last[writeback_entry] : bcast_last;

  // A write-back column may go to the banks once the walk has passed it for
  // the same MMA. It clears the pending bit only if this MMA set it.
  for (genvar slot = 0; slot < 2; slot++) begin : g_check
    assign check_passed[slot] = entry_walked[check_entry[slot]]
                             || (read_loaded && read_index == check_entry[slot] && read_position > check_column[slot]);
    assign check_owned[slot] = {1'b0, check_column[slot]} < entry_set_end[check_entry[slot]];
  end

  // DONE AND FLUSH
  // Done also waits for the walk. The write-back of a non-accumulating MMA can
  // be complete before its columns are marked pending, and a load released by
  // that done must still find them pending.
  // An MMA ended early still holds pending bits on the columns the walk passed
  // before it closed. They are cleared here one per cycle, in cycles without a
  // write-back write, before its done is reported.
  logic       done_present;
  logic       head_finished;
  logic       flush_needed;
  logic [8:0] head_flush_from;

  assign done_present = done_pointer != write_pointer;
  assign head_finished = done_present && entry_walked[done_index] && entry_written[done_index];
  assign head_flush_from = entry_flush_from[done_index];
  assign flush_needed = entry_closed[done_index] && (head_flush_from < entry_set_end[done_index]);
  assign flush_clear = head_finished && flush_needed && !clear_busy;
  assign flush_column = head_flush_from[7:0];
  assign done_fire = head_finished && !flush_needed && !done_blocked;
  assign done_tag = entry_tag[done_index];

  // POINTERS AND ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      writeback_pointer <= '0;
      done_pointer <= '0;
      entry_walked <= '0;
      entry_written <= '0;
      entry_closed <= '0;
    end else begin
      if (bcast_mma) begin
        write_pointer <= write_pointer + 1'b1;
        entry_walked[write_index] <= 1'b0;
        entry_written[write_index] <= 1'b0;
        entry_closed[write_index] <= 1'b0;
      end
      if (walk_finish) begin
        entry_walked[read_index] <= 1'b1;
      end
      if (writeback_finish) begin
        writeback_pointer <= writeback_pointer + 1'b1;
        entry_written[writeback_entry] <= 1'b1;
        entry_closed[writeback_entry] <= writeback_early;
      end
      if (done_fire) begin
        done_pointer <= done_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_mma) begin
      entry_set_end[write_index] <= {1'b0, bcast_first};
    end
    if (pending_set) begin
      entry_set_end[read_index] <= {1'b0, read_column} + 9'd1;
    end
    if (writeback_finish) begin
      entry_flush_from[writeback_entry] <= writeback_flush_from;
    end
    if (flush_clear) begin
      entry_flush_from[done_index] <= head_flush_from + 9'd1;
    end
  end

endmodule
