run,level,stage reached,cells at synthesis,cells placed,cell area (um2),utilization (%),WNS (ps),TNS (ps),hold (ps),overflow (% of tiles),DRC,record
1,tmem_quadrant,macro placement failed (MPL-0065),27606,,,,,,,,,quadrant_macro_placer.rst
2,tmem_quadrant,global placement failed (GPL-0305) with slice fences,27606,,,,,,,,,quadrant_fences.rst
3,tmem_quadrant,detailed placement failed (DPL-0017) with slice fences,27606,,,,,,,,,quadrant_fences.rst
4,tmem_quadrant,detailed placement failed (DPL-0033) on end caps in keep-outs,27601,,,,,,,,,quadrant_rows.rst
5,tmem_quadrant,placed (slow and fast corners loaded),27601,28463,4564.2,63.2,0.2,0.0,,2.70,,quadrant_first_place.rst
6,tmem_issue,floorplan failed (FLW-0911) placing north pins,20334,,,,,,,,,issue_pins.rst
7,tmem_issue,placed (INFLIGHT_DEPTH 32),20334,22309,3265.4,62.7,-201.9,-97025.2,,10.35,,issue_first_place.rst
8,tmem_quadrant,flow checks failed: 4876 supply pins unconnected after global placement,27601,,,,,,,,,flow_checks_bad_input.rst
9,tmem_quadrant,placed (slow corner only),27601,28451,4567.5,63.2,-4.1,-20.9,,2.83,,quadrant_first_place.rst
10,tmem_issue,placed (INFLIGHT_DEPTH 16),13400,14067,2016.1,39.1,6.9,0.0,,10.94,,issue_first_place.rst
11,tmem,placed,16339,19994,3413.3,,-44.0,-81.9,,74.75,,top_first_place.rst
12,tmem_quadrant,placed (pins spread in track order),27762,28516,4571.4,63.3,-3.5,-7.9,,2.99,,quadrant_first_place.rst
13,tmem_issue,placed (pins spread in track order),13400,14054,2013.5,39.0,-0.4,-0.4,,10.83,,issue_first_place.rst
14,tmem,placed (pins spread in track order),16339,19995,3409.1,,19.5,0.0,,74.80,,top_first_place.rst
15,tmem_quadrant,clock tree failed (RSZ-0060) after 7094 hold buffers; stock tree with clock gates on the macro tree,27762,,,,,,-67.8,,,clock_tree_gates.rst
16,tmem_issue,global routing stopped in extra iteration 20 of 30 on a 24.624 x 187.92 um outline,13400,,,,,,,15.40,,first_full_pass.rst
17,tmem_issue,detailed routing failed (DRT-0255) on a pin at the die corner; 40.176 x 114.48 um outline,13400,14102,2014.3,,1.6,0.0,5.0,0.00,,first_full_pass.rst
18,tmem_quadrant,global route with split clock gates; detailed routing stopped for the RTL change,27762,28353,,,-9.1,,5.0,0.00,,first_full_pass.rst
19,tmem_quadrant,clock tree with banks on register leaves (5851 hold buffers); stopped,27762,29657,4694.3,,-35.0,,-88.8,,,clock_tree_gates.rst
20,tmem,clock tree failed (RSZ-0060) after 6313 hold buffers; partitions on the stock tree and crossings timed for hold,16339,20235,,,,,-734.1,,,first_full_pass.rst
21,tmem_quadrant,"routed to GDS, 0 router violations; sign-off OPEN (setup, hold, slew, gate-level runs)",29285,29657,4694.3,52.4,-3.1,-3.1,-4.3,0.00,0,first_full_pass.rst
22,tmem_issue,detailed routing stopped in its 6th stubborn iteration with 8 spacing markers at north pins beside M5 straps,13400,14056,2009.4,53.9,0.2,0.0,5.0,0.00,8,first_full_pass.rst
23,tmem,"clock tree with trunk, spine and partition chains (11,080 hold buffers); global route on the partitions' early views",16564,20270,,,,,5.0,0.00,,first_full_pass.rst
24,tmem,"detailed routing on the partitions' early views stopped after its first iteration (11,736 markers in 37 minutes); superseded by the issue partition's new pins",16564,,,,1.0,0.0,5.0,0.00,11736,first_full_pass.rst
25,tmem_quadrant,"repair on the routed database: 7 buffers on 4 slew nets, setup not repaired (-6.7 ps flow mode), 193 hold buffers, 385 nets to route again; detailed routing not finished in the session",29285,,,,-6.7,-6.7,4.5,,,first_full_pass.rst
26,tmem_quadrant,"routed to GDS from the clock tree with repair margins, 0 router violations; sign-off: every check but hold passes (-9.1 ps at FF, four tc_wb_data endpoints)",29277,29657,5612.3,52.4,11.6,0.0,-9.1,0.00,0,second_pass.rst
27,tmem_issue,"quadrant-tall outline 40.176 x 187.92 um, routed to GDS (1 router marker after 20 iterations); sign-off OPEN, 20 passed: register files' supply not joined to the grid, setup -14.5 ps at SS, hold -0.9 ps at FF, 62 registers against the RTL",13397,14030,2365.8,30.6,-14.5,,-0.9,0.00,1,second_pass.rst
28,tmem,"placed on the issue partition's old abstract (widest channel 53.14 um), placed again after synthesis (10.80 um); clock tree stopped on a cloned tap buffer",16564,20395,3465.1,,,,,,,second_pass.rst
29,tmem,"clock tree with two-corner partition chains and an untouched tree (10,445 hold buffers), global route 0 overflow (setup +16.9 ps, hold +5.0 ps, 2,698 more hold buffers); detailed route stopped by the out-of-memory killer in its 10th iteration (99 markers after the 9th)",16564,20395,3465.1,,16.9,0.0,5.0,0.00,99,second_pass.rst
30,tmem,"detailed route again from run 29's global route: 11,857, 2,108, 1,769, 272, 145 ... 99 markers after iteration 8, as in run 29; the setting of 9 names the last iteration, so it entered the 10th (stubborn tiles) and had not finished when the session ended",16564,20395,3465.1,,,,,,99,second_pass.rst
31,tmem,"synthesis to the clock tree with the pin and scan-port changes; stopped in the clock tree when the machine was shut down, no result kept",,,,,,,,,,third_pass.rst
32,tmem_issue,"register files joined to the grid; stopped in global placement when the machine was shut down, no result kept",,,,,,,,,,third_pass.rst
33,tmem_quadrant,"repair on run 26's routed database (11 hold buffers, 22 nets cleared); stopped in detailed routing when the machine was shut down, no result kept",,,,,,,,,,third_pass.rst
34,tmem_quadrant,"rebuilt from synthesis at 5 threads; detailed route 0 markers after iteration 6 (4 h 14 min); final and GDS by hand from the routed database without the repair, whose detailed route (6 hold buffers, 2,075 markers after its first iteration) had not finished; sign-off OPEN, 27 passed, only hold at FF (-3.5 ps, one scan link)",29285,29688,4695.5,52.4,6.8,0.0,-3.5,0.00,0,third_pass.rst
35,tmem_issue,"rebuilt from synthesis at 5 threads (packed table arrays); detailed route stopped in iteration 7 (stubborn tiles, about an hour each) with 10 markers at supply via pads",13449,14128,2016.1,30.7,0.1,,,0.00,10,third_pass.rst
36,tmem,"rebuilt from synthesis at 5 threads on the partitions' early views; tree (9,362 hold buffers) and global route with 0 overflow (setup +31.2 ps, hold +4.8 ps, flow); detailed route stopped in iteration 0 to leave the cores to the partitions",16564,20361,3463.6,,31.2,,4.8,0.00,,third_pass.rst
37,tmem_issue,"routed again from global route at 8 threads with the last detailed-route iteration at 5 (iteration 0: 5,969 markers, as in run 35); stopped in iteration 2, since it could not reach GDS in the session, to leave the cores to the quadrant's sign-off run",13449,14128,2016.1,30.7,,,,0.00,,third_pass.rst
39,tmem_quadrant,"repair on run 34's routed database by threshold swaps alone (7 swaps, no new route: flow hold -3.50 -> +2.07 ps, setup +0.37 -> +0.67 ps), final, GDS and views by make; sign-off PASS, 28 passed (setup +7.1 ps SS, hold +2.1 ps FF)",29285,29688,4695.5,52.4,7.1,0.0,2.1,0.00,0,fourth_pass.rst
38,tmem_issue,"routed from run 37's global route at 8 threads (markers 5969, 1192, 894, 34, 12, 10 as in run 35; 2 h 06 min); repair on the routed database: 7 supply via stacks at the ten M3 markers taken out, 15 threshold swaps (flow setup -10.34 -> +3.57 ps, hold -0.73 -> +2.93 ps), no new route; final, GDS and views; sign-off FAIL, 27 passed, only output setup -3.0 ps at SS (status_alloc_map[6], 2 endpoints)",13449,14128,2016.1,30.7,-3.0,-5.0,2.9,0.00,0,fourth_pass.rst
40,tmem,"tree rebuilt on the quadrant's routed views and the issue partition's early views (9,917 hold buffers), global route 0 overflow (setup +11.3 ps, hold +5.0 ps, flow); detailed route 56 markers after iteration 7, iteration 8 (stubborn tiles) stopped at 39 GB before it ran out of memory; no routed database",16564,20361,3463.6,,11.3,,5.0,0.00,56,fourth_pass.rst
41,tmem_quadrant,"repair of run 34's routed database again with the later swap rules: 9 swaps (flow setup +3.46 ps, hold +2.07 ps), no new route; final, GDS and views; sign-off PASS, 28 passed (setup +10.5 ps SS, hold +1.3 ps FF)",29285,29688,4695.5,52.4,10.5,0.0,1.3,0.00,0,fourth_pass.rst
43,tmem_issue,"repair of run 38's routed database with a 10 ps setup target: 25 swaps (flow setup +10.23 ps, hold +2.26 ps); sign-off slack 36 of 36, clocks failed (port-register skew 54.3 ps at SS against 50, front clock gate swapped to SLVT); sign-off stopped",13449,14128,2016.1,30.7,10.2,0.0,2.3,0.00,0,fourth_pass.rst
44,tmem_issue,"repair of run 38's routed database again, clock gates no further than LVT: 24 swaps (flow setup +8.94 ps, hold +2.93 ps), no new route; final, GDS and views; sign-off PASS, 28 passed (setup +3.6 ps SS on an output, hold +2.9 ps FF, port-register skew 49.5 ps against 50)",13449,14128,2016.1,30.7,3.6,0.0,2.9,0.00,0,fourth_pass.rst
42,tmem,"detailed route again from run 40's global route to iteration 7 (56 markers, 52 at supply shapes; about 1 h 40 min at 7 threads); flow extraction setup +29.8 ps, hold -29.1 ps at partition inputs; repair by 400 swaps left hold -20.2 ps and began a whole new route, stopped; repair again without a new route",16564,20361,3463.6,,29.8,,-20.2,0.00,56,fourth_pass.rst
45,tmem,"run 42 finished: final and GDS without a new route (50 supply via stacks out, 400 swaps, flow hold -20.2 ps); whole sign-off run: FAIL, 19 passed (crossings, macros, grid, routing, ir, drc with 41,205 V6 grid-via spacings, slack, clocks, electrical, constrained, record failed; LVS passes); scan shift on the final netlists passes",16564,20361,3463.6,,29.8,,-20.2,0.00,3,fourth_pass.rst
46,tmem,"rebuilt from synthesis on the partitions' views of runs 41 and 44 written again (new abstracts without implant obstructions, insertion from the routed partitions), new grid and clocking; tree 14,903 hold buffers (flow setup +22 ps, hold +13 ps after the tree's repair); global route with repair: incremental route after the repair did not finish in 55 minutes, stopped; no result kept",,,,,22,,13,,,fifth_pass.rst
47,tmem,"global route again from run 46's tree with clock nets on M4 and above: hold -66 ps in the global route's parasitics at the strip's registers, repair not converging; stopped; no result kept",,,,,,,-66,,,fifth_pass.rst
48,tmem,global route again with clock nets left free: hold -69 ps in the global route's parasitics; stopped; no result kept,,,,,,,-69,,,fifth_pass.rst
49,tmem,"global route with clock nets on M5 and above and no repair: setup -97.6 ps, hold -57.6 ps in the global route's parasitics (own scratch timing, paths not read); detailed route started and lost when the machine was shut down; no result kept",,,,,-97.6,,-57.6,,,fifth_pass.rst
50,tmem_quadrant,"rebuilt from synthesis to views at 8 threads on a new machine (detailed route 0 markers, 51 min); repair by threshold swaps as in run 41 (setup +3.46 ps, hold +2.07 ps, flow), no new route; sign-off PASS, 29 passed (setup +10.5 ps SS, hold +1.3 ps FF): run 41 repeated",29277,,5580.8,,10.5,0.0,1.3,,0,fifth_pass.rst
51,tmem_issue,"rebuilt from synthesis to views at 8 threads on a new machine (detailed route 10 markers, 42 min, taken out with their supply via stacks); repair by threshold swaps as in run 44 (setup +8.94 ps, hold +2.93 ps, flow), no new route; sign-off PASS, 29 passed (setup +3.6 ps SS, hold +2.9 ps FF): run 44 repeated",13446,,2370.3,30.7,3.6,0.0,2.9,,0,fifth_pass.rst
52,tmem,"rebuilt from synthesis on runs 50 and 51's views to global route at 8 threads: tree 14,903 hold buffers as in run 46, global route without repair finished (283 s); own timing on its parasitics setup -97.6 ps (scan_en, flow only), hold -57.6 ps (feed chain detour to u_quadrant2's clock pin); no detailed route",,,,,-97.6,-6775.5,-57.6,,,fifth_pass.rst
53,tmem,"rebuilt from synthesis on runs 55 and 56's views to global route, with the feed chains' corner buffers and scan_en at two cycles in the flow: global route 82 s, no overflow; own timing at global route setup +10.6 ps SS, hold -13.5 ps FF (TNS -5,072.6) from quadrants 2 and 3 into the top's port registers, whose spine's 134 um east branch took 85 ps at FF against 60 with placement parasitics",,,,,10.6,0.0,-13.5,0,,sixth_pass.rst
54,tmem,"run 53 with every spine branch split into hops of at most 60 um: tree holds the register tree back 5 stages, partitions within 26 ps (SS) and 10 ps (FF) of the top's registers; global route 88 s, no overflow; own timing at global route setup +6.9 ps SS, hold +6.8 ps SS and +8.2 ps FF, TNS 0; detailed route started",,,,,6.9,0.0,6.8,0,,sixth_pass.rst
55,tmem_quadrant,"rebuilt from synthesis to views at 8 threads beside run 56: repeats run 50 (insertion 290.3/219.6/178.8 ps SS/TT/FF); sign-off PASS, 29 passed (setup +10.5 ps SS, hold +1.3 ps FF)",29277,,5580.8,,10.5,0.0,1.3,,0,sixth_pass.rst
56,tmem_issue,"rebuilt from synthesis to views at 8 threads beside run 55: repeats run 51 (insertion 228.6/172.0/139.6 ps); sign-off PASS, 29 passed (setup +3.6 ps SS, hold +2.9 ps FF)",13446,,2370.3,30.7,3.6,0.0,2.9,,0,sixth_pass.rst
57,tmem,"run 54 routed (50 min, 177 markers after iteration 7, 148 at supply via stacks; extracted setup -57.4 ps on 3 register-port endpoints, hold -15.9 ps, 135 slew misses), then the repair: supply via stacks out, swaps (setup -57.36, hold -8.57), 43 slew and 236 hold buffers, 685 nets routed again from an incremental global route on the database's guides: the detailed route stalled at 1,957 markers after iteration 7; no sign-off",,,,,-57.4,,-15.9,,1957,sixth_pass.rst
60,tmem_quadrant_eco,"global route: new cells padded by two sites and repaired at placement (setup -13.4 ps on placement estimates, the worst a frozen path), frozen wires kept; overflow 10,815 (M5 5,207), setup -607.2 ps on a detoured net of the pending lookahead; padding did not help",,,,81.7,-607.2,-1258.4,,8.88,,eco_quadrant.rst
61,tmem_quadrant_eco,"global route: run 60 with the 16,875 frozen signal nets that have a pin in the north tier routed again; overflow 9,690, setup -307.5 ps",,,,81.7,-307.5,-5345.4,,8.93,,eco_quadrant.rst
62,tmem_quadrant_eco,"global route: new cells started at the median of their nets' boxes, no padding, north tier routed again; overflow 4,356, setup -186.2 ps, a long frozen bank write enable detoured (-181.2 ps)",,,,81.6,-186.2,-6265.9,,5.50,,eco_quadrant.rst
63,tmem_quadrant_eco,"global route: medians with every frozen wire kept; overflow 5,689 (3,500 in the control strip), setup -450.1 ps on one endpoint (u_pending/load_pending)",,,,81.6,-450.1,-450.1,,4.85,,eco_quadrant.rst
64,tmem_quadrant_eco,"global route: medians with the 7,515 frozen nets wholly in the control strip routed again; overflow 3,345, setup -352.1 ps; repair at global route stopped (RSZ-3006, buffer ahead of a dont_touch frozen load)",,,,81.6,-352.1,-1150.1,,4.12,,eco_quadrant.rst
65,tmem_quadrant_eco,"global route as run 64 with repair_design holding nets into frozen inputs; overflow 3,372, setup -359.8 ps before repair; repair_timing on global-route parasitics crashed (signal 11)",,,,81.6,-359.8,-1343.8,,4.17,,eco_quadrant.rst
66,tmem_quadrant_eco,"global route with slew repair only (39 buffers) and an incremental route; overflow 3,372, setup -262.2 ps (pending lookahead cone), frozen strip paths -194.5 ps after their nets detoured; 91 slew misses; no detailed route",,,,81.6,-262.2,-1247.4,,4.17,,eco_quadrant.rst
58,tmem,"run 54's route with the supply via repair (91 stacks) and threshold swaps, no new route; sign-off FAIL: setup -57.4 ps (3), hold -8.6 ps FF (170), 135 slew pins, clock slew 204 ps TT (6 pins), 12 routing markers with 2 shorts (LVS); IR 1.47%/1.54%, skew, macros, constrained pass; drc not judged in this record",,,,,-57.4,-117.5,-8.6,,12,sixth_pass.rst
59,tmem,"run 54's flow with the strip's bound 24 um below the die's edge and the chain 3 shift constraints, rebuilt from synthesis to global route: 1,672 strip sinks and 187 regional (1,657 and 202), no overflow; own timing at global route setup +8.4 ps SS, hold +5.6 ps SS and +9.1 ps FF, 85 slew misses (not read on run 54); not routed",,,,,8.4,0.0,5.6,0,,sixth_pass.rst
67,tmem,"run 59's flow with the register port kept in the west channel, detour repeaters after global route, 25 ps more flow hold margin at every partition's clock pin: the first global route overflowed (147, all at x = 280 to 290 um in the north strip over the issue partition, 83% full with 866 hold buffers)",,,,,,,,0.01,,seventh_pass.rst
68,tmem,"run 67 with a 35% density screen over the issue partition's strip and the margin at the quadrants alone: the regional tap of the west channel, fed across two partitions, clocked the register port 163 ps late at global route (hold -146.9 ps at FF before repeaters, -205.1 after); repair_design stopped with EST-0104 in the repeaters' session",,,,,-54.0,,-205.1,0,,seventh_pass.rst
69,tmem,"run 68 with regional feeds up the trunk and along the north strip, and the repair on the global route in a session of its own: no overflow, setup +25.2 ps SS, hold +20.8 ps SS and +14.2 ps FF, no slew or capacitance miss (80 nets repeated by 228 buffers, 10 slew and 308 hold buffers at global route); routed in 48 min to 49 markers after iteration 7 (run 54: 177), all signal against supply on M3; 47 supply via stacks out, 1 kept as its rail's last joint, 52 threshold swaps; sign-off FAIL, 21 passed: setup +30.9 ps SS, hold -14.0 ps FF (18, command port registers), slew 2 pins at 324 ps, port skew 72.6 ps SS, 1 routing marker, LVS and DRC pass; structure, equiv and rtl fail on loops at scan_out[12..15] from the detour repeaters; flat timing does not run",,,4873,,30.9,0.0,-14.0,0,1,seventh_pass.rst
70,tmem_quadrant_eco,"global route of every net from scratch (frozen wires and clock wires dropped) on run 66's placement: overflow stayed near 3,300 global cells (5.1% of tiles, 3,936 overflow after iteration 25), all in the north tier's vertical resources, then the router began a second round of 30 iterations after dropping the clock root's non-default rule (GRT-0273); stopped, no timing",,,,81.6,,,,5.06,,eco_quadrant.rst
71,tmem_quadrant_eco,"run 70 with M5 at 10% layer adjustment in place of 25%: overflow 697 global cells (757 after iteration 25), 60 of them across the control strip over the pending lookahead; a second and third round began on two more clock nets' rules; stopped, no timing",,,,81.6,,,,1.06,,eco_quadrant.rst
72,tmem_quadrant_eco,"M5 at 5%, M6 at 10%, clock nets keep the closed tree's wires: overflow 20 (local), setup -91.9 ps before repair with the kept clock nets given next to no wire by the estimate (launch 290 ps, capture 191 ps, against 368 and 330 ps extracted); the repair of new cells stopped on a clone (ODB-0370, held frozen load)",,,,81.6,-91.9,-3099.6,-55.8,0.03,,eco_quadrant.rst
73,tmem_quadrant_eco,"run 72 without the clone in the first repair: threshold swaps on 58 frozen cells, 116 buffers on frozen nets, setup -27.6 ps and hold -55.8 ps after repair, both read with the kept clock nets' false estimate; stopped on a script fault before writing the database",,,,81.6,-27.6,-29.2,-55.8,0.03,,eco_quadrant.rst
74,tmem_quadrant_eco,"clock nets routed again too with the tree's double-spacing rule off (845 nets), M5 5% and M6 10%: global route overflow 26 (local); setup -77.9 ps and hold -70.2 ps before repair, -36.5 ps (TNS -740.9) and -12.3 ps after two repairs (254 frozen cells swapped in threshold, 114 slew and 1,147 hold buffers, 5 clones), 13 slew misses; whole detailed route stopped in iteration 4 at 15,028 markers (35,925, 19,734, 20,791, 15,707 after iterations 0 to 3); frozen check passes with the removed cells excepted; equiv fails on 3 load-walk registers (netlist stage fault since run 66)",,,,82.1,-36.5,-740.9,-12.3,0.04,15028,eco_quadrant.rst
75,tmem_quadrant_eco,"run 74's flow from the netlist stage with endpoints of changed support rebuilt (2,083 changed, 4,688 added, 1,582 removed): placed setup -14.6 ps, hold +3.1 ps; global route overflow 12, setup -94.1 ps and hold -70.9 ps before repair, -46.1 ps (TNS -1,600.7) and -64.2 ps (one scan link into u_slice6; TNS -107.8) after (294 frozen cells swapped, 110 slew and 711 hold buffers, 12 clones), 6 slew misses; frozen, equiv and structure pass on its database, early passes; a two-iteration route of it left 19,345 markers, 13,786 of them in the control strip at x = 60 to 90 um around the pending lookahead's cone; not routed further",,,,82.0,-46.1,-1600.7,-64.2,0.02,19345,eco_quadrant.rst
90,tmem,"run 69's flow with the detour repeaters keeping output ports on their nets, from global route (same figures there as run 69); routed to 62 markers (60 signal against supply, 2 shorts of rd_data[889] against u_quadrant3 at its north pin); 58 supply via stacks out, 1 kept, 60 swaps (hold -33.1 to -15.2 ps); sign-off FAIL, 22 passed: structure, equiv, rtl pass on the netlist (failed only on their stale pending rows), LVS, DRC, IR pass; hold -15.1 ps FF (17), slew 1 pin 322.8 ps, port skew 73.0 ps SS, 3 routing markers; setup +34.5 ps SS; flat timing: FF hold -15.1 ps, boundary -4.5 ps, SS setup +13.5 ps; scan shift, four-state and IR split pass",,,4873,,34.5,0.0,-15.1,0,3,seventh_pass.rst
92,tmem_quadrant_eco,"global route on run 75's placement with the closed tree's wires kept on the 1,880 clock nets whose pins did not change (routing session in scratch, with the rule that grt.tcl now has), repair in a session of its own that reads their closed guides: 7 overflowed global cells (2 in the control strip); setup -59.8 ps and hold -1.3 ps before repair (run 75: -94.1 and -70.9), -22.3 ps (TNS -205.9) and +5.0 ps after, 8 hold buffers (run 75: 711), no slew miss; not routed",,,,81.7,-22.3,-205.9,5.0,0.01,,eco_quadrant.rst
93,tmem_quadrant_eco,"run 92's flow with the control strip's new cells padded by one site and M5 and M6 at 25% layer adjustment over the strip: overflow 917 (678 global cells, 326 over the pending lookahead's cone, 352 just below the strip), M2 and M3 demand over the cone rose; setup -127.9 ps before repair, -53.0 ps (TNS -1,600.2) after, hold +5.0 ps, 7 hold buffers; strip adjustment dropped, not routed",,,,81.7,-53.0,-1600.2,5.0,1.40,,eco_quadrant.rst
94,tmem_quadrant_eco,"run 92's flow with the control strip's new cells padded by two sites (cone at 70 to 80% of its sites, 20 to 25 pins per um2; run 75: 85 to 100%, 27 to 35): overflow 104 (103 global cells, 15 over the cone, 88 just below the strip); setup -63.7 ps before repair, -24.9 ps (TNS -433.9) after, hold +4.9 ps, 7 hold buffers (1 in the hot area; run 75: 123), 8 slew misses on one frozen net into the cone; whole detailed route at six threads stopped by us in its first iteration at 22,087 markers after 60% (run 75: 13,562), a scratch first iteration ended at 50,432: 6,706 of the reported markers involve a kept clock net, whose closed M2 and M3 wires crossed 1,252 new cells (18,539 markers in the north slice channels, 10,839 over the cone)",,,,81.7,-24.9,-433.9,4.9,0.16,50432,eco_quadrant.rst
91,tmem,"run 90's flow with M3 and M4 blocked 40 nm outside every partition edge and 12 ps more hold at the issue partition's pin in the repair on the global route (484 hold buffers, setup +26.0 ps, hold +11.6 ps, no overflow); detailed route stopped in iteration 4 at 2,706 markers (14,363, 6,239, 5,857, 3,059 after iterations 0 to 3; run 90: 12,383 to 180), since the band covered the M3 enclosures of the V2s 45 nm outside the north edges that 854 nets use",,,,,26.0,,11.6,0,2706,eighth_pass.rst
95,tmem_quadrant_eco,"run 94's placement, with the closed clock wires kept only where no wire on M1 to M3 lies over a new cell (1,522 nets kept, 358 leaves and trunks routed again): overflow 67 (61 global cells, 12 over the pending lookahead's cone); setup -68.2 ps and hold -24.9 ps before repair, -18.1 ps (TNS -150.1) and +4.7 ps after, 173 hold buffers (24 in the hot area, 71 elsewhere in the strip), no slew miss; whole detailed route at six threads stopped by us in its third iteration (52,739 markers after the first, 21,460 after the second, 20,104 at 30% of the third; run 75 with two iterations: 33,922 and 19,345), not converging",,,,81.7,-18.1,-150.1,4.7,0.10,21460,eco_quadrant.rst
96,tmem_quadrant_eco,"run 95's flow with M2 and M3 at 50% layer adjustment over the control strip: overflow 4,033 (2,382 global cells, 1,298 over the pending lookahead's cone, 786 below the strip), setup -551.4 ps before repair, -36.0 ps after, hold -0.6 ps; dropped, and run 95's global route was routed instead",,,,81.7,-36.0,-528.8,-0.6,6.14,,eco_quadrant.rst
100,tmem,"run 90's route replayed from global route (same database byte for byte, 62 markers); ECO stage: 13 delay stages of the regional taps swapped to RVT (port skew 42.0/39.5 ps in the session), 82 data swaps, place5913 to SLVT for slew, net6023 and rd_data[889] routed again alone (0 markers in the scratch copy); sign-off 29 passed, record failed on runs/signoff.csv holding every figure; flat timing FF passes, SS fails (hold -3.9 ps, u_issue/bar_data[30] to u_bar/spare_data[30])",,,4873,,39.1,0.0,2.0,0,0,eighth_pass.rst
101,tmem,"run 100 with a 10% early derate on the issue partition's arcs in the ECO session: 13 tap stages, 86 data swaps (u_bar's spare gate to LVT), same reroute; sign-off PASS, 30 passed: setup +39.5 ps SS, hold +10.0/+12.2/+2.0 ps SS/TT/FF, port skew 39.7/39.3/40.5 ps, 0 routing and DRC markers, LVS and IR pass; flat timing, clock report, IR split, scan shift and four-state pass",,,4873,,39.5,0.0,2.0,0,0,eighth_pass.rst
102,all levels,"clean-clone make NUM_CORES=8 signoff (started at b07ebe6, resumed at a7ef168, records only between them): every level rebuilt from synthesis; SIGNOFF PASS at tmem_quadrant (28 passed), tmem_issue (28) and tmem (29, lock not applicable in the clone), every sign-off figure equal to runs 55, 56 and 101; flat timing, clock report, IR split (2.10%/2.15%), four-state, scan shift, floorplan and SLVT checks and eco-late pass",,,,,39.5,,2.0,,0,eighth_pass.rst
97,tmem_quadrant_eco,"netlist stage takes changed cones' nets from the frozen database where their random-pattern values and support match a frozen net's, and the copy's entry select stands beside the write-back registers (keep on entry_selected): 2,697 cells added, 122 removed (run 95: 4,688 and 1,582); global route 0 overflow, setup -15.3 ps and hold +5.0 ps after repair (33 cells); whole detailed route 0 markers after 22 iterations (2 h 36 min at six threads); 14 threshold swaps: setup +1.1 ps, hold +2.1 ps in the ECO session; abstract equal to the closed one",,,336.1,81.5,1.1,0.0,2.1,0,0,eco_quadrant.rst
97b,tmem_quadrant_eco,"run 97 with the platform's 25% on M5 and M6 at global route: 18 extra global-route rounds to clear overflow, setup -51.6 ps and hold -13.3 ps before repair, -25.8 and +4.8 ps after (311 cells); dropped",,,,,-25.8,-255.0,4.8,0,,eco_quadrant.rst
103,tmem_quadrant_eco,"whole sign-off of run 97: SIGNOFF OPEN, 29 passed (frozen, equiv, slack, routing, drc, lvs, ir, bench, coverage, mutants, gatesim, record among them), open: the late-load goal that the main bench does not measure; setup +4.0 ps SS, hold +1.8 ps FF, 0 routing markers, power 83.2 mW",32049,,5908.2,,4.0,0,1.8,,0,eco_quadrant.rst
104a,tmem_eco,"closed top (run 101) with the ECO quadrant views: ECO session 2 tap stages to RVT and 106 data swaps (session hold -12.1 ps with its 25 ps at the partition pins); sign-off 29 passed, setup +39.1 ps, hold +2.1 ps, failed levels (ECO quadrant report not named) and record (no row); flat timing on the ECO databases passes (func SS setup +4.0, hold +4.8; FF hold +2.1, boundary +2.6 ps)",,,4873,,39.1,0,2.1,,0,eco_quadrant.rst
104,tmem_eco,"run 104a with the ECO quadrant report named, --record: SIGNOFF OPEN, 29 passed (drc, lvs, routing, ir, slack among them), open: levels (the ECO quadrant run is open); setup +39.1 ps, hold +2.1 ps, power 377.0 mW",,,4873,,39.1,0,2.1,,0,eco_quadrant.rst
105,all levels and the ECO,"clean-clone make -j 3 NUM_CORES=8 signoff with the ECO (started at 3ff00f0, resumed at f33aa24 for the ECO's part after a make-rule fault): SIGNOFF PASS at tmem_quadrant (28 passed), tmem_issue (28) and tmem (29), every figure equal to runs 55, 56 and 101, partition databases byte-identical to runs 55 and 56; ECO databases, abstract and views byte-identical to run 97; SIGNOFF OPEN at tmem_quadrant_eco (28 passed, open: goals) and tmem_eco (29 passed, open: levels), figures equal to runs 103 and 104; own checks pass",,,,,39.5,,2.0,,0,release.rst
106a,tmem_quadrant_eco,"late change designed again, first form (done without the walk, retire pointer, load request masked by the copy, idle sequencer held): netlist stage 2,545 changed endpoints incl. all bank address/enable cones and the 256 pending bits; placement before repair setup -3,132.5 ps, 1,081 slew misses; setup repair stopped on ODB-0373",,,,,-3132.5,-859411.1,-7.3,,,eco_pins.rst
106b,tmem_quadrant_eco,"106a without the request mask, idle sequencer copying in its first cycle: 2,388 changed endpoints, the 256 pending bits still among them; placement before repair setup -2,760.5 ps at u_pending/pending[141]; stopped on ODB-0373",,,,,-2760.5,-659463.4,-6.0,,,eco_pins.rst
106,tmem_quadrant_eco,"frozen done kept, separate done report pointer: 2,091 changed endpoints, 2,821 cells added (348.7 um2), 166 removed; placed and repaired setup -14.4 ps, hold +3.5 ps; global route 0 overflow, repaired setup -4.6 ps, hold +5.0 ps; whole detailed route restarted at 12 threads: 3 h 52 min, 64 iterations, 347.8 mm of wire, 423,297 vias, one M2 spacing marker left from iteration 12 (eco_u_slice6/entry_selected[116] at bank 6), that net routed again alone in a scratch copy (0 markers); 14 threshold swaps, flow setup -5.1 ps, hold +2.5 ps without the new cells' wire (STA-1648); sign-off SIGNOFF FAIL, 26 passed; failed: routing (M3 corner spacing of entry_selected[116] to u_slice6/_0016_), slack (setup -5.0 ps, bcast_col_q[0] to u_pending/load_pending), clocks (clock slew 69.2 ps at TT against 60 on slice 6's write-clock leaf, 115.1 um of wire against 45.0 closed), record (bench_late_load_cycles not in runs/signoff.csv); goals pass (late load 12 cycles), DRC, LVS, equivalence and frozen pass; hold +2.0 ps, 83.3 mW",,,,81.6,-5.0,-5.0,2.0,0,1 routing marker,eco_pins.rst
106c,tmem_quadrant_eco,"run 106's route with the new cells' and nets' names escaped (2,774 cells, 2,785 nets), eco_u_slice6/entry_selected[116] and u_slice6/_0016_ routed again in a first scratch pass and slice 6's write-clock leaf in a second (49.3 um against 115.1); 12 threshold swaps, load_pending -4.98 to +3.86 ps in the flow; sign-off SIGNOFF FAIL, 28 passed; failed: routing (one M6 corner spacing between the rerouted leaf and clknet_0_u_slice6/write_clock[5]) and record (bench_late_load_cycles not in runs/signoff.csv); slack, clocks, DRC, LVS, equivalence, frozen, goals (late load 12) pass; setup +3.9 ps, hold +1.7 ps, 83.3 mW",32148,,5918.3,,3.9,0,1.7,0,1 routing marker,eco_pins.rst
107,tmem_eco,"closed top (rebuilt to final on 2026-12-24) with the ECO quadrant's 106c views: ECO session 118 swaps, session hold -14.07 ps with its 25 ps at the partition pins; sign-off SIGNOFF FAIL, 29 passed; failed: levels (the ECO quadrant's run 106c fails) and record (bench_late_load_cycles not in runs/signoff.csv); setup +39.1 ps, hold +2.1 ps, 377.0 mW; DRC 4,202 s",16513,,4873,,39.1,0,2.1,0,clean,eco_pins.rst
106d,tmem_quadrant_eco,"run 106's route, the second reroute pass with an M6 keep-out over the end of clknet_0_u_slice6/write_clock[5] in its scratch copy: slice 6's write-clock leaf 51.0 um, 0 markers; 12 threshold swaps; sign-off SIGNOFF PASS, 29 passed, figures recorded (bench_late_load_cycles 12); setup +3.9 ps, hold +1.7 ps, 83.3 mW",32148,,5918.3,,3.9,0,1.7,0,clean,eco_pins.rst
108,tmem_eco,"closed top with the ECO quadrant's 106d views: ECO session 118 swaps, session hold -14.07 ps with its 25 ps at the partition pins; sign-off SIGNOFF PASS, 30 passed, figures recorded (bench_late_load_cycles 12); setup +39.1 ps, hold +2.1 ps, 377.0 mW; DRC 3,226 s",16513,,4873,,39.1,0,2.1,0,clean,eco_pins.rst
109,all levels and the ECO,"clean-clone make -j 3 NUM_CORES=8 signoff at 3e788b0 on a new machine: SIGNOFF PASS at tmem_quadrant (28 passed), tmem_issue (28) and tmem (29, lock not applicable in the clone), every figure equal to runs/signoff.csv (runs 55, 56, 101), record passes; the top's ECO stage ends with session hold -0.33 ps against its added margins (FLW-0996), sign-off hold +10.0/+12.2/+2.0 ps SS/TT/FF; own checks pass with run 105's figures; ECO route as run 106 (2 h 44 min at 12 threads), tmem_quadrant_eco SIGNOFF PASS (29 passed) and tmem_eco SIGNOFF PASS (30 passed), figures equal to runs 106d and 108; ECO bench, coverage and flat timing pass; make exit 0",,,,,39.5,,2.0,,0,release.rst
