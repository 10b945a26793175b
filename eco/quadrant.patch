--- a/rtl/tmem_quadrant.sv
+++ b/rtl/tmem_quadrant.sv
@@ -104,6 +104,7 @@
   logic [7:0]           load_column;
   logic [7:0]           load_next_first;
   logic                 load_finish;
+  logic                 load_advance;     // a bank grant or a copy moves the load walk on
   logic [2:0]           grant;
   logic                 pending_set;
   logic [7:0]           pending_set_column;
@@ -127,7 +128,7 @@
     .read_pending    (read_pending),
     .load_column     (load_column),
     .load_next_first (load_next_first),
-    .load_step       (grant[SLOT_LOAD]),
+    .load_step       (load_advance),
     .load_jump       (load_finish),
     .load_pending    (load_pending),
     .bcast_column    (bcast_col_q),
@@ -152,6 +153,7 @@
   logic                          load_done;
   logic                          mma_done;
   logic [TAG_WIDTH-1:0]          mma_done_tag;
+  logic                          mma_retire;
 
   tmem_quadrant_mma_queue u_mma_queue (
     .clk                  (clk),
@@ -189,13 +191,17 @@
     .flush_column         (flush_column),
     .done_blocked         (load_done),
     .done_fire            (mma_done),
-    .done_tag             (mma_done_tag)
+    .done_tag             (mma_done_tag),
+    .retire_fire          (mma_retire)
   );
 
   // LOAD QUEUE AND SEQUENCER
   logic                 load_entry_free;
   logic                 load_final;
   logic [TAG_WIDTH-1:0] load_tag;
+  logic                 load_loaded;
+  logic                 load_request;
+  logic                 load_bcast_blocked;
 
   tmem_quadrant_load_queue u_load_queue (
     .clk             (clk),
@@ -204,15 +210,16 @@
     .bcast_first     (bcast_col_q),
     .bcast_last      (bcast_last),
     .bcast_tag       (bcast_tag_q),
-    .bcast_pending   (bcast_pending),
+    .bcast_pending   (load_bcast_blocked),
     .load_next_first (load_next_first),
     .load_pending    (load_pending),
     .load_entry_free (load_entry_free),
-    .load_request    (request[SLOT_LOAD]),
-    .load_grant      (grant[SLOT_LOAD]),
+    .load_request    (load_request),
+    .load_grant      (load_advance),
     .load_column     (load_column),
     .load_final      (load_final),
     .load_tag        (load_tag),
+    .load_loaded     (load_loaded),
     .load_finish     (load_finish)
   );
 
@@ -223,6 +230,7 @@
   logic               error_early;
   logic               error_late;
   logic               error_stray;
+  logic [1:0]         entry_full;
 
   tmem_quadrant_writeback u_writeback (
     .clk           (clk),
@@ -241,6 +249,7 @@
     .check_column  (check_column),
     .check_passed  (check_passed),
     .check_owned   (check_owned),
+    .entry_full    (entry_full),
     .gather_enable (gather_enable),
     .write_request (write_request),
     .write_grant   (grant[SLOT_WRITE]),
@@ -254,6 +263,35 @@
 
   assign request[SLOT_WRITE] = write_request;
 
+  // COPY FROM THE WRITE-BACK ENTRIES
+  // A load whose column waits complete in a write-back entry takes it from there without a bank slot, whether
+  // the read walk has passed the entry or not. The copy steps the walk, the pending lookahead and the load
+  // stream as a grant does. Such a column need not be pending, so the copy also keeps the load off the banks.
+  logic load_copy;
+  logic load_hit_entry;
+  logic bcast_hit;
+
+  tmem_quadrant_bypass u_bypass (
+    .clk             (clk),
+    .load_column     (load_column),
+    .load_next_first (load_next_first),
+    .load_step       (load_advance),
+    .load_jump       (load_finish),
+    .load_loaded     (load_loaded),
+    .load_entry_free (load_entry_free),
+    .bcast_column    (bcast_col_q),
+    .entry_full      (entry_full),
+    .entry_column    (check_column),
+    .write_entry     (write_entry),
+    .bcast_hit       (bcast_hit),
+    .load_copy       (load_copy),
+    .load_hit_entry  (load_hit_entry)
+  );
+
+  assign load_bcast_blocked = bcast_pending || bcast_hit;
+  assign request[SLOT_LOAD] = load_request && !load_copy;
+  assign load_advance = grant[SLOT_LOAD] || load_copy;
+
   // BANK SLOT ARBITER
   logic       bank_enable;
   logic       bank_write;
@@ -308,7 +346,7 @@
     .clk          (clk),
     .rst_n        (reset_n),
     .scan_en      (scan_en),
-    .read_grant   (grant[SLOT_LOAD]),
+    .read_grant   (load_advance),
     .read_final   (load_final),
     .read_tag     (load_tag),
     .entry_free   (load_entry_free),
@@ -325,7 +363,8 @@
 
   // DONE REPORTS
   // A finished load is registered first and then has the done slot to itself.
-  // An MMA done waits at the head of its queue for a cycle without one.
+  // An MMA done waits at the head of its queue for a cycle without one. An
+  // MMA's credit goes back when its queue entry retires, which can be later.
   logic                 load_done_q;
   logic [TAG_WIDTH-1:0] load_done_tag_q;
   logic                 done_valid_q;
@@ -346,7 +385,7 @@
       load_done_q <= load_finish;
       done_valid_q <= load_done_q || mma_done;
       credit_load_q <= load_done_q;
-      credit_mma_q <= mma_done;
+      credit_mma_q <= mma_retire;
       if (load_done_q) begin
         done_kind <= DONE_LOAD;
         done_tag <= load_done_tag_q;
@@ -481,7 +520,9 @@
     .load_data       (load_beat_data[32*0+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*0+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice1 (
@@ -499,7 +540,9 @@
     .load_data       (load_beat_data[32*1+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*1+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice2 (
@@ -517,7 +560,9 @@
     .load_data       (load_beat_data[32*2+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*2+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice3 (
@@ -535,7 +580,9 @@
     .load_data       (load_beat_data[32*3+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*3+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice4 (
@@ -553,7 +600,9 @@
     .load_data       (load_beat_data[32*4+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*4+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice5 (
@@ -571,7 +620,9 @@
     .load_data       (load_beat_data[32*5+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*5+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice6 (
@@ -589,7 +640,9 @@
     .load_data       (load_beat_data[32*6+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*6+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice7 (
@@ -607,7 +660,9 @@
     .load_data       (load_beat_data[32*7+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*7+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
 endmodule
--- /dev/null
+++ b/rtl/tmem_quadrant_bypass.sv
@@ -0,0 +1,70 @@
+// Match of the register-load walk's next column against the complete write-back entries.
+module tmem_quadrant_bypass (
+  input  logic            clk,
+
+  // LOAD SEQUENCER
+  input  logic [7:0]      load_column,        // column presented this cycle, the broadcast column when idle
+  input  logic [7:0]      load_next_first,
+  input  logic            load_step,
+  input  logic            load_jump,
+  input  logic            load_loaded,
+  input  logic            load_entry_free,
+  input  logic [7:0]      bcast_column,
+
+  // WRITE-BACK ENTRIES
+  input  logic [1:0]      entry_full,         // all four beats in, passed by the read walk or not
+  input  logic [1:0][7:0] entry_column,
+  input  logic            write_entry,        // the older entry when both are full
+
+  // COPY
+  output logic            bcast_hit,          // the broadcast column waits in an entry
+  output logic            load_copy,
+  output logic            load_hit_entry
+);
+
+  // CANDIDATES
+  // The same three columns as the pending lookahead, picked at the edge by the same step and jump. Where both
+  // entries hold the column, the one not at the write pointer is the later write-back.
+  logic [2:0][7:0] candidate;
+  logic [2:0]      candidate_hit;
+  logic [2:0]      candidate_entry;
+  logic            load_hit;
+
+  assign candidate[0] = load_column;
+  assign candidate[1] = load_column + 8'd1;
+  assign candidate[2] = load_next_first;
+
+  for (genvar k = 0; k < 3; k++) begin : g_candidate
+    logic [1:0] match;
+
+    assign match[0] = entry_full[0] && entry_column[0] == candidate[k];
+    assign match[1] = entry_full[1] && entry_column[1] == candidate[k];
+    assign candidate_hit[k] = |match;
+    assign candidate_entry[k] = &match ? !write_entry : match[1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (load_jump) begin
+      load_hit <= candidate_hit[2];
+      load_hit_entry <= candidate_entry[2];
+    end else if (load_step) begin
+      load_hit <= candidate_hit[1];
+      load_hit_entry <= candidate_entry[1];
+    end else begin
+      load_hit <= candidate_hit[0];
+      load_hit_entry <= candidate_entry[0];
+    end
+  end
+
+  // IDLE SEQUENCER
+  // A load that an idle sequencer takes straight from the broadcast register has no registered hit yet. If its
+  // column waits in an entry, it is held for a cycle and copied from the next.
+  assign bcast_hit = (entry_full[0] && entry_column[0] == bcast_column)
+                  || (entry_full[1] && entry_column[1] == bcast_column);
+
+  // COPY
+  // The entry is checked again in the copy's own cycle. One written in the cycle before has lost its bits, and
+  // the load then asks for a bank slot instead.
+  assign load_copy = load_loaded && load_hit && entry_full[load_hit_entry] && load_entry_free;
+
+endmodule
--- a/rtl/tmem_quadrant_load_queue.sv
+++ b/rtl/tmem_quadrant_load_queue.sv
@@ -23,6 +23,7 @@
   output logic [7:0]             load_column,
   output logic                   load_final,
   output logic [TAG_WIDTH-1:0]   load_tag,
+  output logic                   load_loaded,
 
   // DONE
   output logic                   load_finish
@@ -52,7 +53,6 @@
   // SEQUENCER
   // As for MMAs, an idle sequencer takes its first column straight from the
   // broadcast input register.
-  logic       load_loaded;
   logic [7:0] load_position;
   logic       walk_valid;
   logic       walk_blocked;
--- a/rtl/tmem_quadrant_mma_queue.sv
+++ b/rtl/tmem_quadrant_mma_queue.sv
@@ -47,7 +47,8 @@
   output logic [7:0]                     flush_column,
   input  logic                           done_blocked,
   output logic                           done_fire,
-  output logic [TAG_WIDTH-1:0]           done_tag
+  output logic [TAG_WIDTH-1:0]           done_tag,
+  output logic                           retire_fire      // entry free again, its credit goes back
 );
 
   // ENTRIES
@@ -66,6 +67,7 @@
   logic [INDEX_BITS:0]                       read_pointer;
   logic [INDEX_BITS:0]                       writeback_pointer;
   logic [INDEX_BITS:0]                       done_pointer;
+  logic [INDEX_BITS:0]                       retire_pointer;
   logic [INDEX_BITS-1:0]                     write_index;
   logic [INDEX_BITS-1:0]                     read_index;
   logic [INDEX_BITS-1:0]                     read_next_index;
@@ -164,9 +166,9 @@
   end
 
   // DONE AND FLUSH
-  // Done also waits for the walk. The write-back of a non-accumulating MMA can
-  // be complete before its columns are marked pending, and a load released by
-  // that done must still find them pending.
+  // Done follows the write-back alone. A column that the walk has not yet
+  // passed waits complete in a write-back entry, and a load released by the
+  // done is served from there.
   // An MMA ended early still holds pending bits on the columns the walk passed
   // before it closed. They are cleared here one per cycle, in cycles without a
   // write-back write, before its done is reported.
@@ -176,7 +178,7 @@
   logic [8:0] head_flush_from;
 
   assign done_present = done_pointer != write_pointer;
-  assign head_finished = done_present && entry_walked[done_index] && entry_written[done_index];
+  assign head_finished = done_present && entry_written[done_index];
   assign head_flush_from = entry_flush_from[done_index];
   assign flush_needed = entry_closed[done_index] && (head_flush_from < entry_set_end[done_index]);
   assign flush_clear = head_finished && flush_needed && !clear_busy;
@@ -184,12 +186,23 @@
   assign done_fire = head_finished && !flush_needed && !done_blocked;
   assign done_tag = entry_tag[done_index];
 
+  // RETIREMENT
+  // The walk of a done MMA can still be reading its range, and it reads the
+  // entry's range and early-last state. The entry and its credit are freed
+  // once it is both done and walked, in the done's own cycle if the walk has
+  // already passed it.
+  logic [INDEX_BITS-1:0] retire_index;
+
+  assign retire_index = retire_pointer[INDEX_BITS-1:0];
+  assign retire_fire = entry_walked[retire_index] && (retire_pointer != done_pointer || done_fire);
+
   // POINTERS AND ENTRY STATE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer <= '0;
       writeback_pointer <= '0;
       done_pointer <= '0;
+      retire_pointer <= '0;
       entry_walked <= '0;
       entry_written <= '0;
       entry_closed <= '0;
@@ -211,6 +224,9 @@
       if (done_fire) begin
         done_pointer <= done_pointer + 1'b1;
       end
+      if (retire_fire) begin
+        retire_pointer <= retire_pointer + 1'b1;
+      end
     end
   end
 
--- a/rtl/tmem_quadrant_slice.sv
+++ b/rtl/tmem_quadrant_slice.sv
@@ -24,7 +24,11 @@
   // WRITE-BACK ENTRIES
   input  logic [2*BEATS-1:0]        gather_enable,   // entry * BEATS + beat
   input  logic [31:0]               gather_data,
-  input  logic                      write_entry
+  input  logic                      write_entry,
+
+  // COPY TO A REGISTER-LOAD ENTRY
+  input  logic                      copy_valid,
+  input  logic                      copy_entry
 );
 
   logic [1:0][BEATS-1:0][31:0]      read_buffer;
@@ -33,6 +37,7 @@
   logic [1:0]                       read_clock;
   logic [1:0]                       load_clock;
   logic [2*BEATS-1:0]               write_clock;
+  logic [BANK_WIDTH-1:0]            load_source;
 
   for (genvar entry = 0; entry < 2; entry++) begin : g_entry
 
@@ -62,7 +67,7 @@
     logic [BEATS-1:0][31:0] load_word;
 
     always_ff @(posedge load_clock[entry]) begin
-      load_word <= bank_read_data;
+      load_word <= load_source;
     end
 
     assign load_buffer[entry] = load_word;
@@ -87,6 +92,26 @@
 
   end
 
+  // COPY FROM A WRITE-BACK ENTRY
+  // A copy in cycle t is captured at edge t+2, as a bank read granted in cycle t is.
+  logic [1:0]                       copy_from;       // one-hot, the entry copied in the cycle before
+  logic                             bank_select;
+
+  always_ff @(posedge clk) begin
+    copy_from[0] <= copy_valid && !copy_entry;
+    copy_from[1] <= copy_valid && copy_entry;
+  end
+
+  // The entry is selected beside the write-back registers and merged with the bank's data beside the load
+  // registers, so that one wire a lane runs down the channel instead of two. keep holds the select's output
+  // through synthesis, which would otherwise map both steps into one gate.
+  (* keep *) logic [BANK_WIDTH-1:0] entry_selected;
+
+  assign bank_select = !(|copy_from);
+  assign entry_selected = ({BANK_WIDTH{copy_from[0]}} & write_buffer[0])
+                        | ({BANK_WIDTH{copy_from[1]}} & write_buffer[1]);
+  assign load_source = entry_selected | ({BANK_WIDTH{bank_select}} & bank_read_data);
+
   // SERIALIZERS
   logic [BEATS-1:0][31:0]           read_selected;
   logic [BEATS-1:0][31:0]           load_selected;
--- a/rtl/tmem_quadrant_writeback.sv
+++ b/rtl/tmem_quadrant_writeback.sv
@@ -26,6 +26,7 @@
   output logic [1:0][7:0]             check_column,
   input  logic [1:0]                  check_passed,
   input  logic [1:0]                  check_owned,
+  output logic [1:0]                  entry_full,       // all four beats in, so its column may be copied
 
   // SLICES AND BANKS
   output logic [2*BEATS-1:0]          gather_enable,
@@ -49,7 +50,6 @@
   logic                      gather_entry;
 
   // WRITE-BACK ENTRIES
-  logic [1:0]                entry_full;
   logic [1:0]                entry_passed;
   logic [1:0]                entry_owned;
 
