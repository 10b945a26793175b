Four-state and scan shift simulation
====================================

Two short simulations of our own stand beside sign-off, which runs neither.
The four-state run shows that no control output of ``tmem`` is unknown once
its resets have taken hold. The scan shift run pushes a pattern through all 24
chains of the stitched netlists. Both use Icarus Verilog 13 and are started
by make:

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make fourstate``
     - ``fourstate-rtl`` and ``fourstate-netlist``
   * - ``make scanshift``
     - ``scanshift-tmem``, the top with the partitions' stitched netlists
   * - ``make scanshift-tmem_quadrant``, ``make scanshift-tmem_issue``
     - one partition's four chains on its own
   * - ``make fourstate-fault``, ``make scanshift-fault``
     - the same checks on a copy with a planted fault, which must fail

Each run writes ``compile.log`` and ``sim.log`` under ``build/sim/``. It
passes only when the last line of its log is ``FOURSTATE PASS`` or
``SCANSHIFT PASS`` and no assertion fired. A missing tool or netlist, a
compile error, a crash and a time-out (30 minutes for the four-state run, an
hour for the shift) all fail.

Cell models
-----------

Netlists are simulated with the kit's combinational models (AO, OA, INVBUF
and SIMPLE) and its ``empty.v``, read where they lie under
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit has RVT models only,
so each netlist is copied under ``build/sim/`` with LVT and SLVT cells renamed
to their RVT twins, which have the same function. The macros use the
project's own models in ``macros/``.

We do not read the kit's sequential models. Icarus stops on that file at the
specify block of ``DFFASRHQNx1``, the flop of the reset synchronizers. Its
other flops switch with zero delay in the same simulation step as their
clock, so behind the buffered clock tree of a placed or routed netlist a flop
near the root can change before a deeper one has sampled it.
``scripts/sim/asap7_sequential.v`` models the cells that the design uses
(``ICGx1``, ``DFFHQNx1`` to ``x3``, ``SDFHx1`` to ``x4``, ``DLLx1`` and
``DFFASRHQNx1``). Every flop writes with a nonblocking assignment, so it
samples its input before any flop of the same edge has changed, however many
buffers and clock gates lie on its clock. A clock edge from or to X leaves a
flop unknown unless its new value equals the old one. As a cross-check we
ran ``fourstate-netlist`` once with the kit's own models in place of ours
(all but ``DFFASRHQNx1``, filtered into a scratch copy). It gave the same
result on the synthesized netlists, which have no clock tree.

Four-state run
--------------

``tmem_fourstate_tb`` (``scripts/sim/fourstate_tb.sv``) drives ``tmem`` at its
pins only. Nothing in the design is initialised, so every register and
memory starts at X. ``clk`` runs at 1.0 ns and ``reg_clk`` at 5.0 ns with an
offset of 1.3 ns. Both resets are asserted from time zero with the clocks
running. ``reg_rst_n`` is released at 45.9 ns and ``rst_n`` at 59.3 ns, both
away from any edge. The run then does the following:

- 300 idle cycles and a read of ID,
- an MMA without accumulate on columns 16 to 19 of all four quadrants, and
  its write-back,
- a LOAD of those columns with tag 7,
- an accumulating MMA on the same columns, its reads and its write-back,
- an ALLOC of 32 columns and a COMMIT, which give one result and one arrival
  on ``bar_``,
- a write and a read of SCRATCH, and reads of STATUS and ERROR,
- 300 more idle cycles.

The receivers' ready inputs follow fixed patterns of the cycle count, so
every outgoing port is also held off at times. Between transfers the data
inputs (``desc_data``, ``tc_wb_q<q>_last`` and ``_data``, ``reg_write``,
``reg_addr`` and ``reg_wdata``) keep their last value. With the plusarg
``+idle_unknown`` (``FOURSTATE_PLUSARGS=+idle_unknown``) they are driven X
instead, so a data path that reaches a control output without its valid
shows up. That option is not the default because a netlist fails it through
X pessimism alone (see Results).

The outputs below are sampled just before every rising edge of their clock,
from the fourth edge after their reset is asserted to the end of the run. The
check therefore covers the reset itself, the release and the traffic.

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - judged
   * - ``desc_ready``, ``tc_cmd_valid``, ``bar_valid``, ``tc_rd_q<q>_valid``,
       ``tc_wb_q<q>_ready``, ``rf_ld_q<q>_valid``
     - ``clk``
     - always
   * - ``tc_cmd_data``
     - ``clk``
     - while ``tc_cmd_valid`` is high
   * - ``bar_kind``, ``bar_addr``, ``bar_data``
     - ``clk``
     - while ``bar_valid`` is high
   * - ``tc_rd_q<q>_last``, ``tc_rd_q<q>_data``
     - ``clk``
     - while ``tc_rd_q<q>_valid`` is high
   * - ``rf_ld_q<q>_last``, ``rf_ld_q<q>_tag``, ``rf_ld_q<q>_data``
     - ``clk``
     - while ``rf_ld_q<q>_valid`` is high
   * - ``reg_ack``
     - ``reg_clk``
     - always
   * - ``reg_rdata``
     - ``reg_clk``
     - while ``reg_ack`` is high

Every read and load beat is also compared with the value that the first MMA
wrote, including ``last`` on beat 3 of column 19, so the run cannot pass
with its traffic lost. A handshake that does not complete within 2,000 cycles
fails it.

``fourstate-rtl`` reads all of ``rtl/``. ``fourstate-netlist`` reads the
latest netlist that the flow has written for each level (``6_final.v``, else
``1_synth.v``, else ``1_2_yosys.v`` under ``build/flow/LEVEL/results``), or
the files named by ``FOURSTATE_NETLIST_tmem``,
``FOURSTATE_NETLIST_tmem_quadrant`` and ``FOURSTATE_NETLIST_tmem_issue``. The
top's netlist holds the partitions as blocks, which the partitions' netlists
fill. While the top has no netlist its RTL is used instead, and a partition
without a netlist fails the run.

Scan shift run
--------------

Chains 0 to 3 belong to the top, 4 to 7 to ``u_quadrant0``, 8 to 11 to
``u_quadrant1``, 12 to 15 to ``u_issue``, 16 to 19 to ``u_quadrant2`` and 20
to 23 to ``u_quadrant3``. The flow stitches them after placement.
``scripts/sim/scan_chains.py`` reads the stitched netlists of the top and the
partitions, follows every chain from ``scan_in[c]`` through scan flops (SI in,
QN out), buffers, inverters and lockup latches, and writes each chain's flop
count and polarity. ``SDFHx`` has only QN, so every flop inverts, and the
polarity is the parity of the flops and inverters on the chain. The script
fails, and the run with it, when:

- ``scan_in[c]`` reaches no scan flop (reported as "no stitched netlist"),
- a chain stops, forks, loops or ends on another chain's ``scan_out``,
- a chain holds no flop,
- a scan flop's SE is not driven from ``scan_en`` through buffers,
- a scan flop lies on no chain.

``tmem_scanshift_tb`` (``scripts/sim/scanshift_tb.sv``) then holds ``scan_en``
high and both resets asserted, runs ``clk`` at 100 MHz with ``reg_clk`` in
phase, and leaves every functional input unconnected, so it floats at X. It
shifts a pseudo-random pattern of its own into every chain for the longest
chain's length plus 128 cycles. After L edges, ``scan_out[c]`` of a chain of
L flops must equal the bit driven L edges earlier, inverted if the chain
inverts. A wrong length, a stuck or unknown bit and a polarity error all show
as wrong bits. The run prints each chain's flop count, polarity, bits judged
and bits wrong.

The netlists are read from ``SCAN_NETLIST_tmem``,
``SCAN_NETLIST_tmem_quadrant`` and ``SCAN_NETLIST_tmem_issue``, which default
to each level's ``6_final.v``. With ``SCAN_FROM=place`` they are written from
each level's ``3_place.odb`` with OpenROAD's ``write_verilog`` first, so the
chains can be shifted before routing. A missing file fails with
``SCANSHIFT FAIL: no stitched netlist``.

Fault demonstrations
--------------------

``make fourstate-fault`` copies ``rtl/`` under ``build/sim/fourstate-fault/``,
changes the copy of ``tmem_port_out.sv`` so that ``head_valid`` keeps its
value through reset, and runs ``fourstate-rtl`` on the copy. The target
passes only if that run fails with an unknown valid. ``make scanshift-fault``
traces the top's stitched netlist, ties SI of the middle flop of chain 0 to
0 in a copy, and shifts the copy against the true netlist's chain table. It
passes only if chain 0 shows wrong bits.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - ``fourstate-rtl``
     - ``rtl/``
     - pass: 16,326 values judged, 0 unknown, 0 data mismatches, 1,048 ns
       simulated in about 5 s
   * - ``fourstate-netlist``
     - ``1_2_yosys.v`` of the top and both partitions
     - pass: 16,326 values judged, 0 unknown, 0 data mismatches, in about
       90 s with the compile
   * - ``fourstate-rtl`` with ``+idle_unknown``
     - ``rtl/``
     - pass, as above
   * - ``fourstate-netlist`` with ``+idle_unknown``
     - ``1_2_yosys.v`` of the top and both partitions
     - fail: ``tc_cmd_valid`` unknown from 485.5 ns, then ``bar_valid`` and
       every quadrant's valids, and issue stops
   * - ``fourstate-fault``
     - ``head_valid`` held through reset
     - failed as intended: 13 unknown valids on ``tc_cmd``, ``bar_``,
       ``tc_rd`` and ``rf_ld`` at 63.5 and 64.5 ns, just after the release
   * - ``scanshift``, ``scanshift-fault``
     - no stitched netlist yet
     - fail with "no stitched netlist"
   * - ``scanshift-tmem_quadrant``, ``scanshift-tmem_issue``
     - placed partitions (``SCAN_FROM=place``), whose scan flops still feed
       their own SI
     - fail with "no stitched netlist: scan_in[0] reaches no scan flop"

The ``+idle_unknown`` failure on the netlist is X pessimism, not a fault of
the logic. In an idle cycle with an entry busy, the X descriptor makes the
in-flight table's overlap X. The RTL then still computes ``allocate`` as 0,
since ``overlap ? allocate_hold : allocate_clear`` has 0 on both sides, but
the synthesized gates of ``settle_valid`` pass the X on. ``mma_push`` of the
next cycle is X, the MMA done-tracking FIFOs lose their ``full`` and
``empty`` flags, and ``mma_send`` stays X from then on. Registering the
overlap and the settle state only when decode is valid would keep netlist
simulation with unknown idle data clean. The earlier synthesis of
``tmem_issue``, run with the top's RTL, passed with the same unknown idle
data.

The shift itself has not been run yet, because no level has stitched chains,
and ``scanshift-fault`` has not yet been seen to fail for the right reason.
Both stay open until the flow stitches the chains.

What the runs leave out
-----------------------

- Both runs have zero delay. Timing in shift and func modes is for sign-off.
- The four-state run does not judge ``scan_out`` in func mode, which carries
  flop state rather than control.
- Each reset alone in mid-traffic, and an access in the first cycle after it,
  are covered by the testbench (``+test=reset_main``, ``+test=reset_reg``),
  not here.
- The kit's sequential models are not used (see Cell models).
- The netlists are the synthesized ones. Placed and routed netlists, with
  their buffers and clock tree, are read once ``6_final.v`` exists.
