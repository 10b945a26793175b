Cell counts
===========

Cells are counted at synthesis (Yosys, every cell of the level's own netlist
with the macros as single cells) and as placed (standard cells after
detailed placement, without taps and end caps). The top counts only its own
cells, and the partitions once for each instance.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - INFLIGHT_DEPTH
     - at synthesis
     - as placed
     - placed, all instances
   * - ``tmem_quadrant``, first RTL
     - 4
     - 
     - 27,606
     - 
     - 
   * - ``tmem_quadrant``
     - 4
     - 
     - 27,762
     - 28,516
     - 114,064
   * - ``tmem_issue``
     - 1
     - 32
     - 20,334
     - 22,309
     - 22,309
   * - ``tmem_issue``
     - 1
     - 16
     - 13,400
     - 14,054
     - 14,054
   * - ``tmem``
     - 1
     - 
     - 16,339
     - 19,995
     - 19,995

With the in-flight table at 16 entries the block has 148,113 cells as
placed, 31% above the planned 113,000. At 32 entries it would have about
156,400. The quadrants alone hold 114,064, so no value of
``INFLIGHT_DEPTH`` within 16 to 48 brings the total near the plan, and the
planned size has to be corrected in the specification.

The quadrant's count is dominated by its slices: 2,511 cells each at
synthesis (768 flops, their read and load multiplexers and 12 clock gates),
20,088 for the eight, against 6,144 buffer flops in the plan. The top has
16,339 cells of its own at synthesis against the planned 10,000, mostly its
port registers and the two-entry slices of the outgoing streams.

The counts come from ``synth_stat.txt`` and ``3_placed_summary.txt`` of each
level under ``build/flow/``. Repair, the clock tree and hold buffering will
add more cells after placement.
