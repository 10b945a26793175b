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

![The top after routing, run 90, with its partitions' cells coloured by unit](runs/tmem_routed.png)

The design is **not signed off** as a whole: both partitions are, the top
is not. Both partitions repeat their signed-off runs from the committed
files: the quadrant's whole sign-off reads **SIGNOFF PASS, 29 checks
passed** (run 55, as runs 41 and 50), and so does the issue partition's
(run 56, as runs 44 and 51). On 2026-12-23 (runs 67 to 69 and 90,
`runs/seventh_pass.rst`) the top was rebuilt so that no net crosses a
partition in a straight line any more: the register port stays in the west
channel, nets that cross a partition get repeaters through the north or
south strip after a first global route, regional clock taps in other
channels are fed along the north strip, and the top is repaired on the
global route's parasitics. Its whole sign-off run 90 (flow of commit
`9f0118b`) reads SIGNOFF FAIL with 22 checks passed. Setup now passes
(+34.5 ps at SS, against -57.4 ps in run 58), and so
do DRC, LVS, static IR drop, clock slew, structure and both equivalence
checks. `structure`, `equiv` and `rtl` failed in that run only on their
pending rows from run 69, which are now removed, and `record` on the figures
of run 58 before `runs/signoff.csv` was written from this run. Open: hold at
FF (-15.1 ps on 17 endpoints inside the command port registers),
slew on 1 pin (322.8 ps against 320), port-register skew (73.0 ps at SS on
11 barrier registers) and 3 routing markers. Flat timing fails at FF on the
same hold misses and reads the partition boundary 4.5 ps short (run 58:
17.9), and the clock report fails at the top on the same port skew. Scan
shift, the four-state run and the IR split pass. Every miss is a
row of `signoff/pending` with its figure and cause. The late change's ECO on
the quadrant has no routed database yet (`doc/eco.rst`,
`runs/eco_quadrant.rst`), and `v1.0` is not tagged. Figures name their run
in `runs/runs.csv`. `.ci/run` (which calls `make ci`) passed on a clean
clone of commit `127d9a0` with an empty HOME: 8 passed, 0 failed.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS 0.63 V 100 C, routed, extracted | 1.0 GHz, setup slack at least 0 | quadrant +10.5 ps; issue partition +3.6 ps (an output), +12.3 ps between registers; top +34.5 ps (run 69: +30.9 ps) | sign-off runs 55, 56 and 90 |
| hold at SS and FF, routed | slack at least 0 | quadrant +1.3 ps at FF; issue partition +2.9 ps at FF; **top -15.1 ps at FF** (17 endpoints inside the command port registers), met at SS | runs 55, 56 and 90 |
| scan shift, 100 MHz | met | quadrant +7.51 ns setup, issue partition +7.17 ns, hold as in func; top: hold met in shift, and the `scan_out[3]` output (-2.2 ns in run 58, counted from the wrong clock) passes with the fixed constraints (`--only slack`); the top's 24 chains shift clean through the final netlists of all three levels | runs 55, 56 and 58; `make scanshift` |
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
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | quadrant 0.63% VDD, 0.61% VSS; issue partition 0.49% VDD, 0.44% VSS; top 1.47% VDD, 1.54% VSS (sign-off `ir` passes); IR split top plus worst partition 2.10% VDD, 2.15% VSS against 3%, passes | runs 55, 56, 90; `make ir-split` |
| port-register skew | within 5% of the period of the mean | quadrant 32.9 ps at SS, 21.5 ps at FF; issue partition 49.1 ps at SS (49.5 in sign-off, window 50), 26.6 ps at FF (own clock report); **top 73.0 ps at SS**, 58.4 ps at TT, 51.3 ps at FF against 50 (the barrier slice's head registers on a regional tap; run 58 passed) | runs 55, 56, 90 |
| DRC, LVS, routing | clean | quadrant clean (0 router markers); issue partition clean after its repair took out the 7 supply via stacks at the router's 10 last markers; **top: 3 routing markers** (the router left 62; the repair took out 58 supply via stacks and kept the one that is its rail's only joint; 2 shorts of `rd_data[889]` against `u_quadrant3`'s obstruction at its north pin); top LVS and DRC pass (no rule beyond a stock block's, 227 of 1,134 windows) | runs 55, 56, 90 |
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
RTL at every level (frozen at `815aea8`, one change since, see below), the
testbench, the constraints by mode, the floorplans and outline derived at
RTL freeze, scan chains stitched by location, the clock trees of every
level, both partitions from synthesis to GDS with SIGNOFF PASS (quadrant
runs 41, 50 and 55, issue partition runs 44, 51 and 56), the top's grid
(static drop within 2% in sign-off), its clock feed, spine and port-register
skew, the top to GDS with whole sign-off runs (run 90 the latest), the scan
shift and four-state simulations on the final netlists, the late change's
models, patch, bench, coverage and mutants on the patched copy, the
hand-off views of the three closed databases (`make handoff`, built on runs
55, 56 and 58), and the review's channel finding (S6).

Open, each listed in `signoff/pending` with its figure and cause:

- the top's sign-off misses of run 90: hold -15.1 ps at FF on 17
  endpoints inside the command port registers (routed skew between a
  regional tap's split gate and a strip tap's gate), slew 322.8 ps on 1 pin,
  port-register skew 73.0 ps at SS on the barrier slice's head registers,
  and 3 routing markers (a supply via stack that is its rail's only joint,
  and two shorts at `u_quadrant3`'s pin `rd_data[889]`). The repair on the
  routed database takes no new route, since a new route of markers and
  repair buffers stalled at 1,957 markers (run 57),
- flat timing, which fails at FF on run 90 (hold -15.1 ps as sign-off, and
  -4.5 ps at the top-to-partition boundary, which sign-off on views passes);
  func SS passes (setup +13.5 ps, hold +0.9 ps), and so does shift at SS;
  the clock report fails at the top on the port skew (70.9 ps at SS),
- the late change's ECO on the quadrant, which has no routed database yet
  (`runs/eco_quadrant.rst`), so no ECO sign-off or top ECO database exists,
  and the ECO's late-load goal, which no run of the main bench measures
  (sign-off reports it open),
- the issue partition's utilization, 30.7% against 54%: at 54% an outline
  is either too narrow to route (24.624 um) or too short for the channel
  limit (114.48 um), so the partition is as tall as a quadrant and 40.176 um
  wide (review row S6 is closed by it),
- the quadrant's slices, of which up to 17% of the cells lie outside their
  bank's channel (run 34: 83.1% beside their bank at worst),
- the clean-clone `make signoff` and the release tag `v1.0`.

Weaknesses found and left: the issue partition's port-register skew passes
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
does not take (run 57). A whole sign-off run of the top takes about 35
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
