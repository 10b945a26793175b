Fifth pass: the top rebuilt for closure
=======================================

Runs 46 onwards of ``runs/runs.csv``. The partitions keep their signed-off
databases (quadrant run 41, issue partition run 44). Their views were
written again from those databases, since the abstract and the view stage
changed (below). The top was rebuilt from synthesis.

Changes and their causes
------------------------

- Grid (DRC and IR). Run 45 read 41,205 V6 spacing markers and a static
  drop of 4.97% (VDD) and 5.16% (VSS) against 2%, worst over the issue
  partition. The V6 markers lay in the stacked vias from the rails to M7 in
  the strips, whose V6 cuts pdngen set 34 nm apart. Every V6 array now uses
  a 0.08 um cut pitch. The drop came from three places, found by solving
  candidate grids on run 45's routed top with OpenROAD's
  ``analyze_power_grid`` and sign-off's resistances, feed points and
  per-instance power (scratch runs, scripts not kept): M7 carrying each
  20 um tile's current 10 um to the M8 straps, thin V6 arrays, and the
  issue partition's current, which the analysis injects at the middle of
  each of its 0.12 um M5 pin straps. The grid now has M8 pairs every 5 um,
  2.0 um M9 straps and M6 over the issue partition every 1.35 um with a
  pair either side of its pins' middle (*Floorplan*, Static IR drop).
- Clocks. The partitions' clock pins are aimed at their port registers'
  mean latency measured on the routed partition (290 ps at SS in the
  quadrant, where the views' shortest and longest clock paths gave 285).
  The top's 362 split clock gates are sized by load (run 45: x1 gates, up
  to 560 ps of clock slew), the register port's gated ``reg_clk`` nets get
  a tree, and the regional taps round to half a delay stage. The top's hold
  repair keeps 15 ps.
- Constraints. The register port samples the in-flight count only to
  ``INFLIGHT_DEPTH``'s width, so no register captures the issue
  partition's constant top bit. The register port's crossings keep their
  bound and hold exception in shift mode, proved by the chain tracer (no
  chain changes clock and no synchronizer first stage is on a chain).
- Abstracts keep obstructions on routing and cut layers only, so threshold
  swaps no longer change what the top reads.

Grid check before routing
-------------------------

The new grid was streamed from the top's floorplan database (run 46, no
cells placed) and sign-off's DRC deck run on it alone (``signoff run``
with a scratch copy of ``signoff/tmem.toml`` naming that database and GDS,
``--only drc``, 227 of 1,134 windows, 91 minutes)::

  FAIL  drc          2 of 3 items passed, 5458 s
        fail gds/cells: 16509 cells differ between the GDS and the database: ...
        note: 379023 markers lie in 18 rules that stock blocks break too, and are not judged

The deck item passed: no rule beyond the stock classes, so no V6 spacing
marker. The cell item fails only because the floorplan's cells were not
yet placed. The scratch configuration was not kept.

Runs 46 to 49
-------------

The tree of run 46 met the flow's timing (setup +22 ps, hold +13 ps after
its repair, 14,903 hold buffers). Global route then went badly in three
ways. With the flow's repair at global route, the incremental route after
the repair (59 resized cells and 7 buffers) had not finished after 55
minutes. With clock nets on M4 and above, or free, the global route's
parasitics put the strip's registers up to 66 and 69 ps apart (runs 47 and
48). With clock nets on M5 and above and no repair (run 49), our own timing
on the global route's parasitics read setup -97.6 ps and hold -57.6 ps.
Those paths were not read. Run 49's detailed route was lost when the
machine was shut down, with every database of runs 46 to 49.

Rebuild on a new machine
------------------------

Every level was built again from the committed files at 8 threads
(runs 50 to 52). The new machine routes about three times faster per
thread (quadrant detailed route 51 minutes at 8 threads, against 4 h 14
min at 5 in run 34).

The partitions repeat their signed-off runs exactly: the same threshold
swaps and flow slacks (quadrant setup +3.46 ps and hold +2.07 ps as in run
41, issue partition +8.94 and +2.93 ps as in run 44), the same port
register insertions (quadrant 290.3, 219.6 and 178.8 ps at SS, TT and FF,
issue partition 228.6, 172.0 and 139.6 ps), and both whole sign-off runs
read SIGNOFF PASS::

  SIGNOFF PASS tmem_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tmem_issue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This also settles the repair stamps that were out of date against the later
``eco.tcl`` and ``vt_swap.tcl``: run from a clean build, the swaps repeat.

The top (run 52) was rebuilt to global route on those views. Its tree
repeats run 46 (14,903 hold buffers), and global route without repair
finished in 283 s. Our own timing on its global route's parasitics (both
corners, flow SDC) reads what run 49 read, and this time the paths were
read::

  worst slack max -97.59
  worst slack min -57.65
  tns max -6775.54

- Setup. Every path below zero starts at ``scan_en`` and ends at the
  write-back port registers (``u_tc_wb_q2/inner_data[99]``). The flow's SDC
  leaves the scan enable free at 1 GHz, so that shift paths get hold
  repair, and gives it the whole cycle, which its buffer tree to every scan
  flop overruns in the global route's parasitics. Sign-off holds it at 0 in func mode and times it at 100 MHz in
  shift, so this miss exists only in the flow, but the flow's setup repair
  spends its effort there.
- Hold. The worst paths run from ``u_tc_wb_q2`` into ``u_quadrant2``'s
  ``tc_wb_data`` pins at FF. The quadrant's clock pin arrives late because
  one buffer of its feed chain, ``clkbuf_feed_20``, takes 108.3 ps against
  about 27 ps for its neighbours. The net into it, from ``clkbuf_feed_19``
  at (248.2, 182.5) um in the channel to ``clkbuf_feed_20`` at
  (308.4, 196.3) um in the north strip, is 74 um apart but has about
  280 um of guides (M5 117, M6 65, M7 96 um). Clock nets are held to M5 and
  above, the quadrants block M1 to M6, so the only horizontal layer left is
  M6 in the north strip, which the partitions' pin wires crowd, and the
  router detours.

Fix for the next run: the feed chain turns the corner at a buffer placed
at the channel's mouth, so that each hop runs on one layer direction (M5
up the channel, M6 along the strip), and the flow's SDC gives
``scan_en`` two cycles in the flow (it changes only between shifts at
100 MHz, which shift mode times), with its reason, so that setup repair
at global route works on real paths. Neither was built in this
session.

Not run yet: the top's detailed route, repair, final stage and sign-off,
flat timing, the IR split and the clock report on the new top.
