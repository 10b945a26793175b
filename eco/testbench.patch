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
