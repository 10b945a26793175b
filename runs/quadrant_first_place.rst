Quadrant: first placement
=========================

The first quadrant RTL with all eight slices, both queues, the arbiter and
the pending bits was placed on the first outline (103.68 x 187.92 um) with
``make tmem_quadrant-place`` at 8 threads. The table gives the latest run,
on the RTL as it stood after the partitions' last change.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 27,762
   * - cells placed
     - 28,516 (4,571 um2), plus 5,280 taps and end caps
   * - flops
     - 7,349, all swapped to SDFH
   * - utilization
     - 63.3% (specification 52%)
   * - WNS, TNS (SS, func, ideal clock)
     - -3.5 ps, -7.9 ps
   * - SLVT
     - 29 cells (0.1%)
   * - routing overflow estimated by global placement
     - 2.99% of the tiles
   * - time, synthesis to detailed placement
     - 9.1 minutes, of which global placement 4.9

Worst paths (depth counts logic cells, not buffers or inverters)::

  slack  depth  startpoint                                endpoint
  -3.5   20     u_mma_queue/read_position[0]$_DFF_P_/QN   u_pending/pending[214]$_SDFF_PN0_/D
  -2.8   17     u_mma_queue/read_position[0]$_DFF_P_/QN   u_bank7/u_ram/addr_in[7]
  -1.7   20     u_mma_queue/read_position[0]$_DFF_P_/QN   u_pending/pending[230]$_SDFF_PN0_/D

Both start at the read sequencer's position in the MMA queue. The first
looks up the column's pending bit (nine levels in ``u_pending``, 437 ps of
arrival), passes the queue's ready, the slot grant in ``u_arbiter`` and the
write-back select, and ends by setting or clearing a pending bit (937 ps).
The second takes the same lookup and grant to the address pins of bank 7,
the farthest bank. The run before, on the previous RTL, had the same two
paths from the broadcast input register (``bcast_col_q``) at -4.1 ps, and
one with the fast corner loaded as well met them at +0.2 ps. Setup repair
holds them within 5 ps with ideal clocks, so they have no margin left for
the clock tree and routing. They belong to pipeline cycle 4 (slot grant and
bank address), and the RTL should take the pending lookup out of that cycle,
for instance by looking up the next column's pending bit a cycle ahead, in
the sequencer.

The utilization, and the 59.9% of slice 6 that sits in its own channel, fail
the floorplan check. ``doc/floorplan.rst`` derives the outline that 52%
needs, and ``quadrant_fences.rst`` gives the slice figures. The picture is
``tmem_quadrant_placed.png``: banks grey, slice cells blue, other cells
green, keep-outs hatched red.
