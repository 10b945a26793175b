Third pass: every level rebuilt from the committed files
========================================================

Runs 31 to 36 of ``runs/runs.csv``. The machine that held ``build/`` was
replaced after runs 31 to 33 had started, so no earlier database was left,
and every level was built again from synthesis by ``make``: the quadrant
(run 34) and the issue partition (run 35) at 5 threads each, side by side,
and the top (run 36) at 5 threads on the partitions' early views (below).
Figures after routing are the sign-off command's where a sign-off run is
named; the others are the flow's.

Runs stopped by the machine's shutdown
--------------------------------------

- Run 31 (top): synthesis to the clock tree with the pin and scan-port
  changes below; stopped in the clock tree.
- Run 32 (issue partition): the register files joined to the grid; stopped
  in global placement.
- Run 33 (quadrant): the repair on run 26's routed database with a 2 ps
  hold margin found 13 hold endpoints, inserted 11 buffers and cleared the
  wires of 22 nets; its detailed route was in its first iteration.

None left a result.

Changes since run 30
--------------------

- RTL (after freeze, from the register comparison of sign-off run 27):
  the in-flight table's ``pending`` and ``waits_for`` are packed arrays.
  As unpacked arrays, synthesis made memories of them and widened
  ``waits_for`` into two 128-bit words (word 0 holding entries 0 to 7,
  word 1 entries 8 to 15, bit 16 x (entry mod 8) + i), so the comparison
  paired the RTL's ``waits_for[e][i]`` with the wrong flops: 16 differed,
  46 were unmatched and 20 undecided. The earlier record's reading, one
  flat vector of 256 bits, was wrong. Lock, design, bench (15 of 15),
  coverage and mutants pass on the change; it adds 49 cells at synthesis
  (13,449 against 13,400).
- The top's pins keep clear of the supply via pads at the die edge (run
  30's 49 pin-to-strap markers on M5 to M7), two tracks from each strap.
- The issue partition's register files have no M5 straps of their own: the
  core's M5 straps cross them and join their VDD bars (162 VIA45), which
  was run 27's grid, macros, LVS and IR miss.
- Every scan port of every level has a buffer (run 27's port-buffer miss
  on ``scan_in[3]`` and ``scan_out[0]``). The buffers are left free for
  repair: marked do-not-touch, they stopped the issue partition's repair
  (RSZ-3006).
- The repair on the routed database (``flow/lib/eco.tcl``) keeps a 2 ps
  hold margin, and where the router stops on a pin without an access
  point (DRT-1231) it clears that net's wires and routes again, up to five
  times.

Placement (runs 34 to 36)
-------------------------

The floorplan check on each placed database::

  tmem_quadrant
  ok   utilization    utilization (%)                              52.4           52 +/- 2
  ok   channels       widest channel (um)                          11.58          <= 12
  open slices         slice cells beside their bank, worst (%)     83.1           >= 95
  ok   chains         scan chain faults                            0              0
  tmem_issue
  open utilization    utilization (%)                              30.7           54 +/- 2
  ok   tracks         north edge pin tracks (%), 504 pins          27.2           <= 45
  tmem
  ok   channels       widest channel (um)                          10.80          <= 12
  ok   aspect         die aspect ratio                             2.596          2.4 to 2.6
  ok   tracks         north edge pin tracks (%), 3520 pins         11.3           <= 45

Standard cells as placed, without taps: 29,688 (4,695.5 um2) in the
quadrant, 14,128 (2,016.1 um2) in the issue partition and 20,361
(3,463.6 um2) in the top. The scan shift simulation on the three placed
netlists (``make SCAN_FROM=place scanshift``) passes: 24 chains, 0 wrong
bits, the longest 2,054 flops. The four-state RTL run passes (16,326
checks, 0 unknown).

Clock tree and global route
---------------------------

======================  ==============  ==============  ================
                        quadrant (34)   issue (35)      top (36)
======================  ==============  ==============  ================
hold buffers, tree      5,552           203             9,362
hold buffers, route     253             143             1
overflow                0               0               0
setup, flow (ps)        -4.6            +0.1            +31.2
======================  ==============  ==============  ================

Setup is the flow's closing figure (FLW-0009) in the partitions and the
last line of the setup repair in the top, whose two clocks the closing
figure skips. The quadrant's worst setup endpoint after global routing is a split clock
gate's enable (``u_slice5/g_entry[1].g_beat[1].u_write_gate``); the issue
partition's is again the front register's clock gate
(``u_queue/g_front[1].u_gate``), whose enable comes from ``desc_data``
through the one-cycle overlap check.

The top was placed and its tree built on views that the partitions wrote
from their globally routed databases (``make PARTITION-views-grt``), so
that it could start while they were routed. Its tree balances the
partitions' clock pins to the insertion delays of those views, which will
differ from the routed views'. The top's tree must be built
again on the routed views before its sign-off run. Its detailed route was
started and then stopped in its first iteration (3,264 markers at half of
it), to leave the cores to the partitions' routers.

Detailed routing of the issue partition (runs 35 and 37)
--------------------------------------------------------

Run 35's detailed route, at 5 threads beside the quadrant's and, for half
an hour, the top's::

  iteration      0     1     2     3     4     5     6
  markers     5969  1192   894    34    12    10    10

The ten markers left are M3 spacing between signal or clock wires and the
supply's via pads (nine) and one end-of-line keep-out, for example::

  violation type: Metal Spacing
    srcs: net:VSS net:net2587
    bbox = (26.8200, 176.3270) - (26.8380, 176.3410) on Layer M3

Iteration 7, the first on stubborn tiles, had reached 20% after 12.5
minutes, so that the 13 iterations to the setting of 20 would have taken
many hours. It was stopped, and the partition routed again from global
routing (run 37, 8 threads) with the last iteration at 5. The repair on the
routed database now clears the wires of every signal net named in the
router's remaining markers, beside the nets it repairs, and routes them
again; its router also ends at the level's last iteration.

Detailed routing of the quadrant (run 34)
-----------------------------------------

At 5 threads, beside the issue partition's router throughout, in 4 h 14 min
(peak 13.3 GB)::

  iteration      0     1     2     3     4     5     6
  markers     9711  1125   738    15     4     4     0

The timing read from the routed wires in the repair's own extraction
session (flow/lib/eco_extract.tcl, both corners)::

  worst slack max 0.37
  worst slack min -3.50

The worst setup path runs from ``tc_wb_valid`` to a split write gate's
enable (``u_slice3/g_entry[0].g_beat[3].u_write_gate/u_cell_split1``), the
worst hold path is a scan link between two slices
(``u_slice1/g_entry[0].read_word[14]`` to ``u_slice3/g_entry[0].load_word[32]``),
and no pin misses slew or capacitance. The repair then found 6 hold
endpoints, inserted 6 buffers and cleared the wires of 12 nets. Its
detailed route read guides for every net and assigned tracks to all of
them (154,974 vertical wires, against 154,954 in the first route), and it
read 2,075 markers after its first iteration (over an hour, at 5 threads):
the router does not keep the routed wires, so the repair costs a whole new
route. It was stopped. A repair before detailed routing, with the hold
margin raised by what routing took away (from +5.0 ps after global routing
to -3.5 ps at sign-off), is the next thing to try.

Sign-off of the quadrant (run 34, without the repair)
-----------------------------------------------------

So that the rebuilt quadrant has a sign-off run, the finishing stages (fill,
final report, GDS and picture: the ``final.done`` recipe of the Makefile)
were run by hand on the routed database without the repair, in a flow
variant of its own (``FLOW_VARIANT=preeco``), and its final database and
GDS copied to ``build/tmem_quadrant/`` with the synthesized netlist.
``signoff run signoff/tmem_quadrant.toml -j 8`` (20 minutes; passing lines
shortened to a selection, and the pending reason that the tool prints after
each miss left out)::

  PASS  grid         7 of 7 items passed, 42 s
  PASS  macros       7 of 7 items passed, 53 s
  PASS  electrical   13 of 13 items passed, 153 s
  OPEN  slack        34 of 36 items passed, 159 s
        fail hold/func/FF: -0.003497 ns (at least 0), u_slice1/g_entry[0].read_word[14]$_DFF_P_/QN to u_slice3/g_entry[0].load_word[32]$_DFF_P_/SI; 1 of 16238 endpoints miss, by 0.003497 ns in all
        fail hold/shift/FF: -0.003497 ns (at least 0), u_slice1/g_entry[0].read_word[14]$_DFF_P_/QN to u_slice3/g_entry[0].load_word[32]$_DFF_P_/SI; 1 of 16238 endpoints miss, by 0.003497 ns in all
  PASS  lvs          7 of 7 items passed, 227 s
  PASS  rtl          6 of 6 items passed, 325 s
  PASS  routing      6 of 6 items passed, 801 s
  PASS  gatesim      24 of 24 items passed, 1075 s
  PASS  ir           2 of 2 items passed, 1101 s
  PASS  drc          3 of 3 items passed, 1188 s
  PASS  mutants      2 of 2 items passed, 1235 s
  SIGNOFF OPEN tmem_quadrant (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures: setup +6.8 ps at SS (func), hold -3.5 ps at FF (func and
shift), +8.2 ps at SS; 82.4 mW; IR drop 0.63%; 5,580.8 um2 of cells. The
sign-off's hold figure equals the flow's own extraction session's to the
0.01 ps, where run 26 read it 1.5 ps apart. The run-26 miss behind
``tc_wb_data`` is gone: the worst hold endpoint is now a scan link between
two slices.

The project's own clock report on the same database (6_final.odb and
6_final.spef of the variant)::

  SS  registers           7359    320.0    343.8    375.3     55.3
  SS  port registers      2713    321.6    347.0    375.3     53.7
  PASS port registers within 50.0 ps of their mean: 28.3 ps at worst
  FF  port registers      2713    182.1    197.8    219.2     37.1
  PASS port registers within 50.0 ps of their mean: 21.4 ps at worst

and the SLVT count (``scripts/count_vt.tcl``)::

  cells 37707: LVT 18407, RVT 18793, SLVT 507 (1.3%)

The layout picture ``runs/tmem_quadrant_routed.png`` is this database's.
