Eighth pass: the top's last misses on the routed database
=========================================================

Runs 91, 100 and 101 of ``runs/runs.csv``, on 2026-12-23, at 8 threads, with the
partitions of runs 55 and 56. Run 90 had left four misses at sign-off: hold
at FF inside the command port registers, the barrier slice's port skew, one
slew pin and three routing markers. All four are now mended on the routed
database, in the ECO stage, without a new route of the top.

Cause
-----

The regional taps' delay chains are sized on placement parasitics
(``flow/tmem/clock.tcl``). Once routed, the strip's taps came out later than
the regional ones, whose delay stages stand together at the tap with short
wires between them. Sign-off's own parasitics on run 90's database, read in
scratch sessions, give the taps' registers against the port registers' mean:

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - mean at SS (ps)
     - mean at FF (ps)
   * - ``clkbuf_spine_27`` (command port spare registers)
     - 114
     - 654.0
     - 394.6
   * - ``clkbuf_spine_28`` (barrier slice)
     - 94
     - 654.1
     - 389.6
   * - the eight strip taps
     - 5,730
     - 682.7 to 699.8
     - 416.1 to 427.8
   * - every port register
     - 3,592
     - 686.3
     - 419.1

The hold misses ran from registers on ``clkbuf_spine_27`` into registers on
the strip tap ``clkbuf_spine_23``, 65 ps apart at FF, and the port skew miss
was ``u_bar/head_valid`` on ``clkbuf_spine_28``, 71 ps before the mean at SS.

A delay stage (``BUFx4``) swapped from LVT to RVT keeps its footprint and
every wire. Tried on run 90's database, four swaps on each tap added 31 ps at
SS but only 10 ps at FF, so swaps can bring a tap to the mean at one corner
only::

  swaps (27, 28)   port skew SS / FF     hold SS / FF
  0, 0             71.0 / 50.3 ps        +0.9 / -15.1 ps
  4, 4             42.1 / 41.4 ps        +16.5 / -5.2 ps
  7, 4             42.5 / 41.5 ps        +13.1 / +1.1 ps
  8, 8             43.0 / 32.7 ps        -14.8 / +3.3 ps

Fixes
-----

- The ECO stage balances the regional taps first
  (``flow/tmem/eco_clock.tcl``), in two passes that take one swap at a time
  on whichever tap does most for it. The first brings every port register to
  within 40 ps of the mean, the second raises the worst hold of the taps' own
  paths. Neither takes a swap that puts any corner's port skew above 45 ps.
- That session counts input delays from another register than sign-off does
  (with both corners loaded it picks the one nearest the mean at both). On a
  first trial that reference stood 7.7 ps later at SS, and
  ``bar_ready`` into ``u_bar/head_valid`` read +1.8 ps there and -5.9 ps in
  sign-off, after seven swaps on the barrier tap. Input paths are therefore
  repaired to 12 ps in the session.
- The swaps of the data paths then repair hold into the issue partition with
  12 ps more at its clock pin (``flow/tmem/eco_hold_margin.tcl``), since flat
  timing read its inputs 12.9 ps below its view in run 90.
- A slew miss takes a faster driver where one exists (``vt_slew_repair`` in
  ``flow/lib/vt_swap.tcl``): ``place5913`` went from ``BUFx2`` LVT to SLVT.
- The nets of router markers at supply stacks that the supply via repair
  keeps, and every net with M4 on the first track outside a partition's
  edge, are routed again one by one (``flow/tmem/eco_reroute.py`` and
  ``.tcl``). Each is routed in a scratch copy written as LEF and DEF, in
  which every other net within 5 um keeps its shapes as special wiring and
  every other net is special without wires, with a 24 nm M4 blockage along
  the partitions' north and south edges. Its new wires are then copied into
  the database. The router's incremental mode on the whole top had routed
  every net again (2,436 markers after 30% of its first iteration, with two
  nets' wires taken out), and routed from the database itself the scratch
  copy crashed while the router wrote its access points back.

Run 91: a keep-out before the route
-----------------------------------

Run 91 tried the keep-out at the route instead, with M3 and M4 blocked for
40 nm outside every partition edge and 12 ps more hold at the issue
partition's pin in the repair on the global route (484 hold buffers against
308). The detailed route did not converge, and it was stopped in iteration
4::

  iteration        0       1       2       3       4
  run 90      12,383   3,583   3,277     489     180
  run 91      14,363   6,239   5,857   3,059   2,706

Most nets reach the partitions' north pins through a V2 on the M2 track
45 nm outside the edge (854 of them in run 90), whose M3 enclosure lay in
the 40 nm band. The keep-out at the route and the margin at global route
were taken out again, and run 100 routed the top exactly as run 90 (the same
database, byte for byte, and the same 62 markers).

Run 100: the ECO stage
----------------------

The ECO stage on run 90's route::

  [INFO FLW-0962] Taps: 13 delay stages swapped; port skew 42.0 ps (slow), 39.5 ps (fast), ...
  [INFO FLW-0963] Taps: 0 swaps for input hold; worst input hold 17.00 ps
  [INFO FLW-0981] VT: 82 swaps kept; setup 18.94 ps, hold 2.03 ps
  [INFO FLW-0984] VT: place5913 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for slew
  [INFO FLW-0951] reroute: 2 nets: net6023 rd_data\[889\]
  [INFO FLW-0956] reroute: 0 markers in the scratch copy

Run 100's whole sign-off passed every check but ``record``, which failed
because ``runs/signoff.csv`` held every figure of the last runs (101 at the
top), where the check compares its main figures alone (18 at the top, 16 in
each partition) and fails on the others as not measured.
``scripts/signoff_figures.py`` now writes only the figures that the record
check compares. Flat timing on run 100 passed at FF (hold +2.0 ps, boundary
+3.4 ps) and failed at SS::

  FAIL func SS: setup 13.5 ps, hold -3.9 ps
  u_issue/u_barrier/bar_data[30] to u_bar/spare_data[30]: -3.9 ps flat, +6.7 ps on the views

That path leaves the issue partition and ends on the command port's
regional tap, whose swaps clock it later at SS. Flat timing read the issue
partition's outputs 10.6 ps below its view, as it had read its inputs
12.9 ps below at FF, so the ECO session now adds a 10% early derate on the
partition's arcs as well (``flow/tmem/eco_hold_margin.tcl``).

Run 101: the same route with both margins
-----------------------------------------

The tap swaps came out as in run 100. The data paths' swaps, 86 against 82,
now made the barrier slice's spare gate ``u_bar/u_spare_gate/u_cell_split4``
LVT, which clocks ``u_bar/spare_data[30]`` 8.5 ps earlier at SS. The session
ends with hold -0.33 ps on that path against its extra margin, which no swap
can mend since the path has no top cell, so the stage takes no new route and
says so (FLW-0996). Sign-off::

  SIGNOFF PASS tmem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - run 90
     - run 101
   * - setup at SS
     - +34.5 ps
     - +39.5 ps
   * - hold at SS, TT, FF
     - +0.9, -8.7, -15.1 ps (17 endpoints at FF)
     - +10.0, +12.2, +2.0 ps
   * - port-register skew SS, TT, FF (limit 50)
     - 73.0, 58.4, 51.3 ps
     - 39.7, 39.3, 40.5 ps
   * - clock slew at TT (limit 60)
     - passes
     - 46.0 ps
   * - slew (limit 320)
     - 322.8 ps on 1 pin
     - 319.6 ps at worst, none over
   * - routing markers
     - 3
     - 0
   * - DRC, LVS
     - pass
     - pass (0 DRC markers)
   * - static IR, VDD and VSS (limit 2%)
     - 1.47%, 1.54%
     - 1.47%, 1.54%

The project's own checks on run 101, with runs 55 and 56:

.. list-table::
   :header-rows: 1

   * - check
     - run 90
     - run 101
   * - flat timing, func SS
     - setup +13.5 ps, hold +0.9 ps
     - setup +13.5 ps, hold +4.8 ps (boundary +4.8 ps)
   * - flat timing, func FF
     - hold -15.1 ps, boundary -4.5 ps
     - hold +2.0 ps, boundary +3.4 ps
   * - flat timing, shift
     - as func
     - passes at SS and FF
   * - clock report at the top
     - 70.9 ps at SS, fails
     - 42.0 ps at SS, 39.4 ps at FF, passes
   * - IR split, top plus worst partition (limit 3%)
     - 2.10%, 2.15%
     - 2.10%, 2.15%
   * - scan shift, four-state (RTL and netlist)
     - pass
     - pass

What went unchecked or stays weak
---------------------------------

- The margins are thin: hold +2.0 ps at FF in sign-off and flat timing,
  the worst slew pin (``place5925/Y``) 0.4 ps under its limit, and port skew
  9.5 ps under its limit at FF.
- The regional taps are balanced for the slow corner only, within the skew
  window at the fast one. Their delay chains are still sized on placement
  parasitics, so a new route of the top needs the ECO's swaps again, and the
  swaps can add at most about 30 ps at FF a tap.
- The data paths' swaps may make a split gate faster to mend hold, which
  moves its registers in the port skew window. Sign-off reads the window, the
  ECO session does not after those swaps.
- The single-net reroute's stop on markers left in the scratch copy
  (FLW-0957) was never seen to fire. Its scratch route left 0 markers, and
  sign-off's routing, DRC and LVS checks judged the copied wires.
- The margins at the issue partition (12 ps of hold at its pin, a 10% early
  derate on its arcs) are measured on one path each, and the quadrants get no
  such derate in the ECO. Flat timing passes on them in run 101.
- The partitions were not rebuilt: runs 55 and 56 stand on the ECO stage's
  earlier scripts, whose change (the supply via repair's list of kept
  stacks) writes a file and alters no database.

Clean-clone ``make signoff`` (run 102)
======================================

``make NUM_CORES=8 signoff`` was started from a clean clone of commit
``b07ebe6`` into an empty build folder on 2026-12-23 at 10:43. It was
stopped with the session during the issue partition's detailed route, and
resumed in the next session at commit ``a7ef168``, which changed only
records (``README.md``, ``runs/``, ``signoff/pending``); the content-hashed
stages reran from the issue partition's detailed route on. It rebuilt every
level from synthesis, ran the sign-off of all three levels and then the
project's own checks, and exited without a failure.

.. list-table::
   :header-rows: 1

   * - item
     - clean clone (run 102)
     - runs 55, 56, 101
   * - ``tmem_quadrant``
     - SIGNOFF PASS, 28 passed
     - run 55, SIGNOFF PASS
   * - ``tmem_issue``
     - SIGNOFF PASS, 28 passed
     - run 56, SIGNOFF PASS
   * - ``tmem``
     - SIGNOFF PASS, 29 passed (``lock`` not applicable: the clone has no
       locked limits beside it)
     - run 101, SIGNOFF PASS, 30 passed
   * - sign-off figures (92, 92 and 101 of them)
     - equal to the earlier runs' in every figure but the RTL simulation's
       run time
     -
   * - flat timing, func and shift, SS and FF
     - pass
     - pass
   * - clock report, every level, SS and FF
     - pass
     - pass
   * - IR split, VDD and VSS
     - 2.102%, 2.150% (limit 3.0%)
     - 2.10%, 2.15%
   * - four-state (RTL and netlist), scan shift
     - pass
     - pass
   * - floorplan and threshold checks
     - pass, with the two listed misses (quadrant slices 83.1% against
       95%, issue partition utilization 30.7% against 54%); SLVT 1.3%,
       4.0% and 0.2% of the cells
     - the same
   * - late change on the patched copy (``eco-late``)
     - the twelve runs take the frozen RTL's cycles, late-load figure 13
       (goal at most 13)
     - the same

The quadrant's final database came out byte for byte equal to run 55's, so
its ECO stage's swaps repeat under the changed scripts. The issue
partition's global-routed and final databases differ in their bytes from
run 56's, while its abstract and its Liberty views at all three corners are
equal, and so are all its sign-off figures; we did not trace where the
databases differ. The top's figures equal run 101's.

What went unchecked: the run was split over two sessions, so no single
process built every level; the two commits differ in no file that a stage
reads.
