Integration notes
=================

The TMEM block holds the tensor-core accumulators of one streaming
multiprocessor and issues its MMA work. The chip carries 144 instances, one
per streaming multiprocessor, all from one set of views. This note gives what
chip integration needs to place, connect, clock, reset, test and power them.
Port behaviour and budgets are specified in *TMEM interface*.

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

The block is built and timed as placed in R0. A copy mirrored about the
vertical axis reverses the north order, and its neighbours would need the
reversed order too.

The block uses every metal layer, with signals on M1 to M7 and power on M8 and
M9. ASAP7 has no routing layer above M9, so chip signals pass between the
instances, not over them.

Ports and budgets
-----------------

Every port is registered inside the block, and every streaming port is
valid/ready. The budget is the external delay on each side of the pin,
counted from the mean clock arrival at the block's port registers, with a
``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output. Minimum
delays are 0, so the block repairs its own hold at the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 8 12 24

   * - ports
     - dir
     - width
     - edge
     - budget
     - clock
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in
     - 1, 1, 192
     - north
     - 500 ps
     - ``clk``
   * - ``tc_cmd_valid``, ``tc_cmd_ready``, ``tc_cmd_data``
     - out
     - 1, 1, 192
     - north
     - 400 ps
     - ``clk``
   * - ``tc_rd_q<q>_valid``, ``_ready``, ``_last``, ``_data``
     - out
     - 1, 1, 1, 256
     - north
     - 400 ps
     - ``clk``
   * - ``tc_wb_q<q>_valid``, ``_ready``, ``_last``, ``_data``
     - in
     - 1, 1, 1, 256
     - north
     - 400 ps
     - ``clk``
   * - ``rf_ld_q<q>_valid``, ``_ready``, ``_last``, ``_tag``, ``_data``
     - out
     - 1, 1, 1, 6, 256
     - north
     - 450 ps
     - ``clk``
   * - ``bar_valid``, ``bar_ready``, ``bar_kind``, ``bar_addr``,
       ``bar_data``
     - out
     - 1, 1, 1, 32, 32
     - south
     - 550 ps
     - ``clk``
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - ``rst_n`` 400 ps
     - ``clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - west
     - 2.0 ns
     - ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - west
     - 2.0 ns
     - ``reg_clk``
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - west
     - ``reg_rst_n`` 2.0 ns
     - ``reg_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - east
     - 2.0 ns in shift
     - ``clk``, chain 3 on ``reg_clk``

In shift mode every port has 2.0 ns of the 10 ns cycle. The direction given
for a stream is that of its data, and its ready runs the other way.

Partition budgets
~~~~~~~~~~~~~~~~~

The partitions are closed on their own against the budgets below, and the
top against what they leave of each path. The derivation is in *Budgets*,
Partition boundaries. A path between two partitions, or between a partition
and a top register, has 970 ps, the period less the setup uncertainty. The
budget is the time outside the partition in func mode, from the mean clock
arrival at its port registers. In shift every partition port has 2.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ports
     - budget outside
     - inside
     - in the top
   * - range broadcast ``bcast_*``, out of ``u_issue`` and into each
       quadrant
     - 700 ps
     - 270 ps each side
     - 430 ps
   * - credits and done reports ``credit_*``, ``done_*``, out of each
       quadrant and into ``u_issue``
     - 700 ps
     - 270 ps each side
     - 430 ps
   * - register-port sidebands ``error_flags``, ``error_clear``,
       ``status_*``
     - 750 ps
     - 220 ps
     - 750 ps
   * - partition reset ``rst_n``
     - 700 ps
     - 270 ps
     - 700 ps
   * - stream outputs: ``tc_rd_*`` and ``rf_ld_*`` but ready, and
       ``tc_wb_ready`` of a quadrant; ``tc_cmd_*``, ``bar_*`` but ready, and
       ``desc_ready`` of ``u_issue``
     - 500 ps
     - 470 ps
     - 500 ps
   * - write-back input ``tc_wb_valid``, ``tc_wb_last``, ``tc_wb_data`` of a
       quadrant
     - 500 ps
     - 470 ps
     - 500 ps
   * - ready inputs of outgoing streams: ``tc_rd_ready``, ``rf_ld_ready`` of a
       quadrant, ``tc_cmd_ready``, ``bar_ready`` of ``u_issue``
     - 250 ps
     - 720 ps
     - 250 ps
   * - descriptors into decode ``desc_valid``, ``desc_data`` of ``u_issue``
     - 150 ps
     - 820 ps
     - 150 ps
   * - scan ``scan_in``, ``scan_en``, ``scan_out``
     - 500 ps
     - 470 ps
     - 500 ps

The same budgets stand as ``[[timing.port]]`` entries in the partitions'
sign-off configurations. The partitions' views carry them into the top only
through their arcs, so a chip that takes the block whole needs none of them,
but a team that reuses a partition alone must keep them.

Clocks and modes
----------------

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
     - enters in the channel west of the issue partition, where a trunk runs
       north to the port registers' strip
   * - ``reg_clk``
     - west
     - 200 MHz
     - 100 MHz, in phase with ``clk``
     - stays in the west channel with the register port

Every clock carries 30 ps of setup and 8 ps of hold uncertainty, and the
timing uses 5% derates on cells and nets (10% on the memories, whose views
are typical only). ``reg_clk`` is asynchronous to ``clk`` and needs no phase
relation to it in func mode. Its four crossings are bounded to one ``clk``
period and carry no hold check (*Budgets*, Crossings). Both clocks must run
while their resets are asserted, because a reset takes hold at a clock edge.

Inside the block the top's tree feeds each partition's clock pin through a
chain of its own, so that the partition's port registers are clocked with
the top's. The Liberty arcs include this insertion delay.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - hand-off SDC
   * - func
     - held at 0
     - ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns
     - ``LEVEL_func.sdc``
   * - shift
     - held at 1
     - both at 10 ns, in phase
     - ``LEVEL_shift.sdc``

Each SDC in the repository follows the variable ``SIGNOFF_MODE``, which the
sign-off tool sets from the mode's name. Without it the SDC times the flow's
own mode, the func clocks with ``scan_en`` free, which is not a hand-off
mode. Timing in every mode uses the slow corner for setup and the slow and
fast corners for hold.

Resets and scan
---------------

``rst_n`` (south) and ``reg_rst_n`` (west) are active low and may be asserted
asynchronously. Each is synchronized inside the block. After ``rst_n``
falls, a transfer can still complete at the next two ``clk`` edges, and none
completes from the third edge up to and including the fourth edge after
``rst_n`` rises; ``reg_ack`` follows the same count for ``reg_rst_n``, in
``reg_clk`` edges. Assertion must last at least four cycles of that clock.
Either reset may be used alone, and what each clears is specified in *TMEM
interface*, Clocks and resets.

The block has 24 scan chains, four for each level, shifted at 100 MHz with
``scan_en`` high. The chain numbering is in *TMEM interface*, Scan. The chains
are stitched by location after placement and cut into equal lengths. The
lengths below are those of runs 34 to 36.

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

The block has one supply, VDD, and one ground, VSS, with no power domain or
switch. Its supply pins are 27 pairs of 2.0 um M9 straps at a 20 um pitch,
running north and south over the whole die. We assume the chip grid feeds every strap at points 20 um apart, at
y = 10.27 to 190.27 um, which gives 270 feed points per rail. These are the
feed points of the block's IR analysis (``signoff/tmem_sources.toml``, made
from the top's core area and straps by ``make power-sources``). The chip
must deliver the supply there with its own drop already counted.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - met by
   * - top
     - M9, 2.0 um pairs at 20 um, 0.8 um apart
     - the chip grid at the feed points
   * - quadrant
     - M6, 0.288 um pairs at 5.4 um
     - the top's M7 straps, through V6 arrays at a 0.08 um cut pitch
   * - issue partition
     - M5, 0.12 um pairs at 3.24 um
     - the top's M6 straps over it at a 1.35 um pitch

Inside the block the static drop is at most 3% per rail from the feed points.
The top takes 2.0% of it and each partition 1.0%, since the drops of the two
levels add. The analysis assumes 6 mW for each ``fakeram_256x128`` and 2 mW
for each ``fakeregfile_64x64``, that is 198 mW of macro power per block, and
the workload's activity for the cells. On run 45 sign-off measured 373.3 mW
for the whole die in the workload. The top's grid was redesigned after that
run, and its drop has not yet been measured by sign-off on a routed top
(*Floorplan*, Static IR drop).

Rules for the neighbours
------------------------

These rules come from *TMEM interface*, and the block relies on them:

- A sender holds valid, ``last`` and data stable until the transfer. A
  receiver may raise and lower ready at any time.
- The tensor cores must not make a write-back wait for a later command or a
  later read, in any quadrant, and must keep taking ``tc_rd`` beats while
  ``tc_wb`` is held off, including the rest of an MMA that they ended with
  an early ``last``.
- Write-back beats of quadrant q arrive in the order of the MMAs on
  ``tc_cmd`` that include quadrant q.
- While ``rst_n`` is asserted, and until the block next raises
  ``desc_ready``, the tensor cores and register-file slices discard every
  command, read beat and load beat in flight, and send no write-back beat for
  an MMA issued before the reset.
- No ready input (``tc_cmd_ready``, ``tc_rd_q<q>_ready``,
  ``rf_ld_q<q>_ready``, ``bar_ready``) may wait for a later descriptor to be
  accepted.
- After ``desc_ready`` falls, up to two more descriptors may still be taken.
  A sender that follows valid and ready needs nothing more.
- The register-port host follows the four-phase handshake and waits for
  ``reg_ack`` to fall before the next request.

Views
-----

``make handoff`` collects the views of every level from its closed, routed
database under ``build/handoff/LEVEL/``, and ``make handoff-eco`` those of the
ECO database under ``build/handoff/eco/LEVEL/``. The late change touches the
quadrant and, with it, the top, so the ECO set takes the issue partition's
views from its closed database. Chip integration takes the ECO set, which is
the final one. ``make handoff-LEVEL`` and ``make handoff-eco-LEVEL`` build one
level. The targets read the flow's result files only and never start a flow
stage. A missing result, or a partition view older than its final database,
fails the target with the file's name. ``HANDOFF_ECO_RESULTS_LEVEL`` names
another result folder for the ECO set.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``LEVEL.gds``
     - layout of the level, the top's with both partitions merged
   * - ``LEVEL.lef``
     - abstract: outline, signal pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF
   * - ``LEVEL.v``
     - gate netlist without fill and tap cells
   * - ``LEVEL_powered.v``
     - gate netlist of every instance with its supply pins, for LVS
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of the level's own nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode
   * - ``MANIFEST``
     - the source database, the commit and a checksum of every file

The top's netlist instantiates ``tmem_quadrant`` four times and
``tmem_issue`` once as cells, and each partition's netlist and SPEF are
files of their own, so timing the die flat needs all three levels.

Each Liberty file is written in an OpenROAD session with that corner alone,
from the routed database, its SPEF and the func SDC without its driving
cells, since ``write_timing_model`` would otherwise count the clock port's
driver into every arc. The partitions' files are those that the top's flow
reads (``flow/lib/abstract.tcl``), and the top's are written the same way
(``flow/lib/handoff_views.tcl``). The arcs count from the ``clk`` and
``reg_clk`` pins, so they include the block's own clock insertion delay.

The kit's extraction rules hold one process corner, so one extraction, the
flow's own with each cut given its resistance, serves SS, TT and FF. The
three SPEF files of a level are links to one file.

The SDC files are the committed constraints with the mode set in their first
line. In the repository the port delays count from the register whose clock
arrival is nearest the mean, which a procedure of the sign-off tool finds on
the routed database. The hand-off files name that register's clock pin as
the reference pin instead, so they can be read without the tool. Each keeps
its driving cells and loads.

The partitions' abstracts keep obstructions on routing and cut layers only,
because the threshold implants change with every threshold swap. The top's
abstract is written by ``write_abstract_lef`` with its occupied layers
bloated, from M1 to M9. The memories ``fakeram_256x128`` and
``fakeregfile_64x64`` are empty cells in every GDS, because the kit holds
only their abstracts. A chip GDS needs their layout from the memory's
provider.

ORFS merges the partitions' GDS into the top's (``ADDITIONAL_GDS`` in the
top's settings), so the top's GDS is taken as the flow writes it. Before it
is copied, the hand-off checks that each partition cell in it holds as many
instances as that partition's own GDS of the same set, which also shows that
the ECO top carries the ECO quadrant.

Figures that rest on the SRAMs' typical-only views are estimates. The README
states whether the block is signed off. ``make handoff-eco`` built the ECO
set on 2026-12-25 from the ECO quadrant of run 106d, the ECO top of run 108
and the closed issue partition as rebuilt on 2026-12-24 (sign-off PASS,
with run 56's figures). ``make handoff`` built the closed set on
2026-12-22 from the databases of runs 55, 56 and 58; run 58's top failed
sign-off, and the closed set has not been built again from the signed-off
top of run 101. The issue partition's func SDC was read back in OpenSTA
with its hand-off netlist and SPEF and the kit's slow libraries on the set
of run 51 only.

On the chip
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - per block
     - 144 blocks
   * - standard cells at placement, without taps (runs 34 to 36)
     - 153,241
     - 22.1 million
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

Open items
----------

Every closed level's latest whole sign-off run passes (quadrant run 55, issue
partition run 56, top run 101), and so do flat timing across the levels,
the clock report and the split of the static drop (top plus worst partition
2.10% on VDD and 2.15% on VSS against 3%). The release is not made, and the
README gives the state of every target. For integration these matter most:

- The closed set was rebuilt from a clean checkout by one ``make signoff``
  (runs 102 and 105, and run 109 at commit ``3e788b0`` on a new machine),
  with every sign-off figure equal to runs 55, 56 and 101.
- The top's hold margin at FF is 2.0 ps in sign-off and in flat timing.
- The late change's ECO of the present design reads SIGNOFF PASS in the
  quadrant (run 106d) and at the top with its views (run 108), and flat
  timing across the ECO databases passes; ``make handoff-eco`` builds its
  hand-off set from those databases. The ECO of the first design (run 97),
  whose set ``make handoff-eco`` built before, is superseded, because that
  design never served a load at the block's pins.
- The issue partition's utilization is 30.7% against 54% (run 35), and up to
  17% of a quadrant slice's cells lie outside its bank's channel (run 34).
  Neither changes the outline, the pins or the budgets.
- The late change goes in as an ECO on all four quadrants, with outline,
  pins and budgets unchanged, so only the ECO set's GDS, netlists, SPEF and
  Liberty differ from the closed set.
