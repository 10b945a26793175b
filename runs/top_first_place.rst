Top: first placement
====================

The top was placed with the four quadrants and the issue partition as hard
blocks, read from their placed views (abstract LEF, and Liberty written one
corner per session from the SDC without driving cells). The partitions'
own paths are therefore not in these figures, only the top's registers and
the views' boundary arcs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 501.12 x 206.55 um, 2.43:1
   * - cells at synthesis, own
     - 16,339
   * - cells placed, own
     - 19,994 (3,413 um2), then 19,995 (3,409 um2)
   * - flops
     - 6,187 swapped to scan flops, 10 kept out of the chains (the reset
       retiming stages and the register port's synchronizers), and the six
       asynchronous-reset synchronizer flops
   * - WNS, TNS (SS, func, ideal clock)
     - -44.0 ps, -81.9 ps, then +19.5 ps, 0
   * - SLVT
     - 0.5%, then 0.4%

The port registers sit in the north strip above the partition that each
serves, the register port in the west channel beside its pins and the
barrier slice in the south strip under the issue partition, all placed by
the timing-driven placer with no guide.

Worst paths of the first run::

  slack  depth  startpoint                          endpoint
  -44.0  6      u_regport/reg_addr_q[3]$_DFF_P_/QN  u_regport/read_data[22]$_SDFFCE_PN0P_/D
  -37.8  6      u_regport/reg_addr_q[3]$_DFF_P_/QN  u_regport/read_data[18]$_SDFFCE_PN0P_/D
   22.9  1      u_rst_sync/hold_stage[1]$_DFF_P_/QN rf_ld_q3_valid

The two misses are the register port's read multiplexer, from the address
register in the ``reg_clk`` domain to the read data register in the ``clk``
domain, under the SDC's 1,000 ps bound on that crossing. Only six cells are
logic. The rest are 660 ps of buffered wire: the status and error inputs of
the multiplexer come from the issue partition and the quadrants across the
die, about 225 um from the register port in the west channel. Registering
those inputs where they leave the partitions, or moving the read multiplexer
next to the issue partition and sending only the selected word west, would
remove the wire from this path. That is an RTL change to the register port.

The second run, after the two fixes below, placed the register port closer
together and met this path at +28.2 ps. Its worst path is now a reset
retiming stage to ``rf_ld_q3_valid`` at +19.5 ps (one gate, the reset
qualifier on the valid pin, across the die to the far quadrant's pins).
A path that swings by 70 ps between two placements of the same netlist is
made of wire, and the RTL change above is still the cure.

Global placement estimated an overflow in 75% of the routing tiles. The
estimate counts the partitions' abstracts, which block M1 to M6 over 87% of
the die, against the demand of the top's nets, and is no measure of the top's
own strips. Global routing of the top will tell.

``check_floorplan`` on this database failed on two items of its own making:
it counted only vertical pin layers for the east and west edges (4,900%),
and the pin script could swap two pins across a 64-bit group boundary of
``tc_cmd_data`` where M3, M5 and M7 were spread separately. Both were fixed
(``scripts/check_floorplan.tcl``, ``flow/lib/pins.tcl``), and the levels were
placed again.
