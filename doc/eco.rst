Late change on the routed quadrant
==================================

The late change (see the specification, Late change, designed in) is applied
to the closed quadrant as an ECO on its routed database. The database is
never rebuilt. The frozen RTL, scripts and database stay as they are, and
the ECO writes only under ``build/flow/tmem_quadrant_eco``. The four quadrant
instances at the top take the result through one new abstract and one
Liberty view per corner.

Starting database
-----------------

We start from ``6_final.odb`` of the closed quadrant rather than
``5_route.odb``. It is the database that the quadrant's sign-off judged and
the one its GDS and views were written from, so the ``[frozen]`` comparison
counts added and removed cells against exactly what was signed off. The two
differ only by the final report's ``global_connect``. The ASAP7 platform has
no metal fill, so no fill shapes have to be taken out. The standard-cell
fillers are removed before placement and placed again at the end.

Steps
-----

Each step is a make target. Its stamp is rewritten when the content of its
scripts, settings or frozen inputs changes, as in the frozen levels.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - target
     - database
     - work
   * - ``eco-synth``
     - ``1_synth.odb``
     - The patched copy of the quadrant's RTL (``make eco-src``) is
       synthesized by ORFS with the frozen quadrant's settings and cell
       selection.
   * - ``eco-netlist``
     - ``1_netlist.odb``
     - The patched netlist is compared with the frozen synthesis register by
       register. Changed cones and new registers are built into the closed
       database, and the cells of the old cones that drive nothing afterwards
       are removed.
   * - ``eco-place``
     - ``2_place.odb``
     - Fillers are removed, every frozen cell is locked, the new cells are
       legalized into free sites, and the new cells are sized and buffered
       for slew, setup and hold with every frozen cell held. The locks are
       released.
   * - ``eco-grt``
     - ``3_grt.odb``
     - Every net loses its wires, clock nets too, and is routed again from
       scratch. The new cells are repaired with every frozen cell held, and
       then the frozen paths with threshold swaps, pin swaps, clones and
       buffers. An incremental route takes the changed nets, and timing on
       global-route parasitics is recorded.
   * - ``eco-route``
     - ``4_route.odb``
     - A whole detailed route of every net on the global route's guides,
       with antenna repair.
   * - ``eco-repair``
     - ``5_repair.odb``
     - Routed parasitics are extracted in a session of their own, then the
       misses are repaired by threshold swaps only.
   * - ``eco-final``
     - ``6_final.odb``
     - Fillers, supply connections, DEF, netlist, SPEF, final timing, GDS and
       a picture.
   * - ``eco-views``
     - views
     - The abstract LEF and one Liberty file per corner, each corner in a
       session of its own and without driving cells.

``make eco-report`` prints the comparison, the cells, the free area and the
timing of every step. ``make eco-except`` writes the ``[frozen]`` table of
the ECO's sign-off configuration from the list of removed cells, and
``make eco-signoff`` runs that configuration. Added cells are not listed,
since the placement check judges start cells only and fails an except name
that matches no change.

Comparison and edits
--------------------

Register names match between the two netlists, and gate and net names do
not. Every endpoint (an input of a register, clock gate or macro, or an
output port) is given a structural signature: the cell and pin that drive
its net over the signatures of that cell's inputs, down to ports and
registers. Synthesis maps a changed module anew, so many cones that the
patch leaves alone come out with another structure. Those are also
simulated on 4,096 random patterns with the cells' Liberty functions, and an
endpoint whose values agree and whose cone reads the same ports and
registers is left alone. The equivalence check of the ECO's sign-off then
proves every endpoint.

The second condition was added after the patterns had missed the copy's
step of the load walk. ``u_load_queue/load_pointer[1]``, ``[2]`` and
``load_loaded`` read the new ``load_hit`` register in the patched netlist,
agreed on every pattern and kept their frozen cones, and sign-off's
equivalence check failed on them in every ECO database up to run 74.

A changed cone is built from the patched netlist. Its leaves are found in
the database by name: ports, registers and macro pins. A gate of the cone
whose signature exists in the frozen synthesis is reused when the database
still holds that gate with its function, since resizing and threshold swaps
keep the function. Every other gate is created under the name
``eco_<patched name>``. The changed pins are then rewired, together with the
copies of a clock gate that the frozen flow split (``*_splitN``).

New registers become the scan flop of their drive and threshold (SDFH, as
in the frozen scan swap), keep their RTL names and get ``scan_en``. Each
takes the clock net of the nearest frozen register that had the same clock
source in the frozen synthesis, and enters that register's scan chain just
ahead of it. No chain changes clock or length by more than its new flops.

The stage stops with an error if the patch removes a register, changes an
output port or the clock of a frozen register, since none of these is
needed by the late change and none is handled.

Result of the comparison and placement
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - registers, frozen and patched synthesis
     - 7,483 and 7,501
   * - changed endpoints
     - 2,083 (2,048 ``load_word`` bits, load sequencer, pending lookahead,
       register-load stream and write-back beat count)
   * - endpoints of other structure with equal values and supports
     - 2,138
   * - new registers
     - 18 (``copy_from`` in each slice, ``load_hit`` and ``load_hit_entry``)
   * - cells added by the netlist edits
     - 4,688, 507.7 um2
   * - cells added by the placement's repair
     - 14 (10 for slew, 3 for setup, 1 for hold)
   * - cells added by the global route's repair
     - 833 (711 hold and 110 slew buffers, 12 clones), with 294 frozen
       cells swapped in threshold
   * - frozen gates reused in new cones
     - 1,388
   * - cells removed
     - 1,582
   * - free area of the core after removal
     - 4,411.0 um2 (20.8%)
   * - new area against the free area
     - 11.5% (509.5 um2 after placement)
   * - utilization of the core
     - 79.2% frozen, 81.6% with the ECO after placement
   * - largest move from the estimated place
     - 10.9 um
   * - nets routed again
     - every net, clock nets included

Timing
------

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - setup WNS
     - hold WNS
   * - closed quadrant
     - extracted
     - +3.5 ps
     - +2.1 ps
   * - ECO placed, before repair
     - placement estimate
     - -109.1 ps (TNS -498.9 ps)
     - -15.8 ps (TNS -265.8 ps)
   * - ECO placed and repaired
     - placement estimate
     - -14.6 ps (TNS -182.1 ps), 9 slew misses
     - +3.1 ps
   * - ECO global route, before repair
     - global-route estimate
     - -94.1 ps (TNS -4,546.5 ps), 122 slew misses
     - -70.9 ps (TNS -5,551.1 ps)
   * - ECO global route, repaired
     - global-route estimate
     - -46.1 ps (TNS -1,600.7 ps), 6 slew misses
     - -64.2 ps (TNS -107.8 ps)

The figures are those of run 75, made on 2026-12-23 by
``make NUM_CORES=4 eco-grt`` (run record *Late change on the closed
quadrant*, section *Whole global route and detailed route*). The placement
figures rest on estimated wires for every net, including the frozen ones,
so they are not comparable with the extracted start. At global route the
worst setup paths run from the input ``tc_wb_valid`` into the write-back
clock gates' enables, and the worst hold path is one scan link into
``u_slice6`` (``u_pending/pending[181]``).

Placement and global route
--------------------------

New cells start at the median of the boxes of their nets, computed over the
other pins, which is where the sum of the nets' lengths is least. The copy
selects of each slice sit between the write-back registers at the top of
its channel and the ``load_word`` registers lower down. Started at the
centre of their pins, each landed halfway, so that its inputs and its output
all crossed the channel and the new nets measured 143 mm before
legalization, against 122 mm from the medians.

The placement's repairs size only new cells and buffer only nets that reach
a new cell, because every frozen cell is held with ``dont_touch``. For
``repair_design`` a net that reaches a frozen input is held as well, since
the resizer cannot insert a buffer ahead of a held load. The load-splitting
move of ``repair_timing`` is left out for the same reason.

The first ECO routes kept the frozen wiring of untouched nets. Where the
kept wires left 3 or 4 tracks in a global cell they overflowed by about
10,000, nearly all of it above y = 110 um, and rerouting only some frozen
nets traded overflow for detours on frozen paths that a repair holding
frozen cells could not mend (3,372 overflow and -262.2 ps in run 66).

The global route is now a whole one. Every net loses its wires and is
routed again, clock nets included, as the detailed route after it will be.
The copy data of each north slice runs from the write-back registers near
the north edge to the ``load_word`` registers lower down, across the band
that also carries the south tier to the pins, and there the demand stood
about 3% over the vertical capacity (3,323 cells over in run 70). M5 and M6
carry no cell or bank pin, so the ECO's copy of the platform's global-route
settings keeps 5% of M5 and 10% of M6 for the detailed router instead of
25%. Over a bank the global router counts only 3 or 4 of M5's 12 tracks in a
0.57 um cell, so the figures there understate the real room.

The tree's double-spacing rule is taken off the 845 clock nets that carry
it. With the rule, each round of 30 iterations that ended with overflow
dropped it from one more net and started again (GRT-0273, runs 70 and 71).
Keeping the closed tree's wires instead left those nets without a global
route, and the estimate then gave them next to no wire, so that timing at
global route was wrong by up to 100 ps of false skew (run 72).

Frozen cells may take a threshold swap, which keeps their footprint and
place, and new buffers may go on frozen nets. The repair at global route
therefore runs twice. The first sizes and buffers new cells with every
frozen cell held. The second releases them and runs ``repair_design``, a
setup repair limited to threshold swaps, pin swaps and clones, and a hold
repair. The kit's Liberty has no cell footprints, so
``-match_cell_footprint`` restricts nothing, and a frozen cell that
``repair_design`` resizes is set back to its own size in the flavour chosen.
The buffering move of ``repair_timing`` is left out of both, since it crashed
with signal 11 on global-route parasitics (run 65).

.. list-table::
   :header-rows: 1

   * - global route
     - nets routed again
     - overflow
     - setup WNS after repair
   * - centres, frozen wires kept
     - 8,495
     - 10,210
     - -787.1 ps
   * - medians, strip rerouted (run 66)
     - 16,014
     - 3,372
     - -262.2 ps
   * - whole, 25% on every layer (run 70)
     - 41,863
     - 3,936 (stopped)
     - not read
   * - whole, M5 5% and M6 10% (run 74)
     - 41,863
     - 26
     - -36.5 ps
   * - run 74 with the corrected netlist (run 75)
     - 41,790
     - 12
     - -46.1 ps

Detailed route
--------------

The whole detailed route of run 74's global route did not converge. It held
35,925 markers after its first iteration and 15,707 after its fourth, where
the closed quadrant's own route was down to 15, and we stopped it in its
fifth. Two iterations on run 75's database place three quarters of the
markers (13,786 of 19,345) in the control strip between x = 60 and 90 um,
where the pending lookahead's new cone sits among the frozen ``u_pending``
cells, mostly on M2 to M4. The global route saw little or no overflow there.
The repair at global route also puts most of its hold buffers into the
control strip (495 of 711 in run 75). No routed, repaired or final database
of the ECO exists yet. The cone has to be given more room before the next
whole route.

Weaknesses
----------

- An endpoint taken as unchanged on the strength of the random patterns and
  its cone's support is proved only by the sign-off's equivalence check,
  which passes on run 75's database.
- The whole global route reroutes the frozen paths too, so the closed
  database's slack does not carry over. Before repair, the worst paths at
  global route were frozen ones (bank write enables from ``bcast_col_q``,
  -77.9 ps in run 74).
- The clock tree is routed again without its double-spacing rule, so its
  latency, skew and slew differ from the closed tree's and must be read
  again at sign-off and in the top's views.
- Repair after the detailed route is by threshold swaps alone. A setup,
  slew or capacitance miss that the swaps leave needs a buffer and a new
  route.

Checks of the patched copy
--------------------------

On 2026-12-22 we ran the front-end checks of the ECO's sign-off
configuration on the patched copy, at three threads:

.. code-block:: sh

   make eco-src
   signoff run signoff/tmem_quadrant_eco.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/eco-front-copy

The first run (``--out build/signoff/eco-front``) had the late-change monitor
as its extra bench. Lock, design, bench and coverage passed, and mutants
failed before any mutant ran::

   ERROR mutants      0 of 1 items passed, 106 s
           error run: the bench does not build: %Error: build/eco/src/tb/tmem_tb_late.sv:69:17: Can't find definition of scope/variable: 'u_writeback'

The mutants check builds every bench against a flattened netlist of the
quadrant without internal names, so a monitor that forces
``u_writeback.write_request`` cannot be bound there. The twelve runs of the
main bench never make a copy, because the case is not reachable from the
block's pins at the frozen latencies. We therefore added a quadrant bench
(``tmem_quadrant_copy_tb``, in the testbench patch) and made it the extra
bench. It drives the quadrant's own pins, where a LOAD can reach the
quadrant before the bank write of its column and the write can lose its
slot to a read. It checks every ``rf_ld`` beat, the outputs during a reset
and ``done_kind`` and ``done_tag`` between dones. Its 1,040 cases make 62
copies, and the sum of the load times after the last write-back beat must
be exactly 12,059 cycles. Without the copy it is 12,094.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - with the quadrant bench
   * - lock, design
     - pass
     - pass
   * - bench, twelve runs
     - pass
     - pass
   * - coverage, lines and branches
     - 100% and 100% (310 and 146)
     - 100% and 100%
   * - mutants, all
     - error, bench does not build
     - 29 of 30 (96.7%)
   * - mutants, control
     - error
     - 19 of 20 (95%)

The main bench alone catches 90% in both draws. The bench figures are
unchanged: ``bench_cycles`` 1,724, ``bench_max_cycles`` 22,977,
``read_latency_cycles`` 7, and 512 cycles for 128 columns on the slowest
stream.

Three mutants in the changed modules are caught by the quadrant bench
alone. Mutant 8 was caught from its first version. Mutants 24 and 102
survived that version, which had no reset cases or done checks, and are
caught now:

- 8, ``candidate_hit[0]`` inverted in ``tmem_quadrant_bypass``, by the data
  and load-time checks,
- 24, ``reset_n`` stuck at 1 in the gating of ``credit_mma``, by the reset
  cases, which meet an MMA done in the first cycle of reset,
- 102, ``mma_done`` stuck at 1 in the ``done_kind`` update, by the check that
  ``done_kind`` and ``done_tag`` hold between dones.

Two survivors remain, and both draws pass with them:

- 26, the reset value of ``entry_owned[1]`` inverted in
  ``tmem_quadrant_writeback``. It cannot be caught. ``entry_owned`` is
  written in the cycle in which its entry is passed, and it is read only
  with a write grant, which needs that entry passed.
- 103, ``head_finished`` stuck at 1 in the flush clear of
  ``tmem_quadrant_mma_queue``, which the patch does not change. No test was
  written for it.

The late-change monitor's forced cases are no longer in the configuration.
They run in ``make eco-late``, which was not run for this note. In the
first run's coverage build they passed with ``late_load_cycles`` 13.

The goal ``bench_max_late_load_cycles`` (at most 13) is accepted by
``signoff validate`` but never evaluated. The bench check runs the twelve
main runs only, and no figure is taken from an extra bench. A run with
``--only bench,goals --out build/signoff/eco-front-goals`` reported::

   ERROR goals        0 of 2 items passed, 0 s
           error bench_max_late_load_cycles: this run measured no figure bench_max_late_load_cycles

The other item, ``die_area_um2``, has no figure without a layout. The goal
is left in the configuration, so the ECO's full sign-off run will fail on it
until it is moved to a check of our own with a row in the pending list.

Top after the ECO
-----------------

The top's ECO takes the ECO quadrant's abstract and views in all four
placements, with no new floorplan or grid. Its step must:

- read the closed top's ``6_final.odb`` and replace the master of the four
  quadrant instances by the ECO abstract, which has the same outline and
  pins, so every placement, orientation and top wire stays,
- check that the abstract's pins and obstructions still clear the top's
  wires over the quadrants,
- read the ECO quadrant's Liberty per corner with the routed parasitics of
  the top, and repair the boundary's hold by threshold swaps and, only
  where swaps fall short, by buffers outside the quadrants with an
  incremental route of the touched nets,
- write the top's final database, GDS (with the ECO quadrant's GDS), SPEF
  and netlist under ``build/tmem_eco``.

Its sign-off configuration reads the ECO quadrant's views and GDS, keeps the
closed top's ports, pins, pin order, outline and placement, and includes the
same locked limits and power sources.
