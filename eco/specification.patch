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
@@ -276,17 +279,17 @@
   overlap it is held in the table with that cycle's overlap vector as its wait
   mask, and the descriptors behind it go on. It is released when every MMA in
   its mask is done. An MMA is done in a quadrant when that quadrant has
-  accepted all its write-back beats (or its early ``last``) and the read
-  sequencer has walked its whole range. Without the second condition, the
-  write-back of a non-accumulating MMA could be complete before its columns
-  were marked pending, and a released LOAD would read the old value.
+  accepted all its write-back beats (or its early ``last``). A column that
+  the read sequencer has not yet passed then waits complete in the
+  write-back buffer, and a released LOAD is served from there. The MMA's
+  queue entry and credit are freed once it is done and walked.
 - An MMA that overlaps an older in-flight LOAD, held or issued, stalls issue
   until that LOAD is done, which means each quadrant in its mask has read its
   columns. A later write can then not pass an earlier load.
-- In the quadrant, each load read checks its column's pending bit before it
-  asks for a slot, whether it was held or not. A done can reach the table
-  while the column still sits in the write-back buffer, and a load of such a
-  column waits for the write.
+- In the quadrant, a load of a column that waits complete in the
+  write-back buffer is served from the buffer, whether the read sequencer
+  has passed it or not. Any other load read checks its column's pending bit
+  before it asks for a slot, whether it was held or not.
 - A COMMIT retires when all older MMAs are done. Commits retire in issue
   order.
 - Allocation results and barrier arrivals share ``bar_``. Arrivals keep commit
@@ -815,8 +818,8 @@
 so all four instances take it. The frozen RTL and scripts stay as they are.
 The RTL and test changes are a patch in ``eco/`` that the build applies to a
 copy, and the ECO has its own sign-off configuration with the same limits
-and a frozen outline, pin set and budgets. Everywhere else this
-specification describes the frozen design.
+and a frozen outline, pin set and budgets. This copy of the specification,
+which the patch writes, describes the design with the change throughout.
 
 Function
 ~~~~~~~~
