Quadrant: the macro placer and the density screen
=================================================

The first floorplan of the quadrant stopped in the macro placement step,
although our floorplan script had already placed and fixed all eight banks::

  [INFO MPL-0062] Found fixed macro u_bank7/u_ram.
  [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The macro placer runs in every flow that has macros. Before it notices that
nothing is left to move, it checks that the cells fit beside the macros at
the target density, and it counts the density screens (partial blockages of
80% over the eight slice channels) as full blockages. That leaves about
1,600 um2 for 4,549 um2 of cells.

We moved the density screen into a hook after the macro placer
(``flow/tmem_quadrant/screen.tcl``) and raised the target density to 0.70,
above the quadrant's 63% utilization (see ``quadrant_first_place.rst``).
The macro placer then reports no unfixed macros and skips placement.

.. list-table::
   :header-rows: 1

   * - run
     - screen
     - result
   * - before
     - in the floorplan script
     - MPL-0065 in 2_2_floorplan_macro
   * - after
     - after the macro placer
     - floorplan complete
