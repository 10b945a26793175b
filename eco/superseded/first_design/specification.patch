--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -252,6 +252,9 @@
   Read pipeline).
 - Done reporting and the sticky early-last, late-last and stray write-back
   flags.
+- The copy of a column that waits complete in a write-back entry into the
+  register-load entry that a bank read would fill (``u_bypass``, see Late
+  change, designed in).
 
 The macros' simulation models are our own, with the Liberty pin set, plain
 overwrite on write and X when not enabled. The kit's ``fakeram_256x128`` model
@@ -285,8 +288,9 @@
   columns. A later write can then not pass an earlier load.
 - In the quadrant, each load read checks its column's pending bit before it
   asks for a slot, whether it was held or not. A done can reach the table
-  while the column still sits in the write-back buffer, and a load of such a
-  column waits for the write.
+  while the column still sits in the write-back buffer. A load of such a
+  column is served from the buffer once the column is complete and passed
+  there, and otherwise waits for the write.
 - A COMMIT retires when all older MMAs are done. Commits retire in issue
   order.
 - Allocation results and barrier arrivals share ``bar_``. Arrivals keep commit
@@ -815,8 +819,8 @@
 so all four instances take it. The frozen RTL and scripts stay as they are.
 The RTL and test changes are a patch in ``eco/`` that the build applies to a
 copy, and the ECO has its own sign-off configuration with the same limits
-and a frozen outline, pin set and budgets. Everywhere else this
-specification describes the frozen design.
+and a frozen outline, pin set and budgets. This copy of the specification,
+which the patch writes, describes the design with the change throughout.
 
 Function
 ~~~~~~~~
