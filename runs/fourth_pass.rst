Fourth pass: repair by threshold swaps, and the routed levels
=============================================================

Runs 38 onwards of ``runs/runs.csv``. ``build/`` kept the databases of runs
34 to 37, so each level restarted from the stage that changed. Figures after
routing are the sign-off command's where a sign-off run is named; the
others are the flow's.

Change: the repair on the routed database swaps thresholds first
-----------------------------------------------------------------

The repair stage (``flow/lib/eco.tcl``) inserted hold buffers and then had
to route again, and the router's incremental mode routed the whole
quadrant again (run 34: 2,075 markers after its first iteration, over an
hour, about four hours in all). The kit's three flavours of each cell
(``_L``, ``_R``, ``_SL``) share one footprint: with the suffixes and the
threshold implant layer names taken out, the three cell LEFs describe all
212 cells alike (read by script from the kit's LEFs in this pass). A swap
between flavours therefore keeps every pin, wire and via.

``flow/lib/vt_swap.tcl`` now runs first in the repair stage, on the
parasitics extracted from the routed wires:

- hold: the launching flop and the cells of the data path go to a slower
  flavour (SL, L, R), and the clock gate that clocks the capturing flop to
  a faster one;
- setup: the cells of the data path, the capturing flop or clock gate and
  the launching flop's clock gate go to a faster flavour;
- a swap stays only if its path gains, and the worst slack of the other
  kind over the whole block, at both corners, stays at or above the lower
  of its target and its value before the swap; otherwise it is undone and
  logged (FLW-0982).

The targets are 1 ps of setup and 2 ps of hold. Buffers and a new route
follow only if a miss is left after the swaps (setup or hold below zero,
or a slew or capacitance limit broken), or where a level asks for its
router's markers to be routed again (``ECO_ROUTE_MARKERS = 1``).

Run 39: the quadrant, signed off
--------------------------------

``make build/flow/tmem_quadrant/stamps/views.done`` from run 34's routed
database (the repair stage's script had changed, so extraction, repair,
finishing and views ran again; 4 threads). The repair's own lines::

  worst slack max 0.37
  worst slack min -3.50
  [INFO FLW-0980] VT: u_slice1/g_entry\[0\].read_word\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_slice3/g_entry[0].load_word[32]$_DFF_P_/SI -3.50 -> 4.80 ps
  [INFO FLW-0980] VT: u_slice0/g_entry\[1\].load_word\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_slice0/g_entry[0].load_word[52]$_DFF_P_/SI 0.99 -> 8.77 ps
  [INFO FLW-0980] VT: u_slice2/g_entry\[1\].g_beat\[2\].write_lanes\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_slice2/g_entry[0].g_beat[2].write_lanes[1]$_DFF_P_/SI 1.54 -> 8.49 ps
  [INFO FLW-0980] VT: u_slice2/g_entry\[1\].g_beat\[2\].write_lanes\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_slice2/g_entry[0].g_beat[2].write_lanes[7]$_DFF_P_/SI 1.69 -> 8.84 ps
  [INFO FLW-0980] VT: u_slice5/g_entry\[0\].g_beat\[0\].write_lanes\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_slice5/g_entry[1].g_beat[1].write_lanes[3]$_DFF_P_/SI 1.74 -> 9.40 ps
  [INFO FLW-0980] VT: u_slice3/g_entry\[1\].g_beat\[0\].write_lanes\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_slice3/g_entry[1].g_beat[1].write_lanes[8]$_DFF_P_/SI 2.00 -> 9.82 ps
  [INFO FLW-0980] VT: u_slice3/g_entry\[0\].g_beat\[3\].u_write_gate/u_cell_split1 ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, setup at u_slice3/g_entry[0].g_beat[3].u_write_gate/u_cell_split1/ENA 0.37 -> 25.06 ps
  [INFO FLW-0982] VT: u_slice5/g_entry\[1\].g_beat\[0\].u_write_gate/u_cell ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L undone: setup 0.67 -> 21.12 ps, worst setup 3.46, hold 1.66 ps
  [INFO FLW-0981] VT: 7 swaps kept; setup 0.67 ps, hold 2.07 ps
  [INFO FLW-0994] ECO: after the swaps setup 0.67 ps, hold 2.07 ps, 0 slew and 0 capacitance misses
  [INFO FLW-0995] ECO: no miss is left after the swaps, and the routed wires stay

Every hold path that it mended is a scan link from one flop's QN straight
to the next flop's SI: the slower flop adds about 8 ps of clock-to-output
at FF.

Sign-off (``make signoff-tmem_quadrant NUM_CORES=5``). The first run, with
the quadrant's slack row still in ``signoff/pending``, read every check
clean but failed slack on that stale row ("nothing fails under the pending
row tmem_quadrant:slack: remove the row"); the row was removed and the
whole run repeated::

  PASS  slack        36 of 36 items passed, 240 s
  PASS  ir           2 of 2 items passed, 1097 s
  PASS  gatesim      24 of 24 items passed, 1220 s
  PASS  drc          3 of 3 items passed, 1530 s
  PASS  mutants      2 of 2 items passed, 1594 s
  figures: ... cell_area_um2=5580.8 wire_length_um=2.6875e+05 power_mw=82.384 period_ns=1 setup_slack_ns=0.007064 hold_slack_ns=0.002068 timed_endpoints=33556 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tmem_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Worst paths (sign-off, func mode):

- setup at SS +7.1 ps: ``tc_wb_valid`` to the write gate
  ``u_slice5/g_entry[1].g_beat[0].u_write_gate/u_cell/ENA``;
- hold at FF +2.1 ps: the scan link
  ``u_slice0/g_entry[0].load_word[127]`` QN to
  ``u_slice2/g_entry[1].load_word[104]`` SI;
- shift mode: setup +7.51 ns at SS, hold as in func.

Static IR drop 0.63% on VDD and 0.61% on VSS (limit 1.0% for a
partition); power 82.4 mW. Own checks on the final database:

- clock report (``scripts/clock_report.tcl``): PASS at SS, port registers
  within 33.0 ps of their mean (window 50 ps; 7,359 registers from 314.0
  to 375.3 ps); PASS at FF, 21.5 ps;
- SLVT count (``scripts/count_vt.tcl``): 37,707 cells, LVT 18,402, RVT
  18,798, SLVT 507 (1.3%), passed.

Layout picture: ``runs/tmem_quadrant_routed.png`` (run 39, 6_final).

Not checked in this run: the quadrant's flat timing inside the top, which
needs the top's sign-off run.

Run 38: the issue partition routed
----------------------------------

``make tmem_issue-route NUM_CORES=8`` from run 37's global route (same
settings). The router's markers per iteration were those of run 35 at 5
threads, iteration for iteration: 5,969, 1,192, 894, 34, 12 and 10, in
2 h 06 min (iterations of 25, 38, 32, 24, 6 and 2 minutes, the first three
beside the top's global route and router). All ten markers left lie on M3
between a signal wire and the enclosure of a supply via stack (nine metal
spacing, one end-of-line keep-out), as in run 35.

The repair stage now takes those stacks out (``flow/lib/supply_vias.tcl``,
``ECO_SUPPLY_VIAS = 1`` on this level) in place of routing the markers'
nets again, which would be a whole route. It reads the router's marker
report, finds the supply's via whose enclosure on the marker's layer meets
the marker, and removes every cut of that stack above the M1-M2 rail vias
(V2 to V4) with its landing pad. Seen to fail on two bad reports (a marker
moved off every via: "no via of VSS on M3 meets the marker"; a marker line
left unread: "3 markers in ..., 2 read"); since the top's run it logs an
unmatched supply marker (FLW-0972) and leaves it to sign-off's DRC instead
of stopping. Its own lines on run 38::

  [INFO FLW-0970] supply vias: VSS stack at (26.820, 176.310) removed, 3 cuts and 1 pads
  [INFO FLW-0970] supply vias: VSS stack at (10.620, 145.530) removed, 3 cuts and 1 pads
  [INFO FLW-0970] supply vias: VDD stack at (10.812, 111.780) removed, 3 cuts and 1 pads
  [INFO FLW-0970] supply vias: VSS stack at (23.580, 128.250) removed, 3 cuts and 1 pads
  [INFO FLW-0970] supply vias: VSS stack at (23.580, 127.710) removed, 3 cuts and 1 pads
  [INFO FLW-0970] supply vias: VSS stack at (0.900, 156.330) removed, 3 cuts and 1 pads
  [INFO FLW-0970] supply vias: VDD stack at (23.772, 140.940) removed, 3 cuts and 1 pads
  [INFO FLW-0971] supply vias: 7 stacks removed

The first try removed the cuts only, and the final report stopped on the
pads they left (PSM-0069, "Unconnected shape on net VDD ... layer: M3");
with the pads removed too, ``check_power_grid`` finds every VDD and VSS
shape connected.

Timing on the routed wires (flow extraction) was setup -10.34 ps and hold
-0.73 ps. The first swap pass left setup at -6.53 ps, since the swap of the
front registers' clock gate (``u_queue/g_front[1].u_gate``, RVT to LVT:
its enable's setup time is about 17 ps shorter) took hold to 1.22 ps, under
the 2 ps floor then used for both kinds, and the buffer repair that
followed stopped with RSZ-0074 ("Failed to build tree from global routes").
With the other kind's floor at 1 ps of hold and a clock gate's new hold
misses mended by slower flops before the swap is judged::

  [INFO FLW-0980] VT: u_queue/g_front\[1\].u_gate/u_cell ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, setup at u_queue/g_front[1].u_gate/u_cell/ENA -10.08 -> 3.95 ps
  [INFO FLW-0980] VT: u_queue/g_front\[2\].u_gate/u_cell ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, setup at u_queue/g_front[2].u_gate/u_cell/ENA -3.17 -> 15.50 ps, with 2 slower flops or cells for hold
  [INFO FLW-0981] VT: 15 swaps kept; setup 3.57 ps, hold 2.93 ps
  [INFO FLW-0995] ECO: no miss is left after the swaps, and the routed wires stay

Of the 15 swaps, 12 are scan flops from LVT to RVT for hold (scan links in
the front registers), two are the front registers' clock gates and one an
AO21 on the overlap check's path to SLVT. This is the path that sign-off
run 27 read at -14.5 ps.

Run 41: the quadrant again, with the later swap rules
-----------------------------------------------------

The swap rules changed after run 39 (floors above), so the quadrant's
repair ran again on run 34's routed database: 9 swaps, setup +3.46 ps and
hold +2.07 ps in the flow; the clock gate
``u_slice5/g_entry[1].g_beat[0].u_write_gate`` that run 39 left in RVT is
now LVT, with one more slower flop for hold.

Sign-off (``make signoff-tmem_quadrant NUM_CORES=5``)::

  PASS  slack        36 of 36 items passed
  figures: ... power_mw=82.384 period_ns=1 setup_slack_ns=0.010451 hold_slack_ns=0.001256 timed_endpoints=33556 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tmem_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Worst paths: setup at SS +10.5 ps, ``tc_wb_valid`` to the write gate
``u_slice1/g_entry[0].g_beat[1].u_write_gate/u_cell/ENA``; hold at FF
+1.3 ps, ``tc_wb_data[222]`` to
``u_slice6/g_entry[1].g_beat[3].write_lanes[30]`` D (0.8 ps below the
flow's worst hold of +2.07 ps); shift mode setup +7.51 ns. IR drop 0.63%
(VDD) and 0.61% (VSS). Run 41 replaces run 39 as the quadrant's record in
``runs/signoff.csv`` and its picture (``runs/tmem_quadrant_routed.png``).

Sign-off of run 38 (``make signoff-tmem_issue NUM_CORES=4``, with the
issue partition's rows taken out of ``signoff/pending`` first)::

  FAIL  slack        35 of 36 items passed, 289 s
        fail output_setup/func/SS: -0.003043 ns (at least 0), u_alloc/alloc_map[6]$_SDFF_PP0_/QN to status_alloc_map[6]; 2 of 321 endpoints miss, by 0.004956 ns in all
  PASS  ir           2 of 2 items passed, 600 s
  PASS  drc          3 of 3 items passed, 1222 s
  figures: ... synth_cells=13446 die_area_um2=7549.9 core_area_um2=7528.2 cell_area_um2=2370.3 wire_length_um=1.1248e+05 power_mw=25.591 period_ns=1 setup_slack_ns=-0.003043 hold_slack_ns=0.002929 timed_endpoints=12352 exceptions=2 excepted_endpoints=0
  SIGNOFF FAIL tmem_issue (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every miss of run 27 is closed in it: grid, macros, LVS and IR (the
register files joined to the grid; IR drop 0.49% VDD, 0.44% VSS), the
scan ports' buffers (electrical), the register comparison against the RTL
(rtl, packed table arrays), DRC with the seven via stacks taken out, hold
(+2.9 ps at FF) and the front clock gate's enable (+4.1 ps at SS). Only two
output paths missed: ``status_alloc_map[6]`` and ``[7]`` at -3.0 and -1.9
ps. Their arrival equals the flow's; the required time is 6.6 ps earlier in
sign-off, whose output delay counts from the clock arrival at a reference
register (``u_table/waits_for[159]``, 301.6 ps at SS). The repair's setup
target on this level is therefore 10 ps (``ECO_SETUP_TARGET``).

Run 43 (repair again, 25 swaps: flow setup +10.23 ps, hold +2.26 ps) passed
slack in sign-off (36 of 36) but failed clocks::

  FAIL  clocks       9 of 10 items passed, 370 s
        fail port_skew/func/SS/clk: 0.054346 ns (at most 0.05), u_queue/g_front[1].stored[136]$_DFF_P_/CLK at 0.2282, mean 0.2826; 12 of 1977 port registers over

The swap had taken the front registers' clock gate on to SLVT, which clocks
its registers earlier than the tree's balance. The own clock report agreed
(54.0 ps at SS against 50). That sign-off run was stopped after the
failure; clock gates now go no further than LVT, the flavour of the tree's
buffers, which kept the window in run 38. Run 44 repairs again with that
rule.

Run 44: the issue partition, signed off
---------------------------------------

The repair of run 38's routed database once more, with clock gates kept to
LVT: 24 swaps, flow setup +8.94 ps and hold +2.93 ps, no new route.
Sign-off (``make signoff-tmem_issue NUM_CORES=6``)::

  PASS  slack        36 of 36 items passed, 98 s
  PASS  clocks       10 of 10 items passed, 407 s
  PASS  ir           2 of 2 items passed, 640 s
  PASS  gatesim      24 of 24 items passed, 809 s
  figures: ... synth_cells=13446 die_area_um2=7549.9 core_area_um2=7528.2 cell_area_um2=2370.3 wire_length_um=1.1248e+05 power_mw=25.592 period_ns=1 setup_slack_ns=0.003611 hold_slack_ns=0.002929 timed_endpoints=12352 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tmem_issue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Worst paths: output setup at SS +3.6 ps (``u_alloc/alloc_map[7]`` to
``status_alloc_map[7]``, still 6.4 ps under the flow's reading); register
setup at SS +12.3 ps (``u_table/busy[9]`` to
``u_table/release_first[2]``); hold at FF +2.9 ps on a scan link in the
in-flight table; shift setup +7.17 ns. Port-register skew at SS 49.5 ps
against 50 (``u_queue/g_front[1].stored[136]``, behind the LVT front clock
gate): closed, with half a picosecond to spare. IR drop 0.49% (VDD) and
0.44% (VSS); power 25.6 mW.

Own checks on the final database: clock report PASS at SS (49.1 ps of 50)
and FF (26.6 ps); SLVT count 672 of 16,826 cells (4.0%), passed; floorplan
check on the placed database passed, with utilization 30.7% listed as open
in ``signoff/pending``.

Layout picture: ``runs/tmem_issue_routed.png`` (run 44, 6_final).

Runs 40 and 42: the top
-----------------------

Run 40 built the top's tree again from its run-36 placement, on the
quadrant's routed views (run 39) and the issue partition's early views
(run 37's global route): the partitions' registers came out within 26 ps
(slow) and 8 ps (fast) of the top's after the delay chain; 9,917 hold
buffers after the tree and 2,250 at global route (setup +11.3 ps with 5
endpoints inside the 15 ps margin, hold +5.0 ps, 0 overflow, 35 minutes).
Its router left 1,885, 1,588, 234, 87, 58, 56 and 56 markers after
iterations 1 to 7, 54 of the 58 after iteration 5 on M3 between a signal
and a supply via stack in the north strip. Iteration 8, the first on
stubborn tiles, grew past 39 GB in 13 minutes with 2 GB of the machine's
memory left, and was stopped; no routed database was written.

Run 42 routed the top again from run 40's global route, with the last
iteration at 7: the same markers per iteration as run 40 (10,719 after
iteration 0, then 1,885, 1,588, 234, 87, 58, 56, 56), in about 1 h 40 min
at 7 threads. Of the 56 markers left, 52 lie between a signal wire and a
supply shape (51 M3 spacing, one short); the others are a cut spacing on V4
between ``rd_data[615]`` and ``wb_data[615]`` and three "Recheck" markers
on ``net5943``.

On the routed wires (flow extraction) the top read setup +29.8 ps and hold
-29.1 ps at the fast corner. The worst hold paths run from the top's
tensor-core write-back port registers into the quadrants'
``tc_wb_data`` pins, for example::

  343.8  343.8   clock network delay (propagated)
   32.0  375.9 ^ u_tc_wb_q2/inner_data[87]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    8.3  384.1 v u_tc_wb_q2/_429_/Y (INVx2_ASAP7_75t_L)
    0.9  385.0 v u_quadrant2/tc_wb_data[87] (tmem_quadrant)
  259.4  259.4   clock network delay (propagated)
    8.0  267.4   clock uncertainty
  146.6  414.0   library hold time
        -29.1   slack (VIOLATED)

The quadrant's view asks for the data 146.6 ps after its clock pin, and
the top clocks its port register 84.4 ps after that pin. At global route
the flow read hold +5.0 ps on the same tree with estimated parasitics, so
routing moved the balance between the partitions' clock feed and the top's
register tree by about 34 ps; the cause is not yet traced. The first repair
(400 swaps, the cap) brought most of these endpoints from about -10 ps to
-1.5 ps with slower port registers and inverters, left hold at -20.2 ps and
83 slew misses, and then began a new route of 970 nets; it was stopped,
since that route is a whole one. The top now sets ``ECO_NEW_ROUTE = 0``: the
repair keeps its wires and the misses that the swaps leave go to sign-off.

Run 45: the top's GDS and its first whole sign-off run (run 42's route)
-----------------------------------------------------------------------

The repair kept the routed wires (``ECO_NEW_ROUTE = 0``): it took out 50
supply via stacks at the router's markers (two supply markers had no via
and were left), and made 400 threshold swaps (the cap), which left setup
+29.8 ps, hold -20.2 ps and 83 slew misses in the flow::

  [INFO FLW-0971] supply vias: 50 stacks removed, 2 supply markers without a via
  [INFO FLW-0981] VT: 400 swaps kept; setup 29.77 ps, hold -20.21 ps
  [INFO FLW-0994] ECO: after the swaps setup 29.77 ps, hold -20.21 ps, 83 slew and 0 capacitance misses
  [WARNING FLW-0996] ECO: misses are left after the swaps, and this level takes no new route

The final report first stopped on the grid's M8 and M9, which the platform
gives no resistance (PSM-0021); ``flow/tmem/final_rc.tcl`` gives them the
extraction rules' resistance. A first version of that file was also read
by the floorplan stage's hash and restarted the top's floorplan; it was
stopped at once, and the level's ``final*.tcl`` files now stay out of that
hash (only ``2_1_floorplan.odb`` was rewritten, which no later stage
reads). The GDS merges both partitions' final GDS. Layout picture:
``runs/tmem_routed.png``.

Sign-off (``signoff run signoff/tmem.toml -j 12 --out build/signoff/tmem``,
with the top's rows taken out of ``signoff/pending``): lock, placement,
size, structure, design, equiv, parasitics, bench (16 of 16), coverage,
corners, rtl, gatesim (24 of 24), power, exceptions, sdc and mutants pass.
The misses, each now a row of ``signoff/pending``::

  FAIL  grid         6 of 7 items passed, 68 s
        fail pins: 952 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_leaf_3_clkbuf_spine_15_out/VDD, ...
  FAIL  crossings    7 of 8 items passed, 113 s
        fail unlisted/func: 21 crossings with no [[crossing]] entry: scan_in[23] (asynchronous) to u_quadrant3.scan_in[3] (clk), u_issue.status_inflight_count[5] (asynchronous) to u_regport.status_inflight_count_q[5] (clk). ...
  FAIL  electrical   7 of 13 items passed, 136 s
        fail slew/func/SS: 62 pins over; worst u_regport/reg_wdata_q[3]$_DFF_P_/CLK 0.5642 ns (at most 0.32), ...
  FAIL  slack        30 of 36 items passed, 139 s
        fail hold/func/FF: -0.020212 ns (at least 0), u_tc_wb_q2/inner_data[212]$_DFF_P_/QN to u_quadrant2/tc_wb_data[212]; 402 of 14243 endpoints miss, by 2.623 ns in all
        fail hold/shift/SS: -0.46118 ns (at least 0), u_regport/reg_req_q$_SDFF_PN0_/QN to u_regport/u_request_sync/stage[0]$_SDFF_PN0_/D; 69 of 14243 endpoints miss, by 18.47 ns in all
  FAIL  macros       10 of 11 items passed, 182 s
        fail lef/tmem_quadrant: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more
  FAIL  routing      5 of 7 items passed, 996 s
        fail rules/Lef58CutSpacingTable/V4: 1 ...: rd_data[615] and wb_data[615] at 341.268 194.532 um
        fail rules/Metal_Spacing/M5: 2 ...: VSS and ld_data[399] at 195.324 194.611 um, VSS and rd_data[615] at 341.292 194.611 um
  FAIL  clocks       12 of 16 items passed, 1033 s
        fail port_skew/func/SS/clk: 0.056387 ns (at most 0.05), u_regport/bar_transfer_q$_SDFF_PN0_/CLK at 0.5786, mean 0.635; 119 of 3590 port registers over
        fail slew/func/TT: 558.74 ps (at most 60), u_regport/reg_wdata_q[3]$_DFF_P_/CLK; 3656 of 6253 pins over
  FAIL  constrained  17 of 19 items passed, 1034 s
        fail endpoints/func: 1 endpoints are unconstrained: u_regport/status_inflight_count_q[5]$_DFF_P_/D

Violation classes and their causes, as read from the reports:

- Top-to-partition hold (402 endpoints at FF). The own clock report on the
  final top reads the quadrants' clock pins at 357 to 387 ps and the top's
  port registers at a mean of 628 ps at SS; a quadrant's registers sit
  about 310 ps behind its pin without the port driver, so they are clocked
  about 50 to 80 ps after the top's. The tree stage aimed at balance, taking
  each quadrant's insertion as the middle of its view's shortest and
  longest clock path (245 and 325 ps at SS, so 285 ps), below its
  registers' mean. A tree aimed at the registers' mean is the next step.
- Shift-mode hold at the register port's synchronizers (69 endpoints at
  SS): the flow repairs hold in func mode only, where these crossings carry
  no hold check; in shift the two clocks are timed in phase.
- Clock slew on the register port's gated reg_clk nets (up to 564 ps): each
  split gate drives its registers without a tree.
- Port-register skew 56.4 ps at SS against 50 (119 registers, the register
  port's ``bar_transfer_q`` 56 ps early).
- Supply pins of do-not-touch tree buffers left unconnected (grid): fixed in
  ``flow/tmem/final_rc.tcl`` since (commit ``00f3f4a``), not yet signed off.
- Two crossings of static signals: listed in ``signoff/tmem.toml`` since,
  not yet signed off; the unconstrained endpoint is the register that
  captures the constant one.
- The quadrant abstract inside the top's database is that of its floorplan
  stage; the routed one differs only in the threshold implant layers'
  obstructions.
- Three routing markers (a V4 cut spacing, two M5 spacings at VSS), of the
  56 that the router left; the supply via repair mended the others.

Own checks on the final top: the scan shift through the final netlists of
all three levels passes (``make scanshift``: 24 chains, 1,839 or 1,840
flops each, 343 bits judged per chain, 0 wrong); the clock report passes
(port registers within 49.6 ps of their mean at SS and 46.1 ps at FF on
its own measure, reg_clk 136.2 of 250 ps); SLVT 125 of 33,708 cells
(0.4%).

Flat timing across the levels (``make flat-timing``, run 45's top with the
quadrant of run 41 and the issue partition of run 44, each with its
sign-off SPEF, 201,397 leaves)::

  FIGURE func SS setup_ps 13.5 setup_tns_ps 0.0 hold_ps -22.0 hold_tns_ps -557.6 boundary_setup_ps 79.7 boundary_hold_ps -22.0 clk_mean_all_ps 655.6 clk_mean_top_ps 635.0 leaves 201397
  FIGURE func FF setup_ps 206.6 setup_tns_ps 0.0 hold_ps -29.5 hold_tns_ps -27851.5 boundary_setup_ps 411.8 boundary_hold_ps -29.5 clk_mean_all_ps 408.0 clk_mean_top_ps 385.7 leaves 201397
  FIGURE shift SS setup_ps 295.3 setup_tns_ps 0.0 hold_ps -461.2 hold_tns_ps -18976.6 boundary_setup_ps 6977.7 boundary_hold_ps -22.0 clk_mean_all_ps 655.6 clk_mean_top_ps 635.0 leaves 201397
  FIGURE shift FF setup_ps 563.7 setup_tns_ps 0.0 hold_ps -306.5 hold_tns_ps -40210.9 boundary_setup_ps 7255.8 boundary_hold_ps -29.5 clk_mean_all_ps 408.0 clk_mean_top_ps 385.7 leaves 201397
  FLAT TIMING FAIL

The func misses are the top-to-partition hold paths above; flat timing
reads them 9.3 ps worse at FF than the top's sign-off on the partitions'
views. The mean clock arrival over all registers is 20.6 ps (SS) and 22.3
ps (FF) later than over the top's alone. The first session stopped on
1,682 "drivers without parasitics": the outputs of the tree's dummy loads
(``clkload*``), which drive no net. The script now counts a driver only if
its net reaches another pin or a port, and prints how many it left out.

With that change, ``make flat-timing-fault`` still fails both bad inputs
(the quadrant's SPEF missing: "FAIL missing ...SS.spef"; the issue
partition's SPEF in the quadrant's place: "FAIL 196548 drivers without
parasitics") and prints ``FLAT TIMING FAULT DETECTED``.

The two crossing entries, run alone on the same netlist (``signoff run
signoff/tmem.toml --only crossings --out build/signoff/tmem_only_crossings``):
every crossing item passes, and the only failure was the stale pending
row ("nothing fails under the pending row tmem:crossings: remove the
row"), which is removed. The two static entries are "listed with a reason,
and not verified", in the tool's words.

The supply fix, checked alone: with ``flow/tmem/final_rc.tcl`` releasing
the do-not-touch marks, the top's final stage was run again (run 45's
repaired database, so the same swaps and wires), and sign-off's grid check
on that final database passes (``--only grid`` on a scratch copy of
``signoff/tmem.toml`` whose database and GDS paths name the flow's new
results; the copy was not kept): "PASS grid 7 of 7 items passed". The
pending row is removed. The whole run 45 above read the database from
before the fix.

The whole run 45 ended after 4,383 s (its DRC ran on all 227 windows of
the die)::

  ERROR ir           0 of 1 items passed, 760 s
        error run: the current of clkbuf_leaf_3_clkbuf_spine_15_out, clkbuf_leaf_2_clkbuf_spine_15_out, clkbuf_leaf_1_clkbuf_spine_15_out and 473 more cannot be counted, since their supply pins are on no supply net
  PASS  lvs          7 of 7 items passed, 1832 s
  FAIL  drc          3 of 4 items passed, 4383 s
        fail rule/V6.S.1-2-3: 41205 of 'Min. spacing between V6 : 45nm' at (282.86, 200.88) in tmem, (282.86, 203.58) in tmem, (282.86, 202.50) in tmem and 41202 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for tmem: run once with --record, and commit it
  figures: bench_read_latency_cycles=7 bench_stream_cycles=512 bench_stream_columns=128 bench_cycles=1724 synth_cells=16559 die_area_um2=1.1073e+05 core_area_um2=1.1044e+05 cell_area_um2=4610.6 wire_length_um=1.982e+05 power_mw=373.25 period_ns=1 setup_slack_ns=0.037361 hold_slack_ns=-0.46118 timed_endpoints=33268 exceptions=15 excepted_endpoints=260 max_delays_ns=5.4 cycles_per_column=4
  SIGNOFF FAIL tmem (not signed off): 19 passed; failed: crossings, macros, grid, routing, ir, drc, slack, clocks, electrical, constrained, record; not applicable: frozen, antenna, rebuilt, faults

- DRC: 41,205 V6 spacing markers, all in the top grid's M6-M7 via arrays,
  whose cuts pdngen sets 34 nm apart against the deck's 45 nm. The top's
  ``add_pdn_connect`` for M6 and M7 needs a wider cut pitch; that is a new
  floorplan, tree and route of the top, not done here.
- IR: not counted, since the do-not-touch tree buffers' supply pins were on
  no net (the grid miss above, fixed since).
- Record: the top had no row in ``runs/signoff.csv``; its rows are now
  the figures line of this run.
- Levels and goals pass (2 of 2 each); power 373.3 mW for the whole die.

IR drop, checked alone on the final database with the supply fix (``--only
ir`` on a scratch copy of ``signoff/tmem.toml`` naming the flow's new
final database and GDS; the copy was not kept)::

  FAIL  ir           0 of 2 items passed, 494 s
        fail drop/VDD: 4.9724 % (at most 2), 34.8 mV at u_issue (264.421, 87.804)
        fail drop/VSS: 5.1613 % (at most 2), 36.1 mV at u_issue (264.44, 87.928)
        note: static, with ideal supplies: VDD at the 270 points of power.sources; VSS at the 270 points of power.sources

The worst drop lies over the issue partition. The IR split
(``make ir-split`` with the top's report from that run and the partitions'
from runs 41 and 44)::

  rail             tmem  tmem_quadrant     tmem_issue   top + worst   limit
  VDD             4.972          0.635          0.495         5.607     3.0  FAIL
  VSS             5.161          0.610          0.437         5.772     3.0  FAIL

Not traced in this session: why the drop peaks over the issue partition
(its feed from the top's M8 and M9 straps through the partition's M5 pins
is the first suspect).
