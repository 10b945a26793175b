Quadrant: rows in the keep-outs
===============================

Detailed placement of the quadrant failed its own legality check::

  [WARNING DPL-0004] Placed in rows check failed (2496).
  [ERROR DPL-0033] detailed placement checks failed.

All 2,496 were the right-hand end caps of the rows in the slice channels.
The rows had been cut only 0.216 um short of each bank, so the end caps stood
inside the 1.08 um hard blockage that keeps the bank's pin side free, where
detailed placement does not accept a cell.

``flow/lib/tapcell.tcl`` now cuts every row at every hard placement blockage
before the taps go in, so the keep-out holds no row and no tap. The same run
showed that detailed placement treats the density screen (a partial blockage)
as a full one, so the screen is made soft after global placement
(``flow/lib/post_global_place.tcl``). The bank x positions were also moved onto
the site grid (9.2 to 9.18 um for column 0), so that the rows cut beside a
bank end on a whole site.

.. list-table::
   :header-rows: 1

   * - run
     - rows cut at keep-outs
     - screen in detailed placement
     - result
   * - before
     - no
     - partial
     - DPL-0033, 2,496 end caps outside rows
   * - after
     - 2,496 rows
     - soft
     - legal, 0 violations
