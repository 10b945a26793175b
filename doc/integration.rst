Integration notes
=================

The TMEM block holds the tensor-core accumulators of one streaming
multiprocessor and issues its MMA work. The chip carries 144 instances, one
per streaming multiprocessor, all from one set of views. This note gives what
chip integration needs to place, connect, clock, reset, test and power them.
Port behaviour and budgets are specified in *TMEM interface*.

Views
-----

The Makefile builds every view from the repository and the installed tools.
They are taken from the ECO database, which is the final one. The closed
database from before the ECO is also kept as GDS.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the whole die with both levels, closed and after the ECO
   * - LEF
     - outline, signal pins, VDD and VSS on M9, obstructions on M1 to M9
   * - Liberty
     - timing model at SS, TT and FF, one file a corner, each written in a
       session with that corner alone
   * - netlist
     - Verilog gate netlists of the top and of each partition
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - the top's constraints in ``func`` and ``shift`` modes

The Liberty arcs count from the ``clk`` and ``reg_clk`` pins, so they include
the block's own clock insertion delay. Figures that rest on the SRAMs'
typical-only views are estimates. The README states whether the block is
signed off.

Outline and pins
----------------

The first die is about 495 x 206 um. The outline is set again at RTL freeze,
between 2.4:1 and 2.6:1 at the same height, and is fixed from then on.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - count
   * - north
     - ``desc_``, ``tc_cmd``, and ``tc_rd_q<q>``, ``tc_wb_q<q>``,
       ``rf_ld_q<q>`` of each quadrant
     - 3,520
   * - south
     - ``bar_``, ``clk``, ``rst_n``
     - 69
   * - west
     - ``reg_clk``, ``reg_rst_n`` and the other ``reg_`` pins
     - 77
   * - east
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 49

On the north edge the pins stand above the partition that serves them. From
west to east come the groups of quadrants 0 and 1, then ``desc_`` and
``tc_cmd``, then quadrants 2 and 3. Inside a quadrant's group the order follows
its banks from west to east, and the span above bank m carries bits
[32m+31:32m] of the quadrant's ``tc_rd``, ``tc_wb`` and ``rf_ld`` data. The
order is written down and frozen with the outline at RTL freeze, and the LEF
carries it. The tensor cores and register-file slices must take their pins in
the same order.

The block is signed off as placed in R0. A copy mirrored about the vertical
axis reverses the north order, and its neighbours would need the reversed
order too.

The block uses every metal layer, with signals on M1 to M7 and power on M8 and
M9. ASAP7 has no routing layer above M9, so chip signals pass between the
instances, not over them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - entry
   * - ``clk``
     - south
     - 1.0 GHz
     - 100 MHz
     - runs north through the channel beside the issue partition
   * - ``reg_clk``
     - west
     - 200 MHz
     - 100 MHz
     - stays in the west channel with the register port

``reg_clk`` is asynchronous to ``clk`` and needs no phase relation to it.
Both clocks must run while their resets are asserted, because a reset takes
hold at a clock edge.

Resets and scan
---------------

``rst_n`` (south) and ``reg_rst_n`` (west) are active low and may be asserted
asynchronously. Each is synchronized inside the block and takes hold at an edge
of its own clock. Assertion must last at least four cycles of that clock.
Either reset may be used alone, and what each clears is specified in *TMEM
interface*, Clocks and resets.

The block has 24 scan chains, four for each level, shifted at 100 MHz with
``scan_en`` high. The chain numbering is in *TMEM interface*, Scan. On entry and
exit from shift:

- ``scan_en`` is low in func mode,
- ``rst_n`` and ``reg_rst_n`` are asserted at least four cycles of their
  clocks before ``scan_en`` falls,
- both stay asserted for at least two cycles after it falls, so that no
  shifted state reaches a port in func mode.

The reset synchronizers are outside the chains.

Power
-----

The block's VDD and VSS pins are its M9 straps. We assume the chip grid feeds
them at points 20 um apart along every M9 strap, and those points are the feed
points of the block's IR analysis. The chip must deliver the supply there with
its own drop already counted.

Inside the block the static drop is at most 3% per rail from the feed points.
The top takes 2.0% of it and each partition 1.0%, since the drops of the two
levels add. The analysis assumes 6 mW for each ``fakeram_256x128`` and 2 mW
for each ``fakeregfile_64x64``, that is 198 mW of macro power per block.

Rules for the neighbours
------------------------

These rules come from *TMEM interface*, and the block relies on them:

- A sender holds valid, ``last`` and data stable until the transfer. A
  receiver may raise and lower ready at any time.
- The tensor cores must not make a write-back wait for a later read, in any
  quadrant.
- Write-back beats of quadrant q arrive in the order of the MMAs on
  ``tc_cmd`` that include quadrant q.
- While ``rst_n`` is asserted, and until the block next raises
  ``desc_ready``, the tensor cores and register-file slices discard every
  command, read beat and load beat in flight, and send no write-back beat for
  an MMA issued before the reset.
- ``bar_ready`` must not wait for a later descriptor to be accepted.
- After ``desc_ready`` falls, up to two more descriptors may still be taken.
  A sender that follows valid and ready needs nothing more.
- The register-port host follows the four-phase handshake and waits for
  ``reg_ack`` to fall before the next request.

On the chip
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - per block
     - 144 blocks
   * - cells as placed, first placement
     - 148,113
     - 21.3 million
   * - macros
     - 35
     - 5,040
   * - die area, first floorplan (501.12 x 206.55 um)
     - 0.104 mm2
     - 14.9 mm2
   * - signal pins
     - 3,715
     - 534,960
   * - scan chains
     - 24
     - 3,456
   * - macro power assumed for IR
     - 198 mW
     - 28.5 W

The ID register reads the same value in every instance. Software tells the
instances apart by where their register ports sit on the chip.
