Quadrant: slice fences
======================

Each slice was fenced into the channel beside its own bank (``dbRegion``,
``dbGroup`` and every instance under ``u_slice<m>``). Three ways of using the
fences failed, so the slices are now steered by the floorplan and the density
screen alone.

With the fences in global placement, the placer computed a negative
utilization for every fence and diverged::

  [INFO GPL-0014] Region name: slice7.
  [INFO GPL-0015] Region area:                   663.936 um^2
  [INFO GPL-0017] Fixed instances area:         1826.932 um^2
  [INFO GPL-0019] Utilization:                   -37.971 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Without the density screen the fences still held the overflow at 7.6 after
600 iterations, and we stopped that run. With the fences added only after
global placement, detailed placement could not place slice cells that lay
more than 100 rows from their fence::

  [ERROR DPL-0017] cannot place instance u_slice3/g_entry\[0\].g_beat\[1\].write_lanes\[14\]$_DFF_P_.

With a larger displacement limit, detailed placement did not finish in 15
minutes, and the run was ended.

Global placement without fences puts the slices in their channels on its
own, since each channel is the only room next to its bank's pins. The
floorplan check measures this per slice on the placed database:

.. list-table:: Slice cells in their own channel, placed without fences
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - in channel
     - 93.1%
     - 96.4%
     - 83.7%
     - 93.3%
     - 84.9%
     - 92.5%
     - 61.5%
     - 92.6%

Slice 6 is the outlier. The pending bits (``u_pending``, 328 cells) were
placed in the upper half of its channel, and 931 of its cells moved into the
north-east corner of the control strip. The control strip and the channels
are full at 63% utilization, and we expect this to ease when the outline is
re-derived at RTL freeze. The check's item ``slices`` fails until then.
