--- a/tb/tmem_tb_pkg.sv
+++ b/tb/tmem_tb_pkg.sv
@@ -41,9 +41,8 @@
   // LATE CHANGE
   // Written by the monitor that the late-change check binds into each quadrant. The bench never reaches inside
   // the design, and without the monitor these stay at their initial values.
-  localparam bit LATE_COPY = 0;             // the forced cases expect the load served from the write-back entry
+  localparam bit LATE_COPY = 1;             // the forced cases expect the load served from the write-back entry
   bit late_bound [QUADRANTS] = '{default: 0};
-  bit late_forced = 0;                      // a case withheld a bank write in this run
   bit withhold_wanted [QUADRANTS] = '{default: 0};
   bit withhold_lift_on_load [QUADRANTS] = '{default: 0};
   bit withhold_active [QUADRANTS] = '{default: 0};
@@ -52,6 +51,8 @@
   longint unsigned pending_wait_cycles = 0;
   longint unsigned exact_wait_cycles = 0;   // of these, on the exact bit rather than the granule bit
   longint unsigned complete_wait_cycles = 0;
+  longint unsigned copy_hold_cycles = 0;    // the one-cycle waits before a copy
+  int early_dones = 0;                      // MMAs done before the read walk passed them
   int done_to_write_cycles = 0;
   longint unsigned load_copies [QUADRANTS] = '{default: 0};
 
@@ -82,13 +83,13 @@
       $display("FIGURE pending_wait_cycles %0d", pending_wait_cycles);
       $display("FIGURE exact_wait_cycles %0d", exact_wait_cycles);
       $display("FIGURE complete_wait_cycles %0d", complete_wait_cycles);
+      $display("FIGURE copy_hold_cycles %0d", copy_hold_cycles);
       $display("FIGURE load_copies %0d", copies);
+      $display("FIGURE early_dones %0d", early_dones);
       $display("FIGURE done_to_write_cycles %0d", done_to_write_cycles);
-      if (!late_forced && complete_wait_cycles > 0)
-        fail($sformatf("a load waited %0d cycles on a pending bit with its column complete in a write-back entry",
+      if (complete_wait_cycles > 0)
+        fail($sformatf("a load waited %0d cycles with its column complete in a write-back entry",
                        complete_wait_cycles));
-      if (!late_forced && copies > 0)
-        fail($sformatf("%0d loads were served from a write-back entry without a withheld write", copies));
     endfunction
 
     // RANDOM NUMBERS
--- a/tb/tmem_tb.sv
+++ b/tb/tmem_tb.sv
@@ -11,6 +11,7 @@
   real reg_start_ns = 0.0;
   longint unsigned max_cycles = 60000;
   string test = "random";
+  string then_test = "";                    // run after test, since sign-off takes at most twelve runs
   int unsigned seed = 1;
   int verbose = 0;                          // status line every this many cycles
 
@@ -2350,8 +2351,9 @@
     wait_sent();
     late_end(q, "jump after a bank read", id, 1);
 
-    // A second MMA on the withheld column waits complete in the other entry, but its walk cannot pass the column
-    // before the first write. The load behind it is never served from either entry.
+    // A second MMA on the withheld column waits complete in the other entry, and its walk cannot pass the column
+    // before the first write. Its done no longer waits for that walk, and the load it releases is served from the
+    // later entry.
     late_begin(q, "second MMA on the column");
     send(bench::make_mma(mask, 88, 1, 1));
     send(bench::make_mma(mask, 88, 1, 0));
@@ -2360,7 +2362,7 @@
     late_probe(q);
     load_range(mask, 88, 1);
     wait_sent();
-    late_end(q, "second MMA on the column", id - 1, 0);
+    late_end(q, "second MMA on the column", id - 1, 1);
 
     // The force is lifted in the cycle in which the load is presented, while write-back beats queue behind it.
     late_begin(q, "lift at the load", 1);
@@ -2392,6 +2394,311 @@
     check_registers();
   endtask
 
+  // LOADS SERVED FROM THE WRITE-BACK BUFFER
+  // Driven at the pins alone. An accumulating MMA on columns 32 to 39 is closed after its first column while
+  // tc_rd takes only that column, so the read walk stops inside its range. Later non-accumulating MMAs then leave
+  // their write-back complete in the buffer, and a LOAD of those columns must leave on rf_ld before tc_rd_ready
+  // rises again.
+  localparam int COPY_WAIT_CYCLES = 100;    // tc_rd held this long after the last write-back beat
+  int copy_load_worst = 0;
+
+  // writers MMAs of `columns` columns from column 64, then a LOAD of them. A held LOAD is sent while the first
+  // MMA's write-back is kept back, any other `offset` cycles after the last write-back beat.
+  task automatic copy_case(int q, string name, int writers, int columns, bit held, int offset);
+    logic [3:0] mask = 4'(1 << q);
+    logic [5:0] tag;
+    int stall;
+    int first_id;
+    int load;
+    longint unsigned written = 0;
+    int accepted;
+
+    bench::note($sformatf("copy case: %s, quadrant %0d", name, q));
+    rd_allowance[q] = BEATS;
+    send_early_last(bench::make_mma(mask, 32, 8, 1), 1);
+    stall = tmem_model::last_mma();
+    wait_allowance(q);
+
+    first_id = tmem_model::mmas.size();
+    if (held)
+      tc_hold_id = first_id;
+    for (int k = 0; k < writers; k++)
+      send(bench::make_mma(mask, 64, columns, 0));
+    wait_sent();
+    if (held) begin
+      late_probe(q);
+      send_load(mask, 64, columns, tag);
+      wait_sent();
+      cycles(20);
+      tc_hold_id = -1;
+    end
+    wait_until_done(first_id + writers - 1);
+    for (int id = first_id; id < first_id + writers; id++)
+      if (tmem_model::mmas[id].done_cycle[q] > written)
+        written = tmem_model::mmas[id].done_cycle[q];
+    if (!held) begin
+      cycles(offset);
+      late_probe(q);
+      send_load(mask, 64, columns, tag);
+      wait_sent();
+    end
+    load = tag_load[tag];
+    accepted = int'(probe_desc_cycle) - int'(written);
+
+    while (!tmem_model::load_finish.exists(load) && cycle < written + COPY_WAIT_CYCLES)
+      cycles(1);
+    if (!tmem_model::read_pending(q) || tmem_model::reads[q][0].id != stall)
+      bench::fail($sformatf("%s, quadrant %0d: the read walk was not held inside MMA %0d", name, q, stall));
+    if (!tmem_model::load_finish.exists(load))
+      bench::fail($sformatf("%s, quadrant %0d: the LOAD of columns 64 to %0d still waits %0d cycles after its write-back, with tc_rd held",
+                            name, q, 63 + columns, COPY_WAIT_CYCLES));
+    if ((held && accepted >= 0) || (!held && accepted > offset + 2))
+      bench::fail($sformatf("%s, quadrant %0d: the LOAD crossed desc_ %0d cycles after the last write-back beat",
+                            name, q, accepted));
+    rd_allowance[q] = -1;
+    wait_quiet();
+    expect_errors(32'(1) << (8 + 4 * q + ERR_EARLY_LAST));
+
+    // Only a LOAD that reached the pins by two cycles after the write-back counts towards the figure.
+    bench::note($sformatf("%s, quadrant %0d: LOAD accepted at %0d, first rf_ld beat at %0d", name, q, accepted,
+                          int'(probe_ld_cycle[q] - written)));
+    if (accepted <= 2 && int'(probe_ld_cycle[q] - written) > copy_load_worst)
+      copy_load_worst = int'(probe_ld_cycle[q] - written);
+  endtask
+
+  // RESET WITH A COLUMN IN THE WRITE-BACK BUFFER
+  // The MMA on column 64 is done while the read walk waits inside the accumulating MMA closed early, and the
+  // arrival of the COMMIT behind both is written. rst_n then discards the column still in the buffer, so column
+  // 64 keeps its value from before that MMA. The accumulating MMA is placed in the last queue entry, so that a
+  // queue whose retirement state survived the reset would be out of step with its first entry.
+  task automatic copy_reset_case(int q);
+    logic [3:0] mask = 4'(1 << q);
+    logic [5:0] tag;
+    int lead;
+    int stall;
+    int writer;
+    int waited = 0;
+    int commands;
+
+    bench::note($sformatf("copy case: reset with column 64 in the buffer, quadrant %0d", q));
+    lead = MMA_QUEUE_DEPTH - 1 - tmem_model::mmas_since_reset(q) % MMA_QUEUE_DEPTH;
+    for (int k = 0; k < lead; k++)
+      send(bench::make_mma(mask, 96, 1, 0));
+    wait_quiet();
+
+    rd_allowance[q] = BEATS;
+    send_early_last(bench::make_mma(mask, 32, 8, 1), 1);
+    stall = tmem_model::last_mma();
+    wait_allowance(q);
+    send(bench::make_mma(mask, 64, 1, 0));
+    writer = tmem_model::last_mma();
+    send(bench::make_commit(6'(40 + q), 32'hC700_0000 + 32'(q)));
+    wait_sent();
+    wait_until_done(writer);
+    while (tmem_model::answer_pending()) begin
+      cycles(1);
+      if (++waited > 200)
+        fatal($sformatf("quadrant %0d: the arrival behind MMA %0d was not written", q, writer));
+    end
+
+    // Twice the model's margin for a done MMA's bank write, so that only the held walk keeps column 64 out of the
+    // banks.
+    cycles(2 * tmem_model::SAFE_WRITE_CYCLES);
+    if (!tmem_model::read_pending(q) || tmem_model::reads[q][0].id != stall)
+      bench::fail($sformatf("reset case, quadrant %0d: the read walk was not held inside MMA %0d", q, stall));
+
+    // The LOAD of column 64 waits at desc_ through the reset, so it is taken in the first cycle of desc_ready.
+    fork
+      main_reset(bench::random_range(4, 12));
+      begin
+        wait (!rst_n);
+        cycles(2);
+        send_load(mask, 64, 1, tag);
+      end
+    join
+    rd_allowance[q] = -1;
+    wait_sent();
+
+    // A full queue of MMAs with their write-back held. A fifth must wait for a credit.
+    tc_hold_from = tmem_model::mmas.size();
+    commands = cmd_count;
+    for (int k = 0; k <= MMA_QUEUE_DEPTH; k++)
+      send(bench::make_mma(mask, 64 + k, 1, k % 2 == 0));
+    wait_sent();
+    cycles(40);
+    if (cmd_count - commands != MMA_QUEUE_DEPTH)
+      bench::fail($sformatf("reset case, quadrant %0d: %0d MMAs reached tc_cmd with their write-back held, not %0d", q,
+                            cmd_count - commands, MMA_QUEUE_DEPTH));
+    tc_hold_from = -1;
+    load_range(mask, 64, MMA_QUEUE_DEPTH + 1);
+    load_range(mask, 32, 8);
+
+    // more traffic through the same entries
+    for (int k = 0; k < MMA_QUEUE_DEPTH; k++) begin
+      send(bench::make_mma(mask, 32 + 2 * k, 2, k % 2 == 1));
+      load_range(mask, 32 + 2 * k, 2);
+    end
+    wait_quiet();
+  endtask
+
+  // CREDITS OF DONE MMAS
+  // The read walk waits inside an accumulating MMA closed early, and the MMAs behind it are done from their
+  // write-back alone. Their queue entries stay until the walk has passed them, and so do their credits, so only a
+  // queue's worth of MMAs may reach tc_cmd before tc_rd_ready rises.
+  localparam int CREDIT_WRITERS = MMA_QUEUE_DEPTH + 3;
+
+  task automatic copy_credit_case(int q);
+    logic [3:0] mask = 4'(1 << q);
+    int stall;
+    int commands;
+    int done = 0;
+
+    bench::note($sformatf("copy case: credits of done MMAs, quadrant %0d", q));
+    commands = cmd_count;
+    rd_allowance[q] = BEATS;
+    send_early_last(bench::make_mma(mask, 32, 8, 1), 1);
+    stall = tmem_model::last_mma();
+    wait_allowance(q);
+
+    for (int k = 0; k < CREDIT_WRITERS; k++)
+      send(bench::make_mma(mask, 64 + k, 1, 0));
+    wait_sent();
+    cycles(COPY_WAIT_CYCLES);
+    if (!tmem_model::read_pending(q) || tmem_model::reads[q][0].id != stall)
+      bench::fail($sformatf("credit case, quadrant %0d: the read walk was not held inside MMA %0d", q, stall));
+    for (int id = stall; id < tmem_model::mmas.size(); id++)
+      if (tmem_model::mma_done(id))
+        done++;
+
+    // The closed MMA and one MMA in each write-back entry are done, so the case holds credits that a done
+    // would otherwise have given back.
+    if (done != 3)
+      bench::fail($sformatf("credit case, quadrant %0d: %0d MMAs done with tc_rd held, expected 3", q, done));
+    if (cmd_count - commands != MMA_QUEUE_DEPTH)
+      bench::fail($sformatf("credit case, quadrant %0d: %0d MMAs reached tc_cmd with tc_rd held, expected %0d", q,
+                            cmd_count - commands, MMA_QUEUE_DEPTH));
+
+    rd_allowance[q] = -1;
+    wait_quiet();
+    expect_errors(32'(1) << (8 + 4 * q + ERR_EARLY_LAST));
+    load_range(mask, 64, CREDIT_WRITERS);
+    load_range(mask, 32, 8);
+    wait_quiet();
+  endtask
+
+  // LOAD STOPPED BY RF_LD ON A BUFFERED COLUMN
+  // Columns 62 and 63 come from the banks and fill both register-load entries while rf_ld_ready is low, so the
+  // load walk stops on column 64 and waits there with the column complete in a write-back entry that the read walk
+  // has not passed. Its pending bit is clear and the bank still holds the value from before the MMA, so only the
+  // copy gives the right data once ready rises.
+  localparam int COPY_READY_LOW_CYCLES = 24;
+
+  task automatic copy_stopped_load_case(int q);
+    logic [3:0] mask = 4'(1 << q);
+    logic [5:0] tag;
+    int stall;
+    int writer;
+    int load;
+    longint unsigned raised;
+
+    bench::note($sformatf("copy case: LOAD stopped by rf_ld on a buffered column, quadrant %0d", q));
+    rd_allowance[q] = BEATS;
+    send_early_last(bench::make_mma(mask, 32, 8, 1), 1);
+    stall = tmem_model::last_mma();
+    wait_allowance(q);
+
+    send(bench::make_mma(mask, 64, 2, 0));
+    writer = tmem_model::last_mma();
+    wait_sent();
+    wait_until_done(writer);
+
+    ready_percent[PORT_LD + q] = 0;
+    send_load(mask, 62, 4, tag);
+    wait_sent();
+    load = tag_load[tag];
+    cycles(COPY_READY_LOW_CYCLES);
+    if (!rf_ld_valid[q] || rf_ld_ready[q] || tmem_model::load_start.exists(load))
+      bench::fail($sformatf("stopped load case, quadrant %0d: rf_ld_q%0d_valid is not held high by the LOAD of columns 62 to 65",
+                            q, q));
+
+    ready_percent[PORT_LD + q] = 100;
+    raised = cycle;
+    while (!tmem_model::load_finish.exists(load) && cycle < raised + COPY_WAIT_CYCLES)
+      cycles(1);
+    if (!tmem_model::read_pending(q) || tmem_model::reads[q][0].id != stall)
+      bench::fail($sformatf("stopped load case, quadrant %0d: the read walk was not held inside MMA %0d", q, stall));
+    if (!tmem_model::load_finish.exists(load))
+      bench::fail($sformatf("stopped load case, quadrant %0d: the LOAD of columns 62 to 65 still waits %0d cycles after rf_ld_ready rose, with tc_rd held",
+                            q, COPY_WAIT_CYCLES));
+    rd_allowance[q] = -1;
+    wait_quiet();
+    expect_errors(32'(1) << (8 + 4 * q + ERR_EARLY_LAST));
+  endtask
+
+  // Two writes of column 64 wait in both entries, and a LOAD of 63 and 64 steps onto 64 after a bank read, so the
+  // copy follows the registered hit, which must name the later entry.
+  task automatic copy_step_case(int q, int pass);
+    logic [3:0] mask = 4'(1 << q);
+    logic [5:0] tag;
+    int stall;
+    int writer;
+    int load;
+    longint unsigned written;
+
+    bench::note($sformatf("copy case: LOAD stepping onto a column in both entries, pass %0d, quadrant %0d", pass, q));
+    rd_allowance[q] = BEATS;
+    send_early_last(bench::make_mma(mask, 32, 8, 1), 1);
+    stall = tmem_model::last_mma();
+    wait_allowance(q);
+
+    send(bench::make_mma(mask, 64, 1, 0));
+    send(bench::make_mma(mask, 64, 1, 0));
+    writer = tmem_model::last_mma();
+    wait_sent();
+    wait_until_done(writer);
+    written = cycle;
+
+    send_load(mask, 63, 2, tag);
+    wait_sent();
+    load = tag_load[tag];
+    while (!tmem_model::load_finish.exists(load) && cycle < written + COPY_WAIT_CYCLES)
+      cycles(1);
+    if (!tmem_model::read_pending(q) || tmem_model::reads[q][0].id != stall)
+      bench::fail($sformatf("step case, quadrant %0d: the read walk was not held inside MMA %0d", q, stall));
+    if (!tmem_model::load_finish.exists(load))
+      bench::fail($sformatf("step case, quadrant %0d: the LOAD of columns 63 and 64 still waits %0d cycles after the done, with tc_rd held",
+                            q, COPY_WAIT_CYCLES));
+    rd_allowance[q] = -1;
+    wait_quiet();
+    expect_errors(32'(1) << (8 + 4 * q + ERR_EARLY_LAST));
+  endtask
+
+  task automatic test_copy_pins();
+    fill(0, 128);
+    for (int q = 0; q < QUADRANTS; q++) begin
+      copy_case(q, "one column, LOAD after the write-back", 1, 1, 0, 0);
+      copy_case(q, "one column, LOAD before the write-back", 1, 1, 1, 0);
+      copy_case(q, "two columns in both entries", 1, 2, 0, 0);
+
+      // Each pass fills three write-back entries, so the two passes start from different gather entries.
+      for (int pass = 0; pass < 2; pass++)
+        copy_case(q, $sformatf("two writes of one column, pass %0d", pass), 2, 1, 0, 0);
+      copy_case(q, "LOAD 30 cycles after the write-back", 1, 1, 0, 30);
+    end
+    $display("FIGURE late_load_cycles %0d", copy_load_worst);
+
+    for (int q = 0; q < QUADRANTS; q++)
+      copy_reset_case(q);
+    for (int q = 0; q < QUADRANTS; q++)
+      copy_credit_case(q);
+    for (int q = 0; q < QUADRANTS; q++)
+      copy_stopped_load_case(q);
+    for (int q = 0; q < QUADRANTS; q++)
+      for (int pass = 0; pass < 2; pass++)
+        copy_step_case(q, pass);
+    check_registers();
+  endtask
+
   // RUN
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -2451,7 +2758,19 @@
     power_up = 0;
     cycles(8);
 
-    case (test)
+    run_test(test);
+    if ($value$plusargs("then=%s", then_test)) begin
+      wait_quiet();
+      bench::note({"test ", then_test});
+      run_test(then_test);
+    end
+
+    wait_quiet();
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "latency": test_latency();
       "hazards": test_hazards();
@@ -2464,11 +2783,9 @@
       "regport": test_regport();
       "random": test_random();
       "late": test_late();
-      default: bench::fail({"unknown test ", test});
+      "copy_pins": test_copy_pins();
+      default: bench::fail({"unknown test ", name});
     endcase
-
-    wait_quiet();
-    finish_run();
-  end
+  endtask
 
 endmodule
--- a/tb/tmem_tb_late.sv
+++ b/tb/tmem_tb_late.sv
@@ -12,11 +12,12 @@
   input logic                 load_entry_free,
   input logic [7:0]           load_column,
   input logic [2:0]           grant,
-  input logic                 stream_grant,     // a bank read or a copy fills a register-load entry
+  input logic                 load_copy,
 
-  // MMA DONE
+  // MMA DONE REPORT
   input logic                 mma_done,
   input logic [1:0]           done_index,
+  input logic [3:0]           mma_walked,
   input logic [1:0][1:0]      entry_mma,
 
   // WRITE-BACK ENTRIES
@@ -24,6 +25,7 @@
   input logic [1:0]           entry_passed,
   input logic [1:0][7:0]      entry_column,
   input logic                 write_entry,
+  input logic                 copy_entry,
   input logic                 gather_entry,
   input logic [2*BEATS-1:0]   gather_enable
 );
@@ -44,13 +46,16 @@
   logic       copy;
   logic [1:0] complete;
   logic [1:0] source;
+  bit   [1:0] complete_before = '0;
+  logic [1:0] full_before = '0;
+  logic [1:0][7:0] column_before;
 
   assign request = entry_full[write_entry] && entry_passed[write_entry];
-  assign copy = stream_grant && !grant[2];
+  assign copy = load_copy;
 
   for (genvar entry = 0; entry < 2; entry++) begin : g_entry
     assign complete[entry] = entry_full[entry] && entry_column[entry] == load_column;
-    assign source[entry] = entry_passed[entry] && entry_column[entry] == load_column;
+    assign source[entry] = entry_full[entry] && entry_column[entry] == load_column;
   end
 
   // Everything is sampled and forced at the falling edge, where the cycle's values have settled. A force there
@@ -71,6 +76,7 @@
       hidden = 0;
       low_cycles = 0;
       draining = '{default: 0};
+      full_before = '0;
       withhold_active[quadrant] = 0;
     end else begin
       gather_next[quadrant] = gather_entry;
@@ -80,9 +86,29 @@
         pending_wait_cycles++;
         if (load_loaded)
           exact_wait_cycles++;
-        if (|complete)
+      end
+
+      // WAITS WITH THE COLUMN COMPLETE
+      // The copy starts from a hit registered in the cycle before. A load therefore waits one cycle when its
+      // column's entry has only just filled, or when an idle sequencer takes it from the broadcast register.
+      for (int entry = 0; entry < 2; entry++)
+        complete_before[entry] = full_before[entry] && column_before[entry] == load_column;
+      if (walk_valid && load_entry_free && |complete && !copy) begin
+        if (load_loaded && |complete_before)
           complete_wait_cycles++;
+        else
+          copy_hold_cycles++;
       end
+      // A load that copies may also hold a bank slot, whose read is discarded.
+      if (grant[2] && |complete && !copy)
+        bench::fail($sformatf("quadrant %0d: column %0d read from the banks while complete in a write-back entry",
+                              quadrant, load_column));
+      full_before = entry_full;
+      column_before = entry_column;
+
+      // DONE BEFORE THE WALK
+      if (mma_done && !mma_walked[done_index])
+        early_dones++;
 
       // DONE TO WRITE
       // Cycles from an MMA's done to the write grant of each of its columns that still waits in an entry.
@@ -117,6 +143,9 @@
         load_copies[quadrant]++;
         if (!(|source))
           bench::fail($sformatf("quadrant %0d: column %0d served with no complete entry", quadrant, load_column));
+        if (&source && copy_entry == write_entry)
+          bench::fail($sformatf("quadrant %0d: column %0d copied from the older of two entries", quadrant,
+                                load_column));
       end
 
       // WITHHELD WRITE
@@ -125,7 +154,7 @@
       low_cycles = request ? 0 : low_cycles + 1;
       if (forcing && !hidden) begin
         if (!withhold_wanted[quadrant]
-            || (withhold_lift_on_load[quadrant] && load_loaded && load_column == entry_column[write_entry])) begin
+            || (withhold_lift_on_load[quadrant] && walk_valid && load_column == entry_column[write_entry])) begin
           release u_writeback.write_request;
           forcing = 0;
           withhold_wanted[quadrant] = 0;
@@ -135,7 +164,6 @@
       end else if (!forcing && withhold_wanted[quadrant] && low_cycles >= 6) begin
         force u_writeback.write_request = 1'b0;
         forcing = 1;
-        late_forced = 1;
         withhold_active[quadrant] = 1;
       end
 
@@ -173,14 +201,16 @@
   .load_entry_free (load_entry_free),
   .load_column     (load_column),
   .grant           (grant),
-  .stream_grant    (u_load_stream.read_grant),
-  .mma_done        (mma_done),
-  .done_index      (u_mma_queue.done_index),
+  .load_copy       (load_copy),
+  .mma_done        (mma_report),
+  .done_index      (u_mma_queue.report_index),
+  .mma_walked      (u_mma_queue.entry_walked),
   .entry_mma       (check_entry),
   .entry_full      (u_writeback.entry_full),
   .entry_passed    (u_writeback.entry_passed),
   .entry_column    (check_column),
   .write_entry     (write_entry),
+  .copy_entry      (load_hit_entry),
   .gather_entry    (u_writeback.gather_entry),
   .gather_enable   (gather_enable)
 );
--- /dev/null
+++ b/tb/tmem_quadrant_copy_tb.sv
@@ -0,0 +1,326 @@
+// Quadrant bench for register loads that meet their column complete in a write-back entry.
+module tmem_quadrant_copy_tb;
+  import tmem_pkg::*;
+
+  // CLOCK AND RESET
+  real     period_ns = 1.0;
+  logic    clk = 1'b0;
+  logic    rst_n = 1'b0;
+  longint  cycle = 0;
+  int      errors = 0;
+
+  // PORTS
+  logic                       bcast_valid = 1'b0;
+  logic [1:0]                 bcast_op = '0;
+  logic [7:0]                 bcast_col = '0;
+  logic [8:0]                 bcast_count = '0;
+  logic [TAG_WIDTH-1:0]       bcast_tag = '0;
+  logic                       credit_mma;
+  logic                       credit_load;
+  logic                       done_valid;
+  logic                       done_kind;
+  logic [TAG_WIDTH-1:0]       done_tag;
+  logic [QUADRANT_ERRORS-1:0] error_flags;
+  logic                       tc_rd_valid;
+  logic                       tc_rd_last;
+  logic [BEAT_WIDTH-1:0]      tc_rd_data;
+  logic                       tc_wb_valid = 1'b0;
+  logic                       tc_wb_last = 1'b0;
+  logic [BEAT_WIDTH-1:0]      tc_wb_data = '0;
+  logic                       tc_wb_ready;
+  logic                       rf_ld_valid;
+  logic                       rf_ld_last;
+  logic [TAG_WIDTH-1:0]       rf_ld_tag;
+  logic [BEAT_WIDTH-1:0]      rf_ld_data;
+  logic [3:0]                 scan_out;
+
+  tmem_quadrant dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (1'b0),
+    .scan_in     (4'b0),
+    .scan_out    (scan_out),
+    .bcast_valid (bcast_valid),
+    .bcast_op    (bcast_op),
+    .bcast_col   (bcast_col),
+    .bcast_count (bcast_count),
+    .bcast_tag   (bcast_tag),
+    .credit_mma  (credit_mma),
+    .credit_load (credit_load),
+    .done_valid  (done_valid),
+    .done_kind   (done_kind),
+    .done_tag    (done_tag),
+    .error_flags (error_flags),
+    .error_clear (3'b0),
+    .tc_rd_valid (tc_rd_valid),
+    .tc_rd_last  (tc_rd_last),
+    .tc_rd_data  (tc_rd_data),
+    .tc_rd_ready (1'b1),
+    .tc_wb_valid (tc_wb_valid),
+    .tc_wb_last  (tc_wb_last),
+    .tc_wb_data  (tc_wb_data),
+    .tc_wb_ready (tc_wb_ready),
+    .rf_ld_valid (rf_ld_valid),
+    .rf_ld_last  (rf_ld_last),
+    .rf_ld_tag   (rf_ld_tag),
+    .rf_ld_data  (rf_ld_data),
+    .rf_ld_ready (1'b1)
+  );
+
+  task automatic fail(string message);
+    errors++;
+    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+  endtask
+
+  task automatic cycles(int count);
+    repeat (count) @(negedge clk);
+  endtask
+
+  // COLUMN CONTENTS
+  // Every written column gets its own data, so a copy from the wrong entry or of a stale column shows.
+  logic [BEATS-1:0][BEAT_WIDTH-1:0] bank [COLUMNS];
+
+  function automatic logic [BEAT_WIDTH-1:0] pattern(int serial, int beat);
+    logic [BEAT_WIDTH-1:0] data;
+    for (int word = 0; word < BEAT_WIDTH / 32; word++)
+      data[32*word +: 32] = 32'(serial) * 32'h9E37_79B9 ^ 32'(beat) * 32'h85EB_CA6B ^ 32'(word) * 32'hC2B2_AE35;
+    return data;
+  endfunction
+
+  // WRITE-BACK BEATS
+  // A beat goes out only in a cycle in which tc_wb_ready is high, which is stricter than the allowance at the
+  // partition pins.
+  typedef struct packed {
+    logic                  last;
+    logic [BEAT_WIDTH-1:0] data;
+  } wb_beat_t;
+
+  wb_beat_t wb_queue [$];
+  longint   wb_last_cycle = 0;
+
+  wb_beat_t wb_next;
+
+  always @(negedge clk) begin
+    tc_wb_valid <= 1'b0;
+    tc_wb_last <= 1'b0;
+    if (rst_n && tc_wb_ready && wb_queue.size() > 0) begin
+      wb_next = wb_queue.pop_front();
+      tc_wb_valid <= 1'b1;
+      tc_wb_last <= wb_next.last;
+      tc_wb_data <= wb_next.data;
+      if (wb_next.last)
+        wb_last_cycle = cycle + 1;
+    end
+  end
+
+  // REGISTER LOADS
+  typedef struct packed {
+    logic                  last;
+    logic [TAG_WIDTH-1:0]  tag;
+    logic [BEAT_WIDTH-1:0] data;
+  } ld_beat_t;
+
+  ld_beat_t ld_queue [$];
+  longint   ld_done_cycle = 0;
+  int       rd_beats = 0;
+  int       dones = 0;
+
+  ld_beat_t ld_next;
+
+  always @(posedge clk) begin
+    cycle++;
+    if (rst_n && rf_ld_valid) begin
+      if (ld_queue.size() == 0) begin
+        fail("rf_ld beat with no load outstanding");
+      end else begin
+        ld_next = ld_queue.pop_front();
+        if (ld_next.last)
+          ld_done_cycle = cycle;
+        if (rf_ld_data !== ld_next.data || rf_ld_tag !== ld_next.tag || rf_ld_last !== ld_next.last)
+          fail($sformatf("rf_ld beat tag %0d last %0d differs from the expected tag %0d last %0d or its data",
+                         rf_ld_tag, rf_ld_last, ld_next.tag, ld_next.last));
+      end
+    end
+    if (rst_n && tc_rd_valid)
+      rd_beats++;
+    if (rst_n && done_valid)
+      dones++;
+    if (rst_n && error_flags != '0)
+      fail($sformatf("error flags %b", error_flags));
+  end
+
+  // OUTPUTS IN RESET AND BETWEEN DONES
+  // The quadrant registers rst_n once, so its logic is in reset from the edge after rst_n falls. No valid,
+  // ready or credit may leave then, and done_kind and done_tag hold the last done's values between dones.
+  logic                 reset_mirror = 1'b0;
+  bit                   done_known = 0;
+  logic                 done_kind_last;
+  logic [TAG_WIDTH-1:0] done_tag_last;
+
+  always @(posedge clk)
+    reset_mirror <= rst_n;
+
+  always @(negedge clk) begin
+    if (!reset_mirror) begin
+      done_known = 0;
+      if (done_valid || credit_mma || credit_load || tc_rd_valid || rf_ld_valid || tc_wb_ready)
+        fail($sformatf("outputs in reset: done %0d credits %0d %0d tc_rd %0d rf_ld %0d tc_wb_ready %0d", done_valid,
+                       credit_mma, credit_load, tc_rd_valid, rf_ld_valid, tc_wb_ready));
+    end else if (done_valid) begin
+      done_known = 1;
+      done_kind_last = done_kind;
+      done_tag_last = done_tag;
+    end else if (done_known && (done_kind !== done_kind_last || done_tag !== done_tag_last)) begin
+      fail($sformatf("done_kind %0d and done_tag %0d changed to %0d and %0d without a done", done_kind_last,
+                     done_tag_last, done_kind, done_tag));
+    end
+  end
+
+  // BROADCASTS
+  task automatic broadcast(logic [1:0] op, int column, int count, int tag);
+    bcast_valid <= 1'b1;
+    bcast_op <= op;
+    bcast_col <= 8'(column);
+    bcast_count <= 9'(count);
+    bcast_tag <= TAG_WIDTH'(tag);
+    cycles(1);
+    bcast_valid <= 1'b0;
+  endtask
+
+  task automatic mma(logic accumulate, int column, int count, int tag, int serial);
+    broadcast(accumulate ? BCAST_MMA_ACCUMULATE : BCAST_MMA, column, count, tag);
+    for (int k = 0; k < count; k++)
+      for (int beat = 0; beat < BEATS; beat++)
+        bank[8'(column + k)][beat] = pattern(serial + k, beat);
+  endtask
+
+  task automatic write_back(int column, int count);
+    for (int k = 0; k < count; k++)
+      for (int beat = 0; beat < BEATS; beat++)
+        wb_queue.push_back('{last: k == count - 1 && beat == BEATS - 1, data: bank[8'(column + k)][beat]});
+  endtask
+
+  task automatic load(int column, int count, int tag);
+    broadcast(BCAST_LOAD, column, count, tag);
+    for (int k = 0; k < count; k++)
+      for (int beat = 0; beat < BEATS; beat++)
+        ld_queue.push_back('{last: k == count - 1 && beat == BEATS - 1, tag: TAG_WIDTH'(tag),
+                             data: bank[8'(column + k)][beat]});
+  endtask
+
+  task automatic wait_for(int beats, int done_count);
+    int waited = 0;
+    while (rd_beats < beats || dones < done_count || ld_queue.size() > 0 || wb_queue.size() > 0) begin
+      cycles(1);
+      if (++waited > 2000) begin
+        fail("the quadrant did not finish a case");
+        $finish;
+      end
+    end
+  endtask
+
+  // CASES
+  // An MMA writes column `column` while an accumulating MMA behind it reads other columns, so that its bank
+  // write can lose the slot to a read. A LOAD of the column, and of the column before it in half the cases,
+  // follows at each offset, with the column's write-back beats starting at each of five steps. Every load must return the MMA's data, and the sum of the last beats' times after
+  // the last write-back beats must match what the copy gives.
+  localparam int COPY_LOAD_CYCLES = 11632;   // with the copy, against 12094 when every load waits for its write
+
+  int load_cycles = 0;
+  int serial = 1;
+
+  task automatic copy_case(int offset, int reader_offset, int beats_from, bit two_columns);
+    int column = 16 + (serial % 96);
+    int reader = 160 + (serial % 64);
+    int tag = serial % 64;
+    int start_beats = rd_beats;
+    int start_dones = dones;
+    longint written;
+
+    // the column before, written and settled, so a two-column load starts with a bank read
+    mma(0, column - 1, 1, tag, serial);
+    write_back(column - 1, 1);
+    wait_for(start_beats, start_dones + 1);
+    serial += 1;
+
+    start_dones = dones;
+    mma(0, column, 1, tag, serial);
+    serial += 1;
+    for (int step = 1; step < 16; step++) begin
+      if (step == reader_offset) begin
+        mma(1, reader, 4, tag, serial);
+        serial += 4;
+      end else if (step == offset) begin
+        load(two_columns ? column - 1 : column, two_columns ? 2 : 1, tag);
+      end else begin
+        cycles(1);
+      end
+      if (step == beats_from)
+        write_back(column, 1);
+    end
+    wait_for(start_beats + 4 * BEATS, start_dones + 1);
+    written = wb_last_cycle;
+    write_back(reader, 4);
+    wait_for(start_beats + 4 * BEATS, start_dones + 3);
+    load_cycles += int'(ld_done_cycle - written);
+  endtask
+
+  // A reset at each step of an MMA's write-back and done, so that it also meets a done on its way out.
+  task automatic reset_case(int step_count);
+    int column = 16 + (serial % 96);
+
+    mma(0, column, 1, serial % 64, serial);
+    serial += 1;
+    for (int step = 1; step < step_count; step++) begin
+      if (step == 2)
+        write_back(column, 1);
+      cycles(1);
+    end
+    rst_n <= 1'b0;
+    wb_queue.delete();
+    cycles(4);
+    rst_n <= 1'b1;
+    cycles(4);
+  endtask
+
+  // RUN
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    fork
+      forever begin
+        #(period_ns * 0.5ns);
+        clk = ~clk;
+      end
+    join_none
+
+    cycles(10);
+    rst_n <= 1'b1;
+    cycles(10);
+
+    for (int two_columns = 0; two_columns < 2; two_columns++)
+      for (int beats_from = 1; beats_from < 6; beats_from++)
+        for (int reader_offset = 1; reader_offset < 9; reader_offset++)
+          for (int offset = 1; offset < 15; offset++)
+            if (offset != reader_offset)
+              copy_case(offset, reader_offset, beats_from, two_columns);
+
+    for (int step_count = 1; step_count < 20; step_count++)
+      reset_case(step_count);
+
+    $display("FIGURE copy_load_cycles %0d", load_cycles);
+    if (load_cycles != COPY_LOAD_CYCLES)
+      fail($sformatf("loads took %0d cycles in all after their columns' last write-back beats, expected %0d",
+                     load_cycles, COPY_LOAD_CYCLES));
+    $display("FIGURE cycles %0d", cycle);
+    if (errors == 0)
+      $display("BENCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #(200us);
+    fail("watchdog");
+    $finish;
+  end
+
+endmodule
--- a/model/tmem_model.sv
+++ b/model/tmem_model.sv
@@ -15,6 +15,7 @@
     logic [QUADRANTS-1:0][1:0] partial;     // beats of a column cut short by an early last
     logic [3:0] done;
     logic [QUADRANTS-1:0][63:0] done_cycle;
+    logic [QUADRANTS-1:0][63:0] walked_cycle;  // no read of an earlier MMA waits at tc_rd from here on
     bit flushed;
   } mma_t;
 
@@ -56,6 +57,10 @@
     localparam int SAFE_DONE_CYCLES = 16;
     localparam int SAFE_WRITE_CYCLES = 64;
 
+    // Columns that the read walk can have passed while their beats have not all left on tc_rd: two read
+    // entries, and three beats in the output register and the top's two-entry slice.
+    localparam int READ_AHEAD_COLUMNS = 3;
+
     // ACCUMULATOR STORE
     static column_t store [QUADRANTS][COLUMNS];
     static bit known [QUADRANTS][COLUMNS];
@@ -63,6 +68,7 @@
     // MMA RECORDS
     static mma_t mmas [$];                           // indexed by MMA id
     static int mma_scan = 0;                         // older MMAs are done long ago or flushed
+    static int reset_mma = 0;                        // first MMA id after the last reset
 
     // EXPECTED COMMANDS AND READS
     static desc_t commands [$];
@@ -70,6 +76,13 @@
 
     static read_t reads [QUADRANTS][$];
     static int read_beat [QUADRANTS] = '{default: 0};
+    static int walk_scan [QUADRANTS] = '{default: 0};  // earlier MMAs have their walked cycle
+
+    // COLUMNS BEFORE AN MMA
+    // Kept for an MMA accepted behind more reads than the walk can run ahead, since a reset can then discard
+    // its write-back before any of it reaches the banks.
+    static column_t undo_value [longint];
+    static bit undo_known [longint];
 
     // EXPECTED LOADS
     static load_t loads [QUADRANTS][$];
@@ -133,22 +146,61 @@
         end
       mmas.delete();
       mma_scan = 0;
+      reset_mma = 0;
+      for (int q = 0; q < QUADRANTS; q++)
+        walk_scan[q] = 0;
+      undo_value.delete();
+      undo_known.delete();
       clear_expectations();
     endfunction
 
-    // The store keeps its contents through a reset, except columns whose
-    // write-back may have been lost on the way to the banks.
+    // The store keeps its contents through a reset, except columns whose write-back may have been lost on the
+    // way to the banks. A column is written only after the read walk has passed it, and a done MMA's columns can
+    // still wait in the write-back buffer while the walk waits for tc_rd beats of an earlier MMA. Where more
+    // earlier reads wait at the pins than the walk can run ahead, nothing of the MMA was written, and its columns
+    // keep their values from before it. Newer MMAs are undone first.
     static function void model_reset();
-      for (int id = mma_scan; id < mmas.size(); id++) begin
+      bit lost [QUADRANTS][COLUMNS];
+      for (int q = 0; q < QUADRANTS; q++)
+        for (int c = 0; c < COLUMNS; c++)
+          lost[q][c] = 0;
+
+      for (int id = mmas.size() - 1; id >= mma_scan; id--) begin
         if (mmas[id].flushed)
           continue;
-        for (int q = 0; q < QUADRANTS; q++)
-          if (mmas[id].mask[q] && !(mmas[id].done[q] && mmas[id].done_cycle[q] + SAFE_WRITE_CYCLES <= cycle))
-            for (int c = mmas[id].first; c < mmas[id].first + mmas[id].columns; c++)
+        for (int q = 0; q < QUADRANTS; q++) begin
+          if (!mmas[id].mask[q] || mma_written(id, q))
+            continue;
+          if (walk_unreached(id, q)) begin
+            for (int i = 0; i < int'(mmas[id].sent[q]); i++) begin
+              int c = mmas[id].first + i;
+              longint key = bench::read_key(id, q, i);
+              if (lost[q][c])
+                continue;
+              if (undo_known.exists(key)) begin
+                store[q][c] = undo_value[key];
+                known[q][c] = undo_known[key];
+              end else begin
+                known[q][c] = 0;
+                lost[q][c] = 1;
+              end
+            end
+          end else begin
+            for (int c = mmas[id].first; c < mmas[id].first + mmas[id].columns; c++) begin
               known[q][c] = 0;
+              lost[q][c] = 1;
+            end
+          end
+        end
         mmas[id].flushed = 1;
       end
+
+      for (int id = mma_scan; id < mmas.size(); id++)
+        forget_columns(id);
       mma_scan = mmas.size();
+      reset_mma = mmas.size();
+      for (int q = 0; q < QUADRANTS; q++)
+        walk_scan[q] = mmas.size();
       clear_expectations();
     endfunction
 
@@ -166,9 +218,49 @@
       return 1;
     endfunction
 
+    // WRITES AND THE READ WALK
+    // The write of a done MMA's columns waits for the read walk, which waits for the reads of earlier MMAs.
+    static function bit mma_written(int id, int q);
+      return mmas[id].done[q] && mmas[id].done_cycle[q] + SAFE_WRITE_CYCLES <= cycle
+          && id < walk_scan[q] && mmas[id].walked_cycle[q] + SAFE_WRITE_CYCLES <= cycle;
+    endfunction
+
+    static function bit walk_unreached(int id, int q);
+      int earlier = 0;
+      for (int k = 0; k < reads[q].size() && reads[q][k].id < id; k++)
+        earlier++;
+      return earlier > READ_AHEAD_COLUMNS;
+    endfunction
+
+    static function void advance_walk(int q);
+      while (walk_scan[q] < mmas.size() && (reads[q].size() == 0 || reads[q][0].id >= walk_scan[q])) begin
+        mmas[walk_scan[q]].walked_cycle[q] = cycle;
+        walk_scan[q]++;
+      end
+    endfunction
+
+    static function void forget_columns(int id);
+      for (int q = 0; q < QUADRANTS; q++)
+        for (int i = 0; i < int'(mmas[id].sent[q]); i++) begin
+          undo_value.delete(bench::read_key(id, q, i));
+          undo_known.delete(bench::read_key(id, q, i));
+        end
+    endfunction
+
+    static function bit mma_retired(int id);
+      if (mmas[id].flushed)
+        return 1;
+      for (int q = 0; q < QUADRANTS; q++)
+        if (mmas[id].mask[q] && !mma_written(id, q))
+          return 0;
+      return 1;
+    endfunction
+
     static function void advance_scan();
-      while (mma_scan < mmas.size() && mma_settled(mma_scan, SAFE_WRITE_CYCLES))
+      while (mma_scan < mmas.size() && mma_retired(mma_scan)) begin
+        forget_columns(mma_scan);
         mma_scan++;
+      end
     endfunction
 
     static function void writeback_done(int q, int id);
@@ -189,6 +281,7 @@
       mma.accumulate = bench::desc_accumulate(d);
       mma.done = '0;
       mma.done_cycle = '0;
+      mma.walked_cycle = '0;
       mma.flushed = 0;
 
       if (mma.mask == 0) begin
@@ -231,6 +324,11 @@
       for (int q = 0; q < QUADRANTS; q++) begin
         if (!mma.mask[q])
           continue;
+        if (reads[q].size() > READ_AHEAD_COLUMNS)
+          for (int i = 0; i < int'(mma.sent[q]); i++) begin
+            undo_value[bench::read_key(id, q, i)] = store[q][mma.first + i];
+            undo_known[bench::read_key(id, q, i)] = known[q][mma.first + i];
+          end
         if (mma.accumulate)
           for (int i = 0; i < mma.columns; i++) begin
             read_t r;
@@ -249,6 +347,8 @@
             known[q][c] = 1;
         end
       end
+      for (int q = 0; q < QUADRANTS; q++)
+        advance_walk(q);
     endfunction
 
     static function bit overlaps_busy_mma(logic [3:0] mask, int first, int columns);
@@ -409,6 +509,7 @@
       if (read_beat[q] == BEATS) begin
         read_beat[q] = 0;
         void'(reads[q].pop_front());
+        advance_walk(q);
       end
       return r.id;
     endfunction
@@ -558,6 +659,14 @@
       return mmas.size() - 1;
     endfunction
 
+    static function int mmas_since_reset(int q);
+      int count = 0;
+      for (int id = reset_mma; id < mmas.size(); id++)
+        if (mmas[id].mask[q])
+          count++;
+      return count;
+    endfunction
+
     static function int last_load();
       return next_load - 1;
     endfunction
