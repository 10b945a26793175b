Verification
============

The top-level testbench drives ``tmem`` at its pins only and checks every
outgoing beat against a reference model. Both were written from *TMEM
interface*, *Partition interfaces* and the encodings in ``tmem_pkg``, without
reference to the RTL. The same bench tests the partitions where they stand,
so sign-off also uses it with ``dut.u_quadrant0`` and ``dut.u_issue`` as the
instance whose power is reported.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/tmem_tb_pkg.sv``
     - knobs, random numbers, descriptor builders, beat packing, the tensor
       cores' arithmetic, and the tensor-core agent's buffers
   * - ``model/tmem_model.sv``
     - the reference model
   * - ``tb/tmem_tc_writeback.sv``
     - tensor-core write-back driver of one quadrant
   * - ``tb/tmem_tb.sv``
     - ``tmem_tb``: clocks, resets, the DUT, drivers, monitors and the runs
   * - ``tb/tmem_tb_late.sv``
     - the late-change monitor, bound into every quadrant by our own check
       only (Late change below), never by sign-off

The model is a sequential interpreter of descriptors in the order they cross
the ``desc_`` pins. It keeps the 128-lane by 256-column store as bits, with a
known flag per column of each quadrant, and the allocator, error flags and
expected outputs. From each descriptor it predicts:

- the ``tc_cmd`` stream, exactly, in descriptor order,
- per quadrant, the ``tc_rd`` columns of every accumulating MMA, with the
  store as it was before that MMA,
- per quadrant, the ``rf_ld`` columns of every LOAD, with its tag and the store
  after every earlier MMA and before any later one,
- the ``bar_`` arrivals in commit order, and the allocation results as three
  ordered lists (grants, retries, bad sizes) whose mutual order is free,
- the ERROR flags and the allocated granules.

Only columns written since the start of the run are checked for value. A
column read before any write, or written from such a read, has an unknown
value. The tensor-core agent computes each write-back lane as the old lane
plus a hash of the descriptor, the lane and the column, or as the hash alone
without accumulate, so a beat sent to the wrong lane, column or MMA shows up
in the next read or load.

The agents around the DUT:

- The descriptor driver offers one descriptor at a time, with random gaps
  between them, and holds it until it is taken.
- The tensor-core model takes every ``tc_cmd`` and returns each MMA's columns
  on ``tc_wb_q<q>`` in MMA order, with a random latency counted from the
  arrival of that column's read (accumulate) or of the command. It accepts
  every read and never makes a write-back wait for a later read. On request
  it ends an MMA with an early ``last`` after a whole column or inside one,
  sends columns past the range up to a late ``last``, holds back one MMA or
  every MMA from a given one on, or sends stray columns.
- The receivers of ``tc_cmd``, ``tc_rd_q<q>``, ``rf_ld_q<q>`` and ``bar_``
  drive ready at random, in a toggle pattern, or held low, per port. A
  ``tc_rd`` receiver can also stop after a given number of beats.
- The register-port driver runs the four-phase handshake on ``reg_clk``. That
  clock runs at 5.0317 ns, 0.6% slow of its nominal period, and starts at a
  random phase, so its edges slide across every phase of ``clk``.
- When ``rst_n`` is asserted, the tensor-core model and the register-file
  sinks discard everything in flight, as the interface requires.

Checks
------

At every ``clk`` edge the monitor checks:

- each transfer on ``tc_cmd``, ``tc_rd``, ``rf_ld`` and ``bar_`` against the
  model, so a lost, repeated or reordered beat fails the run,
- ``last`` on beat 3 of the final column of every range, and nowhere else,
- that a refused beat stays on the pins unchanged until it is taken,
- that no outgoing valid is high while the model expects nothing on that port,
- that two loads of one quadrant leave in descriptor order unless the earlier
  one may be waiting for an MMA, and that a load is not interrupted by another,
- that an arrival leaves only after every earlier MMA's write-back has been
  accepted in every quadrant of its mask,
- that every ready and valid pin is low from the third edge after ``rst_n``
  falls until it rises again, and that ``reg_ack`` is low from the third
  ``reg_clk`` edge after ``reg_rst_n`` falls,
- that ``desc_ready`` stays low while CONTROL pause is set.

On ``reg_clk`` the monitor checks that ``reg_ack`` rises only while
``reg_req`` is high, falls only after ``reg_req`` has fallen, and that
``reg_rdata`` holds while ``reg_ack`` is high. When the block is quiet the
runs read STATUS, ERROR and the three counters and compare them exactly with
the model and the transfers counted at the pins. A counter read in mid-traffic
must lie between the counts at the rise of ``reg_req`` and at the rise of
``reg_ack``.

A gate-level run starts from random or all-ones register values, so the
power-up sequence is written for it. Both resets start high and fall just
after time zero, since the synchronizers' asynchronous clear acts on that
edge, and each is held for at least four cycles of its own clock, as the
interface requires (12 ``clk`` cycles, then five ``reg_clk`` edges). The
design's own assertions are held off (``$assertoff``) until then, since the
issue partition's protocol assertions would otherwise fire before its reset
has arrived.

A run that stops moving fails: 3,000 cycles without a transfer on any port
while work is outstanding, a register access without an answer for 2,000
``reg_clk`` cycles, or 60,000 cycles in all.

Model timing assumptions
~~~~~~~~~~~~~~~~~~~~~~~~

The model cannot see inside the block, so three rules bound what it assumes.

- An MMA whose last write-back beat crossed the pins at least 16 cycles before
  a LOAD is taken as done for that LOAD. Otherwise the LOAD may be waiting, and
  a later load may pass it.
- After a ``rst_n`` reset, a column keeps its known value only if the last
  MMA to write it had all its write-back accepted at least 64 cycles before
  the reset. Every other column of an MMA in flight becomes unknown, since its
  write-back may have been lost in the buffers.
- Which FREEs the allocator has applied when it grants a waiting ALLOC depends
  on timing (*TMEM interface*, Ordering). The random runs therefore send a
  FREE only when no grant is outstanding and no other ALLOC or FREE is on its
  way, and keep at most three ALLOCs waiting, so that a retry never depends on
  timing either. The allocator run places its FREEs so that only one block can
  be the answer.

Runs
----

Each run is one entry of the bench's plusargs list. Sign-off adds
``+period_ns`` last, and ``clk`` takes that period.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the model
     - covers
   * - ``+test=workload``
     - accumulating MMAs alternating over two ranges of 16 columns and LOADs of
       32 columns on a third range, all quadrants, full ready
     - prints ``stream_cycles``, ``stream_columns`` and
       ``read_latency_cycles``; fails if the latency exceeds 7 or any stream
       takes more than four cycles a column, also for a run of 48 one-column
       LOADs on every quadrant
     - R2, R11
   * - ``+test=latency``
     - single accumulating MMAs on an idle block with seven masks, LOADs on
       one to four quadrants, a LOAD in each granule while a non-accumulating
       MMA walks another granule and marks a column pending in every cycle,
       then MMAs and LOADs of 1 and 256 columns
     - fails if any first ``tc_rd`` or ``rf_ld`` beat comes more than 7 cycles
       after its descriptor
     - R11, count field, granule check
   * - ``+test=hazards``
     - a LOAD offered 0 to 9 cycles after the last write-back beat of its MMA
       in every quadrant, for one accumulating MMA, two non-accumulating MMAs
       and two overlapping accumulating MMAs; two loads stalled on ``rf_ld``
       and a non-accumulating MMA with a COMMIT; an MMA after an overlapping
       LOAD; a LOAD behind a held MMA; a held LOAD released while independent
       LOADs issue back to back; a sweep of the overlap check (below); a K
       loop of four MMAs and a LOAD; then random traffic on 16 hot columns
     - the COMMIT retires while ``rf_ld`` is held; no ``tc_cmd`` before the
       earlier LOAD has read; later work passes a held LOAD; each probe of
       the sweep waits or goes ahead as its range says; the LOAD behind the K
       loop starts within 60 cycles
     - R1, R2, R6, late change
   * - ``+test=allocator``
     - requests of every size, a full allocator with a waiting ALLOC and a
       COMMIT, a full request FIFO with further ALLOCs, bad sizes and bad
       FREEs, then a full allocator with a full FIFO, ``bar_ready`` held low and
       nine ALLOCs beyond it, then random allocation traffic
     - the COMMIT's arrival leaves while the ALLOC waits; every ALLOC is
       answered once ``bar_ready`` rises; STATUS granules and idle
     - R4, R7, second review case 4
   * - ``+test=barriers``
     - a sweep of the in-flight table (below); COMMITs among MMAs with
       write-back latencies up to 40 cycles, a COMMIT behind a held MMA with an
       ALLOC after it, twelve COMMITs against a low ``bar_ready``, COMMITs
       mixed with allocation results
     - each COMMIT of the sweep waits for its own MMA, and each late MMA for
       the LOAD before it; the grant passes the waiting arrival; arrivals stay
       in order
     - R4
   * - ``+test=backpressure``
     - random traffic with every ready toggling each cycle and every incoming
       valid gapped each cycle, then 45% ready and 30% gaps, then long stalls
       of single ports
     - no lost or repeated beat
     - R3
   * - ``+test=errors``
     - every issue error alone; early ``last`` in a 32-column accumulating MMA
       while ``tc_rd`` is still inside its range, followed by an MMA and a LOAD
       on those columns; the same with ``tc_rd`` held low and a
       non-accumulating MMA behind it, whose write-back fills the buffer and
       waits; early ``last`` without accumulate; early ``last`` inside a
       column; late ``last``; stray write-back; an accumulating MMA queued
       right behind one closed early, then another on its column while its
       write-back is held, with the closed MMA in queue entries of both
       parities; all on each quadrant; the four counterexamples of the
       ordering models on each quadrant (below);
       a LOAD clipped at 255; errors raised while software clears them
     - ERROR read and cleared after each case, writing 0 clears nothing and
       writing 1 clears only its bit; read latency at most 7 right after the
       early ``last``, when the banks last served a read
     - R8, second review case 1, ordering model findings
   * - ``+test=reset_main``
     - ``rst_n`` asserted at a random phase in mid-traffic, once with a
       register write in flight, twice with a read in flight (ID and
       SCRATCH), three times with a descriptor offered and a register request
       raised in the first cycle after release; then a scan shift of 24
       cycles with both resets held
     - pins low during reset; the in-flight access completes once, ID reads
       its value, SCRATCH reads the old or the reset value; store kept;
       registers back to their reset values
     - R9, R10, second review cases 2 and 3
   * - ``+test=reset_reg``
     - ``reg_rst_n`` asserted in each phase of a SCRATCH write (request up, ack
       up, request down, before ack) while traffic runs on ``clk``, and a
       request raised in the first ``reg_clk`` cycle after release
     - ``reg_ack`` low in reset; SCRATCH reads the old or the new value; ERROR,
       CONTROL and DESC_COUNT untouched; the ``clk`` traffic is undisturbed
     - R9, R10
   * - ``+test=regport``
     - every register after reset, writes to read-only and unmapped addresses,
       CONTROL pause, counters after known traffic and in mid-traffic, STATUS
       with decode stalled, partial clears of ERROR
     - exact register values
     -
   * - ``+test=random +seed=N``
     - three phases of mixed traffic with random knobs, including bad
       descriptors and LOADs clipped at 255, with counter reads
     - registers exact after each phase
     - all

The hazards run sweeps the overlap check of the in-flight table. A target is
placed in each entry in turn, first an accumulating MMA and then a LOAD. Loads
held behind an anchor MMA fill the entries below it and finish once the target
is in place, and a low ``tc_rd`` or ``rf_ld`` ready keeps the target busy.
Probes of the other kind then miss its range by one column at either end, with
two lengths each, and probes in the other quadrants overlap it, as does an MMA
in its own quadrant when the target is an MMA. All of these must go ahead.
Probes that touch its first or last column, or reach one to three columns
into it, must wait for it. The target ranges differ from entry to entry, so
the comparators of every entry see different operands.

The barriers run starts with a sweep of the in-flight table. An MMA takes the
lowest free entry, and its commit epoch is the number of COMMITs accepted
before it, modulo 8. An anchor MMA whose write-back is held fills the table
with LOADs held behind it. Up to four single-quadrant MMAs sit at every fourth
entry, each followed by a COMMIT and by a LOAD held on that MMA alone. One more
MMA per such LOAD overlaps it at the end, so it must wait until that LOAD has
read. The write-backs are then let go one MMA at a time, which leaves each
COMMIT waiting for its own MMA only. Padding COMMITs set the epoch. Over 32
layouts every entry holds MMAs of all eight epochs and of all four quadrants,
and every entry but the first holds a held LOAD.

The hazards run tests a LOAD of a column whose write-back may still sit in
the quadrant's buffer as the frozen design expects it: the LOAD returns the
written value. A hold and a service from the buffer differ only in latency,
which this run does not check, and at the frozen latencies no load meets its
column complete in the buffer. The late change is tested by the forced cases
of our own check (Late change below).

Ordering model cases
~~~~~~~~~~~~~~~~~~~~

The Murphi models found four faults in the ordering rules as first written,
each with a test case (*Ordering models*, Findings). The errors run holds all
four as directed sequences. They run on each quadrant in turn, after the
other early-``last`` cases, and each quadrant's set ends with ERROR read and
cleared. ERROR must then show that quadrant's early-``last`` flag and nothing
else, so a stray or late ``last`` raised by a lost beat fails the run. The
model checks every read and load beat against its prediction, and
``wait_quiet`` fails on a beat that never arrives.

The tensor cores act on the beats they have taken, not on fixed cycles. The
receiver knob ``rd_allowance`` lets ``tc_rd`` take a given number of beats
and then holds its ready low. Set to four, it stops the read sequencer inside
an accumulating MMA of four or more columns right after its first column,
because both read entries are then full. Write-back beats follow the reads
they depend on, with no added latency.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - case
     - sequence in one quadrant
     - decision
   * - done before the buffered columns are pending
     - MMA on columns 0 to 3 with accumulate, closed after column 0, with
       ``tc_rd`` taking only that column. A non-accumulating MMA on columns
       0 and 1, sent once the fourth read beat is taken. A LOAD of column 1,
       sent three cycles after that MMA's last write-back beat. ``tc_rd`` is
       released 40 cycles later.
     - 1
   * - early last clears an earlier MMA's pending bit
     - With ``tc_rd`` and ``rf_ld`` ready toggling, an accumulating MMA on
       columns 8 to 15 and a LOAD of columns 16 to 23 keep the read and load
       sequencers busy. Then a non-accumulating MMA on column 1, one on
       columns 0 and 1 closed after column 0, and a LOAD of column 1. A
       second pass adds an accumulating MMA on column 1 before the LOAD.
     - 3
   * - reads after an early last set no pending bits
     - Accumulating MMA on columns 8 to 15, closed after column 8, with
       ``tc_rd`` holding after that column for 50 cycles. Meanwhile a
       non-accumulating MMA on columns 0 and 1, closed after column 0, and an
       accumulating MMA on column 0. A second pass puts a non-accumulating
       MMA on column 0 in front of them.
     - 2
   * - write-back reserve of two beats
     - The first MMA of the first case, then a non-accumulating MMA on
       columns 0 to 3 whose sixteen beats the tensor cores offer in every
       cycle. ``tc_rd`` is released 40 cycles later, and a LOAD of columns 0
       to 3 follows. The run also fails if that MMA's write-back completes
       while ``tc_rd`` is held, since the buffer holds eight beats.
     - 4

The second pass of the third case is needed for the RTL. After a read grant
the bank slot arbiter favours the write, so without the leading MMA the
buffered column reaches the banks before the next MMA's read even when no
pending bit orders them. The leading MMA's write makes the last grant a
write, and the read then wins the slot.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - measured in the workload run as
   * - ``stream_columns``
     - 128 columns on each of the twelve streams
   * - ``stream_cycles``
     - the largest span, over the twelve streams, from the first beat of the
       first measured column to the first beat of the column after the last.
       The window starts at the latest of the streams' ninth columns, so that
       every stream is past its start.
   * - ``read_latency_cycles``
     - edges from the one at which the MMA's descriptor crosses ``desc_`` to
       the one at which ``tc_rd_valid`` is first seen high, on an idle block
   * - ``cycles``
     - length of each run, printed at its end

Running
-------

``make bench`` builds the bench with Verilator into ``build/bench/`` and runs
every entry of the list below, one log each. Sign-off reads the same list
from the bench entry of ``design.json``:

.. code-block:: text

   top      tmem_tb
   files    tb/tmem_tb_pkg.sv model/tmem_model.sv tb/tmem_tc_writeback.sv tb/tmem_tb.sv
   plusargs +test=workload, +test=latency, +test=hazards, +test=allocator,
            +test=barriers, +test=backpressure, +test=errors, +test=reset_main,
            +test=reset_reg, +test=regport, +test=random +seed=1,
            +test=random +seed=2

``+verbose=N`` prints the model's outstanding work and the pins every N
cycles, which is the quickest way into a hang.

Verilator notes
~~~~~~~~~~~~~~~

Three properties of Verilator 5.046 shaped the bench.

- A resumed process's nonblocking write is visible to other processes at the
  same edge. The register-port pins, driven from a process that waits on
  ``reg_clk``, therefore change 100 ps after the edge.
- A ``push_back`` into an array of queues whose size is not a power of two is
  lost. The stream timestamps use sixteen queues for twelve streams.
- Tasks and functions are inlined at every call. Helpers are static class
  methods, which are built once, and the register handshake and random traffic
  each run in one process that the runs call into. Bench and RTL then build in
  about 100 s with three jobs.

Results
-------

We ran ``make bench`` on the RTL with Verilator 5.046 and ``+period_ns=1``.
Every run passed. The seconds are those of each run alone on one core.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``+test=workload``
     - 1,703
     - 0.22
   * - ``+test=latency``
     - 4,636
     - 0.51
   * - ``+test=hazards``
     - 24,859
     - 3.00
   * - ``+test=allocator``
     - 3,640
     - 0.44
   * - ``+test=barriers``
     - 8,854
     - 1.07
   * - ``+test=backpressure``
     - 12,109
     - 1.74
   * - ``+test=errors``
     - 15,605
     - 2.26
   * - ``+test=reset_main``
     - 5,981
     - 0.86
   * - ``+test=reset_reg``
     - 4,518
     - 0.75
   * - ``+test=regport``
     - 8,697
     - 0.95
   * - ``+test=random +seed=1``
     - 17,787
     - 2.75
   * - ``+test=random +seed=2``
     - 21,725
     - 1.88
   * - total
     - 130,114
     - 16.4

The workload run gives ``stream_cycles`` 512 for ``stream_columns`` 128, that
is 4.0 cycles per column on the slowest of the twelve streams (every stream
took 512), and ``read_latency_cycles`` 7. Its run of one-column LOADs moved 32
columns in 128 cycles on every quadrant. The latency run measured at most 7
cycles over seven masks, and every LOAD started within 7 cycles. On the RTL
before the pending lookahead, the hazards, barriers, errors and workload runs
also passed with two other seeds, and the hazards run with
``+period_ns=2.5``. We have not repeated those runs since.

To see the checks fail, we built the bench once with the kit's
``fakeram_256x128`` model, which ORs a write into the old word. The workload
and hazards runs failed at the first column written twice. Every check added
for a mutant below was seen to fail on that mutant.

Ordering faults
~~~~~~~~~~~~~~~

We built the bench against the RTL before the fix of decision 2 and against
four variants of the current RTL, each changed in one place in a scratch copy,
and ran the errors run on each.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - RTL
     - change
     - errors run
   * - before the fix of decision 2
     - ``pending_set`` is ``walk_pass && !walk_closed`` in
       ``tmem_quadrant_mma_queue.sv``, without ``walk_unwritten``
     - fails in the second pass of the third case on every quadrant. The read
       of column 0 returns the value before the buffered write, first at
       cycle 10,469, and later reads of column 0 differ as a result. The run
       stops once it has more than 30 errors.
   * - done without the walk
     - ``head_finished`` without ``entry_walked``
     - fails in the first case on every quadrant. The LOAD of column 1
       returns the old value (16 errors).
   * - early last clears every later column
     - ``flush_needed`` compares ``head_flush_from`` with ``entry_last``
       instead of ``entry_set_end``
     - passes
   * - reserve one beat short
     - the ``4'd1`` term, or the ``ready_previous`` term, left out of
       ``beats_held`` in ``tmem_quadrant_writeback.sv``
     - fails in the fourth case on every quadrant, where the LOAD returns a
       column that a later beat overwrote in the buffer (8 errors each). The
       earlier case of a non-accumulating MMA behind a closed one fails too.

The first pass of the third case, which is the model's sequence as written,
passes on the RTL before the fix, for the arbitration reason given above.

No sequence of ours shows the third variant at the pins. A closed MMA's walk
still stops at a pending bit set by an earlier MMA, and done waits for the
walk, so that column has been written before the flush can start. We found
no timing in which the flush reaches a bit that a later MMA had already set.
The pipeline model agrees (*Ordering models*, Pending checks that the timing
already covers). The second case stays in the run as the message model's
sequence, and decision 3 rests on that model.

With these cases in the errors run, sign-off's bench check on the top passed
all twelve runs, and its mutant check again caught 28 of 30 drawn over all
modules and 20 of 20 in control logic, in 415 s. Coverage was not run again
for this change.

Pending lookahead and register-port read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quadrant's sequencers start cycle 4 from a registered pending bit, and an
idle sequencer checks a broadcast against one registered bit per granule
(*TMEM specification*, Read pipeline). The register port selects its read
word one ``clk`` cycle after the access, from ``clk`` registers only. We
checked both changes as follows.

- The lookahead alone, in a scratch copy that still looked the broadcast up
  among all 256 bits, gave the same cycle count as the RTL before it in each
  of the twelve runs. The lookahead therefore moves no transfer by a cycle.
- With the granule check as well, every run passed. The workload figures
  stayed at 512 cycles for 128 columns and a read latency of 7, and every
  LOAD of the latency run started within 7 cycles. Runs whose random traffic
  depends on timing took a different number of cycles (table above).
- Two cases were added. The latency run sends a LOAD into each granule while
  a non-accumulating MMA walks another granule, and fails above 7 cycles. A
  granule bit that takes every set, a mutant that the check drew, failed it
  at 8 cycles. The errors run queues an accumulating MMA right behind one
  closed early, with the closed MMA in entries of both parities, and another
  on the same column while the first one's write-back is held. A walk that
  reads the closed bit of the neighbouring entry, also a drawn mutant,
  failed it at the first read of column 200. Both cases pass on the RTL
  before the change.

Sign-off's checks with three jobs then gave these figures, all above their
bars. Survivors are explained below.

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - lines
     - branches
     - mutant check
   * - ``tmem``
     - 28 of 30
     - 19 of 20
     - 100% (730)
     - 100% (335)
     - 660 s
   * - ``tmem_quadrant``
     - 28 of 30
     - 18 of 20
     - 100% (297)
     - 100% (143)
     - 227 s

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

We ran sign-off's mutant and coverage checks on each level with four jobs.
Both partitions are tested where they stand, with the top's bench. The bars
are 26 of 30 mutants drawn over all modules, 14 of 20 in control logic, and
90% of lines and of branches.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, after
     - lines, after
     - branches, after
     - mutant check
   * - ``tmem``
     - 23 of 30
     - 28 of 30
     - 20 of 20
     - 100% (700)
     - 100% (327)
     - 383 s
   * - ``tmem_quadrant``
     - 27 of 30
     - 28 of 30
     - 19 of 20
     - 100% (280)
     - 100% (138)
     - 142 s
   * - ``tmem_issue``
     - 22 of 30
     - 26 of 30
     - 20 of 20
     - 100% (322)
     - 100% (147)
     - 146 s

The first top run used ``INFLIGHT_DEPTH`` 32 and an earlier in-flight table,
and the issue partition's RTL changed again between our runs, so the draws
moved. Each figure is from the RTL of its own run. Before this work the bench
reached 100% of lines and 99.7% of branches at the top (326 of 327). The
branch it missed is an early ``last`` inside a column. The mutant checks
took 595 s, 132 s and 180 s before and 383 s, 142 s and 146 s after, about
11 minutes together. Each coverage check takes about one minute. That leaves
little of the 20 minutes that CI aims at.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor was rerun from its command file, its effect at the pins worked
out, and a check added where some input shows it.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - effect
     - answer
   * - top
     - ``tmem_port_out.sv``: ``inner_ready`` of ``u_tc_rd_q3`` stuck at 0
     - quadrant 3 loads its output register every other cycle, so ``tc_rd_q3``
       moves a column in 8 cycles
     - workload run fails above four cycles a column
   * - top
     - ``tmem_quadrant_arbiter.sv``: ``!request[2]`` stuck at 0 in quadrant 3
     - a read after a read waits a cycle, so the first read after an early
       ``last`` takes 8 cycles
     - errors run measures the read latency right after each early ``last``
   * - top
     - ``tmem_quadrant_writeback.sv``: ``accept && column_done`` stuck at 1
       for ``entry_column`` in quadrants 2 and 3
     - a column waiting in a full write-back buffer takes the next column's
       address
     - errors run: a non-accumulating MMA behind one closed early, with
       ``tc_rd`` held low
   * - top
     - ``tmem_issue_table.sv``: ``pending``, ``stored_epoch``, ``epoch_busy``
       and ``releasable`` of single entries (17 to 23 at depth 32)
     - an MMA in that entry is done at once or hidden from its COMMIT, or a
       held LOAD there is never released
     - barriers run: sweep of the in-flight table
   * - quadrant
     - ``tmem_quadrant_mma_queue.sv``: bit 6 of ``read_position`` stuck at 1
       in ``check_passed``
     - a write-back column below 64 passes the order check before the read
       sequencer sets its pending bit, which then stays set
     - errors run: the same write-back that waits behind the closed range
   * - issue
     - ``tmem_issue_table.sv``: ``clear``, ``settle_onehot``, ``issued``,
       ``lowest`` of the release pick, the read address of ``mma_quadrants``
       in ``epoch_busy``, and the write of ``load_quadrants`` into ``pending``
     - an entry finishes early, never settles, or several held LOADs are
       picked at once
     - barriers run: sweep of the in-flight table
   * - issue
     - ``tmem_issue_table.sv``: terms of the overlap comparators and of
       ``other_kind``
     - a LOAD or MMA beside an entry is held, or one that overlaps it is not
     - hazards run: sweep of the overlap check
   * - issue
     - ``tmem_issue.sv``: ``~release_fire`` stuck at 1 in ``load_send``
     - a decoded LOAD and a released LOAD broadcast in the same cycle, and one
       is lost
     - hazards run: a held LOAD released while independent LOADs issue back
       to back

These survivors remain. None is a fault of the RTL.

- Top, ``tmem_reset_sync.sv``: ``hold_stage[0]`` of ``u_reg_rst_sync_clk``
  stuck at 1, so ``reg_rst_n`` no longer resets the ``clk`` half of the
  register-port handshake. That half returns to idle by itself once
  ``reg_req_q`` is reset, which takes at least four ``reg_clk`` cycles. What
  changes is only whether a write abandoned by ``reg_rst_n`` is performed,
  and *TMEM interface* leaves that open.
- Top, ``tmem_issue.sv``: ``rst_n_boundary`` stuck at 1 in
  ``queue_ready & rst_n_boundary``. The top's gate on ``desc_ready`` still
  holds the pin low in reset, and after release the pin rises one cycle
  earlier. The descriptor then reaches decode after the issue partition has
  left reset, and the specification fixes no cycle for the first ready.
- Quadrant, ``tmem_quadrant.sv``: ``reset_n`` stuck at 1 in
  ``credit_mma_q && reset_n``. A credit pulse can leave in the first cycle of
  a reset, and the issue partition, which is then in reset too, drops it.
  Nothing changes at the block's pins.
- Quadrant, ``tmem_quadrant_writeback.sv``: bit 1 of the reset value of
  ``entry_owned`` inverted. The flag is written together with
  ``entry_passed`` before any write can use it, so the mutant is equivalent.
  The proof did not finish on the quadrant.
- Quadrant, ``tmem_quadrant.sv``: ``mma_done`` stuck at 1 as the condition of
  the ``done_kind`` update (control draw). ``done_kind`` and ``done_tag`` then
  change in cycles without a done report, and the issue partition reads them
  only with ``done_valid``. Nothing changes at the block's pins.
- Quadrant, ``tmem_quadrant_mma_queue.sv``: ``head_finished`` stuck at 1 in
  ``flush_clear`` (control draw). The flush of a closed MMA's unwritten
  columns may then start before its walk ends. Once the MMA is closed its walk
  sets no bit at or past the early ``last``, so the flush clears the same
  bits, only earlier. No later MMA walks those columns before this walk ends,
  and a LOAD of them waits for this MMA's done, so nothing changes at the
  pins.
- Top, ``tmem_quadrant_pending.sv``: the set forwarded into the next column
  of the read walk's lookahead stuck at 1, in ``u_quadrant1`` (control draw).
  The read walk sets only the column it passes, so the term is always false
  for the next column, and stuck at 1 it holds the walk for one cycle after
  each column it marks. An accumulating walk needs a read entry, which the
  stream frees every four cycles, and a non-accumulating walk is still faster
  than its write-back, so no transfer moves.
- Issue, ``tmem_issue_table.sv``: one carry term of the overlap comparator of
  entry 13 (and of entry 8 in an earlier top draw). Such a term changes the
  result only for ranges that overlap by a few columns with particular low
  bits, which the sweep's probes at every entry did not meet.
- Issue, ``tmem_issue_table.sv``: ``one_left`` of the load tracking of
  quadrant 3 stuck at 1. A second LOAD to that quadrant is broadcast a cycle
  later when two issue in consecutive cycles. The quadrant reads one column
  every four cycles, so the loads leave on ``rf_ld`` at the same time.
- Issue, ``tmem_issue_fifo.sv``: ``full`` inverted on the pop-only branch of
  the load tracking of quadrant 1. Four load credits keep that tracking at
  four of its eight entries, so the flag only holds a LOAD to quadrant 1 at
  decode for a cycle now and then. We found no input that shows it at the
  pins.
- Issue, ``tmem_issue_table.sv``: ``done_now[1]`` stuck at 0 in the wait set
  that entry 11 takes when it settles. It needs a LOAD settling in entry 11 in
  the very cycle an overlapping MMA in entry 1 reports done. The hazards run
  meets that cycle only with the MMA and the LOAD in the lowest entries.

Late change
-----------

The late change (*TMEM specification*, Late change, designed in) is tested
at the pins by the patched bench and inside the quadrant by a check of our
own. The patches in ``eco/`` add the pin-level cases to the bench, turn the
forced cases' expectation from the hold into the copy (``LATE_COPY`` in
``tmem_tb_pkg``) and fit the monitor to the patched design. A copy
returns the value that a bank read after the write would, so the model
changes only in what a reset leaves in a column whose write-back still
waits in the buffer.

Pin-level cases
~~~~~~~~~~~~~~~

``+test=copy_pins`` drives the block at its pins only, with no force and no
monitor. In each quadrant an accumulating MMA on columns 32 to 39 is closed
by an early ``last`` after column 32, and ``tc_rd`` takes that column's four
beats and then holds its ready low. The read walk stops inside that range,
so the write-back of a later non-accumulating MMA waits complete in the
buffer without being passed, and it cannot reach the banks until
``tc_rd_ready`` rises. A LOAD of those columns must leave on ``rf_ld``
within 100 cycles of the last write-back beat, while ``tc_rd_ready`` is
still low, or the case fails. The model checks the data and tag of every
beat, and ERROR must then show the quadrant's early-``last`` flag alone.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - MMAs behind the stopped walk
     - LOAD
   * - LOAD after the write-back
     - one on column 64
     - column 64, at the pins two cycles after the last write-back beat
   * - LOAD before the write-back
     - one on column 64, its write-back held back for 20 cycles
     - column 64, held in the in-flight table until the done
   * - two columns
     - one on columns 64 and 65, filling both entries
     - columns 64 and 65, two cycles after
   * - two writes of one column (two passes)
     - two on column 64, both complete
     - column 64, two cycles after, returning the second MMA's data
   * - LOAD 30 cycles after the write-back
     - one on column 64
     - column 64, not held by the table, so the idle sequencer copies it
       in its first cycle

Each pass of the two-write case fills three entries, so the passes start
from different gather entries. A copy of the older entry fails only in the
second pass. The run prints ``FIGURE late_load_cycles``, counted as the
specification defines it, the worst of the cases whose LOAD reached the pins
by two cycles after the last write-back beat.

Four more cases follow in each quadrant. They are not part of the figure.

- Reset with a column in the buffer. An MMA on column 64 is done while the
  read walk waits inside the closed MMA, and the arrival of a COMMIT behind
  both is written. A main-domain reset then discards the column that still
  waits unpassed in the buffer. A LOAD of column 64 waits at ``desc_``
  through the reset and is taken in the first cycle of ``desc_ready``. Then
  five MMAs are sent with their write-back held, and exactly four must
  reach ``tc_cmd``. The closed MMA is placed in the last queue entry, so
  that a report pointer which kept its value through the reset would be out
  of step with the first entry.
- Credits of done MMAs. With the walk again stopped inside the closed MMA,
  seven one-column MMAs on columns 64 to 70 follow, and the tensor cores
  return each write-back at once. After 100 cycles the closed MMA and the
  two MMAs whose columns fill the write-back entries must be done, and
  exactly four MMAs must have reached ``tc_cmd``. An MMA queue entry and its
  credit are freed only when the walk has passed it, so the other four MMAs
  wait in the issue partition until ``tc_rd_ready`` rises. The case then
  waits for every MMA to complete and loads columns 64 to 70 and 32 to 39,
  which the model checks.
- A load stopped on a buffered column. With the walk again held inside the
  closed MMA, an MMA on columns 64 and 65 leaves both complete in the
  write-back entries with their pending bits clear. With
  ``rf_ld_q<q>_ready`` held low for 24 cycles, a LOAD of columns 62 to 65
  reads 62 and 63 from the banks into both register-load entries, and the
  load walk stops on column 64, which must hold its registered hit. When
  ready rises, columns 64 and 65 must leave on ``rf_ld`` before
  ``tc_rd_ready`` rises again, and the model checks every beat.
- A load stepping onto a column in both entries, in two passes that start
  from different gather entries. With the walk held inside the closed MMA,
  two MMAs on column 64 leave it complete in both write-back entries, and
  a LOAD of 63 and 64 reads 63 from the banks and steps onto 64, so the
  copy follows the registered hit, which must name the later entry.

For the reset case the model decides what a reset leaves in a column. A
done MMA's columns count as written only 64 cycles after no read of an
earlier MMA waits at that quadrant's ``tc_rd`` pins, since the write waits
for the walk. At a reset before then, if more reads of earlier MMAs wait at
the pins than the walk can run ahead of them (3 columns), nothing of the MMA
can have been written, and the column keeps its value from before that MMA.
Otherwise the column is marked unknown, and any value read from it is
accepted.

Sign-off takes at most twelve runs, so the ECO's list runs these cases after
the errors run (``+test=errors +then=copy_pins``), and sign-off reads the
ECO's goal ``bench_max_late_load_cycles`` from that run.

Check of our own
~~~~~~~~~~~~~~~~

The check builds the same bench with ``tb/tmem_tb_late.sv`` bound into every
quadrant. That file holds the monitor, which counts waiting cycles,
withholds a quadrant's bank write for the forced cases of ``+test=late`` and
asserts the rules below. It reaches inside the design, so it runs on RTL
only and never in sign-off's runs. Without it, ``+test=late`` fails at once
with a line that names the force it could not apply.

On the patched design the monitor holds these rules in every run, forced or
not:

- No load waits with its column complete in a write-back entry. A loaded
  sequencer copies from a hit registered a cycle before, so a single cycle
  is allowed when the entry has only just filled (``copy_hold_cycles``).
- No load column is read from the banks while it is complete in an entry,
  except in the copy's own cycle, whose bank read is discarded.
- A copy comes from a complete entry that holds the column, and from the
  later one where both hold it.
- A passed entry is full, no beat lands in a full entry, and the two passed
  entries never hold one column.

The frozen RTL keeps the monitor as it was written for it, which fails a run
without a force if any load waits with its column complete or is copied.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - runs
   * - ``make late-frozen``
     - the frozen RTL with its monitor: the twelve runs and ``+test=late``,
       which expects every load to wait for its withheld write
   * - ``make late-faults``
     - the hazards run with ``+late_fault``, and three faults planted in
       copies of the frozen RTL, each of which must fail one of the
       monitor's rules
   * - ``make eco-src``
     - the patches applied to a copy of the RTL, model, testbench and
       specification under ``build/eco/src``
   * - ``make eco-bench``
     - the patched bench's twelve runs as sign-off runs them, the errors
       run with the pin-level cases after it
   * - ``make eco-late``
     - the patched copy with the monitor: the twelve runs and
       ``+test=late``. Each of the twelve must take the cycles that it
       takes in ``eco-bench``, so the monitor disturbs nothing. A run
       with no early done and no copy must also take the frozen RTL's
       cycles, and the others are listed. The workload's ``stream_cycles``,
       ``stream_columns`` and ``read_latency_cycles`` must equal the frozen
       RTL's, and ``late_load_cycles`` must be at most 13 in ``+test=late``
       and in the pin-level cases.
   * - ``make eco-coverage``
     - line and branch coverage of the quadrant's RTL on the patched copy,
       from Verilator's counters, with a goal of 90%
   * - ``make eco-faults``
     - ten broken versions of the copy, each of which must fail
       ``+test=late`` or the pin-level cases

Each run of the check prints these figures before its verdict.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - meaning
   * - ``pending_wait_cycles``
     - cycles, summed over the quadrants, in which the load sequencer has a
       column and a free entry but a pending bit stops it
   * - ``exact_wait_cycles``
     - those of them in which the exact bit stops a loaded sequencer
   * - ``complete_wait_cycles``
     - cycles in which a load waits with its column complete in an entry,
       beyond the allowed single cycles (must be 0)
   * - ``copy_hold_cycles``
     - the allowed single cycles (patched copy only)
   * - ``load_copies``
     - columns served from a write-back entry
   * - ``early_dones``
     - MMAs reported done before the read walk had passed them (patched
       copy only)
   * - ``done_to_write_cycles``
     - the longest time from an MMA's done to the write grant of its column
       that still waits in an entry
   * - ``late_load_unforced_cycles``, ``late_load_cycles``
     - the late load's latency without and with the force, as the
       specification defines it (``+test=late``), and ``late_load_cycles``
       of the pin-level cases

Results
~~~~~~~

We ran ``make eco-late`` (which runs ``eco-bench`` first) with Verilator
5.046 at ``+period_ns=1`` on the patch of run 106, in which a report
pointer reports the done on the write-back and the frozen done frees the
entry and the credit, and an idle sequencer copies in its first cycle.
Every run passed, and every run took the same cycles with the monitor as
without it. Eleven of the twelve had no early done and no copy, and took
exactly the frozen RTL's cycles (from 1,724 for the workload to 22,977 for
the hazards run). The errors run with the pin-level cases after it, the
reset and credit cases included, took 26,026 cycles, against 15,605 for the
frozen errors run alone, with 124 early dones, 32 copies and no
``copy_hold_cycles``. ``make ECO_DIR=build/eco-me eco-coverage`` read 100%
of the quadrant's 316 lines and 146 branches, for the twelve runs alone and
with ``+test=late``. The workload gave 512 cycles for 128 columns and a
read latency of 7, as on the frozen RTL. ``complete_wait_cycles`` was 0 in
every run. An earlier form of the patch returned the credit a cycle after
every done, and eight runs then took other cycles than on the frozen RTL
(the random run with seed 1 took 23,056 against 18,507).

.. list-table:: ``late_load_cycles``
   :header-rows: 1

   * - RTL
     - ``+test=late``
     - pin-level cases
   * - frozen
     - 47
     - not in the frozen bench
   * - committed patch
     - 13
     - 134, and the run fails
   * - patched, idle sequencer held a cycle (earlier form)
     - 13
     - 13
   * - patched, run 106
     - 12
     - 12

With the patch as first committed, done still waited for the walk, so the
LOAD stayed in the in-flight table until ``tc_rd_ready`` rose. We ran
``make eco-bench`` on a copy of the repository with that patch in place. The
errors run then failed all 24 pin-level cases with ``the LOAD of columns 64
to 64 still waits 100 cycles after its write-back, with tc_rd held``, and
the other eleven runs passed.

In ``+test=late`` on the patched copy, the case of a second MMA on the
withheld column now expects a copy. Its done no longer waits for its walk,
so the LOAD is released while that MMA's column waits complete in the other
entry, and it is served from there.

Planted faults
~~~~~~~~~~~~~~

Each fault below was seen to fail its run, with the message given, while
the unchanged RTL passes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - fault
     - change
     - failure
   * - late write
     - ``+late_fault`` on the frozen RTL, hazards run
     - the complete-column check, 179 cycles. Every data check passed.
   * - ``admission``
     - ``beats_allowed`` always 12
     - a beat lands in the full, withheld entry (``+test=late``)
   * - ``passed_kept``
     - ``entry_passed`` not cleared at the write grant
     - an entry passed but not full (hazards run)
   * - ``passed_early``
     - ``check_passed`` always set
     - both entries hold column 88, in the case of a second MMA on the
       withheld column (``+test=late``). The hazards run passes with this
       fault.
   * - ``write_pointer``
     - the slices copy the entry at ``write_entry``
     - data of column 45, the hit off the write pointer
   * - ``idle_candidate``
     - the hit's first candidate is ``load_position``
     - data of column 68 at the idle sequencer
   * - ``step_candidate``
     - the step and the jump take the presented column
     - data of column 61, two copies in one load
   * - ``jump_candidate``
     - the jump takes the next column
     - data of column 81, jump after a bank read
   * - ``tag_alone``
     - the match and the copy's own check take the tag alone
     - data of column 48 with the stale tag at index 1. With it at index 0
       the case passes, which is why both placements run.
   * - ``copy_from_held``
     - ``copy_from`` written only on a copy
     - data of column 53, bank read then copy
   * - ``hit_lost``
     - the registered hit is cleared when the sequencer neither steps nor
       jumps
     - ``a load waited 453 cycles with its column complete in a write-back
       entry`` (``+test=late``)
   * - ``bcast_uncopied``
     - an idle sequencer no longer copies in its first cycle
     - ``column 64 read from the banks while complete in a write-back
       entry``, then data of column 64 (pin-level cases)
   * - ``older_entry``
     - with both entries holding the column, the copy takes entry 1
     - ``column 64 copied from the older of two entries``, then data of
       column 64, in the second pass of the two-write case only (pin-level
       cases)
   * - ``credit_at_report``
     - ``credit_mma`` returned at the done report instead of at the
       frozen done
     - ``credit case, quadrant 0: 8 MMAs reached tc_cmd with tc_rd held,
       expected 4``, after ``5 MMAs done with tc_rd held, expected 3``, and
       then no progress (pin-level cases). Every other case passes with
       this fault.

On the patch of run 106 (``make ECO_DIR=build/eco-me eco-fault-NAME``),
``bcast_uncopied`` (the idle sequencer's first-cycle copy removed) is
caught with ``column 64 read from the banks while complete in a write-back
entry``, and ``credit_at_report`` (``credit_mma`` returned at the done
report instead of at the frozen done) with ``MMAs reached tc_cmd with tc_rd
held``. ``hit_lost`` (the registered hit cleared while the walk holds)
passes ``+test=late`` and every pin-level case but the stopped load, which
reads the stale bank for columns 64 and 65 under it. ``older_entry``, which
now changes only the registered hit's choice of entry, is caught by the
step onto a column in both entries (``column 64 copied from the older of
two entries``, then the data of column 64), in one of the two passes.
``older_entry_idle``, the same fault on the broadcast compare, is added for
the idle path. The first ten faults of the table are the results recorded
on the patch as first committed, and we have not rerun them since. The
``tag_alone`` fault now matches ``entry_full`` in place of
``entry_passed``, and each of the six copy faults still changes its
file.

The reset case was checked against three faults planted by hand in a copy,
which are not ``make`` targets, on the earlier form of the patch. Each failed the errors run followed by the
pin-level cases, and the pin-level cases alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - failure
   * - the pointer of the earlier done left out of the reset
     - in quadrant 0, five MMAs reached ``tc_cmd`` with their write-back
       held, against four, then the issue partition's assertion ``credit
       returned beyond the queue depth`` (``MMA done report out of broadcast
       order`` when the pin-level cases run alone)
   * - the model's earlier rule, in which a done MMA's columns count as
       written 64 cycles after the done
     - data of column 64 on ``rf_ld`` and ``tc_rd``, where the design
       returns the value from before the MMA and the model expects the
       MMA's
   * - a design that writes the discarded column to the banks at the reset
     - the same mismatch the other way, the design returning the MMA's value

Note that the model's branch which marks a column unknown is reached by no
run. It covers a done MMA that is not yet counted as written while 3 or
fewer reads of earlier MMAs wait at the pins. A design fault in that
window, such as a wrong value written at the reset, would pass.

A jump that takes the next column after a copy only delays the second
load's copy by a cycle, which the serializer hides. Only the case after a
bank read, with that next column in the other entry, shows it.

Coverage
~~~~~~~~

``make eco-coverage`` read 100% of the quadrant's lines (314) and branches
(142) on the patched copy, with the twelve runs and ``+test=late``, and with
the twelve alone.

Not run
~~~~~~~

- Sign-off's bench, coverage and mutant checks on the patched RTL and
  netlists with the pin-level cases. We ran sign-off's design check alone on
  a copy of the repository, which showed that a thirteenth run fails it
  (``13 runs (at most 12)``).
- The forced cases on any netlist. The monitor's names exist in the RTL
  only.
- The ordering models' variants of the copy.
- The four-state and scan shift simulations of the patched design.
