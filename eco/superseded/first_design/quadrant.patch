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
@@ -196,6 +197,7 @@
   logic                 load_entry_free;
   logic                 load_final;
   logic [TAG_WIDTH-1:0] load_tag;
+  logic                 load_loaded;
 
   tmem_quadrant_load_queue u_load_queue (
     .clk             (clk),
@@ -209,10 +211,11 @@
     .load_pending    (load_pending),
     .load_entry_free (load_entry_free),
     .load_request    (request[SLOT_LOAD]),
-    .load_grant      (grant[SLOT_LOAD]),
+    .load_grant      (load_advance),
     .load_column     (load_column),
     .load_final      (load_final),
     .load_tag        (load_tag),
+    .load_loaded     (load_loaded),
     .load_finish     (load_finish)
   );
 
@@ -223,6 +226,7 @@
   logic               error_early;
   logic               error_late;
   logic               error_stray;
+  logic [1:0]         entry_passed;
 
   tmem_quadrant_writeback u_writeback (
     .clk           (clk),
@@ -241,6 +245,7 @@
     .check_column  (check_column),
     .check_passed  (check_passed),
     .check_owned   (check_owned),
+    .entry_passed  (entry_passed),
     .gather_enable (gather_enable),
     .write_request (write_request),
     .write_grant   (grant[SLOT_WRITE]),
@@ -254,6 +259,29 @@
 
   assign request[SLOT_WRITE] = write_request;
 
+  // COPY FROM THE WRITE-BACK ENTRIES
+  // A load whose column waits complete in a write-back entry takes it from there without a bank slot. The copy
+  // steps the walk, the pending lookahead and the load stream as a grant does.
+  logic load_copy;
+  logic load_hit_entry;
+
+  tmem_quadrant_bypass u_bypass (
+    .clk             (clk),
+    .load_column     (load_column),
+    .load_next_first (load_next_first),
+    .load_step       (load_advance),
+    .load_jump       (load_finish),
+    .load_loaded     (load_loaded),
+    .load_pending    (load_pending),
+    .load_entry_free (load_entry_free),
+    .entry_passed    (entry_passed),
+    .entry_column    (check_column),
+    .load_copy       (load_copy),
+    .load_hit_entry  (load_hit_entry)
+  );
+
+  assign load_advance = grant[SLOT_LOAD] || load_copy;
+
   // BANK SLOT ARBITER
   logic       bank_enable;
   logic       bank_write;
@@ -308,7 +336,7 @@
     .clk          (clk),
     .rst_n        (reset_n),
     .scan_en      (scan_en),
-    .read_grant   (grant[SLOT_LOAD]),
+    .read_grant   (load_advance),
     .read_final   (load_final),
     .read_tag     (load_tag),
     .entry_free   (load_entry_free),
@@ -481,7 +509,9 @@
     .load_data       (load_beat_data[32*0+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*0+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice1 (
@@ -499,7 +529,9 @@
     .load_data       (load_beat_data[32*1+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*1+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice2 (
@@ -517,7 +549,9 @@
     .load_data       (load_beat_data[32*2+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*2+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice3 (
@@ -535,7 +569,9 @@
     .load_data       (load_beat_data[32*3+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*3+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice4 (
@@ -553,7 +589,9 @@
     .load_data       (load_beat_data[32*4+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*4+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice5 (
@@ -571,7 +609,9 @@
     .load_data       (load_beat_data[32*5+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*5+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice6 (
@@ -589,7 +629,9 @@
     .load_data       (load_beat_data[32*6+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*6+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
   tmem_quadrant_slice u_slice7 (
@@ -607,7 +649,9 @@
     .load_data       (load_beat_data[32*7+:32]),
     .gather_enable   (gather_enable),
     .gather_data     (tc_wb_data[32*7+:32]),
-    .write_entry     (write_entry)
+    .write_entry     (write_entry),
+    .copy_valid      (load_copy),
+    .copy_entry      (load_hit_entry)
   );
 
 endmodule
--- a/rtl/tmem_quadrant_bypass.sv
+++ b/rtl/tmem_quadrant_bypass.sv
@@ -0,0 +1,61 @@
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
+  input  logic            load_pending,
+  input  logic            load_entry_free,
+
+  // WRITE-BACK ENTRIES
+  input  logic [1:0]      entry_passed,       // complete and passed by the read walk
+  input  logic [1:0][7:0] entry_column,
+
+  // COPY
+  output logic            load_copy,
+  output logic            load_hit_entry
+);
+
+  // CANDIDATES
+  // The same three columns as the pending lookahead, picked at the edge by the same step and jump.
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
+    assign match[0] = entry_passed[0] && entry_column[0] == candidate[k];
+    assign match[1] = entry_passed[1] && entry_column[1] == candidate[k];
+    assign candidate_hit[k] = |match;
+    assign candidate_entry[k] = match[1];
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
+  // COPY
+  // The entry is checked again in the copy's own cycle. One written in the cycle before has lost its bits, and
+  // the load then asks for a bank slot instead.
+  assign load_copy = load_loaded && load_pending && load_hit && entry_passed[load_hit_entry] && load_entry_free;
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
+  output logic [1:0]                  entry_passed,     // complete and passed, so its column may be copied
 
   // SLICES AND BANKS
   output logic [2*BEATS-1:0]          gather_enable,
@@ -50,7 +51,6 @@
 
   // WRITE-BACK ENTRIES
   logic [1:0]                entry_full;
-  logic [1:0]                entry_passed;
   logic [1:0]                entry_owned;
 
   logic [7:0]                column;
