Late change at the block's pins
===============================

Runs 106a, 106b, 106, 106c and 106d of the ECO quadrant and runs 107 and
108 of the top with it, in ``runs/runs.csv``, on 2026-12-24 and 25. The late
change as first designed (run 97 and ``runs/eco_quadrant.rst``) copied a
column only for a load that the quadrant already presented, from a
write-back entry that the read walk had passed. At the block's pins that
never happened.

Case and cause
--------------

An accumulating MMA on columns 32 to 39 whose write-back ends with an early
``last`` after column 32, with ``tc_rd_ready`` held low after that column's
four reads, then a non-accumulating MMA on column 64 whose write-back is
taken at once, then a LOAD of column 64. Column 64 waited complete but not
passed in write-back entry 1 for 322 cycles, and the LOAD's first beat left
337 cycles after the write-back, as in the frozen design.

A LOAD that overlaps an in-flight MMA waits in the issue partition's table
for that MMA's done, and the quadrant reported the done only after both the
write-back and the read walk. The walk waited on ``tc_rd`` for the earlier
MMA, so the load reached the quadrant only after the column had been
written. The forced cases inside the quadrant were the only place where the
copy ran.

Fix
---

The quadrant reports an MMA's done once its write-back is complete, through
a new report pointer, and keeps its frozen done (written, walked, flushed)
to free the queue entry and return the credit. The copy takes any complete
entry, passed or not, the later one where both hold the column, and an idle
sequencer copies in its first cycle from a compare of the broadcast column
with the entries. Outline, pins and budgets are unchanged.

Two earlier forms of the fix were dropped at the ECO's placement, where the
netlist comparison showed what they changed in the closed database:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - form
     - placement, before repair
   * - 106a
     - the done moved itself (no walk), a retire pointer for the credit,
       the load's bank request masked by ``load_copy``, the idle
       sequencer held a cycle on a complete entry
     - 2,545 changed endpoints, bank address and enable of all eight banks
       and all 256 pending bits among them; setup -3,132.5 ps, 1,081 slew
       misses; the setup repair stopped on ``ODB-0373`` (a held net)
   * - 106b
     - 106a without the request mask, the idle sequencer copying in its
       first cycle
     - 2,388 changed endpoints, the 256 pending bits still among them
       (their clear reads the done through the early-``last`` flush);
       setup -2,760.5 ps at ``u_pending/pending[141]``, stopped on
       ``ODB-0373``
   * - 106
     - the frozen done kept, a separate report pointer
     - 2,091 changed endpoints (the 2,048 ``load_word`` bits, the load
       walk and stream, ``load_pending`` and the done report registers);
       setup -257.9 ps, 27 slew misses

The new cones of 106a and 106b read held frozen nets, so the placement's
repairs could not buffer them. The bank address and the pending bits are
among the quadrant's widest cones, so we kept the change off them instead
of repairing them.

A first version of 106a returned the credit a cycle after every done, and
eight of the twelve bench runs took other cycles than on the frozen RTL
(``random`` seed 1: 23,056 against 18,507). With the frozen done returning
the credit, every run without an early done takes the frozen RTL's cycles.

Checks of the design
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check, on run 106's patch
     - result
   * - pin-level cases, first design
     - fail, every case waiting 100 cycles, ``late_load_cycles`` 134
   * - ``make ECO_DIR=build/eco-me eco-late`` (with ``eco-bench``)
     - pass; ``late_load_cycles`` 12 forced and at the pins; eleven runs at
       the frozen RTL's cycles; errors run with the pin-level cases 26,026
       cycles, 124 early dones, 32 copies
   * - ``signoff run ... --only lock,design,bench``
     - 3 passed; ``bench_late_load_cycles=12``, ``bench_cycles=1724``,
       read latency 7, 512 cycles for 128 columns
   * - quadrant copy bench, built and run by hand
     - ``copy_load_cycles`` 11,632 (11,708 with the idle sequencer held a
       cycle, 12,094 without the copy)
   * - ``make ECO_DIR=build/eco-me eco-coverage``
     - 100% of the quadrant's 316 lines and 146 branches
   * - planted copy faults (``make eco-fault-NAME``)
     - ``bcast_uncopied``, ``credit_at_report``, ``older_entry_idle``
       caught; ``hit_lost`` and ``older_entry`` survived the cases of the
       first redesign and are caught since two cases were added (a load
       stopped by ``rf_ld_ready`` on a buffered column, a load stepping
       onto a column that both entries hold)
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - 5 passed; coverage 100%; mutants 29 of 30 and 19 of 20, survivors
       27 and 104 (``doc/eco.rst``)
   * - ``make model`` (BYPASS rules of this form)
     - 9 design runs pass, 54 of 54 broken variants fail, 44 minutes

The closed partitions rebuilt in this session read SIGNOFF PASS with
sign-off's ``record`` check passing (quadrant 29 passed, issue partition 29
passed), so the ECO starts from the signed-off quadrant.

ECO layout (run 106)
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - netlist edits
     - 2,821 cells added (348.7 um2), 145 frozen gates reused, 2,112 pins
       rewired, 166 cells removed, 21 new registers
   * - placement
     - 2,841 new cells, 350.7 um2, 8.2% of the free area; utilization
       79.9% to 81.6%; largest move 12.1 um; repaired setup -14.4 ps,
       hold +3.5 ps
   * - global route
     - 0 overflow; before repair setup -39.0 ps, hold -2.5 ps; after
       repair (111 threshold swaps, 32 buffers and clones) setup -4.6 ps,
       hold +5.0 ps, no slew miss
   * - detailed route
     - restarted from ``3_grt.odb`` on 2026-12-24 at 23:46 at 12 threads on
       an otherwise idle machine (the first start at 10 threads was
       stopped with a session); 3 h 52 min, peak 17.3 GB, all 64
       iterations. Violations (``DRT-0199``) after iterations 0 to 12:
       19,050, 4,119, 3,425, 678, 537, 469, 353, 155, 76, 22, 10, 10, 1.
       The last marker, an M2 spacing between bank 6's obstruction and
       the new net ``eco_u_slice6/entry_selected[116]``, stayed through
       iteration 63. 347.8 mm of wire, 423,297 vias, no antenna violation
   * - single net routed again
     - ``eco_u_slice6/entry_selected[116]`` alone in a scratch copy that
       holds every other net's shapes within 5 um of it
       (``flow/lib/net_reroute.py``): 0 markers, 62.2 um of wire, 2.5 min
   * - threshold swaps
     - 14 kept; flow timing setup -5.1 ps, hold +2.5 ps. The flow's SPEF
       left the new cells' pins out (``STA-1648``, below), so these
       figures miss the wire on the new cells' nets
   * - sign-off, first run
     - **SIGNOFF FAIL**, 26 passed; failed: ``routing``, ``slack``,
       ``clocks``, ``record``. Passed among others: ``drc``, ``lvs``,
       ``equiv``, ``frozen``, ``bench``, ``coverage``, ``mutants`` and
       ``goals`` (late load 12 cycles against at most 13)

The four failed checks of the first sign-off run:

- ``routing``: an M3 corner spacing between the rerouted
  ``eco_u_slice6/entry_selected[116]`` and ``u_slice6/_0016_`` at
  (94.887, 140.880) um. The scratch copy holds the other nets as special
  wiring, and the router's report showed no marker there.
- ``slack``: setup -5.0 ps at SS from ``bcast_col_q[0]`` to
  ``u_pending/load_pending``, one endpoint of 16,280; hold +2.0 ps.
  ``load_pending`` is a changed register whose cone holds new cells. The
  flow's repair never saw the miss: its SPEF names new cells
  ``eco_u_slice6/_4292_`` with a bare slash, the SPEF reader took the
  slash for a hierarchy divider and found no such instance (over 1,000
  ``STA-1648`` warnings in every session that read it), and the wire on
  the new cells' pins was left out of the flow's timing and of the
  views.
- ``clocks``: clock slew 69.2 ps at TT against at most 60 at
  ``u_slice6/g_entry[0].g_beat[1].write_lanes[9]``. The whole route took
  that write-clock leaf of slice 6 round the new cells beside bank 6,
  115.1 um of wire against 45.0 um in the closed quadrant.
- ``record``: ``bench_late_load_cycles`` is a new figure with no column
  in ``runs/signoff.csv`` yet; sign-off writes it with ``--record`` once
  a run passes.

What was changed for the next run (106c):

- the new cells' and nets' names get an escaped slash in the database
  (``flow/tmem_quadrant_eco/rename.py``: 2,774 cells and 2,785 nets), as
  the clock tree's flat names have. Escaping the slash in the SPEF alone
  was tried first and left them unfound, since the reader then looks for a
  name with a backslash that the database does not hold. After the rename
  the extraction session read the SPEF with 20 warnings, all on two
  registers of the removed bypass module (``u_bypass/hit_entry`` and
  ``u_bypass/load_hit``), whose names keep a bare slash and whose nets'
  wire the flow's timing still misses. The swaps then saw the miss at
  ``load_pending`` (-4.98 ps) and mended it with two NAND2 cells to SLVT
  (+3.86 ps); 12 swaps kept, flow setup -5.1 ps at clock-gate enables that
  the first sign-off run did not list, hold +2.6 ps;
- ``u_slice6/_0016_`` is routed again with ``entry_selected[116]`` in the
  first scratch pass (0 markers, 3.9 um);
- slice 6's write-clock leaf is routed alone in a second pass with the
  first pass's wires in place: 0 markers, 49.3 um of wire against 115.1 um.
  Routed in the first pass beside ``entry_selected[116]``, it pushed that
  net back against bank 6 (one M2 marker in two tries).

Run 106c: sign-off
------------------

``make eco-views`` from the reroute on, then ``make -j 2 NUM_CORES=7
tmem-eco-final signoff-tmem_quadrant_eco``, on 2026-12-25, flow of commit
``30a3e3a``. The extraction read the SPEF with 20 warnings, all on the two
bypass registers named above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - verdict
     - **SIGNOFF FAIL**, 28 passed; failed: ``routing``, ``record``
   * - ``slack``
     - pass; setup +3.9 ps at SS, hold +1.7 ps
   * - ``clocks``
     - pass (10 of 10); the rerouted leaf is within the slew limit
   * - ``routing``
     - one M6 corner spacing between ``clknet_0_u_slice6/write_clock[5]``
       and the rerouted leaf ``clknet_1_1__leaf_u_slice6/write_clock[1]``
       at (93.300, 153.584) um. The scratch copy held the first as
       special wiring, and the router reported no marker there, as with
       the M3 corner spacing of run 106
   * - ``record``
     - ``bench_late_load_cycles`` (12) has no row in ``runs/signoff.csv``
   * - ``drc``, ``lvs``, ``equiv``, ``frozen``, ``goals``
     - pass; late load 12 cycles
   * - power
     - 83.3 mW

Three ways to clear the M6 corner spacing were tried after the run and
none was kept, so the flow stands as in 106c: both clock nets together in
the second pass left two markers in the scratch copy; the second pass with
clock nets held to M4 and M5 routed the leaf clean in 47.9 um but still on
M6 (nine M6 shapes); with every net of the pass held to M5 the scratch copy
kept three markers. The trunk alone in a third pass, tried by hand, was at
15 markers after eight iterations when it was stopped. The top with the ECO quadrant's 106c views was then
signed off (below, when it ends).

Run 106d: sign-off
------------------

Run 106's route again, with a routing keep-out in the second pass's scratch
copy (``make eco-reroute``, then ``make eco-views``, on 2026-12-25, flow of
commit ``6b60c96``). The list ``reroute_clock_nets.txt`` names an M6
obstruction over the trunk's end, the via enclosure of
``clknet_0_u_slice6/write_clock[5]`` at (93.324, 153.616) um grown by the
corner spacing (0.040 um); it exists only in the scratch copy. The first
pass is unchanged (``entry_selected[116]`` 63.5 um, ``_0016_`` 3.9 um, 0
markers); the leaf routed clean in 51.0 um (49.3 um in 106c), and its M6
piece on the track below the trunk now ends at x = 92.963 um, 338 nm
short of the trunk's end. 12 threshold swaps, the same as 106c; flow
setup -5.1 ps at clock-gate enables, hold +2.6 ps.

Tried first and not kept: holding every neighbour with a non-default rule
widened by that rule's extra spacing on M4 and up (the tree's double
spacing). The first pass then kept 4 shorts in its scratch copy and, with
the first pass held as drawn, the second pass kept 4 markers.

``signoff run signoff/tmem_quadrant_eco.toml -j 11 --record``:
**SIGNOFF PASS**, 29 passed; not applicable: antenna, rebuilt, levels,
faults, record (written). Setup +3.9 ps at SS, hold +1.7 ps, 83.3 mW;
routing 6 of 6 (0 markers), clocks 10 of 10, DRC, LVS, equivalence, frozen,
goals (late load 12 cycles) pass. ``runs/signoff.csv`` now holds
``bench_late_load_cycles`` = 12 and this run's figures. A first run of the
same database without ``--record`` read the routing check clean and failed it
only because the pending row for the corner spacing still stood; it was
stopped and run again with the row removed.

``make eco-boundary`` on run 106d's final database (2026-12-25) walks
every boundary port's combinational cone up to the first register, clock
gate or macro and lists the cells added by the ECO in it. Its script first
failed on this database, as it looked the new cells up by the names before
the rename; it now looks a listed ``eco_`` name up with its slash escaped
as well, and still fails on a name that the database holds in neither form
(tried with ``eco_u_slice9/_99999_``)::

  rf_ld_ready INPUT 2 added cells: eco_u_load_stream\/_683_ eco_u_load_stream\/_757_ (AOI21x1_ASAP7_75t_L)
  scan_en INPUT 3 added cells: hold10497 hold10498 wire10510 (BUFx16f_ASAP7_75t_R, BUFx2_ASAP7_75t_R, HB4xp67_ASAP7_75t_R)
  tc_wb_data[201] INPUT 1 added cells: hold10538 (BUFx2_ASAP7_75t_R)
  tc_wb_data[226] INPUT 2 added cells: wire10515 wire10516 (BUFx6f_ASAP7_75t_L)
  tc_wb_data[229] INPUT 2 added cells: wire10513 wire10514 (BUFx12f_ASAP7_75t_R, BUFx6f_ASAP7_75t_L)
  tc_wb_data[235] INPUT 2 added cells: wire10511 wire10512 (BUFx12f_ASAP7_75t_R, BUFx6f_ASAP7_75t_L)
  tc_wb_last INPUT 5 added cells: clone10518 eco_u_writeback\/_632_ ... (AND4x1, AOI21x1, BUFx2, BUFx6f, OA21x2)
  tc_wb_valid INPUT 8 added cells: clone10518 eco_u_writeback\/_632_ ... (AND4x1, AO21x1, AOI21x1, BUFx2, BUFx6f, OA21x2)
  FIGURE boundary_ports_through_added_cells 8 of 838 (inputs 8, outputs 0)

Since the rename the flow reads the wire on these cells' pins. Of the two
new registers whose names keep a bare slash, a walk of the same cones
(run by hand in a scratch script, not committed) finds one net in a port's
cone: the scan enable's buffered net ``net10497``, timed in shift mode
only.

Run 107: the top with the ECO quadrant
--------------------------------------

``make tmem-eco-signoff`` on the top's ECO database built from the closed
top's routed database and the ECO quadrant's 106c views (``make
tmem-eco-final``: 118 threshold swaps, session hold -14.07 ps with its 25 ps
reserve at the partition pins). **SIGNOFF FAIL**, 29 passed; failed:
``levels``, since the ECO quadrant's report says FAIL, and ``record``, since
``bench_late_load_cycles`` has no row in ``runs/signoff.csv``. Setup +39.1
ps, hold +2.1 ps, whole die 377.0 mW; slack, clocks, routing, DRC (4,202 s),
LVS, IR, equivalence, frozen and goals pass.

``make flat-timing-eco`` on runs 106c and 107 with the closed issue
partition: FLAT TIMING PASS. func SS setup +3.9 ps, hold +4.8 ps; func FF
hold +1.6 ps (at a partition boundary); shift SS hold +4.8 ps, shift FF hold
+1.6 ps.

Run 108: the top with the ECO quadrant's 106d views
---------------------------------------------------

``make tmem-eco-final`` on the 106d views (118 threshold swaps, session
hold -14.07 ps with its 25 ps reserve at the partition pins, as in run
107), then ``signoff run signoff/tmem_eco.toml -j 14 --record`` on
2026-12-25, flow of commit ``6b60c96``, after the ECO quadrant's run 106d
had passed. **SIGNOFF PASS**, 30 passed; not applicable: antenna, rebuilt,
faults, record (written: ``bench_late_load_cycles`` = 12 and this run's
figures). Setup +39.1 ps, hold +2.1 ps, whole die 377.0 mW; levels (both
partitions' runs pass), slack, clocks, routing, DRC (3,226 s), LVS, IR,
equivalence, frozen, mutants (the two survivors of the closed top,
explained in the verification plan) and goals pass.

``make flat-timing-eco`` on runs 106d and 108 with the closed issue
partition: FLAT TIMING PASS. func SS setup +3.9 ps, hold +4.8 ps; func FF
hold +1.6 ps (at a partition boundary); shift SS hold +4.8 ps, shift FF hold
+1.6 ps, the same as on runs 106c and 107.
