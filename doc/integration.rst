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
database from before the ECO is also kept as GDS. Today the Makefile writes
views for the partitions, which the top reads as hard blocks, and the block's
own set is written the same way once its hand-off targets are in.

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
       session with that corner alone, from the routed database and its SPEF
       and from the SDC without its driving cells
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

The die is 536.112 x 206.55 um (2.60:1). The outline was set at RTL freeze
and is fixed from then on.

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
tensor cores and register-file slices must take their pins in the same order.

Pin order
~~~~~~~~~

The order below is frozen with the outline, and the LEF carries the exact
positions. Each group is spread evenly, in the order given, over the tracks
of its span that no supply strap covers. No pin lies within 0.5 um of a die
corner. The partitions stand at x = 10.8 (``u_quadrant0``),
130.464 (``u_quadrant1``), 250.128 (``u_issue``), 296.784 (``u_quadrant2``)
and 416.448 um (``u_quadrant3``). Buses run from bit 0 upward, west to east on
the north and south edges and south to north on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - port group
     - edge
     - span
     - order
   * - bits [32m+31:32m] of quadrant q's data, for each bank m
     - north
     - over ``u_quadrant<q>``'s own pins of those bits, which lie over bank
       m's column (M3, M5, M7)
     - ``tc_wb_q<q>_data[b]``, ``tc_rd_q<q>_data[b]``,
       ``rf_ld_q<q>_data[b]``, for b = 32m to 32m+31
   * - quadrant q's handshakes
     - north
     - over the control group at the middle of ``u_quadrant<q>`` (M3, M5)
     - ``tc_wb_q<q>_valid``, ``_last``, ``_ready``, ``tc_rd_q<q>_ready``,
       ``_valid``, ``_last``, ``rf_ld_q<q>_ready``, ``_valid``, ``_last``,
       ``_tag``
   * - descriptors and commands
     - north
     - over ``u_issue``, from its first ``desc_`` pin to its last
       ``tc_cmd_`` pin (M3, M5, M7)
     - ``desc_valid``, ``desc_ready``, then ``desc_data[b]``,
       ``tc_cmd_data[b]`` for b = 0 to 191, then ``tc_cmd_valid``,
       ``tc_cmd_ready``
   * - barrier port
     - south
     - under ``u_issue``, 250.128 to 290.304 um (M3, M5, M7)
     - ``bar_valid``, ``bar_ready``, ``bar_kind``, then ``bar_addr[b]``,
       ``bar_data[b]`` for b = 0 to 31
   * - clock and reset
     - south
     - the channel west of ``u_issue``, 243.648 to 250.128 um (M5)
     - ``rst_n``, ``clk``
   * - register port
     - west
     - 80 um about the middle of the edge, y = 63.3 to 143.3 um (M4, M6)
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
   * - scan
     - east
     - 60 um about the middle of the edge, y = 73.3 to 133.3 um (M4, M6)
     - ``scan_en``, ``scan_in``, ``scan_out``

The quadrant's own north edge has the same data order: bank m's 96 pins lie
over its column (the west half for an even bank, the east half for an odd
one), ``tc_wb_data[b]``, ``tc_rd_data[b]``, ``rf_ld_data[b]`` bit by bit, with
a control group of 68 pins at the middle. The top's pins above it follow from
that order, so the quadrant's order and the block's are one.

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
     - enters in the channel west of the issue partition and runs north
       through it
   * - ``reg_clk``
     - west
     - 200 MHz
     - 100 MHz
     - stays in the west channel with the register port

``reg_clk`` is asynchronous to ``clk`` and needs no phase relation to it.
Both clocks must run while their resets are asserted, because a reset takes
hold at a clock edge.

Inside the block the top's tree reaches every partition's clock pin and is
balanced with the partitions' own insertion delay, which the Liberty arcs
include.

Resets and scan
---------------

``rst_n`` (south) and ``reg_rst_n`` (west) are active low and may be asserted
asynchronously. Each is synchronized inside the block and takes hold at an edge
of its own clock. Assertion must last at least four cycles of that clock.
Either reset may be used alone, and what each clears is specified in *TMEM
interface*, Clocks and resets.

The block has 24 scan chains, four for each level, shifted at 100 MHz with
``scan_en`` high. The chain numbering is in *TMEM interface*, Scan. The chains
are stitched by location after placement and cut into equal lengths.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops in each chain
   * - top
     - 0 to 3
     - 2,054, 2,054, 2,054, and 75 (``reg_clk``)
   * - each quadrant
     - 4 to 11, 16 to 23
     - 1,839, 1,840, 1,840, 1,840
   * - issue partition
     - 12 to 15
     - 677, 677, 677, 678

No chain changes clock, so the chains need no lockup latch. The tester drives
``scan_in`` and samples ``scan_out`` in shift mode only, so in func mode the
block's timing puts no setup requirement on them, and their hold checks stay.
On entry and exit from shift:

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
   * - cells as placed, first placement (runs 12 to 14)
     - 148,113
     - 21.3 million
   * - macros
     - 35
     - 5,040
   * - die area (536.112 x 206.55 um)
     - 0.111 mm2
     - 15.9 mm2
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
