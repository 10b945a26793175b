Budgets
=======

Every level is timed against one clock edge per cycle of ``clk``, and every
boundary between levels is crossed by a register-to-register path that the
top's pipeline already fixes. We split each such path into a part inside the
driving partition, a part in the top's wiring and a part inside the receiving
partition. The partitions are then closed on their own against these parts,
and the top against what is left. The constraints are written in
``constraints/tmem.sdc``, ``constraints/tmem_quadrant.sdc`` and
``constraints/tmem_issue.sdc``, one file per level for both modes.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - levels
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - all
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns, in phase with ``clk``
     - top

Every level uses the same margins:

- 30 ps of setup and 8 ps of hold uncertainty on every clock,
- 5% derates, early and late, on cell and net delays,
- 10% on ``fakeram_256x128`` and ``fakeregfile_64x64``, because their views
  are typical only. Every slack through a macro is therefore an estimate.

Port budgets count from the mean clock arrival at the level's own registers
(``at_mean_arrival`` from the sign-off library), so a partition's budget does
not move when its clock tree grows. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loads 10 fF, at the partitions too.
Minimum delays are 0 everywhere, so each level repairs hold on its own
boundary paths.

Modes
-----

The sign-off tool names the mode (``SIGNOFF_MODE``) and each SDC follows it:

- ``func`` holds ``scan_en`` at 0 and times the clocks above,
- ``shift`` holds ``scan_en`` at 1, runs both clocks at 10 ns in phase and
  gives every port 2.0 ns,
- in the flow no mode is named. The flow times the func clocks with
  ``scan_en`` free, so shift paths get their hold repair in the same run.

The top's port budgets are the specification's (*TMEM interface*, Ports). The
sign-off configurations hold each SDC to them.

Partition boundaries
--------------------

A path that leaves one partition and enters another has the clock period
less the setup uncertainty, 970 ps. If the driver keeps ``S`` of it between
its register and its pin, and the receiver keeps ``K`` between its pin and
its register, the top's wiring has ``W = 970 - S - K``. The driver's output
budget is then ``970 - S`` and the receiver's input budget ``970 - K``.
Where the other end is a top register, the top gets the whole budget.

We size the top's wiring from the platform's RC on M5 (19 ohm and 0.17 fF per
um). An unbuffered 200 um wire has an Elmore delay near 66 ps, and buffered
every 100 um it takes about 100 ps at SS. A register that drives 10 fF
directly takes about 140 ps at SS with the late derate, so every registered
output is buffered beside its register.

.. list-table:: Partition port budgets in func, ps from the mean clock arrival
   :header-rows: 1

   * - class
     - ports
     - budget outside
     - inside
     - top's part
   * - range broadcast
     - ``bcast_*`` out of ``u_issue``, into each quadrant
     - 700
     - 270 on each side
     - 430 for up to 200 um and the fan-out to four quadrants
   * - credits and done reports
     - ``credit_*``, ``done_*`` out of each quadrant, into ``u_issue``
     - 700
     - 270 on each side
     - 430 for up to 200 um
   * - register-port sidebands
     - ``error_flags``, ``error_clear``, ``status_*``
     - 750
     - 220
     - the register port's register and up to 470 um to the west channel
   * - partition reset
     - ``rst_n`` into every partition
     - 700
     - 270
     - the top's reset synchronizer and its wire
   * - stream outputs
     - ``tc_rd_*``, ``rf_ld_*`` (but ready) and ``tc_wb_ready`` of a quadrant,
       ``tc_cmd_*``, ``bar_*`` (but ready) and ``desc_ready`` of ``u_issue``
     - 500
     - 470
     - buffer, wire and the entry mux of the top's slice or port register
   * - write-back input
     - ``tc_wb_valid``, ``tc_wb_last``, ``tc_wb_data`` of a quadrant
     - 500
     - 470
     - the top's port register and its wire
   * - ready inputs of outgoing streams
     - ``tc_rd_ready``, ``rf_ld_ready`` of a quadrant, ``tc_cmd_ready`` and
       ``bar_ready`` of ``u_issue``
     - 250
     - 720
     - the slice's state register, its clock to output and one buffer
   * - descriptors into decode
     - ``desc_valid``, ``desc_data`` of ``u_issue``
     - 150
     - 820
     - the ``desc_`` port register and up to 40 ps of wire
   * - scan
     - ``scan_in``, ``scan_en`` in, ``scan_out`` out
     - 500
     - 470
     - chain wiring

In shift every partition port has 2.0 ns of its 10 ns cycle. At the top
every port counts against ``clk`` in shift except the register port, the
resets and chain 3 (``scan_in[3]``, ``scan_out[3]``), which holds only
``reg_clk`` flops and counts against ``reg_clk`` as in func mode. The same
budgets stand as ``[[timing.port]]`` entries in the partitions' sign-off
configurations, which hold each partition's SDC to them.

The broadcast budget follows from pipeline cycle 3, which reaches the farthest
quadrant's broadcast input register through about 190 um of buffered top
wiring and no register. Its 430 ps leave more than three times the buffered
estimate, because the payload fans out to four quadrants and the wires share
the channels with the clock trunk and scan.

The descriptor budget follows from the cycle-2 budget in the specification
(*TMEM specification*, Cycle 2 budget). That budget leaves 140 ps for the
top's port register and its wire, and the 150 ps here adds the derate on that
part. The issue partition keeps the remaining 820 ps for decode, the overlap
check and the broadcast register's setup.

The ready inputs of outgoing streams are the only partition inputs that reach
state in the same cycle apart from the descriptors. They come from the
registered not-full state of the top's two-entry slice and enable the
partition's output register, whose 256 data bits need a buffer tree, so the
partition keeps most of the cycle.

The sidebands are the longest wires at the top, so the partitions keep only a
register and a buffer on them.

Crossings
---------

Only the top has more than one clock. Each crossing keeps a bound, and none is
cut by a clock group.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - bound
   * - ``rst_n`` pin
     - asynchronous clears of ``u_rst_sync``
     - reset
     - port budget + 1.0 ns
   * - ``reg_rst_n`` pin
     - asynchronous clears of ``u_reg_rst_sync`` and ``u_reg_rst_sync_clk``
     - reset
     - port budget + 1.0 ns
   * - ``u_regport.reg_req_q`` (``reg_clk``)
     - ``u_regport.u_request_sync`` (``clk``)
     - synchronizer
     - 1.0 ns
   * - ``u_regport.ack`` (``clk``)
     - ``u_regport.u_ack_sync`` (``reg_clk``)
     - synchronizer
     - 1.0 ns
   * - ``reg_write_q``, ``reg_addr_q``, ``reg_wdata_q`` (``reg_clk``)
     - access logic in ``clk``
     - qualified by the request synchronizer
     - 1.0 ns
   * - ``u_regport.read_data`` (``clk``)
     - ``reg_rdata_q`` (``reg_clk``)
     - qualified by the acknowledge synchronizer
     - 1.0 ns

Each bound is one ``clk`` period, ignoring clock latency. A held word is
sampled two cycles of the receiving clock after its qualifier changes, so one
``clk`` period keeps the skew between its bits well inside that. The reset
bounds start at the outside edge that the port budget counts from, so they add
the budget (0.4 ns for ``rst_n`` and 2.0 ns for ``reg_rst_n`` in func).

Exceptions
----------

Every exception sits in the SDC with its reason next to it. Sign-off's modes
have no multicycle path and no false path inside one clock. The flow's mode
has three, none of which relaxes a path that a sign-off mode times; their
proofs follow the table.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - the functional mode
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift
     - the shift mode
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` and
       ``reg_rst_n``, with ``set_false_path -hold``
     - all
     - asynchronous resets that reach only synchronizer clears
   * - ``set_max_delay -ignore_clock_latency`` on the four register-port
       crossings
     - func, flow
     - unrelated clocks, bounded as in the table above
   * - ``set_false_path -hold`` on the same crossings
     - func
     - unrelated clocks have no hold relation
   * - ``set_false_path -setup`` from ``scan_in`` and to ``scan_out``
       (top)
     - flow
     - the tester drives and samples them only in shift, at 10 ns
   * - ``set_multicycle_path 2 -setup`` (and ``1 -hold``) from ``scan_en``
       (top)
     - flow
     - a mode pin whose tree spans the die, about 1.1 ns at SS (run 52)

Proofs of the flow's exceptions inside one clock. Both sign-off modes hold
``scan_en`` by case analysis, so no path from ``scan_en`` is timed there, and
with ``scan_en`` at 0 (func) the scan inputs are not observed while with it at
1 (shift) the clock is 10 ns. For ``scan_en`` itself, *TMEM interface*, Scan,
fixes its two changes: it rises at least one shift period before the first
shift edge, and it falls while ``rst_n`` and ``reg_rst_n`` are asserted, from
four cycles before to two cycles after. A flop that sees the fall one cycle
late takes its scan input where it would have taken its reset value, and takes
the reset value one cycle later, while the resets still hold, so two cycles
bound the tree without changing any state that leaves reset. Hold on all three
stays at zero cycles.

In the flow the crossings keep their hold check. With ``scan_en`` free, the
held registers of one clock also feed scan inputs of the other, and those
shift paths need their hold repair. In shift the two clocks are one tester
clock, so the crossings carry no exception there and every path, chains across
the two clocks included, is timed in phase.
