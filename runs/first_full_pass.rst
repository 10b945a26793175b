First full pass: clock trees, routing and GDS
==============================================

This pass took every level from its placed database through the clock tree,
global and detailed routing, fill and GDS, on the outline set at RTL freeze
(RTL of commit 815aea8). Runs 15 to 23 of ``runs/runs.csv`` belong to it.
The partitions ran at 8 (quadrant) and 5 (issue) threads, the top at 3 to 4.

Issue partition outline
-----------------------

The first outline at 54% kept the quadrants' height and was 24.624 um wide
(run 16). Global placement estimated 15.4% of the routing tiles over capacity,
and global routing was still in its 20th of 30 extra iterations when we
stopped it::

  [INFO GPL-0042] Number of overflowed tiles: 2179 (15.40%)
  [INFO GRT-0102] Start extra iteration 20/30

A 24.6 um block on M1 to M5 has about 1,200 vertical tracks, while its nets
run 187 um from the north pins to the barrier port and across the stacked
register files. The outline became 40.176 x 114.48 um at the same area (run
17), which routed globally with no overflow (M3 at 66%). Its first detailed
route stopped on a pin placed at the die corner::

  [ERROR DRT-0255] Maze Route cannot find path of net bcast_valid[0] in worker
  of routeBox ( 0 111720 ) ( 3990 114480 ).

Every pin now keeps 0.5 um from the die's corners (``flow/lib/pins.tcl``).
The shorter partition leaves a 53 um gap between ``u_quadrant1`` and
``u_quadrant2`` below it, which the review of the freeze outline found against
the 12 um channel limit (row S6 of the design review). It stays open.

Partition clock trees
---------------------

``runs/clock_tree_gates.rst`` has the tree variants. After clock gate
splitting and the macro clock buffers, the quadrant needed 3,491 hold buffers
after the tree (+1.5% of area) and the issue partition 414.

.. list-table:: Partitions at global route (RTL 815aea8)
   :header-rows: 1

   * - figure
     - quadrant (run 21)
     - issue (run 22)
   * - setup WNS, SS, after repair
     - -6.2 ps (a split gate's enable in slice 7)
     - +0.2 ps
   * - hold WNS, FF
     - +5.0 ps
     - +5.0 ps
   * - overflow
     - 0
     - 0
   * - busiest layer
     - M3, 63%
     - M3, 66%

Detailed routing
----------------

Detailed routing is the longest step by far. The quadrant's first iteration
took 36 minutes and left 9,718 violations, the second 57 minutes (1,122) and
the third 27 minutes (581). The issue partition took 32 minutes for 6,638
and 58 minutes for 1,279. Most markers are M2 end-of-line keep-outs and M3
spacing, where M3 carries 63 to 66% of its tracks.

Top clock tree
--------------

The top's first trees failed in hold repair (RSZ-0060, the buffer limit):

- with the partitions on the stock tree, the register-port crossings were
  timed for hold in the flow (-734 ps at the request synchronizer). The SDC
  now drops the hold check on both crossings outside shift, and the reg_clk
  chain's scan ports count from reg_clk,
- with the crossings fixed, the stock tree clocked the top's registers over
  750 to 950 ps at SS and the tensor-core slices failed hold by 236 ps.

Every stock variant that we tried (insertion delay on or off, gates split or
not, smaller clusters, shorter buffer distance) spread the top's registers by
140 to 250 ps, because they lie in a 536 um strip. The top now has a trunk
and spine of its own (``flow/tmem/clock_spine.tcl``) and feeds each
partition by its own chain, ahead of the top's registers by the middle of its
view's clock tree paths (``flow/tmem/clock.tcl``).

.. list-table:: Top clock arrival at SS with placement parasitics (ps)
   :header-rows: 1

   * - tree
     - top registers
     - partitions' registers (pin plus view)
   * - stock, partitions on the tree
     - 750 to 950
     - 800 to 965 (view maximum)
   * - trunk, spine and partition chains, balanced to the views' maximum
     - 694 to 807, mean 736
     - 701 to 735
