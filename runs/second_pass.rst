Second pass: quadrant-tall issue partition, repair margins, the top on final views
=================================================================================

Runs 26 to 29 of ``runs/runs.csv``. They took the quadrant from its clock tree
to GDS again with repair margins, the issue partition from its floorplan on a
quadrant-tall outline, and the top from synthesis on the new issue outline.
RTL is unchanged since the freeze (commit 815aea8). The partitions ran at 8
(quadrant) and 6 (issue) threads, the top at 4 up to global routing.
Figures after routing are the sign-off command's where a sign-off run is
named; the others are the flow's.

Issue partition outline (run 27)
--------------------------------

The freeze outline (40.176 x 114.48 um) left a 53.14 um gap between
``u_quadrant1`` and ``u_quadrant2`` below it (design review row S6). The
partition is now 40.176 x 187.92 um, as tall as a quadrant, with its pins
where they were. The floorplan check on its placed database::

  FAIL utilization    utilization (%)                              30.6           54 +/- 2
  ok   tracks         north edge pin tracks (%), 504 pins          27.2           <= 45

Global routing has no overflow (M3 at 38.3%, M5 at 24.4%). The repairs
after global routing left setup at +15.5 ps and hold at +5.0 ps (flow mode,
estimated parasitics), with 348 hold buffers after the tree and 163 after
global routing.

The top's first placement on this outline (run 28) still showed the gap::

  FAIL channels       widest channel (um)                          53.14          <= 12

because its synthesized database held the old abstract of the issue
partition: the top's stages had been started by hand with the partitions'
views marked as old. After synthesis again the check passes::

  ok   channels       widest channel (um)                          10.80          <= 12
  ok   aspect         die aspect ratio                             2.596          2.4 to 2.6

Repair margins (run 26, quadrant)
---------------------------------

Run 21 missed sign-off by 3.1 ps of setup, 4.3 ps of hold at bank data inputs
and up to 33 ps of slew at split clock gates' enables, which the flow had
passed. Two causes were found:

- OpenRCX extracted every via as a short, since the technology LEF gives the
  cuts no resistance; sign-off's extraction gives them 17.2 ohm (V1 to V3),
  11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8, V9). The flow's final report and
  the ECO stage now give each cut the platform's resistance per cut
  (``flow/lib/cut_resistance.tcl``). This is why the ECO stage of run 25
  saw 4 slew nets where sign-off counted 40 pins.
- Nothing repaired slew after the clock gates were split, so the split
  gates' shared enable nets kept the slew of a fanout that had grown by up
  to 16 times.

The tree stage now repairs slew and capacitance before timing, with
margins of 20% and 10%, and setup to 15 ps. A hold margin of 15 ps
everywhere stopped the repair::

  [INFO RSZ-0046] Found 7558 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 7429 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Most of those endpoints were scan inputs between registers of different
split gates. The margin went back to 5 ps, and the bank clock pins carry
15 ps more hold uncertainty in the tree stage's repair alone
(``flow/tmem_quadrant/clock_margin.tcl``). The tree stage then found 3,297
hold endpoints and inserted 5,603 buffers; global routing has no overflow
(M3 at 66.1%).

Setup after global routing was -12.5 ps in flow mode, on the same kind of
path as in run 21::

  Startpoint: tc_wb_valid (input port clocked by clk)
  Endpoint: u_slice7/g_entry[1].g_beat[2].u_write_gate/u_cell_split1
            (rising clock gating-check end-point clocked by clk)
                        500.0  937.5 ^ input external delay
                 ...
                 26.3    5.5 1179.4 ^ u_slice7/.../u_cell_split1/ENA (ICGx1_ASAP7_75t_R)
                       1261.9 ^ u_slice7/.../u_cell_split1/CLK (ICGx1_ASAP7_75t_R)
                        -64.9 1166.9   library setup time
                              -12.5   slack (VIOLATED)

The port's 500 ps budget counts from the registers' mean clock arrival
(437.5 ps), while the gate's clock pin sits 175 ps higher in the tree and
the gate's enable setup at SS is 64.9 ps. Five cells and 242 ps of logic and
wire lie between the pin and the farthest slice's gate. This is left to the
budgets: the top's write-back slice registers stand right above the pins.

Top clock tree (runs 28, 29)
----------------------------

With the partition chains chosen for the smaller of the two corners' skews
(``flow/tmem/clock.tcl``), the placed top reads::

  [INFO FLW-0975] u_issue: registers +6 ps (slow) and +4 ps (fast) from the top's after the delay
  [INFO FLW-0975] u_quadrant0: registers -21 ps (slow) and -1 ps (fast) from the top's after the delay
  [INFO FLW-0975] u_quadrant1: registers -1 ps (slow) and +6 ps (fast) from the top's after the delay
  [INFO FLW-0975] u_quadrant2: registers -14 ps (slow) and -1 ps (fast) from the top's after the delay
  [INFO FLW-0975] u_quadrant3: registers -11 ps (slow) and +6 ps (fast) from the top's after the delay

against up to +62 ps and +42 ps before the delay chains. Run 28 showed a
register port scan link 302 ps short of hold::

  clone_1_clkbuf_spine_19/Y (BUFx12_ASAP7_75t_L)   155.7  launch clock
  clkbuf_spine_20/... u_regport/status_alloc_map_q[1]$_DFF_P_/CLK   387.6  capture clock

The tree builder's clock-net repair had cloned the regional tap buffer
``clkbuf_spine_19``, and the clone stayed on the tap's input net, ahead of
the delay chain that the tap got afterwards. Run 29 moves a clone's loads
back to its original and marks every clock net and clock buffer
do-not-touch. The hold repair still needed 10,445 buffers for 4,905
endpoints; by the endpoint each buffer serves::

  1703 u_tc_rd_qN SI      scan links between split gates
  1043 u_tc_rd_qN B       NAND2 at a head register's input, from the quadrant
  1040 u_tc_wb_qN D       write-back from the input ports (hold budget 0)
  1011 u_rf_ld_qN SI      scan links
   613 u_tc_rd_qN D       from the quadrant
   877 u_rf_ld_qN B, D    from the quadrant
   195 u_desc D, 155 u_tc_cmd SI, 22 u_regport SI

About 2,900 serve scan links between registers of different split gates:
the chains are stitched by location before the gates are split, so a chain
crosses between gate groups at almost every step, and split gates with more
or longer wire put their registers up to 22 ps apart. Stitching each chain
in gate order after the split would remove most of these; it is not done
yet. The others serve the ports' hold budgets of 0 ps.

Global routing has no overflow (M3 at 26.7%).

Quadrant after routing (run 26)
-------------------------------

Detailed routing took 2 h 57 min at 8 threads, beside the other levels'
runs, and ended with no marker (10,109 after the first iteration, 1,138,
725, 3, 0). The flow's report-only repair stage then read, from its own
extraction with cut resistance::

  worst slack max 6.19
  worst slack min -7.62

and no slew or capacitance miss. The first sign-off run on this database
failed routing and LVS::

  fail rules/Min_Area/M2: 7511 in .../routing/violations.txt
  fail rules/Corner_Spacing/M3: 1927 in .../routing/violations.txt
  fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS

although the router had ended clean. The repair stage had extracted and then
written the database, and extraction rewrites the routed wires in memory and
drops the router's patches (the stock final report writes its database before
it extracts). The stage now copies the router's database when it repairs
nothing, and reads routed timing in a session of its own
(``flow/lib/eco_extract.tcl``) that writes no database. The same rewrite is
the likely cause of run 25's 461,277 markers, since that repair extracted and
then routed in one session; it has not been shown by a run.

On the router's own database, sign-off passes every check but hold
(figures from its report)::

  setup_slack_func_SS_ns 0.011594      hold_slack_func_SS_ns 0.012361
  setup_slack_shift_SS_ns 7.488311     hold_slack_func_FF_ns -0.009135
  fail hold/func/FF: -0.009135 ns (at least 0), tc_wb_data[195] to
       u_slice6/g_entry[0].g_beat[2].write_lanes[3]$_DFF_P_/D; 4 of 16238 endpoints miss
  power_mw 82.49   ir_drop_pct 0.63   port_skew_ns 0.043   clock_skew_ns 0.082
  PASS drc, lvs, routing, gatesim (24 of 24), equiv, crossings, electrical, ir, power

The four endpoints capture ``tc_wb_data`` through two hold buffers and an
input buffer, with a hold budget of 0 ps at the port, and their registers
are clocked 49 ps after the mean of the registers' clock arrival. The setup
miss of run 21 (-3.1 ps) and its 40 slew misses are gone. The quadrant's
pending row for slew was removed, and the first run's electrical check
failed only on that stale row.

The project's own clock report on the routed quadrant::

  registers           7359    309.2    358.6    390.9     81.7
  port registers      2713    315.5    362.5    390.9     75.4
  PASS port registers within 50.0 ps of their mean: 47.0 ps at worst

Issue partition routing (run 27)
--------------------------------

Detailed routing at 6 threads went from 6,518 markers to 1,314, 1,098, 97,
24, 12, 10 and 10, and to 1 after the first iteration on stubborn tiles,
which alone took 42 minutes and 14.9 GB. The markers were metal spacing on
M3 and short circuits on M4 in the north band, where placement at a density
of 0.70 packs the cells near the pins on an outline that is 30.6% used.

Top detailed routing (run 29)
-----------------------------

At 8 threads, beside the two partitions' routers and a sign-off run, the
top's router went from 11,857 markers to 2,108, 1,769, 272, 145, 111, 103, 99
and 99 in 1 h 55 min (memory 10.6 to 12.9 GB). In its tenth iteration, the
first on stubborn tiles, it grew to 24 GB and the kernel stopped it::

  Out of memory: Killed process 5200 (openroad.bin) total-vm:25189748kB, anon-rss:24042952kB

The 99 markers were metal spacing on M3, M5, M6 and M7, cut spacing on V3
and shorts on M3 and M4. Run 30 routes the top again with nine iterations
(``DETAILED_ROUTE_END_ITERATION``), so that it ends where run 29 stood
before the tenth.

Issue partition after routing (run 27)
--------------------------------------

The router ended after its 20 iterations with one marker, an M3 spacing
between VDD and the clock net ``tc_cmd_clk_split12`` at (30.19, 182.50) um.
The final report then stopped::

  [WARNING PSM-0039] Unconnected instance u_queue/g_word\[0\].u_regfile/u_macro/VDD at location (35.986um, 165.552um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The register files' own M5 straps (the macro grid ``words`` in
``flow/tmem_issue/pdn.tcl``) meet their M4 bars but nothing else: the
partition has no M6, and the straps are not among its supply pins, so the
top's M6 would not join them either. The freeze outline had the same grid
and never reached its final report. The flow's drop analysis is left out at
this level (``PWR_NETS_VOLTAGES`` empty) until the grid joins the register
files, and the partition went on to GDS and views.

Its first whole sign-off run found, beside checks whose only failure was a
pending row left from before the run (the recorded run that followed, with
the pending rows set to the figures below, reads SIGNOFF OPEN with 20 checks
passed)::

  fail connected/VDD: 66 pins and shapes are cut off: u_queue/g_word[2].u_regfile/u_macro/VDD, ...
  fail opens: 2 of 17073 nets open: VDD (...), VSS (...)
  error drop/VDD: VDD is not in one piece; see the check grid
  fail setup/func/SS: -0.014453 ns (at least 0), desc_data[11] to u_queue/g_front[1].u_gate/u_cell/ENA; 4 of 5855 endpoints miss
  fail hold/func/FF: -0.000941 ns (at least 0), u_table/g_entry[10].stored_first[0]$_DFF_P_/QN to u_table/g_entry[1].stored_last[3]$_DFF_P_/SI
  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0]
  fail registers: 62 of 2727 registers' next states differ from the RTL: u_table.waits_for[1][0], ...
  fail unread_input: 24 unread inputs ...: done_tag[0], ...
  fail constant_output: 1 constant outputs ...: status_inflight_count[5]

Routing, DRC, equivalence, crossings, gate-level runs (24 of 24), bench,
coverage and mutants pass; 25.6 mW. The unread ``done_tag`` (read only by
assertions, since done reports come back in order) and the constant top bit
of ``status_inflight_count`` (sized for 48 entries) are now listed under
``[[allow]]`` with their reasons. Of the 62 registers against the RTL, the
check's list (``rtl/points.txt``) has 16 that differ, all of them
``u_table.waits_for[1][0..15]``, 46 unmatched (``held``, ``release_first``,
``release_index`` and others), and 20 more are undecided. The synthesized netlist names
the table's 256 ``waits_for`` flops ``waits_for[0][0..127]`` and
``waits_for[1][0..127]``: synthesis made a memory of the unpacked array and
widened it into two words of eight entries each, so the comparison paired
the RTL's bits with the wrong flops. (This record first read it as one flat
vector; the cause was found later, see ``third_pass.rst``.)
The gate-level runs on the routed netlist pass 24 of 24. The other misses stand in ``signoff/pending``.

The project's own clock report on the routed issue partition::

  registers           2709    276.1    308.9    326.3     50.3
  port registers      1978    276.1    308.0    326.3     50.3
  PASS port registers within 50.0 ps of their mean: 32.0 ps at worst
  (FF: 18.2 ps at worst)

Repair on the routed quadrant, second try
-----------------------------------------

With the routed timing read in a session of its own, the repair session on a
copy of the run-26 quadrant inserted 123 hold buffers and cleared the wires
of 243 nets. Its detailed route assigned tracks to every net again::

  [INFO DRT-0184] Done with 158796 vertical wires in 4 frboxes and 115748 horizontal wires in 7 frboxes.

and stopped after ten minutes on a pin that the repair had not touched::

  [ERROR DRT-1231] Pin u_slice4/g_entry\[1\].read_word\[51\]$_DFF_P_/SE does not have access point

Clearing the wires of such nets as well and routing again is the next step;
the repair stage stays report-only until it routes clean.

Run 30 routed the top again from run 29's global route with
``DETAILED_ROUTE_END_ITERATION`` at 9. Beside the issue partition's two
sign-off runs and the repair trial, it reached the same 99 markers after
iteration 8 in 1 h 45 min. The setting names the last iteration rather than
the count, so the router went on into iteration 9, the first on stubborn
tiles (15.8 GB at 10% of it), and it had not finished when the session
ended. The setting is now 8.
