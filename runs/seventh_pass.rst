Seventh pass: nets that cross a partition
=========================================

Runs 67 to 69 of ``runs/runs.csv``, on 2026-12-23, at 8 threads, with the
partitions of runs 55 and 56. Timing at global route is read in a scratch
session on ``5_1_grt.odb`` with both corners, the committed SDC (flow mode)
and ``estimate_parasitics -global_routing``, after a fresh global route.

Cause
-----

Run 58's setup and slew misses had one cause. The partitions block M1 to M6
and the top's highest signal layer, M7, runs north and south, so a net that
crosses a partition from east to west runs through the north or the south
strip. Placement estimates it as a straight line over the partition, and
every repair before the global route sizes and buffers it for that length.
On run 59's global route such nets ran two to three times as long, mostly
on M2 and M3::

  net        driver        load          routed     wire cap  slew at SS
  net6262    wire6263      wire6262      y down to 6.3 um   50.1 fF   765 ps
  scan_in[20]  port        input267      y down to 5.7 um   51.2 fF   908 ps
  _1354_     u_regport/_1739_ (x 10)  6 loads at x 125  via y 205  36.9 fF  501 ps

The register port was split the same way. Global placement had put 720 of
its 1,650 cells in the channel east of ``u_quadrant0``, halfway to the
descriptor and barrier logic, so that its read multiplexer crossed the
quadrant twice (run 58: ``read_address[1]`` to ``read_data[16]``, -57.4 ps,
with a NOR2x1 driving 22.7 fF at 355 ps of slew).

Fixes
-----

- Every register port cell that global placement leaves outside the west
  channel is moved into it at its own height before detailed placement.
- After the first global route, every net that crosses a partition with both
  ends inside the partitions' height gets ``BUFx4f`` repeaters along its
  path through the nearer strip, at most 80 um apart, and the top is routed
  again. On run 59's tree this alone took the slew misses from 85 to 57 and
  setup from +8.4 to +40.0 ps (scratch run, not recorded as a run).
- The flow's SDC adds 25 ps of hold uncertainty at the quadrants' clock pins
  (run 58: boundary hold -8.6 ps on views and -17.9 ps flat).

Run 67: overflow over the issue partition
-----------------------------------------

The first global route overflowed before the repeaters were added::

  M4              466917         83105           17.80%             3 /  0 / 62
  M6              334792         30775            9.19%             4 /  0 / 69
  Total          2468644        353236           14.31%             9 /  1 / 147
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed tile lay at x = 280 to 290 um in the north strip, over the
issue partition's east half, where run 58's two shorts had been. A 20 um
stretch there was 83% full (79% in run 59), with 866 hold buffers beside the
command and descriptor port registers, which sit over the partition's 504
north pins. The extra hold margin had also been put at the issue
partition's clock pin, whose inputs had passed. The margin now stands at the
quadrants' pins alone, and global placement keeps the strip over the issue
partition and its channels at 35% density. The same stretch then held
106 um2 of cells (45%) and 607 hold buffers.

Run 68: a regional clock feed across two partitions
---------------------------------------------------

The first global route passed, but hold read -146.9 ps at FF before any
repeater, at the register port's ``clk`` registers in the west channel::

  parasitics    capture clock at u_regport/error_value[9]   hold slack
  placement     444.3 ps                                    +18.6
  global route  607.4 ps                                    -143.4

The regional tap of the west channel was fed from the trunk, west of the
issue partition, straight across ``u_quadrant1`` and ``u_quadrant0`` at the
trunk node's height. Legalization had moved its repeaters into the channels
and strips, and its net detoured as the data nets did. With all of the
register port's registers now in the west channel, the whole tap was late.
A regional tap in another channel than the trunk is now fed up the trunk,
along the north strip and down its own channel, with repeaters every 60 um.

The repeaters then went in (80 nets, 228 repeaters), but ``repair_design``
in the same session stopped::

  [ERROR EST-0104] inconsistent parasitics state

It is run in a session of its own now (``flow/tmem/route_repair.tcl``),
which routes the top again, repairs on the global route's parasitics and
routes it a third time.

Run 69: global route
--------------------

Three regional taps (255 registers), the west one fed through the strip at
one delay stage against the strip's taps. The tree's hold repair added
15,316 buffers (run 54: 14,903). Global route::

  [INFO FLW-0971] 80 nets cross a partition and are repeated, 0 with sinks on both sides left
  [INFO FLW-0972] 228 detour repeaters added
  [INFO FLW-0973] After the detour repeaters: 0 slew misses, setup 5.9 ps, hold -16.8 ps
  [INFO RSZ-0038] Inserted 10 buffers in 15 nets.
  [INFO RSZ-0032] Inserted 308 hold buffers.
  [INFO FLW-0975] After the repair: 0 slew misses, setup 25.1 ps, hold 13.1 ps

No overflow in any of the three routes. Read in a scratch session:

.. list-table::
   :header-rows: 1

   * - global route
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - slew misses
   * - run 59
     - +8.4
     - +5.6
     - +9.1
     - 85
   * - run 69
     - +25.2
     - +20.8
     - +14.2
     - 0

The worst hold into the quadrants' ``tc_wb_data`` pins reads +15.0 ps at FF
with the flow's 33 ps of uncertainty there, so about +40 ps against
sign-off's 8 ps.

Run 69: route and sign-off
--------------------------

Detailed routing took 48 minutes at 8 threads and left 49 markers after
iteration 7 (run 54: 177), every one between a signal and a supply net on
M3. The supply via repair took out 47 stacks. The one at (292.6, 184.95) um
was the only joint of a rail in the channel between ``u_issue`` and
``u_quadrant2``, and taking it out left that rail's cells on no supply::

  [WARNING PSM-0039] Unconnected instance detour_78/VSS at location (296.244um, 184.950um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

The repair now keeps a stack that is the last joint of its rail, with its
marker. The threshold swaps then took hold from -31.5 to -14.0 ps (52
swaps). Sign-off of the run::

  SIGNOFF FAIL tmem (not signed off): 21 passed; failed: equiv, rtl, structure, lvs, record;
  open: routing, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - run 58
     - run 69
   * - setup at SS
     - -57.4 ps (3 endpoints)
     - +30.9 ps
   * - hold at FF
     - -8.6 ps (170, into the quadrants)
     - -14.0 ps (18, inside the command port registers)
   * - slew
     - 135 pins, up to 858 ps
     - 2 pins, 324.2 and 322.9 ps
   * - clock slew at TT
     - 204 ps on 6 pins
     - passes
   * - port-register skew
     - passes
     - 72.6 ps at SS (11 of 3,590)
   * - routing markers
     - 12, 2 shorts
     - 1, the kept stack
   * - LVS
     - 2 shorts
     - passes
   * - DRC, IR
     - pass
     - pass

``lvs`` failed only because its pending row had nothing left to list, and
``record`` against the figures of run 58. ``structure``, ``equiv`` and
``rtl`` failed on a fault of the detour repeaters: on the four nets that
drive ``scan_out[12]`` to ``scan_out[15]`` the repeaters moved the port to the
chain's last net, while the net of the port's name kept its first driver. A
netlist joins a net to the port of its name, so each chain became a loop
with two drivers::

  fail loop: 4 combinational loops not listed under [[allow]] what = "loop": (detour_53, detour_54, detour_55), ...
  fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[12], ...

Flat timing could not run for the same reason (20 drivers without
parasitics). The repeaters now keep an output port on its net and move the
driver to the chain's first net instead, and a scratch run showed each of
the four ports with one driver, the chain's last repeater.

The hold misses lie inside the command port registers, between registers
behind a split gate on the regional tap ``clkbuf_spine_27`` and registers
behind a strip tap's gate. The skew between them came out 65 ps once routed
against 25 ps at global route, and nothing but swaps may mend it without a
new route. The port skew miss is the barrier slice's head registers, on
another regional tap, clocked 73 ps ahead of the port registers' mean at SS.
Neither was traced further.

Run 90: the detour repeaters fixed
----------------------------------

Run 69's flow from global route with the repeaters' port fix (run numbers
70 to 75 belong to the quadrant's late change). Global route repeated run
69's figures. The route left 62 markers, 60 of them signal against supply
on M3 and two shorts between ``rd_data[889]`` and ``u_quadrant3``'s
obstruction at its north pin. The supply via repair took out 58 stacks and
kept one, and 60 threshold swaps took hold from -33.1 to -15.2 ps::

  SIGNOFF FAIL tmem (not signed off): 22 passed; failed: equiv, rtl, structure, record;
  open: routing, slack, clocks, electrical

``structure``, ``equiv`` and ``rtl`` found nothing on the netlist and failed
only on their pending rows from run 69, which are now removed. The project's
own checks on the run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift, SS
     - pass: setup +13.5 ps (func), hold +0.9 ps, boundary hold +6.4 ps
   * - flat timing, func and shift, FF
     - fail: hold -15.1 ps (TNS -158.3 ps), boundary hold -4.5 ps
   * - IR split
     - pass: 2.10% VDD, 2.15% VSS against 3%
   * - scan shift, every chain through the final netlists
     - pass
   * - four-state simulation, RTL and netlist
     - pass
   * - clock report
     - fail at the top: port registers 70.9 ps from their mean at SS, 50.3 ps at FF; partitions pass

Flat timing reads the boundary 4.5 ps short at FF where sign-off on the
partitions' views passes it, against 17.9 ps short in run 58, so the 25 ps
added at the quadrants' clock pins covered most but not all of the gap. Its
worst hold and sign-off's are the same command port registers.

What went unchecked: the partitions' flows were not rebuilt after the
supply via repair changed (their sign-off stands on runs 55 and 56).
