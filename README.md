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

![Top level after placement](runs/tmem_placed.png)

The design is **not signed off**. Every level is placed on its designed
floorplan, and routing, the clock trees and the whole sign-off run are the
next pass. Placement figures come from commit `e0a6a47` and the runs named
in the last column (records in `runs/`). Bench, mutant and coverage figures
come from `make ci` on a clean checkout of commit `85043ee` (8 passed,
0 failed, 19.5 minutes), and the ordering models from `make model` on commit
`185163a`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS 0.63 V 100 C, placed, ideal clock | 1.0 GHz, WNS within about 50 ps | quadrant -3.5 ps, issue -0.4 ps, top +19.5 ps | runs 12, 13, 14 of `runs/runs.csv` |
| accumulator read latency | at most 7 cycles | 7 cycles | bench `latency` and `workload` |
| column rate per quadrant and port | one every 4 cycles | 4.0 cycles (512 cycles for 128 columns on the slowest of 12 streams) | bench `workload` |
| load overlap check and hold decision | one cycle | one cycle, issue partition placed at -0.4 ps | run 13 |
| cells as placed | about 113,000 (plan) | 148,113 with `INFLIGHT_DEPTH` 16 (4 x 28,516 + 14,054 + 19,995); plan corrected | runs 12, 13, 14, `runs/cell_counts.rst` |
| macros | 35 | 35 (32 x `fakeram_256x128`, 3 x `fakeregfile_64x64`) | |
| utilization | 52% quadrant, 54% issue | 63.3% quadrant, 39.0% issue (open: outline set at RTL freeze) | runs 12, 13 |
| die aspect | 2.4:1 to 2.6:1 | 501.12 x 206.55 um, 2.43:1 | run 14 |
| channels | at most 12 um | 9.2 um in the quadrant | floorplan check, run 12 |
| north-edge pin tracks | at most 45% | quadrant 17.0%, issue 33.7% | floorplan check, runs 12, 13 |
| SLVT share per level | at most 35% | quadrant 0.1%, issue 0.0%, top 0.4% | runs 9, 10, 14 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | not measured yet (no routed grid) | |
| hold, routing, DRC, LVS, power | sign-off | not reached yet | |
| mutants (sign-off's draw) | 26 of 30, 14 of 20 in control | tmem 28/30 and 20/20, quadrant 28/30 and 19/20, issue 26/30 and 20/20 | `make ci` |
| RTL coverage | 90% of lines and branches | 100% and 100% at every level | `make ci` |
| ordering models | no error, every broken variant fails | 4 runs clean, 42 of 42 variants fail | `make model` |

Read-latency and column-rate figures rest on the project's own SRAM models,
and timing figures on the typical-only SRAM views with a 10% derate, so they
are estimates until the sign-off run.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with a
covering run for every finding, both Murphi models, the reference model, the
full RTL at every level, the testbench (12 runs, all passing), the
constraints by mode, the sign-off configurations, and placement of every level
on its designed floorplan.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- scan stitching, clock trees, routing, GDS and a whole sign-off run of every
  level,
- the outline at RTL freeze (quadrant utilization 63.3% against 52%, issue
  39.0% against 54%), and with it the frozen north-edge pin order,
- the quadrant's slices, of which up to 40% of the cells spill out of their
  bank's channel into the control strip,
- placed setup margin: the quadrant's broadcast-to-bank path (cycle 4) and the
  issue partition's cycle 2 meet only within a few picoseconds, and the top's
  register-port read path moved by 70 ps between two placements,
- the project's own scripts that need routed data (flat timing, IR split).

RTL freeze has not been declared.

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
| `make place` | synthesis, floorplan and placement of every level, then `make check` |
| `make fourstate`, `make scanshift` | the project's own four-state and scan shift simulations |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's simulation models of the SRAM macros |
| `model/`, `tb/` | reference model and top-level testbench |
| `murphi/` | ordering models |
| `constraints/` | SDC by level, with func and shift modes |
| `flow/` | the flow's Tcl library and each level's setup, floorplan, pins and power grid |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, partition interfaces, budgets, floorplan, verification, review table |
| `runs/` | run table, run records and layout pictures |
