module tmem_late_monitor
  import tmem_pkg::*;
  import tmem_tb_pkg::*;
(
  input logic                 clk,
  input logic                 reset_n,

  // LOAD SEQUENCER
  input logic                 walk_valid,
  input logic                 walk_blocked,
  input logic                 load_loaded,
  input logic                 load_entry_free,
  input logic [7:0]           load_column,
  input logic [2:0]           grant,
  input logic                 stream_grant,     // a bank read or a copy fills a register-load entry

  // MMA DONE
  input logic                 mma_done,
  input logic [1:0]           done_index,
  input logic [1:0][1:0]      entry_mma,

  // WRITE-BACK ENTRIES
  input logic [1:0]           entry_full,
  input logic [1:0]           entry_passed,
  input logic [1:0][7:0]      entry_column,
  input logic                 write_entry,
  input logic                 gather_entry,
  input logic [2*BEATS-1:0]   gather_enable
);

  int quadrant = 0;
  bit fault = 0;

  initial begin
    string path = $sformatf("%m");
    for (int k = 0; k + 10 < path.len(); k++)
      if (path.substr(k, k + 9) == "u_quadrant")
        quadrant = int'(path.getc(k + 10)) - 48;
    late_bound[quadrant] = 1;
    fault = $test$plusargs("late_fault") && quadrant == 0;
  end

  logic       request;
  logic       copy;
  logic [1:0] complete;
  logic [1:0] source;

  assign request = entry_full[write_entry] && entry_passed[write_entry];
  assign copy = stream_grant && !grant[2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign complete[entry] = entry_full[entry] && entry_column[entry] == load_column;
    assign source[entry] = entry_passed[entry] && entry_column[entry] == load_column;
  end

  // Everything is sampled and forced at the falling edge, where the cycle's values have settled. A force there
  // holds the request low for the whole cycle as the registers see it.
  int low_cycles = 0;
  int drain_cycles [2] = '{default: 0};
  bit draining [2] = '{default: 0};
  bit forcing = 0;
  bit hidden = 0;
  int held_cycles = 0;
  int pause_cycles = 0;

  always @(negedge clk) begin
    if (!reset_n) begin
      if (forcing)
        release u_writeback.write_request;
      forcing = 0;
      hidden = 0;
      low_cycles = 0;
      draining = '{default: 0};
      withhold_active[quadrant] = 0;
    end else begin
      gather_next[quadrant] = gather_entry;

      // WAITS ON A PENDING BIT
      if (walk_valid && walk_blocked && load_entry_free) begin
        pending_wait_cycles++;
        if (load_loaded)
          exact_wait_cycles++;
        if (|complete)
          complete_wait_cycles++;
      end

      // DONE TO WRITE
      // Cycles from an MMA's done to the write grant of each of its columns that still waits in an entry.
      for (int entry = 0; entry < 2; entry++) begin
        if (mma_done && entry_full[entry] && entry_mma[entry] == done_index && !draining[entry]) begin
          draining[entry] = 1;
          drain_cycles[entry] = 0;
        end
        if (draining[entry] && grant[1] && write_entry == entry) begin
          draining[entry] = 0;
          if (drain_cycles[entry] > done_to_write_cycles)
            done_to_write_cycles = drain_cycles[entry];
        end
        if (draining[entry])
          drain_cycles[entry]++;
      end

      // ENTRY RULES
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_passed[entry] && !entry_full[entry])
          bench::fail($sformatf("quadrant %0d: write-back entry %0d passed but not full", quadrant, entry));
        if (|gather_enable[entry*BEATS +: BEATS] && entry_full[entry])
          bench::fail($sformatf("quadrant %0d: a write-back beat lands in full entry %0d (column %0d)", quadrant,
                                entry, entry_column[entry]));
      end
      if (&entry_passed && entry_column[0] == entry_column[1])
        bench::fail($sformatf("quadrant %0d: both write-back entries hold column %0d", quadrant, entry_column[0]));

      // COPIES
      // A copied entry is full in the copy cycle, so the rule above also keeps its lanes until the copy lands.
      if (copy) begin
        load_copies[quadrant]++;
        if (!(|source))
          bench::fail($sformatf("quadrant %0d: column %0d served with no complete entry", quadrant, load_column));
      end

      // WITHHELD WRITE
      // A force starts only after six cycles without a request, so that no beat admitted on the strength of a
      // coming write is still on its way.
      low_cycles = request ? 0 : low_cycles + 1;
      if (forcing && !hidden) begin
        if (!withhold_wanted[quadrant]
            || (withhold_lift_on_load[quadrant] && load_loaded && load_column == entry_column[write_entry])) begin
          release u_writeback.write_request;
          forcing = 0;
          withhold_wanted[quadrant] = 0;
          withhold_active[quadrant] = 0;
          withhold_lifted[quadrant] = cycle;
        end
      end else if (!forcing && withhold_wanted[quadrant] && low_cycles >= 6) begin
        force u_writeback.write_request = 1'b0;
        forcing = 1;
        late_forced = 1;
        withhold_active[quadrant] = 1;
      end

      // PLANTED LATE WRITE
      // With +late_fault, quadrant 0 withholds its write for 40 cycles after every 60 without telling the bench,
      // which stands for a slower write arbitration. The complete-column check must then fail.
      if (fault) begin
        if (hidden) begin
          if (++held_cycles == 40) begin
            release u_writeback.write_request;
            forcing = 0;
            hidden = 0;
            pause_cycles = 60;
          end
        end else if (pause_cycles > 0)
          pause_cycles--;
        else if (!forcing && low_cycles >= 6) begin
          force u_writeback.write_request = 1'b0;
          forcing = 1;
          hidden = 1;
          held_cycles = 0;
        end
      end
    end
  end

endmodule

bind tmem_quadrant tmem_late_monitor u_late_monitor (
  .clk             (clk),
  .reset_n         (reset_n),
  .walk_valid      (u_load_queue.walk_valid),
  .walk_blocked    (u_load_queue.walk_blocked),
  .load_loaded     (u_load_queue.load_loaded),
  .load_entry_free (load_entry_free),
  .load_column     (load_column),
  .grant           (grant),
  .stream_grant    (u_load_stream.read_grant),
  .mma_done        (mma_done),
  .done_index      (u_mma_queue.done_index),
  .entry_mma       (check_entry),
  .entry_full      (u_writeback.entry_full),
  .entry_passed    (u_writeback.entry_passed),
  .entry_column    (check_column),
  .write_entry     (write_entry),
  .gather_entry    (u_writeback.gather_entry),
  .gather_enable   (gather_enable)
);
