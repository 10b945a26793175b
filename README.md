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

![The top after routing, run 101, with its partitions' cells coloured by unit](runs/tmem_routed.png)

Every closed level reads **SIGNOFF PASS** in one `make -j 3 NUM_CORES=8
signoff` from a clean clone of commit `3e788b0` into an empty build folder
on a new machine (run 109, 2026-12-26, `runs/release.rst`): the quadrant
(28 checks passed), the issue partition (28) and the top (29), with every
sign-off figure equal to the runs that closed them (quadrant run 55, issue
partition run 56, top run 101, flow of commit `29707e0`) as
`runs/signoff.csv` records them, and sign-off's `record` check passing.
The project's own checks pass in the same run: flat timing across the
levels at SS and FF in both modes, the clock report, the IR split, the
four-state runs, the scan shift and the floorplan and SLVT checks. The
top's last misses of run 90 were mended on its routed database in the ECO
stage, without a new route (`runs/eighth_pass.rst`).
The same make built the ECO of the present design from the clone's closed
quadrant and judged both ECO levels: the ECO quadrant reads **SIGNOFF
PASS** with 29 passed and the top with its views **SIGNOFF PASS** with 30,
every figure equal to runs 106d and 108 in `runs/signoff.csv`, and the
ECO's own checks (patched bench, coverage, flat timing on the ECO
databases) pass; the make exited 0.

The late change (a register load of a column that waits complete in the
write-back buffer is served from that buffer) is designed so that it acts
at the block's pins: the quadrant reports an MMA's done once its write-back
is complete, the frozen done still frees the queue entry and its credit,
and a load is served from any complete write-back entry
(`doc/specification.rst`, Late change, designed in). The main testbench
serves such loads at the block's pins while the tensor cores hold reads
off, and sign-off's bench check reads the late-load figure there: 12 cycles
against at most 13. The ECO of this design on the closed quadrant's routed
database (run 106d, flow of commit `6b60c96`) reads **SIGNOFF PASS** with
29 checks passed, and the top with the ECO quadrant's views (run 108)
reads **SIGNOFF PASS** with 30 passed; flat timing across the ECO
databases passes. The table under *The late change* gives the figures.
`v1.0` is tagged on the commit whose README reports run 105; it marks the
release of the closed set, before the ECO.
Figures name their run in `runs/runs.csv`. `.ci/run` (which calls `make ci`)
passed on a clean clone of commit `3e788b0` with an empty HOME: 9 passed, 0
failed.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS 0.63 V 100 C, routed, extracted | 1.0 GHz, setup slack at least 0 | quadrant +10.5 ps; issue partition +3.6 ps (an output), +12.3 ps between registers; top +39.5 ps (run 90: +34.5 ps) | sign-off runs 55, 56 and 101; equal in run 105 (`3ff00f0`) |
| hold at SS and FF, routed | slack at least 0 | quadrant +1.3 ps at FF; issue partition +2.9 ps at FF; top +2.0 ps at FF, +10.0 ps at SS (run 90: -15.1 ps at FF); flat timing across the levels +2.0 ps at FF and +4.8 ps at SS | runs 55, 56 and 101; `make flat-timing`; equal in run 105 (`3ff00f0`) |
| scan shift, 100 MHz | met | quadrant +7.51 ns setup, issue partition +7.17 ns, hold as in func; top: hold met in shift, and the `scan_out[3]` output (-2.2 ns in run 58, counted from the wrong clock) passes with the fixed constraints (`--only slack`); the top's 24 chains shift clean through the final netlists of all three levels | runs 55, 56 and 58; `make scanshift`; equal in run 105 (`3ff00f0`) |
| accumulator read latency | at most 7 cycles | 7 cycles | bench `latency` and `workload`, sign-off's bench in run 105 (`3ff00f0`) |
| column rate per quadrant and port | one every 4 cycles | 4.0 cycles (512 cycles for 128 columns on the slowest of 12 streams) | bench `workload`, run 105 (`3ff00f0`) |
| load overlap check and hold decision | one cycle | one cycle; the path from a descriptor pin through the check to the front register's clock gate meets setup at SS (+7.8 ps in the flow, LVT clock gate) | run 44 |
| cells as placed | about 113,000 (plan) | 4 x 29,688 + 14,128 + 20,361 = 153,241 standard cells at placement without taps, RTL `fb2caf6`; plan corrected. Routed, in sign-off: 4 x 27,639 + 12,751 + 15,908 = 139,215 logic cells, 4 x 37,707 + 16,826 + 37,192 = 204,846 with taps, fill and buffers | runs 34 to 36; run 105 (`3ff00f0`) |
| macros | 35 | 35 (32 x `fakeram_256x128`, 3 x `fakeregfile_64x64`) | |
| utilization at placement | 52% quadrant, 54% issue | 52.4% quadrant; **issue 30.7%** on its quadrant-tall outline (open) | floorplan check, runs 34 and 35; equal in run 105 |
| die aspect | 2.4:1 to 2.6:1 | 536.112 x 206.55 um, 2.596:1 | top floorplan |
| channels | at most 12 um | 11.58 um in the quadrant, 10.80 um at the top | floorplan check, runs 34 and 36; equal in run 105 |
| north-edge pin tracks | at most 45% | quadrant 15.6%, issue 27.2%, top 11.3% | floorplan check, runs 34 to 36; equal in run 105 |
| SLVT share per level | at most 35% | quadrant 1.3% (507 of 37,707), issue partition 4.0% (672 of 16,826), top 0.2% (61 of 37,192), routed | `count_vt`, run 105 (`3ff00f0`) |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | quadrant 0.63% VDD, 0.61% VSS; issue partition 0.49% VDD, 0.44% VSS; top 1.47% VDD, 1.54% VSS (sign-off `ir` passes); IR split top plus worst partition 2.10% VDD, 2.15% VSS against 3%, passes | runs 55, 56, 101; `make ir-split`; equal in run 105 (`3ff00f0`) |
| port-register skew | within 5% of the period of the mean | quadrant 32.9 ps at SS, 21.5 ps at FF; issue partition 49.1 ps at SS (49.5 in sign-off, window 50), 26.6 ps at FF (own clock report); top 39.7 ps at SS, 39.3 ps at TT, 40.5 ps at FF against 50 (run 90: 73.0 ps at SS, before the regional taps were balanced) | runs 55, 56, 101; equal in run 105 (`3ff00f0`) |
| DRC, LVS, routing | clean | quadrant clean (0 router markers); issue partition clean after its repair took out the 7 supply via stacks at the router's 10 last markers; top clean: the router left 62 markers, the repair took out 58 supply via stacks, and the two nets at the kept stack and at `u_quadrant3`'s pin `rd_data[889]` were routed again alone; top LVS and DRC pass | runs 55, 56, 101; equal in run 105 (`3ff00f0`) |
| power, workload | no limit | quadrant 82.4 mW; issue partition 25.6 mW; whole die 373.7 mW | sign-off's power, run 105 (`3ff00f0`) |
| mutants (sign-off's draw) | 26 of 30, 14 of 20 in control | tmem 28/30 and 19/20, quadrant 28/30 and 18/20, issue partition 27/30 and 20/20 | sign-off's draw in run 105 (`3ff00f0`) |
| RTL coverage | 90% of lines and branches | 100% and 100% at every level | run 21, `make ci` and run 105 (`3ff00f0`) |
| ordering models | no error, every broken variant fails | 9 runs clean (4 of the frozen rules, 5 with the late change), 54 of 54 variants fail | `make model` (rumur 2025.02.02) |

### The late change

Run 106d, the ECO of the present design on the closed quadrant's routed
database (`runs/eco_pins.rst`), and run 108, the top with its views. Its figures replace those of the ECO of the
first design, which never acted at the block's pins and is described in
`runs/eco_quadrant.rst`.

![The ECO quadrant after routing, run 106d, with its cells coloured by unit](runs/tmem_quadrant_eco_routed.png)

| target | specification | ECO quadrant | top with the ECO quadrant |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (figures recorded in `runs/signoff.csv`) | **SIGNOFF PASS**, 30 passed (figures recorded) |
| late-load figure, main testbench at the block's pins | at most 13 cycles | 12 cycles; sign-off's `goals` check passes | 12 cycles; `goals` passes |
| setup at SS | at least 0 | +3.9 ps | +39.1 ps |
| hold at FF | at least 0 | +1.7 ps | +2.1 ps |
| clocks (slew, skew, gating) | sign-off's limits | pass | pass |
| routing, DRC, LVS | clean | pass (0 markers) | pass |
| equivalence, frozen placement and pins | pass | pass | pass |
| mutants, coverage on the patched RTL | 26 of 30 and 14 of 20; 90% | 29/30 and 19/20; 100% of lines and branches | |
| cells added, removed | E3 estimate about 256 a slice | 2,821 added (348.7 um2), 166 removed | |
| power, workload | no limit | 83.3 mW | whole die 377.0 mW |
| commit and run | | run 106d, flow of `6b60c96` | run 108, flow of `6b60c96` |

The quadrant's figures are those of run 106d: run 106's whole detailed
route, with three nets routed again alone (the clock leaf kept off a tree
trunk's end by a keep-out in its scratch copy) and the new cells' names
escaped so that the flow's timing reads their wire (`runs/eco_pins.rst`).

The top with the ECO quadrant's 106d views (`make tmem-eco-final`, then
sign-off with `--record`, run 108 on 2026-12-25) reads **SIGNOFF PASS**
with 30 passed: setup +39.1 ps, hold +2.1 ps, whole die 377.0 mW; levels
(both partitions' runs pass), slack, clocks, routing, DRC, LVS, IR,
equivalence, frozen and goals pass. Flat timing across the ECO databases
(`make flat-timing-eco`, four ECO quadrant instances with their netlists
and SPEF) passes in both modes (on runs 106d and 108): func SS setup +3.9 ps, hold
+4.8 ps; FF hold +1.6 ps, at a partition boundary.

![The top with the ECO quadrant after routing, run 108](runs/tmem_eco_routed.png)

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and read latency and column rate on the project's own SRAM models,
so those figures are estimates.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with a
covering run for every finding, both Murphi models, the reference model, the
RTL at every level (frozen at `815aea8`, one change since, see below), the
testbench, the constraints by mode, the floorplans and outline derived at
RTL freeze, scan chains stitched by location, the clock trees of every
level, both partitions from synthesis to GDS with SIGNOFF PASS (quadrant
runs 41, 50 and 55, issue partition runs 44, 51 and 56), the top's grid
(static drop within 2% in sign-off), its clock feed, spine and port-register
skew, the top to GDS with SIGNOFF PASS (run 101), three clean-clone `make signoff` runs
with SIGNOFF PASS at every closed level and the own checks passing (run 102, run 105 with the superseded first design's ECO included, and run 109 at `3e788b0` with the present ECO), flat timing, the clock report and the IR split passing on it, the scan
shift and four-state simulations on the final netlists, the late change's
patch and bench on the patched copy (the pin-level cases, `make eco-bench`,
`make eco-late`, `make eco-coverage`), the ECO of the present design
on the closed quadrant's routed database and the top with its views, both
with SIGNOFF PASS (runs 106d and 108) and flat timing passing, the
hand-off views of the ECO set, which chip integration takes (`make
handoff-eco`, built on runs 106d and 108 with the closed issue partition),
and the review's channel finding (S6).

Open, each listed in `signoff/pending` with its figure and cause where it
is a miss:

- the closed top's ECO stage routes single nets with its own copy of the
  splice in `flow/lib/net_reroute.py` (`flow/tmem/eco_reroute.py`):
  folding it in would rerun the closed top's ECO stage, so it waits for
  the top's next rebuild,
- the closed set's hand-off views were built on runs 55, 56 and 58, so
  its top's are from a database that failed sign-off and have not been
  built again from run 101's (`doc/integration.rst`, *Views*),
- the issue partition's utilization, 30.7% against 54%: at 54% an outline
  is either too narrow to route (24.624 um) or too short for the channel
  limit (114.48 um), so the partition is as tall as a quadrant and 40.176 um
  wide (review row S6 is closed by it),
- the quadrant's slices, of which up to 17% of the cells lie outside their
  bank's channel (run 34: 83.1% beside their bank at worst).

The present ECO's weaknesses, with where each is recorded: its hold
margins are thin (ECO quadrant +1.7 ps at FF, top +2.1 ps, flat timing
+1.6 ps at FF; runs 106d and 108, `runs/eco_pins.rst`); an endpoint taken
as unchanged and a frozen net reused in a new cone rest on values on random
patterns, which only sign-off's equivalence check proves (it passes in run
106d), and the repair after the detailed route is by threshold swaps
alone (`doc/eco.rst`, *Weaknesses*). Eight of the ECO quadrant's 838 ports,
all inputs, have a cell added by the ECO in their cone, so those arcs of
its views run through new cells, whose wire the flow reads since the
rename (`make eco-boundary` on run 106d). Its layout has three more: the single-net
reroute holds the other nets as special wiring, to which the router keeps
no corner spacing, so the clock pass's keep-out was placed from sign-off's
marker and a new route of the ECO needs its lists read again; two new
registers of the copy's module (`u_bypass/hit_entry`, `u_bypass/load_hit`)
keep their RTL names, whose bare slash names a module that the flat
database does not hold, so the flow's timing and views miss their nets'
wire, which sign-off reads (of the ports' cones only `scan_en`'s, timed in
shift mode, reaches one of those nets); and its whole detailed route spent
52 of its 64 iterations on one marker that the reroute stage then mended
(`doc/eco.rst`).

Weaknesses found and left: the top passes by thin margins (hold +2.0 ps at
FF, its worst slew pin 0.4 ps under the limit). Its ECO stage misses its own
hold target: after the swaps it ends with hold -0.33 ps at SS on
`u_issue/bar_data[30]` to `u_bar/spare_data[30]` against the margins that
the session adds at the issue partition (12 ps more hold uncertainty and a
10% early derate, `flow/tmem/eco_hold_margin.tcl`), which its log prints as
`-0.3 slack (VIOLATED)` with warning FLW-0996; the path has no top cell for
a swap, and the top takes no new route. Sign-off, without those margins,
reads the top's hold at +10.0 ps at SS and +2.0 ps at FF (runs 101 and
109). The top's regional clock taps
are balanced by the ECO stage's swaps on the routed wires, since their delay
chains are sized on placement parasitics, so a new route of the top needs
that stage again (`runs/eighth_pass.rst`). The issue partition's port-register skew passes
by 0.5 ps (its front registers' clock gate is LVT to meet setup), and
sign-off reads its outputs' required time about 6.6 ps earlier than the
flow does, so the repair there aims at 10 ps of setup. The global router
skips every net that already has wires, so an incremental route on a routed
database counts no use by the other nets (runs 57 and 63).

RTL freeze is declared at commit `815aea8`. One change followed, with its
reason from a report: commit `fb2caf6` packs the issue partition's
in-flight table arrays `pending` and `waits_for`, which synthesis had made
into memories and widened into two 128-bit words, so that sign-off's
register comparison against the RTL paired their bits wrongly (run 27: 62
registers). The bench, coverage and mutants pass on it; it adds 49 cells.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level, with the project's own scripts passing,
signs the design off. Where the command cannot serve the design, the item
stays open in `signoff/pending` with a reason that starts with `tool:`, and
the smallest own check stands in. No item is open for that reason now. It also uses OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with its
built-in slang front end, Verilator, Icarus Verilog and KLayout as installed
on the machine, and Debian's `rumur` for `make model`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants on every level, the quadrant's flow to global placement with its checks, the early constraint checks, the floorplan check, and that no make variable is defined twice |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs both Murphi models and their broken variants (outside CI, about 45 minutes) |
| `make LEVEL-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final` | one level through that stage |
| `make final`, `make check` | every level to GDS, then the floorplan and SLVT checks |
| `make signoff` | every level's whole sign-off run, the ECO's two levels included, then flat timing, the clock report, the IR split, the four-state and scan shift simulations and the checks, and for the ECO its bench, coverage, late-load case and flat timing; it fails if any of them fails (`make -j 3 NUM_CORES=8 signoff` runs the levels side by side; each ECO stage keeps its own thread count) |
| `make fourstate`, `make scanshift`, `make flat-timing`, `make clock-report`, `make ir-split` | the project's own checks, one at a time |
| `make eco-src`, `make eco-bench`, `make eco-late` | the late change's patched copy of RTL and testbench, its bench runs and the late-load case |
| `make eco-synth`, `-netlist`, `-place`, `-grt`, `-route`, `-repair`, `-final`, `-views` | the late change as an ECO on the closed quadrant's routed database, stage by stage (`doc/eco.rst`) |
| `make eco-except`, `make eco-signoff`, `make eco-boundary` | the ECO's `[frozen]` exceptions from its lists of added and removed cells, its sign-off run, and the boundary ports whose cones pass through added cells |
| `make handoff`, `make handoff-eco` | the hand-off views of every level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff/`, for the closed and the ECO databases (`doc/integration.rst`) |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes. Detailed routing is the longest step: on the
present machine about 55 minutes for a quadrant and 50 for the issue
partition at 8 threads each, side by side (runs 55 and 56), and 50 minutes
for the top at 8 threads (run 54, 15 GB). The top's router ends after
iteration 7, since on an earlier machine iteration 8 grew past 39 GB on
stubborn tiles (run 40). The repair on the routed database
(`make LEVEL-eco`) swaps cells between threshold flavours, which share one
footprint, so it keeps every wire; it takes out the supply via stacks in the
router's last markers where a level sets `ECO_SUPPLY_VIAS`, and only a miss
that the swaps leave brings buffers and a new, whole route, which the top
does not take (run 57). The top instead balances its regional clock taps by
swaps and routes single nets again each in a scratch copy that holds every
other net (run 101). A whole sign-off run of the top takes about 35
minutes at 8 threads, most of it in DRC (run 58). `make PARTITION-views-grt` writes a partition's views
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
| `eco/` | the late change's patches of the quadrant RTL, testbench and specification; `eco/superseded/` keeps the first design's patches (they run at commit `e030b3e`) and the SPEF post-edit of run 106 (at `f2e144d`), outside the build and CI |
