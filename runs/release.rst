Clean-clone make signoff
========================

Run 109 (commit 3e788b0)
------------------------

``make -j 3 NUM_CORES=8 signoff`` was started from a clean clone of commit
``3e788b0`` into an empty build folder on a new machine on 2026-12-26 at
15:42, at the closed levels' thread count of 8 and the ECO stages' pinned
counts. The times below are those of each level's sign-off report.

Closed levels
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - clean clone (run 109)
     - finished
   * - ``tmem_quadrant``
     - SIGNOFF PASS, 28 passed
     - 17:17
   * - ``tmem_issue``
     - SIGNOFF PASS, 28 passed
     - 16:56
   * - ``tmem``
     - SIGNOFF PASS, 29 passed
     - 19:44

The lock check is not applicable in the clone, which has no locked limits
beside it. Every figure of the three reports equals ``runs/signoff.csv``
(``scripts/signoff_figures.py`` on the clone's reports, sorted and
compared with ``diff``), and sign-off's own ``record`` check passes at
each level. The databases of runs 55, 56 and 101 were on the earlier
machine, so no byte comparison was made.

The top's ECO stage (``5_4_eco.log``) ends as in run 101: after the swaps
setup +18.94 ps and hold -0.33 ps, with warning FLW-0996. The hold miss is
against the session's own margins at the issue partition
(``flow/tmem/eco_hold_margin.tcl``: 12 ps more hold uncertainty at its
clock pin and a 10% early derate on its arcs), on ``u_issue/bar_data[30]`` to
``u_bar/spare_data[30]`` at SS, printed in the log as ``-0.3 slack
(VIOLATED)``; the path has no top cell that a swap could change, and the
top takes no new route. Sign-off reads the top's hold without those
margins: +10.0 ps at SS, +12.2 ps at TT and +2.0 ps at FF (its
``hold.rpt`` per corner). Its single-net reroute routed
``net6023`` and ``rd_data[889]`` again alone, each to 0 markers in its
scratch copy.

The project's own checks on the closed levels pass in the same make, with
run 105's figures: flat timing (func SS setup +13.5 ps, hold +4.8 ps; FF
hold +2.0 ps, boundary hold +3.4 ps; 204,881 clock leaves), the clock
report (port registers within 32.9 ps of their mean in the quadrant, 49.1
ps in the issue partition and 42.0 ps at the top, at SS, against 50), the
IR split (2.102% VDD, 2.150% VSS against 3%), four-state on RTL and
netlist, the scan shift of the top's 24 chains, the floorplan and SLVT
checks (SLVT quadrant 507 of 37,707, issue partition 672 of 16,826, top 61
of 37,192), and ``make eco-late`` (eleven of the twelve runs take the frozen RTL's
cycles, the copy case 29,226 against 15,605; late_load_cycles 12 against
at most 13).

The ECO
~~~~~~~

The same make built the ECO from the clone's closed quadrant, each stage at
its pinned thread count (4 to global route, 12 after it). The whole
detailed route gave run 106's markers iteration for iteration (19,050,
4,119, 3,425, 678, 537, 469, 353, 155, 76, 22, 10, 10, then one M2
spacing between bank 6's macro and ``eco_u_slice6/entry_selected[116]``
to the end) in 2 h 44 min at 12 threads beside the closed top's route and
the partitions' sign-off. The reroute, the threshold swaps, the final
stage and the views followed, and the ECO quadrant reads SIGNOFF PASS (at
20:14) with 29 passed (not applicable: lock, antenna, rebuilt, levels, faults), every
figure equal to run 106d's in ``runs/signoff.csv`` (compared with
``diff``), with ``record`` passing. The top's ECO session ended as in run
108 (118 swaps kept; setup +31.14 ps, hold -14.07 ps against its 25 ps at
the partition pins). The top with the ECO quadrant's views reads
SIGNOFF PASS (at 20:53) with 30 passed (not applicable: lock, antenna,
rebuilt, faults; DRC 2,337 s), every figure equal to run 108's in
``runs/signoff.csv``, with ``levels`` and ``record`` passing.

The ECO's own checks pass in the same make: the patched bench's twelve
runs, coverage of the patched quadrant RTL (100% of lines and branches
against 90%), and flat timing on the ECO databases (func SS setup +3.9 ps,
hold +4.8 ps; FF hold +1.6 ps, boundary hold +1.6 ps; 215,725 clock
leaves), as on runs 106d and 108. The make ended at 21:12 with exit code 0.

Run 105 (commit 3ff00f0)
------------------------

``make -j 3 NUM_CORES=8 signoff`` was started from a clean clone of commit
``3ff00f0`` into an empty build folder on 2026-12-23 at 18:46, and ran
without a stop. From that commit on, ``make signoff`` also builds the ECO
on the closed quadrant and judges both ECO levels, with the ECO's own
checks. Two earlier starts of the same day were stopped within 15 minutes
and thrown away: the first at ``1452f9d``, where the ECO's netlist stage
hashed the frozen quadrant's database before it existed, and the second at
``8191445``, where the parallel make started the flow's placement goals of
one stage together (``ORD-0007``, a result not yet written). Both are mended
in the make files only.

Each ECO stage runs at run 97's thread count (4 to global route, 6 for the
whole detailed route, 12 after it), whatever ``NUM_CORES`` is, and the
closed levels at 8, as in runs 55, 56, 101 and 102.

Closed levels
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - clean clone (run 105)
     - runs 55, 56 and 101
   * - ``tmem_quadrant``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
   * - ``tmem_issue``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
   * - ``tmem``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS

The lock check is not applicable in the clone, which has no locked limits
beside it. Every figure of the three reports equals the main checkout's
last runs of the same levels except ``rtl_simulation_s``, the bench's
run time; the main figures equal ``runs/signoff.csv`` line for line
(``scripts/signoff_figures.py`` on the clone's reports, compared with
``diff``), as sign-off's own ``record`` check also found. The quadrant's
and the issue partition's final databases are byte-identical to those of
runs 55 and 56. Run 102's issue partition database differed in its bytes
from run 56's; its detailed route had been stopped with the session and
started again, and run 105, which did not stop, gives run 56's bytes, so
the difference came with that restart (its exact cause is not traced).

The project's own checks on the closed levels pass in the same make: flat
timing (func SS setup +13.5 ps, hold +4.8 ps; FF hold +2.0 ps, boundary
hold +3.4 ps; 204,881 clock leaves), the clock report (quadrant port
registers within 32.9 ps of their mean at SS, 21.5 ps at FF), the IR split
(2.102% VDD, 2.150% VSS against 3%), four-state on RTL and netlist, the
scan shift of the top's 24 chains, the floorplan and SLVT checks (SLVT
quadrant 507 of 37,707, issue partition 672 of 16,826, top 61 of 37,192,
0.2%), and ``make eco-late`` (the twelve runs take the frozen RTL's cycles;
late_load_cycles 13 against at most 13).

The ECO
~~~~~~~

The same make then built the ECO from the clean clone's closed quadrant.
Every ECO stage's database is byte-identical to run 97's: the netlist
stage (``1_netlist.odb``, and the same lists of 2,697 added and 122
removed cells), placement, global route, the whole detailed route (0
markers after 22 iterations, 18,771 violations after the first, as in run
97), the threshold swaps, the final database, the abstract and the three
Liberty views. The patched synthesis netlist differs only in its source
attributes, which name the copy's folder by another path.

The make stopped once, after the ECO quadrant's views, on a fault of its
own: the rule that copies the final database and GDS to the sign-off
inputs named both files as targets, and under ``make -j`` ran twice side by
side, so that one copy failed. Commit ``f33aa24`` gives each file its own
rule, and the clone was brought to that commit and resumed with the ECO's
part alone (``make -j 2 NUM_CORES=8 -o signoff-tmem_issue
own-signoff-checks-eco``). A first resume with the whole ``make signoff``
had started the closed partitions' sign-off runs again, which empty their
folders; it was stopped within two minutes. The issue partition's run,
whose report the top's ECO sign-off reads, was then made again in the
clone (SIGNOFF PASS, 28 passed, the same figures); the quadrant's closed
run was not repeated, and its figures are those compared above, read
before the stop.

.. list-table::
   :header-rows: 1

   * - level
     - clean clone (run 105)
     - runs 103 and 104
   * - ``tmem_quadrant_eco``
     - SIGNOFF OPEN, 28 passed; open: goals
     - SIGNOFF OPEN, 29 passed (lock among them)
   * - ``tmem_eco``
     - SIGNOFF OPEN, 29 passed; open: levels
     - SIGNOFF OPEN, 29 passed (run 104, lock among them)

Every figure of both ECO reports equals runs 103 and 104 except
``rtl_simulation_s``, and their main figures equal ``runs/signoff.csv``
line for line. The top's ECO run is the first whose ``record`` check
compares the figures that run 104 recorded, and it passes (ECO quadrant:
setup +4.0 ps SS, hold +1.8 ps FF, power 83.2 mW; top on the ECO views:
setup +39.1 ps, hold +2.1 ps, port skew 39.2 ps, IR 1.54%, power 377.0 mW).
The ECO quadrant's open item is its late-load goal, which sign-off cannot
measure on this design (a ``tool:`` row in ``signoff/pending``); the top's
is ``levels``, which waits on the ECO quadrant's PASS.

The ECO's own checks in the same make: the patched bench's twelve runs
pass (``make eco-bench``), coverage of the patched quadrant RTL over the
thirteen runs is 100% of lines and branches (``make eco-coverage``), and
``make eco-late`` (in the closed part above) holds the late-load figure at
13 cycles against at most 13.

Flat timing on the ECO databases (``make flat-timing-eco``, every
instance's ECO netlist with sign-off's SPEF, both modes, SS and FF) passes
in the same make.
