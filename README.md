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

The design is **not signed off**. The quadrant is routed to GDS with no
router violation, and its whole sign-off run (run 21) fails on three items
only: setup by 3.1 ps, hold by 4.3 ps and 40 slew misses, all left to a
repair on the routed database. Its gate-level runs, which first failed, pass
since the testbench's power-up sequence was fixed (24 of 24, `--only
gatesim`). The issue
partition is being routed again with its pins clear of the supply straps, and
the top has its clock tree and global route but no detailed route yet. Figures name their
run in `runs/runs.csv`; layouts come from RTL commit `815aea8` (RTL freeze)
with the flow of commit `1f792c8`. `make ci` passed on a clean clone of commit
`1060bdb` with an empty HOME (8 passed, 0 failed, 24 minutes).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS 0.63 V 100 C, routed, extracted | 1.0 GHz, setup slack at least 0 | quadrant -3.1 ps (one split clock gate's enable) | quadrant sign-off run, run 21 |
| hold at SS and FF, routed | slack at least 0 | quadrant -4.3 ps at FF (four bank data inputs), +14.1 ps at SS | run 21 |
| scan shift, 100 MHz | met | quadrant +7.48 ns setup, -4.3 ps hold (same paths as func) | run 21 |
| accumulator read latency | at most 7 cycles | 7 cycles | bench `latency` and `workload` |
| column rate per quadrant and port | one every 4 cycles | 4.0 cycles (512 cycles for 128 columns on the slowest of 12 streams) | bench `workload` |
| load overlap check and hold decision | one cycle | one cycle; the issue partition met setup at global route (+0.2 ps) | run 22 |
| cells as placed | about 113,000 (plan) | 4 x 29,657 + 14,056 + 20,270 = 152,954 at placement, RTL `815aea8`; plan corrected | runs 21 to 23 |
| macros | 35 | 35 (32 x `fakeram_256x128`, 3 x `fakeregfile_64x64`) | |
| utilization at placement | 52% quadrant, 54% issue | 52.4% quadrant, 53.9% issue (60.6% in the routed quadrant, with the tree and hold buffers) | floorplan check |
| die aspect | 2.4:1 to 2.6:1 | 536.112 x 206.55 um, 2.596:1 | top floorplan |
| channels | at most 12 um | 11.58 um in the quadrant; **53.14 um below the issue partition (open)** | floorplan check |
| north-edge pin tracks | at most 45% | quadrant 15.6%, issue about 27% | floorplan check |
| SLVT share per level | at most 35% | quadrant 1.2% routed | `count_vt`, run 21 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | quadrant 0.62% | run 21 |
| port-register skew | within 5% of the period of the mean | quadrant 44 ps at worst (sign-off), 46.4 ps SS and 26.6 ps FF (own clock report) | run 21 |
| DRC, LVS, routing | clean | quadrant clean (0 router markers; DRC and LVS pass) | run 21 |
| power, quadrant workload | no limit | 82.4 mW, of which 71.0 mW in the banks | run 21 |
| mutants (sign-off's draw) | 26 of 30, 14 of 20 in control | tmem 28/30 and 19/20, quadrant 28/30 and 18/20 | RTL `815aea8` |
| RTL coverage | 90% of lines and branches | 100% and 100% at every level | run 21 and `make ci` |
| ordering models | no error, every broken variant fails | 4 runs clean, 42 of 42 variants fail | `make model` |

Timing through the SRAMs rests on their typical-only views with a 10%
derate, and read latency and column rate on the project's own SRAM models,
so those figures are estimates.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with a
covering run for every finding, both Murphi models, the reference model, the
RTL at every level (frozen at `815aea8`, see below), the testbench, the
constraints by mode, the floorplans and outline derived at RTL freeze, scan
chains stitched by location, the clock trees of every level, and the quadrant
from synthesis to GDS.

Open, each listed in `signoff/pending` with its figure:

- the quadrant's last setup, hold and slew misses; the repair stage on the
  routed database (`flow/lib/eco.tcl`, `make LEVEL-eco`) ran its repairs once
  (run 25) but its detailed route did not finish in the session, and it did
  not repair the setup miss,
- the issue partition's detailed route: its first one kept 8 spacing markers
  between north pins and M5 straps, so pins now keep two tracks from a strap
  and the partition is routed again,
- the top's detailed route, GDS and sign-off run; its clock tree needed
  11,080 hold buffers, mostly where the top captures from the quadrants at FF,
  and a first detailed-route iteration left 11,736 markers (run 24),
- the 53.14 um gap below the shorter issue partition (review row S6),
- the quadrant's slices, of which up to 19% of the cells lie outside their
  bank's channel,
- flat timing, the IR split and the scan shift simulation need every level
  routed; the clock report passes on the quadrant.

RTL freeze is declared at commit `815aea8`, and the RTL has not changed
since.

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

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes. Detailed routing is the longest step: about
2.5 hours for a quadrant at 8 threads.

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
