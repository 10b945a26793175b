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
