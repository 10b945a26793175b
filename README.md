# Chabazite-TMEM

TMEM is the tensor-memory accumulator store and MMA issue unit of one GPU
streaming multiprocessor, built in ASAP7 for a 1.0 GHz clock. Four
accumulator quadrants each hold 32 lanes by 256 FP32 columns in eight
256x128 SRAMs and stream one column to the tensor cores, one back and one to
the register file every four cycles. An issue partition queues 192-bit MMA
descriptors in three 64x64 register files, orders register loads against
in-flight MMAs, allocates column ranges and writes barrier arrivals. The top
holds the port registers, the register port and the range broadcast. It is
laid out hierarchically: `tmem_quadrant` (placed four times from one
abstract), `tmem_issue` and the top `tmem`, with 35 macros in all.

![Quadrant after routing](runs/tmem_quadrant_routed.png)

The design is **not signed off** as a whole: both partitions are, the top
is not. Every level was rebuilt from the committed files on a new machine
(`runs/fifth_pass.rst`). The quadrant's whole sign-off run reads **SIGNOFF
PASS, 29 checks passed** (run 50), and so does the issue partition's (run
51). Both repeat their earlier signed-off runs 41 and 44 exactly (the same
swaps, slacks and figures), with the flow of commit `fd8128b`. The top's
new grid, clocking and constraints are built to global route (run 52) and
not yet routed. Its last whole sign-off run is still run 45 (on run 42's
route, flow of commit `00f3f4a`): SIGNOFF FAIL, 19 checks passed, LVS
among them. The top's figures in the table below are from that run. Every
miss of it is a row of `signoff/pending` with its figure and cause, and
the new top answers each one by design (grid, tree, shift constraints)
but has not been measured. Figures name their run in `runs/runs.csv`.
`.ci/run` (which calls `make ci`) passed on a clean clone of commit
`bf5af2e` with an empty HOME: 8 passed, 0 failed.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS 0.63 V 100 C, routed, extracted | 1.0 GHz, setup slack at least 0 | quadrant +10.5 ps; issue partition +3.6 ps (an output), +12.3 ps between registers; top met at SS | sign-off runs 41 (50), 44 (51) and 45 |
| hold at SS and FF, routed | slack at least 0 | quadrant +1.3 ps at FF; issue partition +2.9 ps at FF; **top -20.2 ps at FF** (402 endpoints into the quadrants' write-back inputs) and -9.2 ps at SS | runs 41, 44 and 45 |
| scan shift, 100 MHz | met | quadrant +7.51 ns setup, issue partition +7.17 ns, hold as in func; **top shift-mode hold -461 ps at SS** at the register port's synchronizers; the top's 24 chains shift clean through the final netlists of all three levels | runs 41, 44 and 45; `make scanshift` |
| accumulator read latency | at most 7 cycles | 7 cycles | bench `latency` and `workload` |
| column rate per quadrant and port | one every 4 cycles | 4.0 cycles (512 cycles for 128 columns on the slowest of 12 streams) | bench `workload` |
| load overlap check and hold decision | one cycle | one cycle; the path from a descriptor pin through the check to the front register's clock gate meets setup at SS (+7.8 ps in the flow, LVT clock gate) | run 44 |
| cells as placed | about 113,000 (plan) | 4 x 29,688 + 14,128 + 20,361 = 153,241 standard cells at placement without taps, RTL `fb2caf6`; plan corrected | runs 34 to 36 |
| macros | 35 | 35 (32 x `fakeram_256x128`, 3 x `fakeregfile_64x64`) | |
| utilization at placement | 52% quadrant, 54% issue | 52.4% quadrant; **issue 30.7%** on its quadrant-tall outline (open) | floorplan check, runs 34 and 35 |
| die aspect | 2.4:1 to 2.6:1 | 536.112 x 206.55 um, 2.596:1 | top floorplan |
| channels | at most 12 um | 11.58 um in the quadrant, 10.80 um at the top | floorplan check, runs 34 and 36 |
| north-edge pin tracks | at most 45% | quadrant 15.6%, issue 27.2%, top 11.3% | floorplan check, runs 34 to 36 |
| SLVT share per level | at most 35% | quadrant 1.3% (507 of 37,707), issue partition 4.0% (672 of 16,826), top 0.4% (125 of 33,708), routed | `count_vt`, runs 41, 44, 45 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | quadrant 0.63% VDD, 0.61% VSS; issue partition 0.49% VDD, 0.44% VSS; **top 4.97% VDD, 5.16% VSS** (IR check alone on run 45's final database with the supply fix; worst over the issue partition); IR split top plus worst partition **5.61% / 5.77% against 3%** | runs 41, 44, 45 |
| port-register skew | within 5% of the period of the mean | quadrant 32.9 ps at SS, 21.5 ps at FF; issue partition 49.1 ps at SS (49.5 in sign-off, window 50), 26.6 ps at FF (own clock report); **top 56.4 ps at SS in sign-off** (49.6 ps on the own report's measure) | runs 41, 44, 45 |
| DRC, LVS, routing | clean | quadrant clean (0 router markers); issue partition clean after its repair took out the 7 supply via stacks at the router's 10 last markers; **top: 3 routing markers** of the router's 56 (the repair took out 50 supply via stacks), **41,205 V6 spacing markers** in its grid's M6-M7 via arrays, LVS passes | runs 41, 44, 45 |
| power, workload | no limit | quadrant 82.4 mW; issue partition 25.6 mW; whole die 373.3 mW | runs 41, 44 and 45 |
| mutants (sign-off's draw) | 26 of 30, 14 of 20 in control | tmem 28/30 and 19/20, quadrant 28/30 and 18/20 | RTL `815aea8` |
| RTL coverage | 90% of lines and branches | 100% and 100% at every level | run 21 and `make ci` |
| ordering models | no error, every broken variant fails | 4 runs clean, 42 of 42 variants fail | `make model` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and read latency and column rate on the project's own SRAM models,
so those figures are estimates.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with a
covering run for every finding, both Murphi models, the reference model, the
RTL at every level (frozen at `815aea8`, one change since, see below), the testbench, the
constraints by mode, the floorplans and outline derived at RTL freeze, scan
chains stitched by location, the clock trees of every level, both partitions
from synthesis to GDS with SIGNOFF PASS (quadrant run 41, issue partition
run 44), the top to GDS with its first whole sign-off run (run 45, misses
below), flat timing, the IR split and the scan shift on the final
netlists, and the review's channel finding (S6).

Open, each listed in `signoff/pending` with its figure:

- the top's sign-off misses of run 45: hold from the write-back port
  registers into the quadrants (-20.2 ps at FF, 402 endpoints; the tree
  aimed each quadrant's insertion at the middle of its view's shortest and
  longest clock path, below its registers' mean, so the partitions'
  registers sit 50 to 80 ps after the top's), shift-mode hold at the
  register port's synchronizers (-461 ps at SS; the flow repairs hold in
  func mode only), clock slew up to 564 ps on the register port's gated
  reg_clk nets (no tree below the split gates), port-register skew 56.4 ps
  against 50, three routing markers, the quadrant abstract inside the top's
  database (older threshold implant obstructions) and the unconstrained
  register of a constant partition output, 41,205 V6 spacing markers in
  the top grid's M6-M7 via arrays (their cut pitch must widen: a new
  floorplan and route of the top), and IR drop: not counted in the whole
  run (unconnected supply pins), 4.97% VDD and 5.16% VSS against 2% when
  checked alone after the supply fix, worst over the issue partition. Two misses of that run are fixed since and
  pass in runs of their checks alone: the supply pins of do-not-touch tree
  buffers (grid) and two static crossings,
- the issue partition's utilization, 30.7% against 54%: at 54% an outline
  is either too narrow to route (24.624 um) or too short for the channel
  limit (114.48 um), so the partition is as tall as a quadrant and 40.176 um
  wide (review row S6 is closed by it),
- the quadrant's slices, of which up to 17% of the cells lie outside their
  bank's channel (run 34: 83.1% beside their bank at worst),
- flat timing across the levels, which ran and fails on hold (func -29.5
  ps at FF at the top-to-partition boundary, shift -461 ps at SS; setup
  passes), and the IR split, which ran and fails (5.61% VDD, 5.77% VSS,
  top plus worst partition, against 3%).

Weaknesses found and left: the issue partition's port-register skew passes
by 0.5 ps (its front registers' clock gate is LVT to meet setup), and
sign-off reads its outputs' required time about 6.6 ps earlier than the
flow does, so the repair there aims at 10 ps of setup. The routed
partitions' abstracts change with every threshold swap (their implant
obstructions), so a top built earlier carries an older abstract.

RTL freeze is declared at commit `815aea8`. One change followed, with its
reason from a report: commit `fb2caf6` packs the issue partition's
in-flight table arrays `pending` and `waits_for`, which synthesis had made
into memories and widened into two 128-bit words, so that sign-off's
register comparison against the RTL paired their bits wrongly (run 27: 62
registers). The bench, coverage and mutants pass on it; it adds 49 cells.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level, with the project's own scripts passing,
signs the design off. It also uses OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with its
built-in slang front end, Verilator, Icarus Verilog and KLayout as installed
on the machine, and Debian's `rumur` for `make model`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants on every level, the quadrant's flow to global placement with its checks, the early constraint checks, and the floorplan check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs both Murphi models and their broken variants (outside CI, about 20 minutes) |
| `make LEVEL-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final` | one level through that stage |
| `make final`, `make check` | every level to GDS, then the floorplan and SLVT checks |
| `make signoff` | every level's whole sign-off run, then flat timing, the clock report, the IR split, the four-state and scan shift simulations and the checks; it fails if any of them fails |
| `make fourstate`, `make scanshift`, `make flat-timing`, `make clock-report`, `make ir-split` | the project's own checks, one at a time |
| `make eco-src`, `make eco-bench`, `make eco-late` | the late change's patched copy of RTL and testbench, its bench runs and the late-load case |
| `make eco-synth`, `-netlist`, `-place`, `-grt`, `-route`, `-repair`, `-final`, `-views` | the late change as an ECO on the closed quadrant's routed database, stage by stage (`doc/eco.rst`) |
| `make eco-except`, `make eco-signoff` | the ECO's `[frozen]` exceptions from its lists of added and removed cells, and its sign-off run |
| `make handoff`, `make handoff-eco` | the hand-off views of every level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff/`, for the closed and the ECO databases (`doc/integration.rst`) |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes. Detailed routing is the longest step: 2 h 06
min for the issue partition at 8 threads (run 38), 4 h 14 min for a
quadrant at 5 threads beside another router (run 34). The top's router
grows past 39 GB in its first iteration on stubborn tiles (run 40), so it
ends after iteration 7; run it with no other router beside it. The repair
on the routed database (`make LEVEL-eco`) swaps cells between threshold
flavours, which share one footprint, so it keeps every wire; it takes out
the supply via stacks in the router's last markers where a level sets
`ECO_SUPPLY_VIAS`, and only a miss that the swaps leave brings buffers and a
new, whole route. `make PARTITION-views-grt` writes a partition's views
from its globally routed database, so that the top can be placed early with
`make -o build/flow/PARTITION/stamps/views.done tmem-grt`; its tree must
then be built again on the routed views.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's simulation models of the SRAM macros |
| `model/`, `tb/` | reference model and top-level testbench |
| `murphi/` | ordering models |
| `constraints/` | SDC by level, with func and shift modes |
| `flow/` | the flow's Tcl library and each level's setup, floorplan, pins, power grid and clock scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, partition interfaces, budgets, floorplan, verification, review table |
| `runs/` | run table, run records and layout pictures |
