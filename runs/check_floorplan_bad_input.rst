Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` was run once on a copy of the placed quadrant
that we spoiled on purpose: bank 0 mirrored (MY) and the pin of
``tc_rd_data[0]`` moved from bank 0's column to x = 100 um, over bank 7. The
copy was made by a scratch script in ``build/``, which reads
``3_place.odb``, changes the orientation of ``u_bank0/u_ram`` and the box of
the pin, and writes the database again. The check failed with exit code 1::

  FAIL utilization    utilization (%)                              63.2           52 +/- 2
  FAIL keepouts       cells on macros or keep-outs                 3028           0
  FAIL pin_keepouts   macros without a pin-side keep-out           1              0
  FAIL orientation    macros not R0                                1              0
  FAIL channels       widest channel (um)                          25.92          <= 12
  FAIL order          tc_rd_data groups of 32 out of order         1              0
  FAIL order          data pins outside their bank's column        27             0
  FAIL slices         slice cells beside their bank, worst (%)     0.0            >= 95
  check_floorplan: tmem_quadrant FAILED (8)

Mirroring about the bank's own origin moves it one bank width to the west,
onto its slice channel, which explains the overlaps, the lost keep-out, the
wide channel east of it and the slice figure. The moved pin breaks the order
of ``tc_rd_data``. Utilization and the slice figure fail on the good
database as well (see ``quadrant_first_place.rst``).

``scripts/count_vt.tcl`` was run on another copy in which every second LVT or
RVT cell was swapped to its SLVT twin, and failed with exit code 1::

  cells 28463: LVT 8856, RVT 5358, SLVT 14249 (50.1%)
  count_vt: SLVT share 50.1% is over 35%
