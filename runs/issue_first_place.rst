Issue partition: first placements
=================================

The issue partition was placed twice on its first outline (32.40 x 187.92
um), first with the in-flight table at 32 entries and then at 16, once
``INFLIGHT_DEPTH`` had been set from the cell counts.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 32
     - depth 16
   * - cells at synthesis
     - 20,334
     - 13,400
   * - cells placed
     - 22,309 (3,265 um2)
     - 14,054 (2,014 um2)
   * - utilization
     - 62.7%
     - 39.0% (specification 54%)
   * - WNS, TNS (SS, func, ideal clock)
     - -201.9 ps, -97,025 ps
     - -0.4 ps, -0.4 ps
   * - SLVT
     - 4.9%
     - 0.0%
   * - routing overflow estimated by global placement
     - 10.35% of the tiles
     - 10.83% of the tiles

At depth 32 every one of the worst paths ran from the descriptor pins
through the overlap check to the in-flight table's trackers::

  slack   depth  startpoint      endpoint
  -201.9  28     desc_data[8]    u_table/g_track[3].u_load_track/full$_SDFF_PP0_/D
  -199.5  31     desc_data[10]   u_table/g_track[1].u_mma_track/full$_SDFF_PP0_/D
  -193.4  24     desc_data[8]    u_table/free_index[1]$_SDFF_PP0_/D

This is pipeline cycle 2, which decodes the descriptor straight from the
top's port register (200 ps of input delay) and compares its range against
every entry. Repair could not take 200 ps out of 28 levels, so it went back
to the RTL. The RTL at depth 16 met timing at +6.9 ps on its first
placement, with the same kind of path on top, from the descriptor's column
bits to the broadcast valid registers (15 levels). Placed again after the
pin script changed, it misses by 0.4 ps on a path with no logic: the
allocation map register, which the placer keeps with the allocator in the
south half, drives its status pin on the north edge through about 150 um of
buffered wire::

  slack   depth  startpoint                          endpoint
  -0.4    0      u_alloc/alloc_map[5]$_SDFF_PP0_/QN  status_alloc_map[5]
  2.4     0      u_alloc/alloc_map[6]$_SDFF_PP0_/QN  status_alloc_map[6]
  6.9     15     desc_data[11]                       bcast_valid_register[3]$_SDFF_PN0_/D

The status outputs could leave through a register beside the north pins, or
the budget of 800 ps on them could be met by moving the allocator north. We
leave that for the RTL and the budgets.

The placer put the queue logic against the register files (mean y 152 um,
the files span 96 to 180 um), the in-flight table beside them (mean x 9 um,
y 104 um), and the allocator and barrier logic toward the south edge (mean y
38 and 24 um), as the floorplan intends, without any fence.

At 39.0% the outline is too wide for the 54% of the specification: the
placed cells with taps need about 3,800 um2 of free area, which is a width
of about 24.6 um. The north edge would then use about 44% of its pin tracks,
just under 45%. The estimated overflow of 11% of the tiles comes from the
504 north pins funnelling into a 32 um block with signals on M2 to M5 only,
and from the cells packed at 0.7 in the north half. It is the first thing to
look at when the partition is routed. The picture is
``tmem_issue_placed.png``.
