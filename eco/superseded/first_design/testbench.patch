--- a/tb/tmem_tb_pkg.sv
+++ b/tb/tmem_tb_pkg.sv
@@ -41,7 +41,7 @@
   // LATE CHANGE
   // Written by the monitor that the late-change check binds into each quadrant. The bench never reaches inside
   // the design, and without the monitor these stay at their initial values.
-  localparam bit LATE_COPY = 0;             // the forced cases expect the load served from the write-back entry
+  localparam bit LATE_COPY = 1;             // the forced cases expect the load served from the write-back entry
   bit late_bound [QUADRANTS] = '{default: 0};
   bit late_forced = 0;                      // a case withheld a bank write in this run
   bit withhold_wanted [QUADRANTS] = '{default: 0};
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
+  localparam int COPY_LOAD_CYCLES = 12059;   // with the copy, against 12094 when every load waits for its write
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
