Ordering models
===============

The in-flight table, the quadrant's two broadcast queues, its read, write-back
and load sequencers and its pending bits decide the order in which
accumulator columns are read, written and loaded. We check these rules with
two Murphi models before their RTL is written. The message model follows the
messages between the issue unit, the quadrants, the tensor cores, the
register-file slices and shared memory. The pipeline model steps the issue
partition and one quadrant cycle by cycle. Both use abstract data: an MMA
writes its own descriptor number into each column as the column's version,
and a checker keeps the version that every column should hold.

The models are ``murphi/tmem_messages.m`` and ``murphi/tmem_pipeline.m``.
``make model`` runs them outside CI with rumur (Debian package ``rumur``,
version 2025.02.02). Each row of ``murphi/runs.tsv`` is one run: a setting of
the model's constants, or a broken variant made from the model by a sed edit
at run time. ``murphi/check.sh`` builds and runs one row in ``build/model/``,
compiling the verifier with ``-O2 -mcx16``. A run of the design passes only
when rumur reports no error, and a broken variant passes only when it fails
with the error named in its row. A missing rumur, a compile error or a run
longer than five minutes fails.

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - kind
     - rule
     - error reported
   * - ownership
     - A bank write carries the write-back of the MMA that the write-back
       sequencer assigned it to, on a column of that MMA's range and not past
       an early ``last``.
     - column written by a write-back it does not own
   * - data
     - A LOAD returns, on each column, the version of the last earlier MMA
       that covers it in that quadrant, taken from that column.
     - load returned the wrong version
   * - data
     - An accumulating MMA reads the previous MMA's write-back.
     - read returned a stale accumulator
   * - data
     - When all work is done, every column holds its last MMA's write-back and
       no pending bit is set.
     - two invariants
   * - order
     - Reads arrive in column order with ``last`` on the final column, and
       load columns arrive in order, one LOAD at a time.
     - read out of order, load column out of order
   * - order
     - Arrivals leave in commit order, each after every earlier MMA's
       write-back was accepted in every quadrant. Grants leave in request
       order.
     - arrivals out of commit order, arrival before an earlier MMA is done,
       grants out of request order
   * - protocol
     - A message that the receiving state does not expect is an error.
     - read that no MMA expects, write-back with no MMA outstanding, done
       report that no entry expects
   * - capacity
     - No queue or buffer takes more than it holds.
     - answer queue overflow, done report lost, MMA or load queue overflow,
       write-back beat with no buffer space
   * - deadlock
     - Some step is possible until all work is done.
     - deadlock
   * - timing
     - Without the late change, no load waits on a pending bit while its
       column is complete and passed in a write-back entry (pipeline model
       only).
     - an invariant

An early ``last`` leaves the rest of an MMA's range unwritten. The checker then
moves every expectation that names that MMA on those columns back to the
version before it, so a later LOAD or read must return the older value.

Message model
-------------

Each agent is a set of rules that fire in any order. A descriptor thread
offers descriptors through a one-entry channel, so a descriptor that decode
cannot take blocks the ones behind it.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - message
     - from
     - to
     - how it is modelled
   * - descriptor
     - thread
     - decode
     - one-entry channel
   * - broadcast and ``tc_cmd``
     - issue unit
     - quadrant queue, tensor cores
     - one step at issue
   * - credit
     - quadrant
     - issue unit
     - returned when the queue entry is released
   * - read column
     - quadrant
     - tensor cores
     - handed over in the read sequencer's step
   * - write-back column with ``last``
     - tensor cores
     - quadrant
     - handed over when the write-back buffer has room
   * - done report
     - quadrant
     - issue unit
     - queue of three per quadrant, taken in a step of its own
   * - load column
     - quadrant
     - register-file slice
     - handed over in the load sequencer's step
   * - ``bar_`` write
     - issue unit
     - shared memory
     - answer queue of two entries

The broadcast and the command are one step because the broadcast lands in the
quadrant's queue at least two cycles before a write-back beat for that MMA can
reach the quadrant. The pipeline model checks that timing. The other streams
hand a column over in one step, because a column waiting between sender and
receiver only adds states. The done reports keep their own queue, because the
race between a done report and the bank write is what the model looks for.

A warp frees its columns only after its barrier, so the thread sends a FREE
only after the arrivals of all its earlier COMMITs. This is the dependency
behind design review R4. An ALLOC that still waits for granules that no FREE
returns is allowed at the end.

The model is run in five settings. All use a table of three entries, MMA and
load queues of two, two write-back entries, an answer queue of two, an
allocator of two granules and a request FIFO of one entry. A write-back column
is one message, except in ``messages-bypass``, which sends it as two beats.
``messages-bypass`` and ``messages-eco`` have the late change (see Late
change).

.. list-table::
   :header-rows: 1

   * - run
     - quadrants
     - columns
     - descriptors
     - longest range
     - early or late ``last``
     - ALLOC and FREE
   * - ``messages``
     - 2
     - 2
     - 3
     - 2
     - no
     - no
   * - ``messages-columns``
     - 1
     - 3
     - 4
     - 2
     - one per run
     - no
   * - ``messages-allocator``
     - 1
     - 1
     - 5
     - 1
     - no
     - yes
   * - ``messages-bypass``
     - 1
     - 2
     - 4
     - 2
     - one per run, also inside a column
     - no
   * - ``messages-eco``
     - 2
     - 2
     - 3
     - 2
     - no
     - no

The quadrants form a scalarset, so rumur merges states that differ only by
which quadrant is which. Every rule consumes work, so the state graph has no
cycle other than the idle state at the end. A state in which no rule can fire
before all work is done is therefore a deadlock, and rumur's ``stuck`` check
finds it.

Left out of the message model:

- beats outside ``messages-bypass``, ready and valid timing, and the reserve
  behind ``tc_wb_ready``,
- two quadrants with three columns, which ran past the time limit (over 16
  million states after five minutes). The two-quadrant run uses two columns,
  and depth along the columns is checked with one quadrant,
- early and late ``last`` with two quadrants, stray write-back beats (the
  tensor cores follow the interface) and write-back after a reset,
- the descriptor queue (one entry), ``tc_cmd`` back-pressure, allocations
  larger than two granules and the register port.

Pipeline model
--------------

The pipeline model has the issue partition and one quadrant, with four
columns of four beats. The latencies follow the read pipeline in *TMEM
specification*, Read pipeline.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - descriptor at the pins to decode (from the port register when the
       descriptor queue is empty)
     - 1
   * - decode to the quadrant's queue (broadcast register, then the queue
       written from the broadcast input register)
     - 2
   * - slot grant to the column in a read or load entry
     - 2
   * - done decided in the quadrant to the table change that decode sees
       (done register, issue input register, table update)
     - 3
   * - credit pulse to the issue partition's counter
     - 3
   * - write-back beat at the pin to the buffer (top capture register, quadrant
       input register)
     - 2
   * - quadrant's ``tc_wb_ready`` register to the pin (top register)
     - 1

The issue partition has the descriptor queue of two entries, the in-flight
table of three, the MMA and load credits, the broadcast register, the done
and credit input registers and the answer queue of two. The quadrant has the
MMA and load queues of two, the read, write-back and load sequencers, the
pending bits, the round-robin slot arbiter with an immediate grant, two read
entries, two load entries and two write-back entries of four beats.

The write-back entries and the load walk follow the RTL closely, because the
late change depends on their exact cycles:

- The two write-back entries are slots with a write pointer and a gather
  pointer. An entry takes its tag (MMA and column) and its full flag when
  beat 3 lands. Its passed flag is registered as ``entry_passed`` is, and
  is set at the edge after a cycle in which the entry is full and the read
  walk has passed its column. The write asks for its slot only with both
  flags.
- The load sequencer presents the first column of a newly arrived load
  straight from the broadcast, and is loaded from the next cycle. After a
  load's last column it moves to the next queued load at once, and the done
  report follows on its own.
- The walk keeps the registered hit and index of the late change, picked at
  every edge from the jump, step or hold candidate. Without the change they
  only serve the timing check.

The timing check is an invariant. A loaded sequencer with a free load entry
must never find its column pending while its hit register is set and the
entry that it names is still full. The hit register was set from the
entries of the previous cycle, so the column has been complete and passed
since then. This leaves out the first cycle at an idle sequencer, a load
without a free load entry, and the cycle in which the passed flag is new.

The tensor cores see ``tc_cmd`` in the cycle after decode. A read beat leaves
the read entry at the pin, without the quadrant output register and the top's
slice, so the tensor cores get the data one cycle earlier than the real pins
give it. Both shortcuts only make the tensor cores faster.

The environment chooses, in every cycle, whether the thread sends the next
descriptor, whether ``tc_rd``, ``rf_ld`` and ``bar_`` are ready and whether
the tensor cores send a write-back beat. A receiver may hold ready low only
before the first beat of a column, and the tensor cores pause only between
columns. A stall inside a column only moves the column's last beat, which a
stall before its first beat does as well. Back-to-back beats are also the
worst case for the write-back reserve. The tensor cores may end one MMA per
run with an early ``last``.

The three descriptors of a run are drawn from this list, in which most ranges
meet on columns 0 and 1.

.. list-table::
   :header-rows: 1

   * - entry
     - descriptor
   * - 1
     - MMA, column 0, count 1, accumulate
   * - 2
     - MMA, column 0, count 1
   * - 3
     - MMA, column 0, count 3, accumulate
   * - 4
     - LOAD, column 1, count 0
   * - 5
     - LOAD, column 2, count 1
   * - 6
     - LOAD, column 1, count 3 (clipped to columns 1 to 3)
   * - 7
     - MMA, column 3, count 1, accumulate (past the last column, dropped)
   * - 8
     - COMMIT
   * - 9
     - ALLOC of a bad size (answered at once)
   * - 10
     - MMA, column 0, count 3 (more write-back beats than the buffer holds)

The count is columns minus one, and decode turns it into ``bcast_count``.
The clock always has a successor, so rumur's stuttering check looks for a
state whose successors are all the state itself while work is left. An idle
environment leaves a stuck design unchanged, and the registers that move
without work (the ready registers, done and credit pulses) settle within two
cycles. After all work is done the model toggles one bit, so that state does
not count.

Left out of the pipeline model:

- a second quadrant, so quadrant masks and done masks are checked only in the
  message model,
- FREE and allocation grants (only answers given at once), late ``last``,
  an early ``last`` inside a column, stray beats, ``tc_cmd`` back-pressure,
  resets and the register port,
- a fourth descriptor, which ran past the time limit (over six million
  states after five minutes),
- the granule bit of an idle sequencer (the model checks the exact bit in a
  load's first cycle, and the granule bit can only hold a load longer),
- the cycle that a released LOAD spends in the RTL's release register, so
  the model broadcasts it one cycle earlier than the RTL.

Decisions
---------

The models needed these rules, which the specification must state. Rules 1
to 5 change or add to it, and the others make precise what it leaves open.

1. A quadrant reports an MMA done when its last write-back beat has been
   accepted (or its early ``last``) and the read sequencer has passed every
   column that the write-back delivered. Until then the MMA's buffered
   columns may have no pending bit. Arrivals and LOAD releases can come later
   than before, and nothing changes in the order seen at the ports. The late
   change reports the done without the wait for the read sequencer, and the
   queue entry still waits for it (see Late change).
2. After an early ``last`` the read sequencer still sets the pending bit of
   each column up to the one that carried ``last``, and of none after it.
3. An early ``last`` clears only the pending bits that the read sequencer has
   set for the closed MMA past the column that carried ``last``. A bit in that
   range can belong to an earlier MMA whose column is still in the buffer.
4. ``tc_wb_ready`` is high only while at least four beats of the write-back
   buffer are free, which is a reserve of three beats, not two. After the
   quadrant lowers its ready register, four beats can still arrive: those in
   the top's capture register and the quadrant's input register, and two sent
   while the pin still shows the older value.
5. The tensor cores keep taking ``tc_rd`` beats while ``tc_wb`` is held off,
   and take the rest of an MMA that they ended with an early ``last``.
   Otherwise the buffer can fill with a later non-accumulating MMA's columns
   that the read sequencer, held inside the closed MMA, cannot pass, and
   neither stream moves. The testbench's tensor-core model already does this.
   This is an interface rule.
6. An MMA queue entry and its credit are released when the read sequencer has
   passed it, its done has been reported and none of its columns is left in
   the write-back buffer, so a buffered column always finds its entry. With
   the late change the entry is released at the frozen design's done, which
   can come after the done report, and the write-back entries keep their own
   passed flags.
7. The read sequencer walks a non-accumulating MMA at one column a cycle
   without a bank slot, setting pending bits as for a read.
8. The pending bit is set at the read's slot grant and cleared at the write's
   slot grant. Both go through the same macro pipeline, so the banks see them
   in grant order.
9. Decode reads the table as it stood at the start of the cycle. A LOAD
   decoded in the cycle in which a done report is in the issue partition's
   input register is held, and one decoded a cycle later is not.
10. A held LOAD released in a cycle takes the broadcast register ahead of
    decode.
11. An ALLOC answered at once takes the answer queue ahead of a COMMIT that
    retires in the same cycle, so decode stalls only while the queue is full.
12. A quadrant sends one done report a cycle. An MMA report goes first, and a
    LOAD report waits a cycle behind it.

Findings
--------

Done before the buffered columns are pending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With done reported on the last accepted beat, the message model fails at once.
A non-accumulating MMA's write-back can arrive before the read sequencer has
walked its range (design review R6). The columns wait in the buffer without
pending bits, the done releases the table, and a LOAD decoded next reads the
banks before the write. The pipeline model shows the same fault with the
stated latencies when the read sequencer is held inside an earlier MMA that
the tensor cores closed with an early ``last`` and whose reads they hold off.
Decision 1 fixes it.

Test case, in one quadrant (cycle 0 is the first descriptor at the pins).
The cycles are the model's. The real ``tc_rd`` pins are a cycle later, so the
testbench should time the tensor cores' actions from the beats they see.

1. MMA, column 0, count 3, accumulate. The tensor cores take the four read
   beats of column 0 in cycles 6 to 9 and then hold ``tc_rd_ready`` low. They
   write back column 0 in cycles 10 to 13 with ``last`` on beat 3.
2. MMA, column 0, count 1, no accumulate, at the pins in cycle 13. The tensor
   cores write back both columns in cycles 15 to 22.
3. LOAD, column 1, count 0, at the pins in cycle 26.

The LOAD must return the second MMA's column 1 (the model fails in cycle 32
with the old value). ``tc_rd_ready`` is then raised, the rest of the first
MMA is read with ``last`` on column 3, and the early-last flag is set.

Early last clears an earlier MMA's pending bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing the pending bits of all the MMA's unwritten columns, as *TMEM
specification*, Errors and recovery, states it, fails in the message model.
Decision 3 fixes it.

Test case:

1. MMA, column 1, count 0, no accumulate.
2. MMA, column 0, count 1, no accumulate.
3. LOAD, column 1, count 0.

The tensor cores write back the first MMA's column, then column 0 of the
second MMA with ``last`` on beat 3. The LOAD must return the first MMA's
write-back. The fault needs the first MMA's column still in the buffer when
the early ``last`` arrives, so the run should keep the read and load
sequencers busy on other columns (an accumulating MMA and a LOAD on columns 8
to 15, ready toggling).

Reads after an early last set no pending bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting no more pending bits after an early ``last``, as the first version of
*TMEM specification*, Errors and recovery, stated it, fails in the message
model when the write-back reached the buffer before the read sequencer reached
the range. The next MMA then reads the column before
the buffered write. Decision 2 fixes it.

Test case:

1. MMA, column 0, count 1, no accumulate.
2. MMA, column 0, count 0, accumulate.

The tensor cores write back column 0 of the first MMA with ``last`` on beat 3
as soon as they have the command. The second MMA's read of column 0 must
return that write-back. To reach the banks first, the write-back must arrive
while the read sequencer is held elsewhere, so the run should place an
accumulating MMA on columns 8 to 15 in front, ended early by the tensor cores
with its reads held off for 50 cycles.

On the RTL this sequence alone passes even without the fix, because after a
read grant the slot arbiter favours the waiting write. The errors run
therefore adds a second pass with a one-column MMA on column 0 in front,
whose write takes the last grant, so that the next read wins the slot. That
pass fails without the fix.

Write-back reserve of two beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reserve of two beats from *Partition interfaces*, Quadrant, the
pipeline model overflows the write-back buffer. Decision 4 fixes it, and
decision 5 keeps the stream moving afterwards.

Test case, in one quadrant:

1. MMA, column 0, count 3, accumulate. The tensor cores take the reads of
   column 0 in cycles 6 to 9, hold ``tc_rd_ready`` low, and write back
   column 0 in cycles 10 to 13 with ``last`` on beat 3.
2. MMA, column 0, count 3, no accumulate, at the pins in cycle 12. The tensor
   cores send its write-back beats in every cycle in which
   ``tc_wb_q0_ready`` is high.
3. After 40 cycles ``tc_rd_ready`` rises. A LOAD of columns 0 to 3 must then
   return the second MMA's four columns, with no stray or late-last flag.

The model fails in cycle 24, when the ninth beat of the second MMA reaches a
full buffer.

Pending checks that the timing already covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the pipeline model, removing the load's pending check (design review R1),
or using either earlier early-``last`` rule instead of decisions 2 and 3,
gives no failure. Each of these runs reaches 2,045,262 states, the same as the
design, so the pending check never stops a load there. With decision 1, the
last buffered column becomes writable in the cycle after done is decided, and
the slot arbiter writes it before a LOAD decoded after that done can reach
the banks. The message model, in which any step can be late, fails in all
three cases. We keep the three rules because the margin is small (zero
cycles in the worst case of *TMEM specification*, Reachability in the
frozen design).

Broken variants
---------------

Each row changes one rule of the model by a sed edit at run time. The
``messages-columns`` and ``messages-allocator`` rows start from those
settings, and the rows with one descriptor show the idle invariants before a
later descriptor turns the fault into a deadlock. The late change's variants
are listed under Late change.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - run
     - change
     - fails with
   * - ``messages-load-ignores-pending``
     - load reads without the pending check (R1)
     - load returned the wrong version
   * - ``messages-done-at-acceptance``
     - done on the last accepted beat
     - load returned the wrong version
   * - ``messages-early-last-clears-all``
     - early ``last`` clears every later column's bit
     - load returned the wrong version
   * - ``messages-early-last-stops-pending``
     - no pending bit after an early ``last``
     - read returned a stale accumulator
   * - ``messages-early-last-keeps-pending``
     - pending bits set past an early ``last``, one descriptor
     - no pending bit when idle
   * - ``messages-load-not-held``
     - overlapping LOAD not held
     - load returned the wrong version
   * - ``messages-mma-passes-load``
     - MMA does not stall behind an older overlapping LOAD
     - load returned the wrong version
   * - ``messages-read-ignores-pending``
     - read sequencer passes set bits
     - read returned a stale accumulator
   * - ``messages-write-before-read``
     - buffered column written before the read sequencer passed it (R6)
     - deadlock
   * - ``messages-commit-passes-mma``
     - COMMIT retires with an older MMA in flight
     - arrival before an earlier MMA is done
   * - ``messages-commits-reordered``
     - a later COMMIT may retire first
     - arrivals out of commit order
   * - ``messages-arrival-behind-alloc``
     - arrivals wait behind waiting ALLOCs (R4)
     - deadlock
   * - ``messages-alloc-blocks-decode``
     - ALLOC stalls decode while the FIFO is full (R7)
     - deadlock
   * - ``messages-answer-overflow``
     - ALLOC answered at once without a free answer entry (S4)
     - answer queue overflow
   * - ``messages-grant-passes-queue``
     - a full FIFO answers with a grant
     - grants out of request order
   * - ``messages-double-done``
     - done reported twice
     - done report that no entry expects
   * - ``messages-stray-write-back``
     - non-accumulating MMA not queued in the quadrant
     - write-back with no MMA outstanding
   * - ``messages-read-not-expected``
     - non-accumulating MMA read to the tensor cores
     - read that no MMA expects
   * - ``messages-read-last-wrong``
     - ``last`` on the first read column
     - read out of order
   * - ``messages-load-last-missing``
     - no ``last`` on a LOAD's final column
     - load column out of order
   * - ``messages-beat-to-wrong-mma``
     - write-back sequencer stays on a finished MMA
     - column written by a write-back it does not own
   * - ``messages-write-lost``
     - bank write dropped, one descriptor
     - every column holds its last MMA's write-back when idle
   * - ``messages-done-queue-short``
     - done queue of two entries
     - done report lost
   * - ``pipeline-done-at-acceptance``
     - done on the last accepted beat
     - load returned the wrong version
   * - ``pipeline-early-last-keeps-pending``
     - pending bits set past an early ``last``
     - no pending bit when idle
   * - ``pipeline-two-beat-reserve``
     - reserve of two beats
     - write-back beat with no buffer space
   * - ``pipeline-answer-overflow``
     - ALLOC answered at once without a free answer entry
     - answer queue overflow
   * - ``pipeline-commit-passes-mma``
     - COMMIT retires with an older MMA in flight
     - arrival before an earlier MMA is done
   * - ``pipeline-commits-reordered``
     - the youngest COMMIT retires first
     - arrivals out of commit order
   * - ``pipeline-extra-mma-credit``
     - three MMA credits for a queue of two
     - MMA queue overflow
   * - ``pipeline-extra-load-credit``
     - three load credits for a queue of two
     - load queue overflow
   * - ``pipeline-count-not-converted``
     - ``bcast_count`` takes the count field unchanged (S5)
     - read out of order
   * - ``pipeline-held-load-stuck``
     - a held LOAD is never released
     - deadlock
   * - ``pipeline-load-not-held``
     - overlapping LOAD not held
     - load returned the wrong version
   * - ``pipeline-read-ignores-pending``
     - read sequencer passes set bits
     - read returned a stale accumulator
   * - ``pipeline-write-before-read``
     - buffered column written before the read sequencer passed it
     - no pending bit when idle
   * - ``pipeline-beat-to-wrong-mma``
     - buffer entry tagged with the queue's oldest MMA
     - column written by a write-back it does not own
   * - ``pipeline-stray-write-back``
     - non-accumulating MMA not queued in the quadrant
     - write-back with no MMA outstanding
   * - ``pipeline-double-done``
     - done reported every cycle
     - done report that no entry expects
   * - ``pipeline-read-not-expected``
     - non-accumulating MMA read to the tensor cores
     - read that no MMA expects
   * - ``pipeline-load-last-missing``
     - no ``last`` on a LOAD's final column
     - load column out of order
   * - ``pipeline-write-lost``
     - bank write dropped
     - every column holds its last MMA's write-back when idle

Late change
-----------

With the late change, a register load of a column whose write-back waits
complete in the buffer is served from that entry (*TMEM specification*, Late
change, designed in). Both models have it behind the constant ``BYPASS``. With
``BYPASS`` off they model the frozen design, as in every run above. With it
on they follow the change as it goes into the quadrant:

- An MMA's done is reported when its write-back is complete, which means
  all its beats or its early ``last`` have been accepted. The report does
  not wait for the read walk, and reports keep broadcast order.
- The MMA's queue entry keeps the frozen done. It is freed, and its credit
  returned, once the MMA is written, walked and, after an early ``last``,
  flushed, because the walk still reads the entry. The report of the same
  entry goes out in that cycle or before. The entry no longer waits for its
  buffered columns, since the write-back entries keep their passed flags.
- The pending bits that an early ``last`` leaves behind are flushed at the
  frozen done, after the walk, so a LOAD released by an earlier report can
  wait on them.
- A load copies its column from any full write-back entry, passed by the
  walk or not, whether the column's pending bit is set or not. Where both
  entries hold the column, the one off the write pointer holds the later
  write-back and is taken.
- An idle sequencer that takes a load straight from the broadcast compares
  the broadcast column with both entries in that cycle and copies at once.
- A copying load whose pending bit is clear also asks for a bank slot and
  may be granted one. The read of that slot is discarded, because the copy's
  data is taken at the capture edge.

Decision 1 therefore holds only for the frozen design. With the done
reported at write-back complete, a LOAD held behind an MMA is released while
that MMA's columns can still wait in the buffer, not yet passed by the walk
and without pending bits. Only the copy then keeps the load off the old
value in the banks, which is why the copy asks for neither a pending bit nor
a passed entry.

Pipeline model
~~~~~~~~~~~~~~

A loaded sequencer copies when its hit register is set, the entry that the
register names is still full and a load entry is free. The hit register and
its index are picked at every edge from the jump, step or hold candidate,
against the entries and the write pointer of that cycle. An idle sequencer
copies when a full entry holds the broadcast column at the start of the
cycle and a load entry is free. The copy steps the walk as a grant does,
and a slot granted in the same cycle only moves the arbiter. The copy reads
the entry's lanes in the next cycle, so a beat that has landed in the entry
by then is seen, and the column reaches the load entry at the edge of a bank
read granted in the same cycle. A copied column carries the column of its
lanes as well as their version, and the register-file check compares both.

The done report keeps the model's frozen timing, one report a cycle with
MMA reports first. An MMA entry is freed in a cycle in which the registered
state shows it walked and written, with its report in the same cycle if it
has not gone before, and not in a cycle with a LOAD report, as the RTL's
``done_fire`` is held by a load done. Its credit follows the same path as a
done. The bits of an early ``last`` are recorded when it lands and flushed
when the entry is freed, in no cycles, where the RTL takes one a cycle. The
frozen model clears them when the ``last`` lands.

``pipeline-eco`` is ``pipeline`` with the change, at the frozen latencies,
with the whole menu and one early ``last`` a run. It contains the case that
needs the new done rule, in which the tensor cores hold off ``tc_rd`` while
a later MMA's write-back completes (see Counterexamples).

In ``pipeline-withheld`` the environment may also refuse the write slot in
one window per run, as the bench's force on ``write_request`` does. The
window opens in a cycle in which an entry asks for the slot and lasts as
long as the environment chooses, which covers every fixed window of the
forced cases. The admission counts every full entry as occupied, so a
refused entry takes no beat. The run draws from menu entries 1 to 7 without
an early ``last``, and entry 7 becomes an MMA of column 1 alone, without
accumulate (``SHORT_MMA``). Every other MMA of the menu starts at column 0
and has an even number of columns, so without it the two entries never hold
the same column.

Message model
~~~~~~~~~~~~~

``messages-bypass`` sends a write-back column as two beats, in one quadrant.
The lanes of an entry change with every beat that lands, and its tag (MMA
and column) is written with the last beat and kept after the bank write. An
early ``last`` inside a column drops that column, leaves its lanes in the
entry under the old tag, and closes the MMA after the columns before it. A
load copies the latest full entry tagged with its column, and reads the
banks only when no full entry holds it. A bank read made beside a copy is
left out, since its data is discarded. Lanes that hold part of a column
are a wrong version. An MMA entry is released at the frozen done, walked,
written and reported, and the bits of an early ``last`` are flushed then.
``messages-eco`` runs the change in the two-quadrant setting of
``messages``, with one beat a column. The message model has no cycles, so
the idle sequencer's copy is the same step as any other copy there.

Runs
~~~~

The design runs used two threads and each broken variant one, for which the
states are those explored up to the error. The command was ``make
MODEL_DIR=build/model-h6 model`` on a machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 8 16

   * - run
     - change
     - states
     - seconds
     - result
   * - ``messages-eco``
     - two quadrants, the change
     - 8,861,108
     - 171
     - no error
   * - ``messages-bypass``
     - one quadrant, two beats a column, the change
     - 3,144,285
     - 38
     - no error
   * - ``messages-bypass-incomplete``
     - the match takes the tag alone
     - 1,191,292
     - 23
     - load returned the wrong version
   * - ``messages-bypass-passed-only``
     - copy only from an entry passed by the walk
     - 40,177
     - 1
     - load returned the wrong version
   * - ``messages-bypass-older-entry``
     - of two matching entries the older is copied
     - 867,759
     - 15
     - load returned the wrong version
   * - ``pipeline-eco``
     - the change at the frozen latencies
     - 1,943,505
     - 132
     - no error
   * - ``pipeline-eco-passed-only``
     - copy only from an entry passed by the walk, menu entries 1 to 6
     - 659,959
     - 64
     - load returned the wrong version
   * - ``pipeline-eco-pending-only``
     - copy only while the column is pending, menu entries 1 to 6
     - 660,071
     - 63
     - load returned the wrong version
   * - ``pipeline-eco-no-idle-copy``
     - an idle sequencer never copies and reads the bank, menu entries 1 to 6
     - 660,038
     - 57
     - load returned the wrong version
   * - ``pipeline-eco-credit-at-report``
     - credit returned at the report instead of at the frozen done
     - 465,077
     - 50
     - MMA queue overflow
   * - ``pipeline-withheld``
     - the change, one window of refused write slots
     - 1,313,593
     - 91
     - no error
   * - ``pipeline-withheld-unqualified``
     - the copy does not check that the entry is still full
     - 1,313,650
     - 86
     - no error
   * - ``pipeline-withheld-frozen``
     - the window without the change
     - 82,389
     - 7
     - invariant "no load held with its column complete in an entry" failed
   * - ``pipeline-withheld-older-entry``
     - of two matching entries the one at the write pointer
     - 304,180
     - 29
     - load returned the wrong version
   * - ``pipeline-bypass-write-pointer``
     - copy of the entry at the write pointer
     - 272,848
     - 30
     - load returned the wrong version
   * - ``pipeline-bypass-candidate``
     - the hit register takes ``load_position`` instead of the candidate
     - 150,573
     - 13
     - load returned the wrong version
   * - ``pipeline-bypass-candidate-step``
     - the hit register takes the column presented now, at a loaded sequencer only
     - 302,906
     - 32
     - load returned the wrong version

Every broken variant failed with the error of its row, and every design run
passed. Three ``pipeline-eco`` variants draw from menu entries 1 to 6, which
hold their failing case. With the whole menu each took about 240 s, too near
the time limit. The message model's flush and release moved with the
change, but ``messages-eco`` has no early ``last``, so it reaches the same
states as before.

We made the copy an error in scratch runs of ``pipeline-eco`` and
``messages-eco`` to see that it fires, and both stopped there. In
``pipeline-eco`` the first copy that the search meets is at the idle
sequencer in cycle 29 of the sequence under Counterexamples, Load released
before the walk, with ``tc_rd_ready`` still low after cycle 9. A third
scratch run of ``pipeline-eco`` stopped on a copy beside a load grant, in
cycle 29 of the same sequence with the reads of cycles 24 to 27.

``pipeline-withheld-unqualified`` reaches 57 states more than
``pipeline-withheld``, so without the check in the copy cycle a load does
copy from an entry that was written in the cycle before. The run finds no
wrong data, because the model admits no beat into that entry before the copy
reads it. The RTL's admission counts a full entry whose write is requested
as free and can take beats sooner, so the check stays in the RTL.
``pipeline-withheld-frozen`` shows that the window makes the case reachable
without the change.

A copying load whose pending bit is clear asks for a bank slot in the
pipeline model as in the RTL, and a slot granted beside the copy only
moves the arbiter. The design runs pass with it. The message model leaves
that read out, because its data never reaches a load entry.

Counterexamples
~~~~~~~~~~~~~~~

In the pipeline traces, cycle 0 is the first descriptor at the pins and the
cycles are the model's, as under Findings. Each trace is to be a bench case
of the change (*TMEM specification*, Verification of the change).

Load released before the walk (``pipeline-eco-passed-only``,
``pipeline-eco-pending-only`` and ``pipeline-eco-no-idle-copy``, all three
on the same sequence):

1. MMA, column 0, count 3, accumulate, in cycle 0. The tensor cores take the
   four read beats of column 0 in cycles 6 to 9 and then hold
   ``tc_rd_ready`` low. They write back column 0 in cycles 10 to 13 with
   ``last`` on beat 3.
2. MMA, column 0, count 1, no accumulate, at the pins in cycle 13. The
   tensor cores write back both columns in cycles 15 to 22.
3. The tensor cores take the read beats of the first MMA's column 1 in
   cycles 24 to 27. LOAD, column 1, count 0, at the pins in cycle 26.

This is the sequence of Findings, Done before the buffered columns are
pending. The second MMA's last column lands in cycle 24, where its done is
reported, while the walk is still inside the first MMA and column 1 is not
pending. The LOAD is not held and reaches the idle sequencer in cycle 29,
the cycle in which the walk passes column 1 of the second MMA. The design
copies column 1 from entry 0 in that cycle. Each variant sends the load to
the banks instead, and its first beat returns the value from before the
second MMA in cycle 32.

Credit at the report (``pipeline-eco-credit-at-report``): the first MMA of
the sequence above, closed by the same early ``last``, is reported in cycle
15 while the walk is still inside it. Its credit comes back with the
report, and two MMAs on column 0 (count 1, accumulate) at the pins in
cycles 16 and 17 are both issued. The second reaches the quadrant in cycle
19 while the first MMA still holds its entry.

Older entry (``pipeline-withheld-older-entry``):

1. MMA, column 1, count 0, no accumulate, in cycle 0, and the same again in
   cycle 4. The tensor cores send both columns back to back from cycle 2.
2. The first column lands in entry 0 in cycle 7, and the window refuses its
   write from cycle 9. The second lands in entry 1 in cycle 11, where its
   done is reported.
3. LOAD, column 1, count 0, at the pins in cycle 13.

In cycle 16 the LOAD reaches the idle sequencer, both entries hold column
1, and the window ends with the write of entry 0. The broken match takes
entry 0, which is still copied in its write cycle and returns the first
MMA's column while the second waits in entry 1.
``messages-bypass-older-entry`` fails the same way with two MMAs and no
window, the copy taking the first MMA's entry.

Hit off the write pointer (``pipeline-bypass-write-pointer``):

1. MMA, column 0, count 1, no accumulate, in cycle 0. The tensor cores send
   both columns back to back from cycle 2.
2. Column 0 lands in entry 0 in cycle 7, and the window refuses its write
   from cycle 9. Column 1 lands in entry 1 in cycle 11, where the MMA's done
   is reported.
3. LOAD, column 1, count 0, at the pins in cycle 13.

The LOAD is copied at the idle sequencer in cycle 16 from entry 0, at the
write pointer, which returns column 0's lanes. Both
columns carry the same MMA's version, so only the column check sees it.

Idle sequencer (``pipeline-bypass-candidate``): the same MMA without a
window, and a LOAD of columns 2 and 3 at the pins in cycle 5. The LOAD
reaches the idle sequencer in cycle 8, and column 2 goes to the banks. The
broken hit register takes ``load_position``, which an idle sequencer leaves
at column 0, and entry 0 holds column 0 complete. Column 3 is copied in
cycle 9 and returns column 0's lanes. In the RTL ``load_position`` follows
the broadcast input register, which here last held the MMA's column 0.

Step of a loaded sequencer (``pipeline-bypass-candidate-step``):

1. MMA, column 1, count 0, no accumulate, in cycle 0, written back from
   cycle 2. Column 1 lands in entry 0 in cycle 7, and the window refuses its
   write from cycle 9 to cycle 12.
2. LOAD, column 1, count 3 (columns 1 to 3), at the pins in cycle 9.

The LOAD reaches the idle sequencer in cycle 12, and column 1 is copied
from entry 0 at once. The broken hit register then takes the column
presented in that cycle (1) instead of the next (2), so column 2 is copied
from entry 0 in cycle 13, the cycle of its write, and returns column 1's
lanes.

Stale tag (``messages-bypass-incomplete``), in one quadrant:

1. MMA, columns 0 and 1, no accumulate.
2. MMA, column 1, no accumulate.
3. LOAD, column 0, count 0.

Column 0 is written through its entry, which keeps tag 0. Column 1 fills the
other entry, the first MMA is done and the LOAD is not held. The first beat
of the second MMA's column lands in the written entry under the old tag.
On the tag alone the load matches that entry and copies half a column.
Copying only from passed entries (``messages-bypass-passed-only``) fails on
an MMA of column 0 without accumulate and a LOAD of column 0. The done comes
before the walk, the entry is not passed, and the load reads the banks.

Results
-------

Runs of the frozen design, with two threads each:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - seconds
     - result
   * - ``messages``
     - 6,950,375
     - 164
     - no error
   * - ``messages-columns``
     - 11,653,112
     - 164
     - no error
   * - ``messages-allocator``
     - 2,011,258
     - 19
     - no error
   * - ``pipeline``
     - 2,045,262
     - 124
     - no error

The runs of the late change are listed under Late change. With ``make
MODEL_DIR=build/model-h6 model`` every design run passed, and all 54 broken
variants failed with the expected error. The whole run took 44 minutes on a
machine shared with other jobs. The slowest single run was
``pipeline-done-at-acceptance``, 230 s on one thread.
