First full pass: clock trees, routing and GDS
==============================================

This pass took every level from its placed database through the clock tree,
global and detailed routing, fill and GDS, on the outline set at RTL freeze
(RTL of commit 815aea8). Runs 15 to 23 of ``runs/runs.csv`` belong to it.
Hold and setup figures after routing are the sign-off command's, with
extracted parasitics; the others are the flow's.
The partitions ran at 8 (quadrant) and 5 (issue) threads, the top at 3 to 4.

Issue partition outline
-----------------------

The first outline at 54% kept the quadrants' height and was 24.624 um wide
(run 16). Global placement estimated 15.4% of the routing tiles over capacity,
and global routing was still in its 20th of 30 extra iterations when we
stopped it::

  [INFO GPL-0042] Number of overflowed tiles: 2179 (15.40%)
  [INFO GRT-0102] Start extra iteration 20/30

A 24.6 um block on M1 to M5 has about 1,200 vertical tracks, while its nets
run 187 um from the north pins to the barrier port and across the stacked
register files. The outline became 40.176 x 114.48 um at the same area (run
17), which routed globally with no overflow (M3 at 66%). Its first detailed
route stopped on a pin placed at the die corner::

  [ERROR DRT-0255] Maze Route cannot find path of net bcast_valid[0] in worker
  of routeBox ( 0 111720 ) ( 3990 114480 ).

Every pin now keeps 0.5 um from the die's corners (``flow/lib/pins.tcl``).
The shorter partition leaves a 53 um gap between ``u_quadrant1`` and
``u_quadrant2`` below it, which the review of the freeze outline found against
the 12 um channel limit (row S6 of the design review). It stays open.

Partition clock trees
---------------------

``runs/clock_tree_gates.rst`` has the tree variants. After clock gate
splitting and the macro clock buffers, the quadrant needed 3,491 hold buffers
after the tree (+1.5% of area) and the issue partition 414.

.. list-table:: Partitions at global route (RTL 815aea8)
   :header-rows: 1

   * - figure
     - quadrant (run 21)
     - issue (run 22)
   * - setup WNS, SS, after repair
     - -6.2 ps (a split gate's enable in slice 7)
     - +0.2 ps
   * - hold WNS, FF
     - +5.0 ps
     - +5.0 ps
   * - overflow
     - 0
     - 0
   * - busiest layer
     - M3, 63%
     - M3, 66%

Run numbers in this record: the quadrant is run 21 and the issue partition run
22 from global route on.

Detailed routing
----------------

Detailed routing is the longest step by far. The quadrant's first iteration
took 36 minutes and left 9,718 violations, the second 57 minutes (1,122) and
the third 27 minutes (581); it ended with none after about 2.5 hours. The
issue partition took 32 minutes for 6,638 and 58 minutes for 1,279, reached
8 markers, and then spent over half an hour in each stubborn-tile iteration
without removing them, so we stopped it. All 8 are spacing to the supply::

  violation type: Metal Spacing
    srcs: net:VDD net:desc_data[134]
    bbox = (27.0720, 114.1330) - (27.1200, 114.2190) on Layer M5

Four are north pins on M5 one track from an M5 strap, and four are M3 wires
beside the straps' via stacks. Pins of the issue partition now keep two
tracks from a strap, global routing leaves more of M2 and M3 free (0.45
against 0.25), and detailed routing ends after 20 iterations. Most markers of
both partitions are M2 end-of-line keep-outs and M3 spacing, where M3 carries
63 to 66% of its tracks.

Quadrant sign-off
-----------------

The quadrant's whole sign-off run (``signoff run signoff/tmem_quadrant.toml``)
gave SIGNOFF OPEN: 24 checks passed, among them equivalence, crossings,
routing, DRC, LVS, IR drop, clocks and the SDC checks. Three stay open::

  fail setup/func/SS: -0.003145 ns (at least 0), tc_wb_valid to
    u_slice7/g_entry[1].g_beat[2].u_write_gate/u_cell_split1/ENA
  fail hold/func/FF: -0.004349 ns (at least 0),
    u_slice4/g_entry[0].g_beat[1].write_lanes[11]$_DFF_P_/QN to u_bank4/u_ram/wd_in[43]
  fail slew/func/SS: 40 pins over; worst u_slice7/g_entry[0].u_load_gate/u_cell/ENA
    0.3532 ns (at most 0.32)
  fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
    tmem_issue_queue.sv:198: Assertion failed in tmem_tb.dut.u_issue.u_queue

The slew misses are the enables of split clock gates: one enable net now
reaches up to eight gate copies. The gate-level runs start from random
register values, and four assertions of the issue partition check before the
partition's first reset. A first fix kept a flag in the RTL behind
`` `ifndef SYNTHESIS``, which the sign-off design check refuses (the tools
would read different code), and which also changed the synthesized netlist
(13,357 cells against 13,400, since Yosys had kept the assertions' logic). The
testbench now holds the design's assertions off (``$assertoff``) until the
power-up reset has reached every register, and the RTL is that of the
freeze. Run again (``--only gatesim``), the runs from random register values
pass, and every run from all-ones registers fails as the register port leaves
reset::

  fail synth/test=regport: fails from ones: BENCH FAIL cycle 12: reg_ack rose
    with no request

The bench held ``reg_rst_n`` low for 12 ``clk`` cycles at power-up, 2.4
``reg_clk`` cycles against the interface's four, and both resets started low
at time zero, so the synchronizers' asynchronous clear never saw an edge and
all-ones registers stayed out of reset. The bench now raises both resets at
time zero, drops them 1 ps later and holds ``reg_rst_n`` for five ``reg_clk``
edges. The RTL bench passes all 12 runs, and from all-ones registers every run
passes too. The quadrant's gate-level runs then passed, 24 of 24
(``--only gatesim``). A stage on the routed database (``flow/lib/eco.tcl``)
repairs slew, setup and hold with extracted parasitics at both corners and
routes only the touched nets again; it has not run yet.

.. list-table:: Quadrant, run 21
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / TT / FF
     - -3.1 / +89.0 / +122.6 ps
   * - hold WNS, func, SS / TT / FF
     - +14.1 / +7.5 / -4.3 ps
   * - clock latency, skew, port-register skew
     - 355 ps, 76 ps, 44 ps
   * - cells placed (taps and fill aside), cell area
     - 35,914, 5,447 um2
   * - utilization (cells, taps and macros over the core)
     - 79.4%
   * - wire length, vias
     - 268,176 um, 354,051
   * - power (quadrant workload), of which banks
     - 82.4 mW, 71.0 mW
   * - static IR drop
     - 0.62% (limit 1.0%)

Top clock tree
--------------

The top's first trees failed in hold repair (RSZ-0060, the buffer limit):

- with the partitions on the stock tree, the register-port crossings were
  timed for hold in the flow (-734 ps at the request synchronizer). The SDC
  now drops the hold check on both crossings outside shift, and the reg_clk
  chain's scan ports count from reg_clk,
- with the crossings fixed, the stock tree clocked the top's registers over
  750 to 950 ps at SS and the tensor-core slices failed hold by 236 ps.

Every stock variant that we tried (insertion delay on or off, gates split or
not, smaller clusters, shorter buffer distance) spread the top's registers by
140 to 250 ps, because they lie in a 536 um strip. The top now has a trunk
and spine of its own (``flow/tmem/clock_spine.tcl``) and feeds each
partition by its own chain, ahead of the top's registers by the middle of its
view's clock tree paths (``flow/tmem/clock.tcl``).

.. list-table:: Top clock arrival at SS with placement parasitics (ps)
   :header-rows: 1

   * - tree
     - top registers
     - partitions' registers (pin plus view)
   * - stock, partitions on the tree
     - 750 to 950
     - 800 to 965 (view maximum)
   * - trunk, spine and partition chains, balanced to the views' maximum
     - 694 to 807, mean 736
     - 701 to 735

The tree then needed 11,080 hold buffers at the top (run 23). The worst
misses before repair were the tensor-core read slices capturing from the
quadrants at FF (-91.6 ps at ``u_tc_rd_q0/spare_data[23]``): the chains were
balanced at SS, and at FF the quadrants' registers run ahead of the top's.
Balancing at both corners is the next step.

The top's global route (run 23) had no overflow after its extra iterations,
with setup +1.0 ps and hold +5.0 ps after 1,089 more hold buffers. Its first
detailed-route iteration left 11,736 markers in 37 minutes at 5 threads,
mostly M2 and M3 spacing among the hold buffers of the north strip (run 24).
We stopped it, since the issue partition's new pins change the top's pins
above it.

Repair on the routed database
-----------------------------

The repair stage ran once on the quadrant (run 25). With the routed wires
extracted it found 4 slew violations (7 buffers), could not repair the one
setup miss (-6.7 ps in the flow's mode, where ``scan_en`` is free; the
sign-off run reads -3.1 ps in func), and added 193 hold buffers for 180
endpoints. 385 nets lost their wires. Detailed routing of them had not left
its first iteration after 15 minutes, sharing the machine with two other
routes, and did not finish in the session. The flow's repair found 4 slew nets
where sign-off counts 40 pins over the limit; we have not yet found why the
two counts differ.

Not run or not reached
----------------------

- The issue partition's second detailed route and the top's detailed route,
  GDS and sign-off run.
- A finished repair on the routed database.
- Flat timing, the IR split and the scan shift simulation, which need every
  level routed. The clock report ran on the quadrant only.
