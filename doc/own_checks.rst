Flat timing, clock report and IR split
======================================

The block is built in two levels. The top ``tmem`` holds four copies of the
quadrant ``tmem_quadrant`` and one issue partition ``tmem_issue``, and each
level is signed off on its own. The top is timed with the partitions as their
Liberty views, so no sign-off run sees a path through a quadrant's registers,
and each level's IR drop is judged against its own share of the limit. We run
three checks of our own on the outputs of the whole sign-off runs and on the
routed databases to cover the rest:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - writes
   * - ``make flat-timing``
     - ``scripts/flat_timing.tcl`` (``sta``)
     - ``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef`` of every
       level, ``constraints/tmem.sdc``
     - ``build/ownchecks/flat/MODE_CORNER.rpt`` and ``summary.txt``
   * - ``make clock-report``
     - ``scripts/clock_report.tcl`` (``openroad``)
     - ``6_final.odb`` and ``6_final.spef`` of each level,
       ``constraints/LEVEL.sdc``
     - ``build/ownchecks/clock/LEVEL.txt``
   * - ``make ir-split``
     - ``scripts/ir_split.py``
     - ``report.json`` of the three whole sign-off runs
     - ``build/ownchecks/ir/split.txt``

``make own-checks`` runs all three. ``OUT`` is ``build/signoff/LEVEL``. ``OWN_CHECKS_SIGNOFF`` points the flat
timing and the IR split at another set of folders. Each session uses two
threads (``OWN_CHECKS_THREADS``). A target fails when any of its sessions
fails, and every session runs even after an earlier one has failed. A missing
file, a crash and a time-out (45 minutes a flat session, 30 a clock session)
are failures.

Flat timing
-----------

The three final netlists are read into one ``sta`` session and ``tmem`` is
linked through the partition modules, so every copy of ``tmem_quadrant`` and
``tmem_issue`` is timed by its own cells. A cell without a Liberty view, or a
partition instance that is not linked as its module, fails the session. The
top's SPEF is read as it is, and each copy's SPEF with ``-path u_quadrant0``
to ``-path u_quadrant3`` and ``-path u_issue``.

Each session has one mode and one corner: func and shift at SS and at FF,
four in all. It reads ``constraints/tmem.sdc`` with ``::SIGNOFF_MODE`` set
and ``::clock_tree_built`` at 1, so port delays count from the mean clock
arrival of the built tree, and then propagates every clock. The top holds no
memory, so its constraints name no macro derate. We add the partitions' own
10% on ``fakeram_256x128`` and ``fakeregfile_64x64``, whose views are typical
only. Every slack through a macro is therefore an estimate.

A session passes when:

- the constraints read without a warning. A pattern that matches nothing
  would silently drop the exception that it carries,
- every driver of a loaded net is annotated (``report_parasitic_annotation``).
  A top input that drives nothing has no net in the SPEF and is listed but not
  counted,
- every register clock pin of ``clk`` has a rising clock arrival,
- the worst setup and the worst hold slack are zero or more, after the
  constraints' own uncertainty and derates.

The kit's clock gates carry a condition on their falling-only arc that makes
OpenSTA pass no rising edge through a gate held open by case analysis
(``SE`` at 1 in shift). The session therefore reads the SEQ libraries from
copies under ``build/ownchecks/liberty/`` with that condition removed, so the
registers behind the gates stay timed in shift.

Each report holds the five worst setup and hold paths of every path group,
the worst setup and hold path through a partition pin, and a ``FIGURE`` line
with worst slack and TNS for setup and hold, the worst slack of the paths
that cross a partition boundary, and the number of leaf cells. TT is not run.

Note that ``at_mean_arrival`` takes its mean over every register clock pin of
the session. In the flat session that includes the partitions' registers and
macros, while the top's own sign-off counts only the top's registers. The
``FIGURE`` line gives both means of ``clk`` (``clk_mean_all_ps`` and
``clk_mean_top_ps``). Their difference moves every top port budget, and stays
small only while the top's tree is balanced against the partitions' insertion
delay.

Clock report
------------

For each level at SS and at FF, in func mode, the report gives the clock
latency at every register clock pin (mean of the early and late rising
arrival) as count, minimum, mean, maximum and skew. It gives the same for the
port registers, and lists the arrival at each macro clock pin. At the top
these are the partitions' ``clk`` pins.

A port register is one whose D input is reached from an input port, or whose
output reaches an output port, through combinational logic only. Inputs are
followed along timed paths, so that ``scan_en``, which case analysis holds at
0, does not make every scan flop a port register. Outputs are followed back
through the fan-in cone to the first register. Clock gates are left out.

The port registers of each clock must lie within max(5% of the period, 30 ps)
of their mean, which is the specification's port skew window. That is 50 ps
for ``clk`` and 250 ps for ``reg_clk``. The macros' arrivals are listed for
the balance of the top's tree against the partitions, and are not judged. A
register clock pin that the clock does not reach fails the report.

IR split
--------

The specification allows 3% static IR drop per rail in all. Because the drops
of the levels add, it gives the top 2.0% and each partition 1.0%, and every
whole sign-off run judges its own level against that share. The script reads
the drop of each rail from the ``ir`` check of each level's ``report.json``
(items ``drop/VDD`` and ``drop/VSS``) and cross-checks the worst rail against
the figure ``ir_drop_pct``. For each rail it adds the top's drop and the worse
of the two partitions' drops, and fails when the sum is over 3%. A level
without the figure, or without a rail, fails the check, because a missing
figure is never a zero.

Scan chain clocks
-----------------

The top's shift constraints keep the ``reg_clk`` and ``clk`` crossing bounds
without hold checks, which is safe only while no scan chain changes clock and
no synchronizer first stage is on a chain. Since this change,
``scripts/sim/scan_chains.py`` checks both in every ``make scanshift``. It
traces the CLK pin of every flop on a chain back through buffers, inverters,
clock gates (CLK to GCLK) and the partitions' ``clk`` pins to ``clk`` or
``reg_clk``. It prints ``SCAN CHAIN FAIL`` when a chain holds flops of two
clocks (an inverted clock counts as another), when a trace ends anywhere else,
or when a chain holds a ``stage[0]`` of ``tmem_sync`` or a ``sync_stage[0]``
of ``tmem_reset_sync``. The top must contain five such first stages and each
partition none, so that a renamed synchronizer cannot pass unseen. On the
current final netlists the top's 24 chains, which run through the partitions,
hold 38,382 flops. Chain 3 alone (75 flops) is on ``reg_clk`` and the other 23
(38,307 flops) are on ``clk``. The quadrant's four chains (7,359 flops) and the
issue partition's four (2,709 flops) are all on ``clk``, and none of the five
first stages is on a chain. ``make scanchain-fault`` runs the script on a
small good netlist in ``tests/cases/scan_chains/`` and on three bad copies of
it, in which the issue partition is clocked from ``reg_clk``, the first stage
of ``u_ack_sync`` is stitched into chain 1, or a flop is clocked through a
NAND gate. It passes only when the good netlist passes and each copy fails
with its own message.

Bad inputs
----------

Each check has a target that feeds it a bad input and passes only when the
check fails as it should:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``make flat-timing-fault``
     - the quadrant's SS SPEF missing
     - ``FAIL missing .../tmem_quadrant/parasitics/SS.spef``
   * - ``make flat-timing-fault``
     - the issue partition's SPEF read in place of the quadrant's
     - ``FAIL 138701 drivers without parasitics, such as
       u_quadrant0/_188_/Y ...``
   * - ``make clock-report-fault``
     - a SPEF that does not exist
     - ``FAIL tmem_issue SS: missing ...``
   * - ``make ir-split-fault``
     - the quadrant's VSS drop removed from a copy of its report
     - ``FAIL .../tmem_quadrant/report.json has no drop for VSS``
   * - ``make ir-split-fault``
     - the top's VDD drop raised to 3.0% in a copy of its report
     - ``FAIL VDD: ... % over 3.0 %``

Runs so far
-----------

No whole sign-off run exists yet, because the flow stops before routing at
every level. We therefore developed and tried the checks on stand-in inputs
under ``build/ownchecks/scratch/``. For the flat timing the netlists were
written from each level's placed database (``3_place.odb``), without its
physical-only cells as sign-off writes them, and the SPEF was estimated from
placement. These databases have no clock tree, so ``clk`` reaches its
registers through one unbuffered net, and the slack below says nothing about
the design. The runs show that the sessions link, annotate and time all
148,148 leaf cells, and that the checks fail where they should.

.. list-table::
   :header-rows: 1

   * - session (stand-in)
     - worst setup
     - worst hold
     - boundary setup
     - boundary hold
     - verdict
   * - func SS
     - -54,637 ps
     - -48,005 ps
     - -47,458 ps
     - -46,869 ps
     - FAIL
   * - func FF
     - -43,347 ps
     - -45,022 ps
     - -35,415 ps
     - -45,022 ps
     - FAIL
   * - shift SS
     - -47,087 ps
     - -48,005 ps
     - -38,458 ps
     - -45,554 ps
     - FAIL
   * - shift FF
     - -40,523 ps
     - -44,336 ps
     - -26,415 ps
     - -44,211 ps
     - FAIL

The func sessions on these netlists also show a fault of the constraints.
Two patterns of the top's constraints, ``*u_request_sync*stage?0?*/D`` and
``*u_ack_sync*stage?0?*/D``, match nothing in ``sta``, which keeps the
brackets of an escaped Verilog name escaped (``stage\[0\]``). The bounds and
hold exceptions of the register-port crossings then fall away. The pattern
``*u_request_sync*stage*0*]*/D`` matches the first stage alone both in the
flow's database and in ``sta``. Until the constraints change, every func
session fails on this warning.

The clock report ran on the issue partition's database after clock tree
synthesis (``4_cts.odb``) with parasitics estimated from placement, and on
the top's placed database:

.. list-table::
   :header-rows: 1

   * - input
     - corner
     - registers, min to max
     - skew
     - port registers from mean
     - verdict
   * - ``tmem_issue`` after the tree
     - SS
     - 2,709, 324.4 to 385.3 ps
     - 60.9 ps
     - 31.7 ps of 50 ps (1,979 registers)
     - PASS
   * - ``tmem_issue`` after the tree
     - FF
     - 2,709, 178.5 to 212.8 ps
     - 34.4 ps
     - 18.1 ps of 50 ps
     - PASS
   * - ``tmem`` placed, no tree
     - SS
     - 6,122, 628 to 44,472 ps
     - 43,843 ps
     - 36,227 ps of 50 ps
     - FAIL

The issue partition's queue memories had their clock at 367.8 to 375.9 ps
at SS, 13 to 21 ps after the mean of its registers.

The IR split ran on three hand-made reports with the structure of a whole
run's ``report.json``, and on their faulty copies. It read both rails of
every level and failed on both faults.

The targets have not yet run on real inputs. Until they do, ``flat-timing``,
``clock-report`` and ``ir-split`` fail on the missing files.
