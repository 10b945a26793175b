Late change on the closed quadrant: placement and global route
==============================================================

Runs 60 to 66 of ``runs/runs.csv``, all on 2026-12-22 at four threads. The
ECO's netlist stage was unchanged in function throughout (4,591 cells added,
498 um2, 1,411 removed), and every run was judged at global route. No
detailed route was started.

Starting point
--------------

The ECO's global route kept the frozen wires of untouched nets, rerouted the
8,495 nets on new cells or frozen nets that lost a pin, and ended with
congestion allowed::

  [INFO GRT-0096] Final congestion report:
  M3              145494         90825           62.43%             1 / 10 / 2374
  M5              280682        123784           44.10%             1 /  6 / 4614
  Total          1111964        391102           35.17%            25 / 19 / 10210

Its worst path ran from ``u_load_queue/load_pointer[1]`` into
``u_pending/load_pending`` through unsized x1 cells of the pending
lookahead's new cone, with three of them on detoured nets (419 ps on one
OAI21x1). Setup read -787.1 ps on global-route parasitics, -137.7 ps at
placement.

Cause
-----

We found two causes.

- The patched cones came from synthesis unsized, and placement only
  buffered new nets. Sizing and buffering the new cells at placement, with
  every frozen cell held, took placed setup from -150.7 to -13.4 ps. The
  worst placed endpoint left is a frozen path into a clock gate enable in
  ``u_slice5`` that passes on the closed database's extracted parasitics.
- The overflow is not caused by packed cells. Padding the new cells by two
  sites spread them (largest move 21.9 um) and the overflow rose from
  10,210 to 10,815 (run 60). Nearly every overflowed global cell lay above
  y = 110 um, in the north tier's slice channels and in the control strip,
  with only 3 or 4 tracks left by the kept frozen wires. The new cells had
  been started at the centre of their pins, which put each copy select of
  the north tier halfway between the write-back registers at the top of
  its channel and its ``load_word`` registers lower down, so that both its
  inputs and its output crossed the channel. Started at the
  median of their nets' boxes, the new nets are 122 mm long before
  legalization instead of 143 mm, and the overflow with frozen wires kept
  fell to 5,689 (run 63).

With the frozen wires kept, the rest of the overflow sat in the control
strip over the pending lookahead's new cone (about 3,500) and in the north
channels' band at y = 120 to 150 um (about 1,500). Rerouting every frozen
signal net with a pin in the north tier (16,875 nets) cleared the strip but
let long frozen nets detour: a bank write enable (``place3274`` to
``u_bank5/u_ram/we_in``) took 266 ps and missed by 181 ps (run 62), which a
repair that holds frozen cells cannot mend. Run 64 therefore reroutes only
the frozen nets that lie wholly in the control strip (7,515 nets).

Repair at global route stopped in run 64 with::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_slice4/g_entry\[0\].load_word\[85\]$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_u_slice4/load_source\[85\]

``repair_design`` now runs with every net that reaches a frozen input held
as well, and the timing repairs run with those nets open again, since hold
buffers must go ahead of frozen registers. In run 65 ``repair_timing`` then
crashed in its first pass on global-route parasitics::

  0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -247.565 |    -5601.6 |    -1231.6 |     36 | u_pending/load_pending$_DFF_P_/D
  Signal 11 received

Run 66 repairs only slew and capacitance at global route (39 buffers on 19
new nets) and routes the changed nets again incrementally in the same
session. Its worst path is still the pending lookahead's cone
(``u_load_queue/load_pointer[0]`` to ``u_pending/load_pending``,
-262.2 ps). The next three (-194.5 to -170.3 ps) are frozen paths in the
control strip whose rerouted nets now detour behind frozen x1 cells
(``u_pending/_8182_``, NOR2x1, 231 ps; ``u_load_stream/_476_``, INVx1,
268 ps), which the repair may not size. Releasing the strip's frozen nets
thus trades overflow for misses on frozen paths.

What is left
------------

Placement of the new cells alone does not remove the overflow in the north
channels. It is the copy data's vertical wiring, 128 bits in each slice
from the write-back registers to the ``load_word`` registers. Rerouting
frozen nets makes room for it but costs frozen paths that the repair may
not touch. The setup miss of the pending lookahead's cone is left without a
working repair at global route. Both need a decision on what the ECO may
change in frozen cells (threshold swaps keep the footprint) before the next
run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (M5, M3)
     - setup at global route
     - slew misses
   * - start
     - frozen wires kept, centres
     - 10,210 (4,614, 2,374)
     - -787.1 ps (TNS -1,386.5)
     - 230
   * - 60
     - two-site padding, repair at placement
     - 10,815 (5,207, 2,298)
     - -607.2 ps (TNS -1,258.4)
     - 143
   * - 61
     - run 60 and north-tier frozen nets rerouted
     - 9,690 (5,996, 1,940)
     - -307.5 ps (TNS -5,345.4)
     - 337
   * - 62
     - medians, no padding, north tier rerouted
     - 4,356 (3,306, 776)
     - -186.2 ps (TNS -6,265.9)
     - 236
   * - 63
     - medians, frozen wires kept
     - 5,689 (2,596, 1,336)
     - -450.1 ps (TNS -450.1, one endpoint)
     - 166
   * - 64
     - medians, control strip rerouted
     - 3,345 (1,926, 724)
     - -352.1 ps (TNS -1,150.1)
     - 191
   * - 65
     - run 64 and repair at global route
     - 3,372 (1,988, 704)
     - -359.8 ps before repair, then a crash
     - 176
   * - 66
     - run 65 without ``repair_timing``
     - 3,372 (1,988, 704)
     - -262.2 ps (TNS -1,247.4)
     - 91

Placement itself, before and after the repair:

.. list-table::
   :header-rows: 1

   * - placement
     - setup before repair
     - setup and hold after repair
     - cells added by the repairs
   * - start (centres, new nets buffered only)
     - -137.7 ps
     - no repair (hold -7.6 ps)
     - 7
   * - run 60 (padding)
     - -383.8 ps
     - -13.4 ps, +3.1 ps
     - 41 and 334 threshold swaps
   * - runs 62 to 64 (medians)
     - -150.7 ps
     - -13.4 ps, +3.1 ps
     - 17 and 104 threshold swaps
   * - runs 65 and 66 (frozen loads held for ``repair_design``)
     - -150.7 ps
     - -13.4 ps, +3.1 ps, 9 slew misses
     - 13 and 104 threshold swaps

The runs were made with ``make NUM_CORES=4 eco-grt``, which reran the
netlist and placement stages when their scripts changed. Global route took
8 to 16 minutes, the longest with the north tier rerouted.

What went unchecked
-------------------

- The hold figure that the global-route stage records (-55.8 to -60.1 ps,
  TNS down to -11,180 ps, on scan links into ``u_pending``) is not seen when
  ``3_grt.odb`` is read in a new session and its global-route parasitics
  estimated again (-1.3 ps in runs 60 and 63). The two sessions also give
  the clock tree different latencies (290 against 400 ps at the launching
  register). We did not find the cause, and hold at global route is not
  judged.
- ``read_spef`` of the closed database's parasitics replaces every estimate,
  so the frozen nets could not be timed on their own extraction next to the
  ECO's estimated nets.
- No detailed route, repair, final database, views or sign-off of the ECO
  ran, because no global route came near the bar set for one: little and
  local overflow, setup within some tens of picoseconds, no slew or
  capacitance miss.

Whole global route and detailed route
=====================================

Runs 70 to 74 of ``runs/runs.csv``, on 2026-12-23 at four threads, from run
66's placement. The ECO may now give frozen cells threshold swaps (same
footprint, same place) and put new buffers on frozen nets, since the
``[frozen]`` placement check fails only a start cell that moved or was
removed. Frozen cells still never move, change size or leave.

Whole global route
------------------

Run 70 dropped every wire, clock nets included, and routed all 41,863 nets
from scratch. The overflow did not fall below about 3,300 global cells, and
every one of them lay in the north tier's vertical resources::

  eco_congestion-25.rpt: 3,323 global cells over, 3,936 overflow
  Vertical north, over the banks:  1,760 cells   (capacity 3 or 4)
  Vertical north, slice channels:  1,401 cells   (capacity 20 or 21)

A global cell is 0.57 um square. In a channel its vertical capacity of 21 is
M3 and M5 at the platform's 25% adjustment. Over a bank only M5 runs
vertically, and the global router counts 3 or 4 tracks there where the
layer has 12, of which the supply straps take about 7%. The copy
data of each north slice runs from the write-back registers near the north
edge (``write_lanes``, median y = 171 um in ``u_slice6``) to the copy
multiplexers and down to the ``load_word`` registers (median y = 113 um),
across the band that also carries the south tier to the pins. The global
route's wire grew from 331 mm in the closed quadrant to 494 mm. The demand
was about 3% over the vertical capacity of that band.

M5 and M6 carry no cell or bank pin, so the ECO's own copy of the
platform's global-route settings gives them less of the reserve for the
detailed router: M5 10% in run 71, then M5 5% and M6 10%. Run 71 left 697
cells, 60 of them horizontal in the control strip at x = 75 to 80 um, over
the pending lookahead's new cone, which M6 serves.

Each of runs 70 and 71 then started a further round of 30 iterations after
taking the tree's double-spacing rule off one clock net::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_read_stream\/data_clock_split11

Both were stopped in those rounds. Runs 72 and 73 kept the closed tree's
clock wires and routed every signal net. The overflow fell to 20, all
local. Their timing was wrong, however. The kept clock nets had no global
route, and the estimate gave them next to no wire::

  u_read_stream/out_data[233]   launch   capture   slack
  closed database, extracted    368 ps   1330 ps   +208 ps
  run 72, global-route estimate 290 ps   1191 ps   -91.9 ps

Run 74 therefore routes the clock nets again too, with the double-spacing
rule taken off their 845 nets so that the router ends in one round. Its
global route ended with 26 overflow, none above 1 in a cell.

Repair at global route
----------------------

The repair runs twice. The first sizes and buffers new cells with every
frozen cell held. Cloning is left out there, since a clone takes loads from
its driver and stopped on a held frozen load (run 72)::

  [ERROR ODB-0370] Attempt to disconnect term B of dont_touch instance u_load_stream/_749_

The second releases the frozen cells. It runs ``repair_design``, then
``repair_timing`` with threshold swaps, pin swaps and clones only, then a
hold repair. The kit's Liberty has no cell footprints, so
``-match_cell_footprint`` restricts nothing: a test on the placed database
resized 15 frozen cells with it, among them ``u_pending/_5611_`` from INVx1
to INVx2. Any frozen cell that ``repair_design`` resizes is therefore set
back to its own size in the flavour chosen (3 in run 74), and the step stops
if a frozen cell is gone.

.. list-table::
   :header-rows: 1

   * - run 74, global-route estimate
     - setup WNS
     - hold WNS
     - slew misses
   * - before repair
     - -77.9 ps (TNS -3,357.8), ``u_bank7/u_ram`` write enable
     - -70.2 ps (TNS -9,922)
     - 96
   * - after repair
     - -36.5 ps (TNS -740.9), ``u_pending/load_pending``
     - -12.3 ps (TNS -36.1)
     - 13

The second repair swapped 254 frozen cells in threshold and added 114
buffers for slew, 5 clones and 1,147 hold buffers. SLVT stands at 2.1% of
the cells. The worst paths before repair were frozen ones whose nets the
whole route lengthened: bank write enables from ``bcast_col_q`` and the
input ``tc_wb_valid`` into ``u_mma_queue``. The worst slew misses left are
a frozen x1 flop whose output gained a copy load (``eco_u_slice6/_4304_/B``,
472 ps) and two nets driven from ports (``input190/A``, 457 ps, and the
tree's root input ``clkbuf_0_clk/A``, 373 ps), which ``repair_design`` did
not buffer.

Detailed route of run 74
------------------------

The whole detailed route of run 74's global route was started with the
platform's 64 iterations and stopped by us in its fifth iteration, 92
minutes in, since it was not converging. The closed quadrant's own route,
for comparison, went from 9,711 markers to 15 in four iterations.

.. list-table::
   :header-rows: 1

   * - iteration
     - markers, run 74
     - markers, closed quadrant
   * - 0
     - 35,925
     - 9,711
   * - 1
     - 19,734
     - 1,125
   * - 2
     - 20,791
     - 738
   * - 3
     - 15,707
     - 15
   * - 4
     - 15,028 at 70%, stopped
     - 4

After iteration 3 the markers were spread over every layer from M2 to M5,
mostly shorts (4,464) and end-of-line keep-outs (7,025)::

  Viol/Layer     M2     V2     M3     V3     M4     V4     M5
  Short        1424    155   1297     23    945     38    464
  eolKeepOut   1452      0   1868      0   2379      0   1116

The global route fitted with 5% and 10% reserves on M5 and M6, but the
detailed router could not realise it, and most markers lay on the pin
layers M2 to M4. Where they lay is shown below for run 75. The repair at global route had also put most of its 1,147 hold
buffers into the same places (about 580 in the north channels and 540 in the
control strip, against 25 in the south tier). We did not locate the
markers, since the router writes its first report after iteration 5.

Equivalence and the frozen table
--------------------------------

While the route ran, we checked the global-routed database with sign-off's
``frozen``, ``equiv`` and ``structure`` checks, each with an ``--out`` of its
own (``tmem_quadrant_eco-grt74`` and after). Two faults came out.

- ``equiv`` failed on three registers::

    fail registers: 3 of 7377 registers' next states differ from the synthesised netlist: u_load_queue.load_loaded, u_load_queue.load_pointer[1], u_load_queue.load_pointer[2]

  The netlist stage's own database (``1_netlist.odb``) fails the same way,
  so every ECO database since run 66 carries it. The comparison had taken
  the three endpoints as equal on its 4,096 random patterns and kept their
  frozen cones, although the patched cones read the new ``load_hit``
  register: a copy steps the load walk as a grant does (design review E5).
  The netlist stage now counts an endpoint as changed when its cone reads
  other ports or registers than the frozen one. With that rule 2,083
  endpoints change (five more, with ``u_writeback/beat[0]`` and ``[1]``),
  and ``equiv`` and ``structure`` pass on the new ``1_netlist.odb``.
- ``frozen`` failed because the except list named the added cells as well::

    fail listed: 1298 frozen.except names that match no change: eco_*, clone10606, clone10607, clone10608, clone10609 and 1293 more

  The placement check judges start cells only, so ``make eco-except`` now
  lists the removed cells alone. With those 1,411 names the check passes on
  run 74's database, with its 254 frozen cells swapped in threshold and its
  buffers on frozen nets.

Run 75: the corrected netlist at global route
---------------------------------------------

Run 75 repeats run 74's flow from the netlist stage. The database it leaves
(``3_grt.odb``) passes sign-off's ``frozen``, ``equiv`` and ``structure``
checks and the early run, and it is the one to route next.

.. list-table::
   :header-rows: 1

   * - figure
     - run 74
     - run 75
   * - cells added, removed by the netlist stage
     - 4,591, 1,411
     - 4,688, 1,582
   * - placed setup and hold, after repair
     - -13.4 ps, +3.1 ps
     - -14.6 ps, +3.1 ps
   * - global-route overflow
     - 26
     - 12
   * - setup before and after repair
     - -77.9 ps, -36.5 ps (TNS -740.9)
     - -94.1 ps, -46.1 ps (TNS -1,600.7)
   * - hold before and after repair
     - -70.2 ps, -12.3 ps
     - -70.9 ps, -64.2 ps (TNS -107.8)
   * - frozen cells swapped, buffers and clones added
     - 254, 1,266
     - 294, 833
   * - slew misses after repair
     - 13
     - 6
   * - sign-off ``frozen``, ``equiv``, ``structure``
     - pass, fail, pass
     - pass, pass, pass

The worst setup paths after repair run from the input ``tc_wb_valid`` into
the write-back clock gates' enables (``u_slice5`` ``u_write_gate``,
-46.1 ps), frozen paths that the repair could reach only by threshold swaps
and clones. The worst hold path is one scan link,
``u_pending/pending[181]`` into ``u_slice6`` ``write_lanes[14]`` (-64.2 ps),
which the hold repair left (RSZ-0064). The slew misses include a new x1 copy
multiplexer that drives two ``load_word`` registers
(``eco_u_slice2/_4461_``, 434 ps at the registers) and the tree's root input
``clkbuf_0_clk/A`` (387 ps). Run 75 was not routed, since run 74's route
showed that these settings do not route.

Where the route fails
---------------------

To find the markers, we ran the detailed route of run 75's database for two
iterations alone (scratch session, 45 minutes), which ends with the router's
report. It held 33,922 markers after the first iteration and 19,345 after
the second, as run 74 did. Three quarters of them lie in one place, the
control strip between x = 60 and 90 um, where the pending lookahead's new
cone (``eco_u_pending``) sits among the frozen ``u_pending`` cells:

.. list-table::
   :header-rows: 1

   * - region
     - markers after iteration 1
   * - control strip, x = 60 to 90 um
     - 13,786
   * - control strip, elsewhere
     - 713
   * - north tier's slice channels
     - 3,522
   * - south tier's slice channels
     - 1,312
   * - over the banks
     - 12

By layer they are M3 5,542, M2 5,117, M4 4,441 and M5 2,226. The global
route had reported only 60 overflowed cells there in run 71 and none left
after run 74's settings, so the global router's view of that area is far
more generous than the detailed router's. This is also where the repair
puts most of its hold buffers (495 of run 75's 711 in the control strip).

What is left
------------

- The detailed route does not converge, because of the control strip at
  x = 60 to 90 um. The pending lookahead's cone has to be spread over more
  of the strip (or given a placement blockage's worth of room), and the
  hold buffers kept out of that area, before another whole route. The
  north channels carry most of the remaining markers.
- Setup at global route misses by 46 ps on frozen input paths, hold by
  64 ps on one scan link, and six pins miss slew. Threshold swaps after the
  route will not mend all of them.
- No routed database, final database, views or sign-off run of the ECO
  exist, so the layout checks are open in the pending list.

What went unchecked
-------------------

- Run 74's own markers were not located, since its route was stopped before
  the router's first report. The markers above are those of run 75's
  database after two iterations.
- Timing at global route is an estimate, and the clock tree now runs without
  its double-spacing rule, so its slew and port skew were not read.
- The bench, coverage, mutants and gate-level simulation were not run on
  run 75's netlist. Sign-off's equivalence check passes on it.

Clock tree kept and the control strip spread
============================================

Runs 92 to 94 of ``runs/runs.csv``, on 2026-12-23, with global route at four
threads. Each was judged at global route, and run 94 was then routed.

Why the detailed router saw more than the global router
-------------------------------------------------------

We read run 75's placement and global route over the control strip in bins
of 2 by 2.16 um, and compared the area at x = 60 to 90 um (the hot area)
with the strip at x = 20 to 50 um, which routed with few markers, and with
the closed database's own global route.

- Of the pending lookahead's 1,587 new cells, 1,427 lie in the hot area,
  nearly all x1 gates of 7 sites on average. At x = 64 to 82 um they filled
  85 to 100% of the sites, with 27 to 35 signal pins per um2 against 20 to
  25 elsewhere in the strip. Free sites were left at x = 54 to 64 um in the
  top rows and at x = 82 to 96 um.
- The hot area has only 8% more pins than the strip at x = 20 to 50 um, but
  far more wire. Its nets run to the frozen ``u_pending`` registers across
  the strip, and the global route stacked them on the upper layers, where
  the ECO keeps only 5% and 10% of M5 and M6 in reserve. The vias from
  there down to the cells' M1 pins cross M2 to M4, which the global router
  does not count. Of the area's 13,786 markers, 6,176 are end-of-line
  keep-outs and 3,698 shorts, on M4 3,661, M3 3,585, M2 2,967 and M5 1,904.
- Every net was routed again since run 74, so no kept frozen wire stood in
  the area. The hold buffers were not the cause there either: 123 of run
  75's 711 lay in the hot area, 372 elsewhere in the strip.

.. list-table:: Global-route guides over the hot area (um)
   :header-rows: 1

   * - layer
     - closed database
     - run 75
     - run 75, strip at x = 20 to 50 um
   * - M2
     - 13,770
     - 18,092
     - 14,133
   * - M3
     - 11,030
     - 16,266
     - 12,214
   * - M4
     - 5,700
     - 11,158
     - 6,392
   * - M5
     - 2,775
     - 9,307
     - 4,824
   * - M6
     - 946
     - 5,353
     - 1,358

Nearly all hold buffers came from the rerouted clock tree. The worst hold
path before repair ran from the register tree's branch into the main tree,
and its capture clock reached the main tree's root buffer late. The delays
from the pin ``clk`` to the root net's two loads were::

                                          delaybuf_10_clk  clkbuf_0_clk
  closed database, extracted              11.7 ps           31.0 ps (14.5 fF)
  run 75, global-route estimate           23.3 ps          100.5 ps (39.9 fF, 137 ps slew)
  run 92, closed guides in a new session  20.6 ps           38.6 ps (18.9 fF)

The root net ``clk`` runs 93 um from the pin at the north edge down to
``clkbuf_0_clk``. Routed again, it went by way of the west edge of the die
on 255 um of guides, and the main tree was clocked 70 ps after the register
tree's branch: 415 hold misses down to -70.9 ps before repair, mended with
711 buffers.

Fixes
-----

- The global route keeps the closed tree's wires, and its double-spacing
  rule, on every clock net whose pins are all frozen cells' and none was
  lost: 1,880 of 1,882 nets. In the session that routes, the estimate gave
  the kept nets no wire (3.4 ps from the pin to ``delaybuf_10_clk``), as it
  did in runs 72 and 73. A new session takes their closed guides from the
  database (20.6 ps), so the repair now reads the route in a session of its
  own (``grt_repair.tcl``). This also explains why the hold figures of
  runs 60 to 63 were not seen again when ``3_grt.odb`` was read anew.
- New cells in the control strip are legalized with two sites of padding
  on each side, which spreads the cone from x = 56 to 92 um at 70 to 80% of
  the sites and 20 to 25 pins per um2. One site (run 93) left 75 to 95%.
- Run 93 also gave M5 and M6 the platform's 25% over the strip. The global
  router then moved the cone's wiring down to the pin layers (M2 21,709 um
  and M3 18,767 um over the hot area, against 19,466 and 16,222 in run 92)
  and left 326 overflowed cells over the cone and 352 just below the strip's
  edge. That adjustment was dropped.

.. list-table:: Global route, before and after
   :header-rows: 1

   * - figure
     - run 75
     - run 92
     - run 93
     - run 94
   * - change
     - start
     - clock wires kept
     - 92, one site, strip M5 and M6 at 25%
     - 92, two sites
   * - overflowed global cells (hot area, rest of the strip)
     - 71 (47, 0)
     - 7 (2, 0)
     - 678 (326, 0)
     - 103 (15, 0)
   * - setup before and after repair
     - -94.1, -46.1 ps
     - -59.8, -22.3 ps
     - -127.9, -53.0 ps
     - -63.7, -24.9 ps
   * - hold before and after repair
     - -70.9, -64.2 ps
     - -1.3, +5.0 ps
     - -1.3, +5.0 ps
     - -1.3, +4.9 ps
   * - hold buffers (hot area, rest of the strip)
     - 711 (123, 372)
     - 8
     - 7
     - 7 (1, 3)
   * - slew misses after repair
     - 6
     - 0
     - 0
     - 8

Run 92's routing session was a scratch session with the rule that
``grt.tcl`` now applies, on run 75's placement, followed by the flow's
repair session. Runs 93 and 94 were made with ``make NUM_CORES=4 eco-grt``.
Run 94's eight slew misses are the pins of one frozen net that now also
drives the cone (``u_pending/_5446_/Y``, 355 ps against 320 ps). The worst
setup paths after repair are frozen ones from the input ``tc_wb_valid``
into the write-back clock gates' enables. Most of run 94's overflow lies
over the tops of the north banks just below the strip (88 cells at
y = 160 to 168 um, x = 70 to 113 um), where only M5 and M6 run.

Detailed route of run 94
------------------------

The whole detailed route of run 94 was started with ``make NUM_CORES=6
eco-route`` and stopped by us 20 minutes in, during its first iteration,
since it ran well behind run 75's at the same point::

  run 94   Completing 60% with 22087 violations.
  run 75   Completing 60% with 13562 violations.

A scratch session then ran that first iteration alone to get the router's
report (50,432 markers, 40,392 listed). They lay mostly in the slice
channels, and 6,706 of the listed ones involve a kept clock net:

.. list-table::
   :header-rows: 1

   * - region
     - markers after iteration 0, run 94
     - with a clock net
   * - north tier's slice channels
     - 18,539
     - 3,555
   * - control strip, x = 60 to 90 um
     - 10,839
     - 236
   * - south tier's slice channels
     - 6,741
     - 2,275
   * - control strip, elsewhere
     - 4,050
     - 639

The closed tree's wires run on M2 and M3 near their sinks, over sites that
were free in the closed design. New cells now stand in many of those sites,
mostly the copy multiplexers in the channels' reserve. Read from the
database, 359 kept clock nets had 2,207 segments on M2 and M3 over 1,252 new
cells, 342 of them leaf nets.

Run 95 therefore keeps a clock net's closed wires only where none of its
shapes on M1 to M3 lies over a new cell (1,522 nets), and routes the other
358 again. Their global-route estimate brings back some skew (hold -24.9 ps
before repair, 173 hold buffers, 24 of them in the hot area), but the root
and the upper tree keep their closed wires. After repair, setup is
-18.1 ps (TNS -150.1), hold +4.7 ps, with no slew miss and 67 overflow
(12 overflowed cells over the cone).

Run 96 gave the pin layers M2 and M3 half their tracks in reserve over the
strip, to keep the cone's wiring off them. The global router could not fit
the strip's wiring on the layers left: 4,033 overflow (1,298 overflowed
cells over the cone, 786 below the strip) and setup -551.4 ps before
repair. The adjustment was dropped, and run 95's global route, restored
from its copy, was routed (``make NUM_CORES=6 eco-route``, started at
10:05).

The whole route of run 95 did not converge, and we stopped it in its third
iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers, run 75 (scratch, two iterations)
     - markers, run 95
   * - 0
     - 33,922
     - 52,739
   * - 1
     - 19,345
     - 21,460
   * - 2
     - not run
     - 20,104 at 30%, stopped

What is left
------------

- The ECO has no routed database. Keeping the clock tree's wires took the
  hold buffers from 711 to 173 and put setup and hold at global route at
  -18.1 ps and +4.7 ps, and the padding spread the cone to 70 to 80% of its
  sites. Neither brought the detailed route near convergence. The first
  iteration's markers grew from run 75's, and run 94's report puts nearly
  half of them in the slice channels, where the copy multiplexers fill the
  density screen's reserve, against a quarter over the cone.
- Run 95's own markers were not located, since the router writes its first
  report after iteration 5. The next step is a scratch first iteration of
  run 95 for its report, then the channels' placement of the copy
  multiplexers, which this work did not change.
- The global router's reserve over the strip could not be raised on any
  layer without overflow (runs 93 and 96), so the strip's demand itself has
  to fall before the global route shows the detailed router's limit.

Cones taken from the frozen database by function, and the entry select moved
============================================================================

Run 97 of ``runs/runs.csv``, on 2026-12-23: netlist, placement and global
route with ``make NUM_CORES=4 eco-grt``, the whole detailed route with
``make NUM_CORES=6 eco-route``, repair, fill and views with ``make
NUM_CORES=12 eco-views``.

Cause and fixes
---------------

Two changes to what the ECO adds, both found by reading the netlist
stage's output rather than the route.

- The pending lookahead's next bit (``u_pending/load_pending``) is the only
  changed endpoint in ``u_pending``, and its patch changes only the select
  of three candidates. Synthesis of the patched RTL restructured the whole
  cone, so no gate of it matched a frozen gate in structure, and the stage
  built 1,587 new cells there and took out 1,582 frozen ones: the hot area
  of runs 75 to 95. The netlist stage now also takes a patched net from the
  frozen database when its values on the 4,096 random patterns equal a
  frozen net's and the two read the same ports and registers, at the
  output of the frozen gate that drives it in the database (which must keep
  that gate's function). A scratch count on run 95's patched netlist found
  41 cells left in that cone; in run 97 it has 26, and 94 frozen gates are
  reused by their values. Random patterns prove nothing here: sign-off's
  ``equiv`` check proves the netlist (it passed on run 97's global route,
  ``--only frozen,equiv,structure``, and in its whole sign-off).
- Each copy bit was one ``AO221`` and one ``NOR2`` placed between the
  write-back registers (top of the channel) and the ``load_word``
  registers (middle), so two wires a lane crossed the densest band of the
  north channels. The patch now names the entry select (``entry_selected``,
  held through synthesis by ``keep``): one ``OAI22x1`` a bit on the
  write-back registers' inverted outputs, placed beside them, and one
  ``AO21`` a bit beside the ``load_word`` registers, so one wire a lane runs
  down the channel. The bench's twelve runs, ``eco-late`` (late-load figure
  13, goal at most 13) and ``eco-coverage`` (100% lines and branches on the
  patched modules) pass on the changed patch.

.. list-table:: Netlist stage and global route
   :header-rows: 1

   * - figure
     - run 95
     - run 97
   * - cells added, removed
     - 4,688 (507.7 um2), 1,582
     - 2,697 (335.2 um2), 122
   * - new cells in the control strip (padded by two sites)
     - 2,249
     - 277
   * - utilization after placement
     - 81.6%
     - 81.5%
   * - global-route overflow
     - 67
     - 0
   * - global-route wire
     - 515.9 mm
     - 398.7 mm (closed quadrant 331 mm)
   * - setup before and after repair at global route
     - -68.2, -18.1 ps
     - -23.3, -15.3 ps
   * - hold before and after repair at global route
     - -24.9, +4.7 ps
     - +2.2, +5.0 ps
   * - cells added by the repair at global route
     - 336
     - 33

The platform's 25% on M5 and M6 instead of 5% and 10% (run 97b) needed 18
extra rounds of the global router to clear its overflow, and setup and hold
before repair fell to -51.6 and -13.3 ps, so run 97 keeps the lower
reserve. The worst setup path at global route is frozen, from the input
``tc_wb_valid`` into a write-back clock gate's enable.

Detailed route
--------------

The whole detailed route converged: 0 markers after 22 iterations, 2 h 36
min at six threads (peak 15.6 GB), with no antenna violation. The closed
quadrant's route reached 0 in seven.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 10
     - 13
     - 16
     - 21
   * - markers, run 97
     - 18,771
     - 4,128
     - 3,222
     - 705
     - 467
     - 76
     - 17
     - 2
     - 1
     - 0
   * - markers, run 95
     - 52,739
     - 21,460
     - 20,104 at 30%, stopped
     -
     -
     -
     -
     -
     -
     -

The routed wire is 345.5 mm against the closed quadrant's 268.7 mm, with
418,976 vias against 363,857: the whole route does not keep the closed
route's wires.

Repair, fill and views
----------------------

.. list-table:: The ECO stage's own timing (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - closed database, extracted
     - +3.5 ps
     - +2.1 ps
   * - detailed route, extracted
     - -13.3 ps (TNS -43.1)
     - -0.5 ps
   * - after 14 threshold swaps (write-back clock gates to LVT for setup)
     - +1.1 ps
     - +2.1 ps
   * - final, extracted
     - +1.1 ps
     - +2.1 ps

The abstract written from the ECO's final database equals the closed one
byte for byte, which the top's ECO stage checks before it starts.

The flow's own sessions read the ECO's SPEF with 1,000 and more warnings
(``STA-1648``, instance ``eco_u_slice0/_4343_`` not found): new cells are
made in the top module under names that carry a slash, and the reader of
the hierarchical database looks for them below a module instance that does
not exist. The nets on their pins are then not fully annotated in those
sessions, so the figures above, and the ECO quadrant's Liberty views, miss
some wire on the new cells' nets. Sign-off extracts its own parasitics,
and its ``parasitics`` and ``slack`` checks pass on the ECO database. The
copy itself runs from register to register inside the quadrant, but the
ready input of the register-load stream reaches the load stream's changed
registers, whose cones hold new cells, so the views can miss wire on such
an input arc.

``make eco-boundary`` (``scripts/eco_boundary_cells.py``, run on run 97's
final database on 2026-12-23) walks every boundary port's combinational
cone up to the first register, clock gate or macro and lists the added
cells in it. Six of the 838 ports have one, all inputs, and no output does::

  rf_ld_ready INPUT 2 added cells: eco_u_load_stream/_683_ eco_u_load_stream/_757_ (AOI21x1_ASAP7_75t_L)
  scan_en INPUT 4 added cells: hold10486 load_slew10491 wire10492 wire10493 (BUFx16f_ASAP7_75t_R, BUFx2_ASAP7_75t_R)
  tc_wb_data[178] INPUT 2 added cells: wire10496 wire10497 (BUFx10_ASAP7_75t_L, BUFx6f_ASAP7_75t_L)
  tc_wb_data[184] INPUT 2 added cells: wire10494 wire10495 (BUFx12f_ASAP7_75t_R)
  tc_wb_last INPUT 5 added cells: clone10501 eco_u_writeback/_633_ ... (AND4x1, AOI21x1, BUFx2, BUFx6f, OA21x2)
  tc_wb_valid INPUT 8 added cells: clone10501 eco_u_writeback/_633_ ... (AND4x1, AO21x1, AOI21x1, BUFx2, BUFx6f, OA21x2)
  FIGURE boundary_ports_through_added_cells 6 of 838 (inputs 6, outputs 0)

So only these six input arcs of the ECO quadrant's Liberty views can miss
wire on new cells' nets; every output arc and the other 832 ports' arcs
pass through no new cell. The scan enable's arc is timed in shift mode
only. The top's sign-off and flat timing read sign-off's own parasitics
for these cells and are not affected.

Sign-off of the ECO databases
-----------------------------

Run 103 is the ECO quadrant's whole sign-off (``make eco-signoff``, then
``signoff run signoff/tmem_quadrant_eco.toml -j 6``): **SIGNOFF OPEN**, 29
checks passed, with ``frozen`` (122 removed cells excepted), ``equiv``,
``slack``, ``electrical``, ``clocks``, ``routing``, ``drc``, ``lvs``, ``ir``,
``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``record`` among them.
Its one open item is the late-load goal, which sign-off's main bench does
not measure (``signoff/pending``). The first two runs on this database
failed ``routing`` on the pending row of the unrouted ECO, which was then
removed, and ``record``, which had no row for the ECO yet; a run with
``--record`` wrote its main figures to ``runs/signoff.csv``.

.. list-table:: Sign-off figures, closed quadrant (run 55) and ECO (run 103)
   :header-rows: 1

   * - figure
     - closed
     - ECO
   * - setup at SS
     - +10.5 ps
     - +4.0 ps
   * - hold at FF
     - +1.3 ps
     - +1.8 ps
   * - cell area
     - 5,580.8 um2
     - 5,908.2 um2
   * - cells at synthesis
     - 29,277
     - 32,049
   * - routed wire
     - 268.7 mm
     - 345.5 mm
   * - power, workload
     - 82.4 mW
     - 83.2 mW

The top's ECO database (``make tmem-eco-final``) starts from the closed
top's routed and repaired database (run 101). Its ECO session balanced
the regional taps again (2 delay stages to RVT, port skew 41.8 ps at SS
and 37.2 ps at FF in the session) and made 106 data swaps; it ended at
setup +31.1 ps and hold -12.1 ps in the session, whose flow constraints
hold 25 ps more at the partitions' clock pins than sign-off. The worst
session path is a write-back input of ``u_quadrant2``
(``tc_wb_data[242]``), whose hold requirement in the ECO quadrant's fast
view rose from 123.4 to 140.7 ps: the whole route shortened the input net
and its buffer's load inside the quadrant (internal hold slack from that
pin 37.5 ps closed, 14.8 ps ECO). Over the 256 ``tc_wb_data`` pins the
requirement rose by 6.0 ps on average and by 51.6 ps at most
(``tc_wb_data[60]``); the other inputs moved by 9 ps or less.

The top's first sign-off on it (run 104a) passed 29 checks with setup
+39.1 ps and hold +2.1 ps, and failed ``levels``, since the configuration
did not name the ECO quadrant's report, and ``record``, which had no row
for the top's ECO. With the report named, run 104 (``--record``) reads
**SIGNOFF OPEN**: 29 checks passed, DRC, LVS, routing and IR among them,
and ``levels`` is open because the ECO quadrant's run is; setup +39.1 ps,
hold +2.1 ps, whole-die power 377.0 mW (closed 373.3 mW). Its main figures
are in ``runs/signoff.csv``; no later run compared them. Flat timing on the ECO databases (``make
flat-timing-eco``'s session on copies of runs 103 and 104a, with the four
ECO quadrant instances' netlists and SPEF) passes: func SS setup +4.0 ps,
hold +4.8 ps; func FF hold +2.1 ps, boundary hold +2.6 ps; shift passes at
SS and FF.

What went unchecked or stays weak
---------------------------------

- The late-load goal is not measured by sign-off (pending), so neither ECO
  level can read SIGNOFF PASS.
- The margins are thin: hold +1.8 ps in the ECO quadrant and +2.1 ps at
  the top. The ECO did not hold the quadrant's input pins' hold
  requirement to the closed view's, as the budgets ask; the top absorbs the
  rise, by 2.1 ps at FF. Holding it would take input hold constraints in the
  ECO's repair before its whole route, and a new route.
- The flow's own sessions miss parasitics on the new cells' pins
  (``STA-1648``), as said above; sign-off's extraction does not. Six input
  arcs of the ECO quadrant's views pass through new cells
  (``make eco-boundary``).
- The netlist stage's reuse by values rests on 4,096 random patterns per
  net; the equivalence check proves the result, but a false match would
  show only there.
