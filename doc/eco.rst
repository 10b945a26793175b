Late change on the routed quadrant
==================================

The late change (see the specification, Late change, designed in) goes into
the closed quadrant as an ECO on its routed database. That database is never
rebuilt. The frozen RTL, scripts and database stay as they are, and the ECO
writes only under ``build/flow/tmem_quadrant_eco``. The four quadrant
instances at the top take the result through one new abstract and one
Liberty view per corner, and the top's own ECO places those views in the
closed top's routed database.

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

Each step is a make target in ``mk/eco_flow.mk``. Its stamp is rewritten
when the content of its scripts, settings or frozen inputs changes, as in
the frozen levels.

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
     - Fillers are removed, every frozen cell is locked, and the new cells
       are legalized into free sites. The new cells are then sized and
       buffered for slew, setup and hold with every frozen cell held, and
       legalized again once the holds are released.
   * - ``eco-grt``
     - ``3_1_grt.odb``, ``3_grt.odb``
     - Every signal net loses its wires and is routed again from scratch.
       Clock nets whose pins and wires meet no new cell keep their closed
       wires. In a session of its own, the new cells are repaired with every
       frozen cell held, then the frozen paths with threshold swaps, pin
       swaps, clones and buffers. An incremental route takes the changed
       nets, and timing on global-route parasitics is recorded.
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
     - The abstract LEF and one Liberty file per corner (slow, typical and
       fast), each corner in a session of its own and without driving cells.

Each stage runs at a fixed thread count, whatever ``NUM_CORES`` is:
synthesis to global route at 4, and the detailed route, the swaps, fill,
GDS and views at 12. A detailed route repeats exactly only at the thread
count that made it, and every later stage reads the route. These are the
counts of run 106, whose detailed route was restarted at 12 threads. ``3_grt.odb`` is kept, so ``make eco-route``
starts the route again alone.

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
simulated on 4,096 random patterns with the cells' Liberty functions. An
endpoint whose values agree and whose cone reads the same ports and
registers is left alone. A cone that reads another set of ports or
registers is changed whatever the patterns give, because random patterns
can miss a step that depends on a new register (the copy's step of the
load walk reads ``load_hit``). The equivalence check of the ECO's sign-off
then proves every endpoint.

A changed cone is built from the patched netlist. Its leaves are found in
the database by name: ports, registers and macro pins. A gate of the cone
is reused from the database in two cases, provided the database still
holds that gate with its function (resizing and threshold swaps keep the
function):

- its signature exists in the frozen synthesis,
- its output net has the values and the support of a frozen net on the
  random patterns.

The second case matters because synthesis restructures a changed cone as a
whole, although most of its nets compute what a frozen net computes. The
pending lookahead's next bit changed only in the select of its candidates,
and without this reuse its whole cone would be placed anew among the frozen
``u_pending`` cells. Every other gate is created under the name
``eco_<patched name>``. The changed pins are then rewired, together with the
copies of a clock gate that the frozen flow split (``*_splitN``).

New registers become the scan flop of their drive and threshold (SDFH, as
in the frozen scan swap), keep their RTL names and get ``scan_en``. Each
takes the clock net of the nearest frozen register that had the same clock
source in the frozen synthesis, and enters that register's scan chain just
ahead of it. No chain changes clock or length by more than its new flops.
Gates of the old cones that now drive nothing are removed, together with
the hold and repair buffers between them.

The stage stops with an error if the patched netlist does not differ from
the frozen one, or if the patch removes a register, changes an output port
or changes the clock of a frozen register. None of these is needed by the
late change, and none is handled.

Result of the comparison and placement
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - registers, frozen and patched synthesis
     - 7,483 and 7,504
   * - changed endpoints
     - 2,091 (2,048 ``load_word`` bits, load sequencer, pending lookahead,
       register-load stream, write-back beat count and the done report)
   * - endpoints of other structure with equal values and supports
     - 2,099
   * - new registers
     - 21 (``copy_from`` in each slice, ``load_hit``, ``hit_entry`` and
       ``report_pointer``)
   * - cells added by the netlist edits
     - 2,821, 348.7 um2
   * - cells added by the placement's repair
     - 20 (5 for slew and capacitance, 13 for setup, 2 for hold)
   * - cells added by the global route's repair
     - 32 buffers and clones, with 111 frozen cells swapped in threshold
   * - frozen gates reused in new cones
     - 145
   * - cells removed
     - 166
   * - free area of the core after removal
     - 4,255.1 um2 (20.1%)
   * - new area against the free area
     - 8.2% (350.7 um2 after placement)
   * - utilization of the core
     - 79.9% frozen, 81.6% with the ECO after placement
   * - largest move from the estimated place
     - 12.1 um
   * - nets routed again
     - every signal net (37,011); 1,493 clock nets keep their closed wires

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
     - -257.9 ps (TNS -1,601.2 ps), 27 slew misses
     - -9.8 ps (TNS -9.8 ps)
   * - ECO placed and repaired
     - placement estimate
     - -14.4 ps (TNS -180.2 ps), 14 slew misses
     - +3.5 ps
   * - ECO global route, before repair
     - global-route estimate
     - -39.0 ps (TNS -363.2 ps), 15 slew misses
     - -2.5 ps (TNS -2.5 ps)
   * - ECO global route, repaired
     - global-route estimate
     - -4.6 ps (TNS -20.5 ps), no slew miss
     - +5.0 ps

The figures are those of run 106, made on 2026-12-24 by ``make eco-views``
at run 106's thread counts (run record *Late change at the block's pins*).
The global route has no overflow. The placement figures rest on estimated
wires for every net, including the frozen ones, so they are not comparable
with the extracted start.

Placement
---------

Before legalization, each new cell is moved from the centre of the cells
that it connects to the median of the boxes of its nets, computed over the
other pins, which is where the sum of the nets' lengths is least. At the
centre, the copy selects of each slice sit halfway between the write-back
registers at the top of the channel and the ``load_word`` registers lower
down, so that both their inputs and their output cross the channel.

New cells in the control strip, which is everything above the banks, are
legalized with two sites of padding on each side. Packed into the free
sites among the frozen ``u_pending`` cells, the pending lookahead's new cone
fills its part of the strip almost completely, and the detailed router
cannot clear the pin density there. With the padding the cone spreads to
about the density of the rest of the strip. In run 106, 398 new cells were
padded.

Every frozen cell is held with ``dont_touch`` during the placement's
repairs, so they size only new cells and buffer only nets that reach a new
cell. For ``repair_design`` a net that reaches a frozen input is held as
well, since the resizer cannot insert a buffer ahead of a held load. The
load-splitting move of ``repair_timing`` is left out for the same reason.

Global route
------------

The global route is a whole one. Every signal net loses its wires and is
routed again, as the detailed route after it will be. With the frozen
wires kept, the copy data of the north tier and the pending lookahead's
cone found only 3 or 4 free tracks in a global cell and detoured, and a
repair that holds the frozen cells cannot mend a detour on a frozen path.

A clock net keeps the closed tree's wires and its double-spacing rule when
every pin is on a frozen cell, none was lost, and none of its wires on M1
to M3 lies over a new cell. The other clock nets are routed again without
the rule. Each part of this rule avoids a fault that the other choice
brings:

- Routed again, the tree's root net can take a long detour and clock the
  main tree late against the register tree's branch, which the hold repair
  then answers with hundreds of buffers.
- Kept over new cells, the leaf nets block the new cells' pins on M2 and
  M3, and the detailed route starts with far more markers.
- With the double-spacing rule on a rerouted net, the global router starts
  a new round of 30 iterations for each such net (GRT-0273).

The repair then reads the route in a session of its own. In the routing
session the estimate sees no wire on the kept clock nets, while a new
session takes their closed guides from the database.

M5 and M6 carry no cell or bank pin, so the ECO's copy of the platform's
global-route settings keeps 5% of M5 and 10% of M6 for the detailed router
instead of 25%. The copy data of the north tier runs up the slice channels
and over the banks, where M5 is the only vertical layer, and at 25% the
demand there stands a few percent over capacity. Over a bank the global
router counts only about 4 of M5's tracks in a cell, so the overflow there
overstates the detailed router's.

Frozen cells may take a threshold swap, which keeps their footprint and
place, and new buffers may go on frozen nets. The repair at global route
therefore runs twice:

- The new cells are sized and buffered with every frozen cell held.
  Neither the buffering move of ``repair_timing`` (it crashed with signal
  11 on global-route parasitics) nor cloning (a clone takes loads from its
  driver and stops on a held frozen load) is used here.
- The frozen cells are released. ``repair_design`` runs, then a setup
  repair limited to threshold swaps, pin swaps and clones, then a hold
  repair whose buffers are capped at 1% of the cells. The kit's Liberty has
  no cell footprints, so ``-match_cell_footprint`` restricts nothing, and a
  frozen cell that ``repair_design`` resizes is set back to its own size in
  the flavour chosen. The stage fails if a repair removed a frozen cell.

New and repair cells are legalized again with the strip padding, and an
incremental global route takes the nets that changed.

Detailed route and repair
-------------------------

The detailed route is a whole one on the global route's guides, followed by
up to three rounds of antenna repair and routing. Every signal net was
routed again at global route, so the detailed route has to lay all of
them.

Run 106's detailed route ran all 64 iterations at 12 threads in 3 h 52
min and left one marker from iteration 12 on, an M2 spacing between bank
6's obstruction and a new net. The router's incremental mode would route
every net again, so ``make eco-reroute`` routes each signal net of the
router's last markers, and each net listed in
``flow/tmem_quadrant_eco/reroute_nets.txt`` with its reason, alone in a
scratch copy that holds every other net's shapes within 5 um of it as
special wiring, and splices the new wires into ``4_reroute.odb``
(``flow/lib/net_reroute.py``). A second pass routes the nets of
``reroute_clock_nets.txt`` with the first pass's wires in place. A marker
left in a scratch copy, or a new
wire outside its window, fails the stage. The router does not hold the
special wiring to every rule that sign-off checks, corner spacing in
particular: after the first such route, sign-off's routing check found an
M3 corner spacing to a held net, which is now routed in the same scratch
copy, and after the second an M6 corner spacing between the rerouted
clock leaf and the end of a tree trunk. A list may therefore name routing
keep-outs (a layer and a box, each with its reason), which exist only in
the scratch copy; the clock pass keeps that trunk's end, grown by the
corner spacing, clear. Holding the tree's nets widened by their double
spacing instead left markers in both passes. The run record *Late change
at the block's pins* gives the figures.

After the reroute, the new cells' and nets' names get an escaped slash
in the database (``flow/tmem_quadrant_eco/rename.py``), as the clock
tree's flat names have. With a bare slash (``eco_u_slice6/_4292_``) the
SPEF reader took it for a hierarchy divider below an instance that does
not exist, and left the wire on the new cells' pins out of the repair's
timing and of the views. Two new registers of the copy's module
(``u_bypass/hit_entry``, ``u_bypass/load_hit``) keep their RTL names, whose
bare slash names a module that the flat database does not hold, and the
flow's timing still misses their nets' wire.

The repair after the route changes no wire. Cells are swapped between
threshold flavours, which share one footprint in the kit, aiming at 1 ps of
setup and 2 ps of hold over sign-off, and a pin over its slew limit gets its
driver swapped to a faster flavour. A miss that the swaps leave needs
buffers and another whole route, which the stage does not make, so it stays
for sign-off to list.

Weaknesses
----------

- An endpoint taken as unchanged, and a frozen net reused in a new cone, on
  the strength of random patterns and support are proved only by the
  sign-off's equivalence check, which passes on run 106d's database.
- The whole global route reroutes the frozen paths too, so the closed
  database's slack does not carry over. In run 106 the worst setup path
  after the repair at global route is frozen (the input ``tc_wb_valid`` into
  a write-back clock gate of ``u_slice5``, -4.6 ps).
- Clock nets that touch or cross new cells are routed again without their
  double-spacing rule, so the tree's latency, skew and slew differ from the
  closed tree's and must be read again at sign-off and in the top's views.
- Repair after the detailed route is by threshold swaps alone.

Sign-off configuration of the ECO
---------------------------------

``signoff/tmem_quadrant_eco.toml`` includes the quadrant's locked limits
and reads the ECO's synthesis netlist, final database and GDS. Its
``[frozen]`` table keeps the ports, pins, pin order, outline and placement
of the closed quadrant, and excepts the removed cells that
``make eco-except`` lists.

Its bench is the patched bench's twelve runs, in which the errors run is
followed by the pin-level cases (``+test=errors +then=copy_pins``, see
*Verification*, Late change). Sign-off reads the late-load figure of those
cases as ``bench_late_load_cycles`` for the ECO's goal
``bench_max_late_load_cycles``, which is at most 13. A run of the lock,
design and bench checks on run 106's patch passed every run and read 12
(``bench_cycles`` 1,724, ``bench_read_latency_cycles`` 7). The goals
check was not part of that run. Sign-off evaluates this goal itself, so it
needs no check of our own.

The extra bench is a quadrant bench (``tmem_quadrant_copy_tb``, in the
testbench patch). It drives the quadrant's own pins, where a LOAD can reach
the quadrant before the bank write of its column and the write can lose its
slot to a read. Its 1,040 copy cases vary the LOAD's offset, the reading
MMA's offset, the first write-back beat and the load's width, and 19 reset
cases follow. It checks every ``rf_ld`` beat, the outputs during reset, and
that ``done_kind`` and ``done_tag`` hold between dones. The sum of the load
times after the last write-back beat must be exactly 11,632 cycles
(``COPY_LOAD_CYCLES``). Without the copy it is 12,094.

The forced cases of the late-change monitor are not in the configuration,
because the monitor forces names inside the quadrant that the mutants
check's flattened netlist does not have. They run in ``make eco-late``,
whose results are in *Verification*, Late change.

A run of the lock, design, bench, coverage and mutants checks on run
106's patch (``--only lock,design,bench,coverage,mutants``, three threads)
passed all five. Coverage was 100% of lines and branches from the main
bench alone. The draw caught 29 of 30 mutants and 19 of 20 in control
logic, against bars of 26 and 14. The two survivors cannot change an
output:

- 27, the reset value of ``entry_owned[1]`` inverted in
  ``tmem_quadrant_writeback``. ``entry_owned`` is written in the cycle in
  which its entry is passed, and read only with a write grant, which needs
  that entry passed.
- 104, ``head_finished`` stuck at 1 in the flush clear of
  ``tmem_quadrant_mma_queue``. The flush clears only bits of a closed MMA
  past its close, which the walk no longer sets once the close is
  registered, so clearing them before the walk has ended changes nothing.
  A slot with no MMA keeps the state of its last one, whose flush had
  ended before its done, so nothing is flushed there either.

Top after the ECO
-----------------

The top's ECO consists of three make stages under the flow name
``tmem_eco``, at 8 threads as in the closed top. It takes the ECO
quadrant's views in all four placements, with no new floorplan, grid or
route.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - start
     - The ECO quadrant's abstract must equal the closed one byte for byte,
       or the stage fails, since another abstract would need a new route of
       the top. The closed top's routed and repaired database and its SDC
       are copied under ``build/flow/tmem_eco``.
   * - eco (``make tmem-eco-eco``)
     - Routed parasitics are extracted in a session of their own. On the ECO
       quadrant's Liberty views the regional clock taps are balanced again
       and the data paths swapped in threshold, as in the closed top's own
       repair. No supply via is removed and no new route is made, so a miss
       that the swaps leave stays for sign-off to list.
   * - final (``make tmem-eco-final``)
     - Fill, final SDC and report, GDS merged with the ECO quadrant's GDS
       and the closed issue partition's, and a picture.

``make tmem-eco-signoff`` runs ``signoff/tmem_eco.toml``. It includes the
top's locked limits and power sources, reads the closed top's synthesis
netlist, and takes the ECO quadrant's abstract, Liberty per corner, GDS and
sign-off report in place of the closed quadrant's, with the closed issue
partition's views. Its ``[frozen]`` table keeps the closed top's ports,
pins, pin order, outline and placement.
``make signoff`` runs both ECO levels after the closed ones, followed by
the patched bench, its coverage and flat timing on the ECO databases
(``make flat-timing-eco``). None of the top's stages has run on run 106's
views yet.
