TMEM specification
==================

The TMEM block holds the FP32 tensor-core accumulators of one streaming
multiprocessor and issues its MMA work. It is built in ASAP7 for a 1.0 GHz
clock as a top level with five hardened partitions: four copies of one
accumulator quadrant and one MMA issue partition. It has about 148,000 cells
and 35 SRAM macros as placed (the first plan was 113,000 cells, see Cells).

A quadrant stores 32 lanes by 256 columns in eight 256x128 single-port macros.
It moves one column to the tensor cores, one back from them and one to its
register-file slice every four cycles. The issue partition queues one thread's
192-bit descriptors, commands the tensor cores, keeps the in-flight table that
orders register loads against MMAs, allocates column ranges to warps and
writes barrier arrivals to shared memory.

The ports, encodings and registers are specified in *TMEM interface*, and the
partition boundaries in *Partition interfaces*. This note gives the design
behind them, with the floorplan, clocking and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells as placed
     - macros
     - signal layers
   * - top
     - ``tmem``
     - the die
     - 10,000 of its own
     - none of its own
     - M1 to M7
   * - quadrant
     - ``tmem_quadrant``
     - ``u_quadrant0`` to ``u_quadrant3``
     - 21,000 each
     - 8 x ``fakeram_256x128``
     - M1 to M6
   * - issue
     - ``tmem_issue``
     - ``u_issue``
     - 19,000
     - 3 x ``fakeregfile_64x64``
     - M1 to M5

M8 and M9 carry power at the top. The quadrant is hardened once and placed
four times from one abstract and one budget set. It is not mirrored, so the
four copies share one pin order. Partitions take no parameter override. Each
level has its own sign-off configuration (``signoff/tmem.toml``,
``signoff/tmem_quadrant.toml`` and ``signoff/tmem_issue.toml``), with locked
limits in the files of the same names ending in ``.limits.toml``.

The sizing parameter is ``INFLIGHT_DEPTH`` in ``tmem_pkg`` (32 planned, 16 to
48 accepted). Fewer entries stall runs of short operations but keep the column
rate. It was set once, after the first synthesis and placement, to bring the
block nearest 113,000 cells as placed, and is 16.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - func
     - shift
     - domain
   * - ``clk``
     - clock
     - 1.0 ns
     - 10 ns
     - everything except the outer half of the register port
   * - ``reg_clk``
     - clock, asynchronous to ``clk``
     - 5.0 ns
     - 10 ns
     - register-port pins and handshake, top only
   * - ``rst_n``
     - reset, active low
     -
     -
     - ``clk``
   * - ``reg_rst_n``
     - reset, active low
     -
     -
     - ``reg_clk``, and the ``clk`` side of the register-port handshake

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high). The
main clock is an eighth of the 8.0 Gb/s HBM3E pin rate that the fabric runs
against.

Resets
~~~~~~

Each reset pin asserts asynchronously into a two-flop synchronizer with
asynchronous-reset flops. Two plain flops of the same clock follow it, and
only their output gates the pins, resets the top's state and the partitions,
and enables register-port accesses. A reset therefore takes hold at a clock
edge, and its release is seen four edges after the pin. These four flops stay
out of the scan chains.

- Every ready and valid pin is gated by that output with one gate after its
  port register. No transfer completes at or after the edge at which reset
  takes hold.
- A partition registers ``rst_n`` once at its boundary, so it enters and
  leaves reset one cycle after the top.
- Registers inside the partitions and the top have a synchronous reset or
  none, because no ASAP7 scan flop has an asynchronous reset. Only the
  synchronizers use asynchronous-reset flops.
- The register-port handshake flops on both sides are reset by ``reg_rst_n``,
  synchronized into each domain, and not by ``rst_n``. The ``clk`` half makes
  no access while its domain is in reset, so a request made during a ``clk``
  reset waits for it to end, and an acknowledged access was made before any
  reset.
- When ``rst_n`` is asserted, the tensor cores and register-file slices
  discard all work in flight. This is an interface rule. The block does not
  tell write-back beats of an old MMA from those of a new one.

What each reset clears, and what an abandoned register write leaves, is
specified in *TMEM interface*, Clocks and resets.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - into
     - scheme
   * - ``rst_n``
     - ``clk``
     - reset synchronizer and two plain flops
   * - ``reg_rst_n``
     - ``reg_clk`` and ``clk``
     - reset synchronizer and two plain flops in each domain
   * - ``reg_req``
     - ``clk``
     - two-flop synchronizer
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk``
     - held by the four-phase protocol, sampled when the synchronized request
       rises
   * - acknowledge of the ``clk`` half
     - ``reg_clk``
     - two-flop synchronizer
   * - read data
     - ``reg_clk``
     - held until the request falls, sampled when the synchronized
       acknowledge rises

Scan
~~~~

Each partition and the top have four chains, 24 in all, stitched by location
after global placement and cut into equal lengths. The top's chain 3 holds
only its 75 ``reg_clk`` flops, so no chain changes clock and no lockup latch
is needed. Clock gates take ``scan_en`` on their test pin. The chain order
and the reset rule around ``scan_en`` are in *TMEM interface*, Scan.

Column layout
-------------

Bank m (m = 0 to 7) holds lanes 4m to 4m+3 of column c at address c, so a
column read or write is one access to all eight banks at one address. Inside
the 128-bit bank word, lane 4m+b sits in bits [32b+31:32b]. Beat b of a column
therefore takes bits [32b+31:32b] of every bank and places bank m's word in
bits [32m+31:32m] of the beat.

Each bank feeds 32 bits of every beat, so gathering and serializing stay in
the slice beside its macro, and no bus crosses between banks.

Units
-----

Top (``tmem``)
~~~~~~~~~~~~~~

- A port register for each signal pin, with only a buffer between register
  and pin, and the reset gate on ready and valid.
- Outgoing streams (``tc_cmd``, ``tc_rd``, ``rf_ld``, ``bar_``) leave through
  a two-entry slice whose head register drives the pin. The ready pin of an
  outgoing stream is the one input that is not registered first. It goes
  through its buffer straight to the slice's state and head enable, within
  the port budget, so each beat transfers exactly once.
- Incoming streams (``desc_``, ``tc_wb``) capture valid and data every cycle
  and qualify them with the block's registered ready of that cycle. The
  receiving partition keeps two beats of space in reserve behind its ready.
- No pin reaches a partition combinationally.
- The register-port block holds the ``reg_clk`` port registers, the request
  and acknowledge synchronizers, and the CONTROL, STATUS, ERROR, counter and
  SCRATCH registers in the ``clk`` domain. An access takes the address into a
  ``clk`` register, and the read word is selected in the next cycle and
  registered with the acknowledge. The status and error inputs from the
  partitions are sampled into ``clk`` registers in every cycle, so neither the
  crossing nor the select carries their wire across the die.
- Both reset synchronizers, and the range-broadcast wiring, which is buffered
  and not registered.

Issue partition (``tmem_issue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Descriptor queue of 64 entries in three ``fakeregfile_64x64``, one 64-bit
  word of the descriptor in each. When the queue is empty, decode takes the
  descriptor straight from the top's port register through the partition's
  input pins. The bypass register is loaded only when issue stalls.
- Decoder for MMA, LOAD, ALLOC, FREE and COMMIT. It converts the descriptor's
  count (columns minus one) to the nine-bit ``bcast_count`` of 1 to 256
  columns.
- In-flight table of ``INFLIGHT_DEPTH`` entries, each with kind, first and
  last column, tag, state and a quadrant done mask.
- Column allocator over eight granules of 32 columns. It grants buddy-aligned
  blocks of 1, 2, 4 or 8 granules from a request FIFO of four entries, served
  strictly in order, lowest free aligned block first.
- Range broadcast with one valid per quadrant (``bcast_valid[3:0]``) and a
  shared payload (``bcast_op``, ``bcast_col[7:0]``, ``bcast_count[8:0]``,
  ``bcast_tag[5:0]``). Each quadrant returns two credits, one for MMA ranges
  and one for loads.
- Done collection from each quadrant (``done_valid``, ``done_kind``,
  ``done_tag[5:0]``).
- Barrier commit, which writes arrivals to ``bar_`` in commit order, and
  allocation results when they are known, through an answer queue of four
  entries. Up to four COMMITs wait for their MMAs, and decode stalls at a
  fifth. ``bar_`` serves arrivals, grants and immediate answers round robin.

Quadrant (``tmem_quadrant``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Eight banks ``u_bank0`` to ``u_bank7``, each a ``fakeram_256x128`` behind a
  wrapper, with its slice beside it. A slice holds 128 bits of each buffer
  entry: two tensor-core read entries, two write-back entries and two
  register-load entries.
- Two broadcast queues of four entries, written from the broadcast input
  register, one for MMA ranges and one for loads, each with its own credit.
  The read and write-back sequencers follow the MMA queue with separate
  pointers, and the register-load sequencer follows the load queue. A
  write-back never waits behind a load, and a load never waits behind an MMA.
- Bank slot arbiter. Each column access takes one cycle on all eight banks,
  and each port needs one access every four cycles, so three slots in four
  are used. It is round robin, with an immediate grant when only one
  sequencer asks.
- 256 pending bits, one per column, for accumulator ordering, with a
  registered lookahead for each sequencer and a summary bit per granule (see
  Read pipeline).
- Done reporting and the sticky early-last, late-last and stray write-back
  flags.

The macros' simulation models are our own, with the Liberty pin set, plain
overwrite on write and X when not enabled. The kit's ``fakeram_256x128`` model
ORs new data into old, and its ``fakeregfile_64x64`` model has single-port
pins. All RTL and netlist simulations, sign-off's included, use our models.

Ordering rules
--------------

The outcome of each collision at the ports is given in *TMEM interface*,
Ordering. The block keeps it with these rules.

- An MMA's range is read to the tensor cores if its accumulate flag is set,
  and always written back in column order.
- The read sequencer walks each MMA range in order and sets a column's pending
  bit as it passes it. It does not pass a column whose bit is set. The bit
  clears when that column's write-back is written to the banks.
- A write-back column is written only after the read sequencer has passed that
  column for the same MMA. Back-to-back MMAs on one accumulator therefore wait
  per column, not per MMA.
- A LOAD is checked in one cycle against every in-flight MMA older than it. On
  overlap it is held in the table with that cycle's overlap vector as its wait
  mask, and the descriptors behind it go on. It is released when every MMA in
  its mask is done. An MMA is done in a quadrant when that quadrant has
  accepted all its write-back beats (or its early ``last``) and the read
  sequencer has walked its whole range. Without the second condition, the
  write-back of a non-accumulating MMA could be complete before its columns
  were marked pending, and a released LOAD would read the old value.
- An MMA that overlaps an older in-flight LOAD, held or issued, stalls issue
  until that LOAD is done, which means each quadrant in its mask has read its
  columns. A later write can then not pass an earlier load.
- In the quadrant, each load read checks its column's pending bit before it
  asks for a slot, whether it was held or not. A done can reach the table
  while the column still sits in the write-back buffer, and a load of such a
  column waits for the write.
- A COMMIT retires when all older MMAs are done. Commits retire in issue
  order.
- Allocation results and barrier arrivals share ``bar_``. Arrivals keep commit
  order among themselves, results are written when known, and the order
  between the two kinds is free.
- An ALLOC does not stall decode, and a waiting ALLOC blocks no COMMIT, FREE
  or other descriptor. Decode stalls an ALLOC that must be answered at once
  (a retry or a bad size) only while the answer queue is full. This stall
  ends because ``bar_ready`` never depends on a later descriptor.
- The tensor cores must not make a write-back wait for a later read, and must
  keep taking ``tc_rd`` beats while ``tc_wb`` is held off, including the rest
  of an MMA that they ended early. These are interface rules.
- A released held LOAD wins the single broadcast of its cycle, and a decoded
  MMA or LOAD waits one cycle. Held loads are released lowest table index
  first.

Errors and recovery
~~~~~~~~~~~~~~~~~~~

The errors, their flags and the action on each are listed in *TMEM interface*,
Errors. No error leaves a waiter behind. Two of them need a rule inside the
quadrant:

- The write-back sequencer resynchronizes on ``last``. An early ``last``
  closes the MMA. A column is kept if ``last`` came on its beat 3 and dropped
  if ``last`` came inside it. Beats past the count are dropped up to
  ``last``.
- An MMA closed by an early ``last`` is still read to the end of its range,
  with ``last`` on the final column, so the ``tc_rd`` stream stays well
  formed. The read sequencer keeps setting pending bits up to the last column
  that the write-back delivered, because those columns can still wait in the
  write-back entries for the walk, and sets none after it.
- Before the closed MMA is reported done, the quadrant clears the pending bits
  that this MMA set on columns that will never be written. Bits that an
  earlier MMA set are never cleared by a later one.

The two rules on early ``last`` replace a first version (clear every unwritten
column, set no bits after the close) that the message model showed to be
wrong. *Ordering models*, Findings, gives the failing cases.

A range ends at ``column + count``. Decode forms this sum with a ninth bit, and
that bit marks an MMA to drop or a LOAD to clip at column 255.

Ordering models
~~~~~~~~~~~~~~~

These rules are the block's memory ordering, so two small Murphi models check
them before the RTL of the table, sequencers and pending bits is written. The
message model follows descriptors, broadcasts, done reports, credits, the
tensor cores' streams and ``bar_`` writes, and treats a message that a state
does not expect as an error. The pipeline model steps the issue partition and
one quadrant cycle by cycle, with all their tables and only the stalls and
bypasses stated here. Both
check ownership of a column, the data a read returns, order and deadlock.
``make model`` runs them outside CI with rumur. Their sizes, findings and what
they leave out are recorded in *Ordering models*, and each counterexample
becomes a testbench case.

Read pipeline
-------------

The accumulator read latency is at most 7 cycles. Cycle 0 is the descriptor at
the ``desc_`` pins, and cycle n is the edge at which the value sits in the
named register.

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - register
   * - 1
     - top
     - ``desc_`` port register
   * - 2
     - issue
     - decode from the top's register, overlap check, issue decision,
       broadcast register
   * - 3
     - quadrant
     - broadcast input register at the north edge
   * - 4
     - quadrant
     - slot grant, address and enable captured by all eight banks
   * - 5
     - quadrant
     - macro read captured in the slice's column buffer
   * - 6
     - quadrant
     - beat 0 selected, quadrant output register at the north edge
   * - 7
     - top
     - ``tc_rd`` slice head register drives the pin

No stage is spare. In cycle 4 the bank macro is the register. The grant logic
drives its address and enable pins directly, and the macro captures them at
the edge. Cycle 3 crosses about 190 um of top wiring from the middle of the
issue partition to the middle of ``u_quadrant0`` or ``u_quadrant3``. Cycles 4
and 6 cross the quadrant's 170 um between its north edge and the far tier of
banks, so they carry little logic. A long path is fixed by moving logic
between these stages, never by adding one. A load that overlaps nothing takes
the same path to ``rf_ld``.

Cycle 4 starts from registers only. The slot requests of the read and
register-load sequencers do not look up a pending bit among 256. Each
sequencer has a registered pending bit for the column it presents, looked up
one cycle ahead:

- In every cycle the bits of the three columns that the walk can present next
  are read from the pending register: the same column, the column after it,
  and the first column of the range that follows.
- The set and the clear of that cycle are forwarded into all three, the set
  winning as in the pending bits themselves.
- The walk's step (column passed) or jump (last column of its range passed)
  picks one at the edge.

An idle sequencer takes its first column straight from the broadcast input
register, so there is no cycle for a lookahead. It checks a registered bit per
granule of 32 columns instead, which is set when any column of the granule is
pending or is set in that cycle, and sees a clear one cycle late. A broadcast
whose granule holds a pending column is loaded into the sequencer and checked
exactly in the next cycle. This costs one cycle only when the granule is
busy, which the latency figure, taken on an idle quadrant, does not see.
Allocated ranges are aligned to granules, so work of another warp is not held
back.

Cycle 2 budget
~~~~~~~~~~~~~~

Cycle 2 holds the most logic, so the in-flight table is placed beside the
descriptor pins and the cycle gets this budget at SS:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,000
   * - setup uncertainty
     - -30
   * - 5% derates on the data path and the unshared clock path
     - -55
   * - clock to output of the top's ``desc_`` port register
     - -100
   * - wire and buffers from that register into decode
     - -40
   * - setup of the broadcast, bypass and table registers
     - -40
   * - left for logic
     - 735

A small gate with a short wire takes about 30 ps at SS (the kit's
``NAND2xp5_ASAP7_75t_R`` takes 27 ps into 1.44 fF from a 20 ps edge), which
gives 24 levels. We plan 23:

.. list-table::
   :header-rows: 1

   * - step
     - levels
   * - range end, ``column + count`` with carry out
     - 5
   * - the new range driven to every entry
     - 2
   * - nine-bit compares with each entry's first and last column
     - 4
   * - quadrant-mask overlap, entry valid and kind
     - 2
   * - OR over all entries (three levels for 16 to 48)
     - 3
   * - issue decision (stall, credits, queue and answer-queue state)
     - 3
   * - enables to the broadcast, bypass and table registers
     - 4
   * - total
     - 23

This leaves about 45 ps. If placed timing at SS falls short, the cycle-2 cone
takes low-threshold cells first, within the SLVT share. The compare against
each entry's first column can also be formed as a carry-save sum of the new
column, the count and the entry's column, which takes the range-end adder out
of series for about 1,500 more cells at 32 entries.

Floorplan
---------

The partitions stand in one row from west to east: ``u_quadrant0``,
``u_quadrant1``, ``u_issue``, ``u_quadrant2``, ``u_quadrant3``. The issue
partition sits in the middle to shorten the broadcast. All five north edges
lie on one line under an 11.88 um strip along the die's north edge, which
holds the port registers above the partition that each serves. The issue
partition is as tall as the quadrants, so ``bar_`` leaves its south edge
straight into the south strip and its pins. The south strip is
6.21 um, the west channel holds the register port, and the channels between
partitions carry the broadcast, the clock trunk and scan. No channel, inside
a partition or between them, is wider than 12 um.

The outline was set at RTL freeze (commit 815aea8) from the placed area of
the RTL before it, so that each quadrant reaches 52% utilization and the
issue partition 54%. Utilization is standard-cell area, taps included and
fill left out, over the core less the macros and their keep-out halos. The
floorplan check measures it on the placed database and allows 2 points
either way.

Quadrant
~~~~~~~~

The banks stand upright in two tiers of four, unmirrored, since their pins are
on M4 along the west long side. Each bank has its own channel of 11.6 um on
that side, which holds its slice. Buffer data runs north on M5 over the banks,
whose obstructions stop at M4. A 19 um control strip along the north edge
holds the broadcast input, the sequencers, the arbiter, the pending bits and
the port registers.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - um
   * - width
     - 4 x (11.576 + 16.72)
     - 113.184
   * - height
     - 0.288 under the south tier, two tiers of 84 at a pitch of 84.24, the
       19.12 strip and 0.27 above the core
     - 187.92
   * - north edge to far tier
     - 188 less the south gap and part of the near tier
     - about 170

.. list-table::
   :header-rows: 1

   * - area
     - derivation
     - um2
   * - core
     - 113.184 x 187.38
     - 21,208
   * - banks
     - 8 x 16.72 x 84
     - 11,236
   * - pin-side keep-outs
     - 8 x 1.08 x 84
     - 726
   * - free
     - 21,208 - 11,236 - 726
     - 9,247
   * - cells at 52%
     - 0.52 x 9,247
     - 4,808
   * - cells placed, RTL before the freeze (run 12), taps included
     - 51.1% of 9,247
     - 4,725

The placed area includes the buffers at every partition port. The floorplan
check measures 52.4% on the globally placed database of the freeze RTL,
which places 4,694.3 um2 of cells without taps.

Keep-out halos count against the free area. A 1 um halo on all four sides of
every bank takes 1,643 um2, a fifth of it, and the flow's stock halo of 10 um
would not fit in the channels at all. The halos are therefore held to what
pin access needs, and the freeze outline includes them.

Issue partition
~~~~~~~~~~~~~~~

An 8 um band under the north edge stays free of macros for pin escape. The
three macros stand below that band at the east edge beside the descriptor
pins, with the in-flight table next to them. The allocator and the barrier
logic lie toward the south edge.

The partition routes on M1 to M5. A quadrant-tall outline of the needed area
(24.624 x 187.92 um) was placed and globally routed first. Global placement
estimated 15.4% of the routing tiles over capacity, and global routing was
still removing overflow in its 20th of 30 extra iterations when it was
stopped, because M1 to M5 leave too few vertical tracks in a block 24.6 um
wide whose nets run 187 um north-south. The outline set at freeze was
therefore 40.176 x 114.48 um at 54%, which routed globally without overflow
(M3 at 66%) but left a 53.14 um gap between ``u_quadrant1`` and
``u_quadrant2`` below it, against the 12 um channel limit. The partition is
now 40.176 x 187.92 um, as tall as a quadrant and as wide as the freeze
outline. Its global routing has no overflow (M3 at 38%), and its
utilization is below 54%:

.. list-table::
   :header-rows: 1

   * - area
     - derivation
     - um2
   * - core
     - 40.176 x 187.38
     - 7,528
   * - macros
     - 3 x 8.36 x 28
     - 702
   * - pin-side keep-outs
     - 3 x 1.08 x 28
     - 91
   * - free
     - 7,528 - 702 - 91
     - 6,735
   * - cells at 54%
     - 0.54 x 6,735
     - 3,637
   * - cells placed, RTL before the freeze (run 13), taps included
     - 30.6% of 6,735
     - 2,058

The floorplan check measures 30.6% on the placed database of this outline
(run 27). Of the outline's three limits (54%, full height, channels of at
most 12 um), each routable outline so far meets two: the 54% outlines are
either too narrow to route or too short for the channel limit. The miss
stands in ``signoff/pending``.

Die
~~~

.. list-table::
   :header-rows: 1

   * - from west to east
     - um
   * - west channel, register port
     - 10.8
   * - ``u_quadrant0``
     - 113.184
   * - channel
     - 6.48
   * - ``u_quadrant1``
     - 113.184
   * - channel, clock trunk
     - 6.48
   * - ``u_issue``
     - 40.176
   * - channel
     - 6.48
   * - ``u_quadrant2``
     - 113.184
   * - channel
     - 6.48
   * - ``u_quadrant3``
     - 113.184
   * - east channel, scan
     - 6.48
   * - width
     - 536.112

The height is 0.27 + 6.21 + 187.92 + 11.88 + 0.27 = 206.55 um, so the die is
536.112 x 206.55 um, 2.60:1 and 0.111 mm2. Of this, 18,106 um2 lies outside
the partitions for the top's cells. Every partition stands at y = 6.48 um,
and every north edge at y = 194.4 um.

Resizing at freeze changes mostly widths, since the two tiers of banks fix
the quadrants' height. The limit of 2.4:1 to 2.6:1 allows 495.7 to 537.0 um
at this height. With the first channels of 8.64 um the die would be 546.9 um
wide, 2.65:1, so the channels between partitions and the east channel were
narrowed to 6.48 um.

The north strip is the densest part of the top. Above a quadrant it holds
1,302 port and slice flops (``tc_rd``, ``rf_ld`` and ``tc_wb``) and 783 pin
buffers, about 600 um2 on 1,345 um2. Above the issue partition the ``desc_``
and ``tc_cmd`` registers need about 260 um2 of the 477 um2 there.

Pins
~~~~

The north edge carries 4 x 783 + 388 = 3,520 signal pins. A quadrant's 783 are
its ``tc_rd``, ``tc_wb`` and ``rf_ld`` streams (259 + 259 + 265), and the 388
are ``desc_`` and ``tc_cmd`` (194 + 194). The north pin order follows the
banks from west to east in each quadrant, so the order on the die is the
banks' order. It is frozen with the outline, and *Integration notes*, Pin
order, lists it. No pin lies within 0.5 um of a die corner, where the router
cannot reach it.

Partition pins use the vertical layers M3 (36 nm pitch) and M5 (48 nm pitch),
and may take at most 45% of an edge's free tracks, which are its tracks less
those under the M5 supply straps. We count 9 M5 tracks for each VDD and VSS
strap pair (every 5.184 um in the quadrant, every 3.24 um in the issue
partition).

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins
     - M3 tracks
     - M5 tracks
     - strap tracks
     - use
   * - quadrant north, 113.184 um
     - 836
     - 3,144
     - 2,358
     - 189
     - 16%
   * - issue north, 40.176 um
     - 504
     - 1,116
     - 837
     - 108
     - 27%

A quadrant has all its pins on its north edge. The issue partition's north
edge takes ``desc_``, ``tc_cmd``, the broadcast, the credits, the done
reports, clock, reset, status, error and scan, and ``bar_`` leaves on its
south edge. On M3 alone the issue partition's north edge would be 45% used,
so both layers are needed there. The broadcast and done pins stay on the
north edge, and the side edges carry none.

Power grid
----------

- Partitions use M1 and M2 rails with M5 straps. The quadrant adds M6 straps
  and has its power pins on M6. The issue partition has its pins on M5, and
  the top meets them with M6 over it.
- The top grid is M7, M8 and M9.
- We assume the chip grid feeds the block at points 20 um apart on every M9
  strap. Those points are the feed points of the IR analysis.

The static drop is at most 3% of the supply per rail. Since the drops of the
two levels add, the top gets 2.0% from the feed points to the partition pins
and its cells, and each partition 1.0% from its pins. At the typical corner's
0.70 V these are 14 mV and 7 mV.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - macro power assumed
   * - top
     - 2.0%
     - none of its own
   * - quadrant
     - 1.0%
     - 8 x 6 mW
   * - issue
     - 1.0%
     - 3 x 2 mW

Clock
-----

``clk`` enters at the south edge in the channel west of the issue partition.
The top tree runs north through that channel to the north strip, and reaches
each partition's clock pin at the middle of its north edge. The tree builder
balances the partitions' clock pins with the insertion delay that their views
give, so the top's port registers are clocked with the partition registers
behind them and must stay within the sign-off limit on port skew. ``reg_clk``
enters on the west edge and stays in the west channel.

Every level builds its tree from LVT ``BUFx12`` buffers. Before the tree, each
clock gate with more than 16 registers is split into copies that each clock
one compact group, so a gated net needs no tree of its own. The bank and
register-file clock pins are taken off the clock net before the tree and
joined after it, each through a buffer of its own driven from the nearest leaf
that clocks clock gates. The macros are then clocked with the gated registers
that write them and not balanced apart from them. *Floorplan*, Clock tree,
gives the details.

Budgets
-------

Cells
~~~~~

Cells are counted at synthesis and again as placed, since the requirement
counts them as placed. The plan is 113,000 = 4 x 21,000 + 19,000 + 10,000.
``INFLIGHT_DEPTH`` is then set within 16 to 48 to come nearest that total. If
it is still off, the planned size is corrected here, and nothing is padded or
cut.

The first placements gave about 28,500 cells per quadrant (taps and end caps
left out) and 22,300 in the issue partition at a depth of 32, and the top maps
to about 11,600 cells of its own at synthesis. Every depth from 16 to 48
therefore lands above 113,000, and the total grows with depth, so we set
``INFLIGHT_DEPTH`` to 16. The issue partition then places at about 14,100
cells. The corrected plan is the measured total, 148,113 cells as placed
(4 x 28,516 + 14,054 + 19,995, run records 12 to 14). The quadrant's column
buffers (6,144 flops with their beat selection) and the top's port slices are
the difference, and neither can be cut without losing a port or the column
rate. The freeze RTL places 29,657 cells in the quadrant and 14,056 in the
issue partition. Counts from the routed levels go into ``runs/``.

Area
~~~~

The partition areas are derived under Floorplan. The placed areas that set the
outline include the buffers at every partition port. Hold buffers, which come
with the clock tree, and the late change's free sites use the area that 52%
and 54% leave free.

Timing
~~~~~~

- Uncertainty of 30 ps for setup and 8 ps for hold, at SS (0.63 V, 100 C) for
  setup and at SS and FF for hold.
- 5% derates, early and late, on cells and nets.
- 10% on the SRAM views, which are typical only. Every figure that rests on a
  macro's timing is an estimate.
- Hold is repaired to 5 ps of slack beyond the uncertainty at SS and FF,
  because hold inside a partition reads a few picoseconds worse in flat
  timing across the levels than in the partition alone.
- In func mode the top's paths from ``scan_in`` and to ``scan_out`` have no
  setup requirement, because the tester drives and samples them only in
  shift. They cross the die from the east edge to the far quadrant. Their
  hold checks stay.
- Port budgets of the block are given in *TMEM interface*, Ports. The budgets
  at each partition boundary are derived in *Budgets*.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 35% of the cells at each level are SLVT, counted by our own script.

Late change, designed in
------------------------

After closure, a register load of a column that still sits complete in the
write-back buffer is served from that buffer instead of waiting for the bank
write. The change goes in as an ECO on the closed database of the quadrant,
so all four instances take it. The frozen RTL and scripts stay as they are.
The RTL and test changes are a patch in ``eco/`` that the build applies to a
copy, and the ECO has its own sign-off configuration with the same limits
and a frozen outline, pin set and budgets. Everywhere else this
specification describes the frozen design.

Function
~~~~~~~~

A load of column c is served from write-back entry i when, in the cycle in
which the register-load sequencer presents c, entry i holds c with all four
beats, whether the read walk has passed the entry or not. Where both entries
hold c, the entry that is not at ``write_entry`` is taken, because it holds
the later write-back. Each slice then copies its 128 bits of entry i into
the register-load entry that a bank read of c would have filled, at the edge
at which the bank read would have landed. The bank stores
``write_buffer[write_entry]`` unchanged, so the copy is bit for bit the word
that the entry's write will store. The column leaves on ``rf_ld`` in its
place in the load's column order, with the same tag, ``last`` and data as a
bank read after the write.

A load reaches the quadrant only after the done of every earlier MMA that
overlaps it, so the change also moves the done. An MMA is done in a
quadrant when its write-back is complete there, that is, when all its
beats or its early ``last`` have been accepted. The frozen design also
waited for the read walk to pass the MMA's range, and the walk of a later
MMA waits for ``tc_rd`` beats of earlier ones to be taken. The walk still
marks each column pending, and a write-back column is still written to the
banks only after the walk has passed it, so a column that the walk has not
reached waits complete in its entry, and a load released by the done finds
it there. With the frozen done, no load at the block's pins ever met its
column in an entry (Reachability in the frozen design).

The MMA queue entry is freed, and its credit returned on ``credit_mma``,
at the frozen design's done, when the MMA is written, walked and flushed,
since the walk still reads the entry's range and early-``last`` state. Done
reports stay in broadcast order.

The copy replaces a wait and nothing else. A load whose column is in no
complete entry reads the bank as before, once its pending bit is clear. The
entry is still written to the banks in its turn, and that write still
clears the pending bit. A copy counts as the load's read of that column, so
a copy of the last column finishes the load, reports its done and returns
its credit as a bank read does. No port, credit count or ordering outcome of
*TMEM interface* changes. Only timing changes. An MMA's done comes as soon
as its write-back is complete, and with it any COMMIT arrival that waits for
it, which can now come before the tensor cores have taken all the MMA's
``tc_rd`` beats. A load's beats, its done and its credit come earlier, and
so does any MMA that stalled at issue behind that load, with its ``tc_cmd``
and ``tc_rd`` beats.

A load is not served from the buffer in these cases:

- The column was dropped by an early ``last`` inside it. Its beats never
  complete an entry, so they are never copied, and the load reads the bank.
- The entry was written to the banks in the cycle before. The hit register
  still names it, but the copy finds the entry empty in its own cycle, and
  the load asks for a bank slot instead, which reads the written column.
- No register-load entry is free. The load waits for one, as a bank read
  does.

No entry becomes complete with column c while a load of c is presented. The
load is released only after the done of every earlier MMA on c, whose
write-back is then complete, and a later MMA on c stalls at issue until the
load is done.

Reachability in the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the frozen design an MMA is done only when its write-back is complete
and the read walk has passed its whole range. A load can meet its column
complete in a write-back entry only if it reaches the quadrant before that
entry's bank write. A LOAD that overlaps an in-flight MMA is held in the
table until the MMA is done, and a later
overlapping MMA stalls behind an earlier LOAD, so every load of c comes
after the done of the MMA whose write of c it waits for. We worked the race
through the RTL. Cycle d is the cycle in which ``done_fire`` of the MMA
queue is high.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - load of c
     - write of the MMA's columns
   * - d
     - done decided
     - The entry with the last accepted column (X) is full by edge d. The
       other entry (Y), if it holds a column, is full, passed and asking
       for its slot.
   * - d+1
     - ``done_valid_q``
     - X passed (``entry_passed`` at edge d+1), since ``check_passed`` reads
       ``entry_walked``
   * - d+2
     - issue input register ``done_valid_in``. A LOAD decoded now is held.
     - Y granted at the latest
   * - d+3
     - table entry free (``busy``, ``waits_for``). An unheld LOAD is decoded,
       a held one is picked for release.
     -
   * - d+4
     - broadcast register (unheld). ``release_valid``, ``release_fire``
       (held).
     -
   * - d+5
     - broadcast input register ``bcast_valid_q`` (unheld). An idle
       sequencer checks the granule bit.
     - X granted at the latest, its clear forwarded into the load lookahead
   * - d+6
     - unheld LOAD presented from the lookahead register. Held LOAD in the
       broadcast input register.
     - X written, pending bit clear
   * - d+7
     - held LOAD presented from the lookahead register
     -

The slot arbiter is round robin over three requesters, so a waiting request
is granted within two further cycles. Y asks from cycle d at the latest and
is granted by d+2. X asks once ``write_entry`` points to it and is granted by
d+5. That worst case needs load grants in cycle d or d+1 and again in d+3,
which leave the register-load entry that the next load fills busy until
edge d+6 at least, so an idle sequencer cannot ask for a slot in d+5
whatever the granule bit shows.

No load presented in the quadrant meets its column complete in a
write-back entry in the frozen design. The first load that the lookahead
presents after a done comes in cycle d+6, and the last write of that MMA's
columns reaches the lookahead as a forwarded clear in d+5 at the latest.
The margin is zero cycles. The wait moves into the table instead. While the
read walk waits for ``tc_rd`` beats of an earlier MMA, a later MMA's column
can sit complete but not passed in an entry for as long as the tensor cores
hold ``tc_rd_ready`` low, and a LOAD of that column stays held in the table
for as long, because the done waits for the same walk. The change removes
the walk from the done for this reason.

The monitor of our late-change check (see Verification of the change) counts
this on the frozen RTL in every run of the bench at ``+period_ns=1``. A held
cycle is one in which the load sequencer has a column and a free entry but a
pending bit (the exact bit or the granule bit) stops it. The last column is
the longest time from a done to the write grant of a column of that MMA
still in an entry.

.. list-table::
   :header-rows: 1

   * - run
     - held cycles, four quadrants
     - of these, column complete in an entry
     - done to write grant, cycles
   * - ``+test=workload``
     - 0
     - 0
     - 1
   * - ``+test=latency``
     - 0
     - 0
     - 1
   * - ``+test=hazards``
     - 80
     - 0
     - 2
   * - ``+test=allocator``
     - 0
     - 0
     - 1
   * - ``+test=barriers``
     - 48
     - 0
     - 2
   * - ``+test=backpressure``
     - 32
     - 0
     - 2
   * - ``+test=errors``
     - 8
     - 0
     - 1
   * - ``+test=reset_main``
     - 7
     - 0
     - 2
   * - ``+test=reset_reg``
     - 25
     - 0
     - 2
   * - ``+test=regport``
     - 60
     - 0
     - 2
   * - ``+test=random +seed=1``
     - 47
     - 0
     - 3
   * - ``+test=random +seed=2``
     - 94
     - 0
     - 3

Every held cycle was the first cycle of a load at an idle sequencer whose
granule was busy (``exact_wait_cycles`` is 0 in every run), and no write of
a done MMA's column was granted later than three cycles after the done,
against the bound of five.

Three checks settle reachability:

- The ordering models run the frozen rules and the change's rules, with
  tensor cores that may hold off reads (*Ordering models*).
- The monitor runs over all twelve runs on the frozen RTL, where a run
  without a force fails if a load waits a cycle with its column complete in
  an entry, or if a single load is served from an entry. On the patched
  copy the pin-level cases make copies (Verification of the change).
- Directed cases make the case arise inside the quadrant by withholding a
  write-back entry's bank write, and show the hold on the frozen RTL and
  the copy on the patched one.

Withheld write
~~~~~~~~~~~~~~

The directed cases force ``write_request`` of the write-back sequencer
(``dut.u_quadrant<q>.u_writeback.write_request``, the AND of ``entry_full``
and ``entry_passed`` at ``write_entry``) to 0. This variable is read by the
slot arbiter (as ``request[SLOT_WRITE]``) and by the admission logic (as the
choice between 12 and 8 ``beats_allowed``). The admission then counts the
withheld entry as occupied, and no beat lands in it. Forcing the arbiter's
``request[1]`` alone would leave the admission counting on a write within
two cycles, and the next column would overwrite the entry.

A beat is admitted by the ready decision of cycle e and lands four edges
later:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - admission of one beat
   * - e
     - ``beats_held`` compared with ``beats_allowed``, 12 while
       ``write_request`` is high and 8 otherwise
   * - e+1
     - quadrant's ``tc_wb_ready`` register
   * - e+2
     - top's ``ready_q``, so the pin shows ready
   * - e+3
     - top's ``valid_q`` and ``data_q`` take the beat, and the quadrant
       accepts it (``gather_enable``)
   * - e+4
     - ``write_lanes`` of the gather entry take the beat

A beat admitted against 8 always finds a free place. One admitted against
12 counts on the write of the entry at ``write_entry``, which the arbiter
grants in cycle e, e+1 or e+2, since a waiting request is granted within
two further cycles. That entry is free from edge e+3 at the latest, one edge
before the beat lands. Seen from the write, an entry granted in cycle t
takes its next beat at edge t+2 at the earliest, and with zero margin when
the write waited the full two cycles. The monitor asserts that no beat is
ever accepted into an entry that is full in that cycle, the grant cycle
included.

``write_request`` falls only at a write grant, so a force that begins after a
single low cycle strands no beat, since every write that an admitted beat
counts on has then been granted. After four low cycles every beat admitted
while the request was last high has also landed. The monitor waits six, which
keeps two cycles in hand. It samples and forces at the falling clock edge, so
that the force holds the request low for whole cycles as the registers see
them. It lifts the force when the case asks, or, for one case, in the cycle in
which the load of the withheld column is presented. With the wait cut to one
cycle under the planted late write below, the hazards, backpressure, errors
and first random runs on the frozen RTL showed no data error and no beat
landing in a full entry.

The name does not survive in a netlist. Synthesis keeps the hierarchy, so
the synthesized netlist still has ``write_request`` as an output port of the
write-back sequencer's module, but the quadrant's net there is named
``request[1]``, merged with ``request[SLOT_WRITE]``. The routed netlist is
flat, and the same net is ``\request[1]`` with 16 sinks, the two admission
gates and a placement buffer among them. A later build may rename or split
it. The forced cases therefore run on RTL only, the frozen RTL and the
patched copy. Sign-off's bench may not reach inside the design, so they are
not among its runs. They run as one of our own checks, from the same bench
with the monitor bound into every quadrant, and the netlists are covered by
the unforced runs and by equivalence. A bench built without the monitor, a
netlist's included, fails ``+test=late`` at once with a line that names the
force it could not apply, so the cases are never skipped silently.

The check itself was seen to fail. With ``+late_fault`` the monitor
withholds quadrant 0's write for 40 cycles each time its request has been
low for six, with 60 cycles between windows, and does not tell the bench,
which stands for a slower write arbitration. On the frozen RTL the hazards
run then still meets every data check, and fails the complete-column check
with 179 such cycles.

Logic
~~~~~

The write-back sequencer already keeps what the match needs. Each entry
has its column tag (``entry_column``, seen at the quadrant as
``check_column``), written at the edge after its beat 3 is accepted, and
``entry_full``, set at that same edge, which is the complete bit. A column
dropped inside itself by an early ``last`` never sets ``entry_full``, and the
tag of an entry that is refilled stays on its old column until the new
beat 3. ``entry_full`` is cleared at the edge after the entry's write grant.
The match takes it together with the tag, never the tag alone.

The register-load lookahead gains a hit register beside the pending-bit
register ``walk_pending[1]``. In every cycle the three candidates of
``walk_pending[1]`` are compared with both entries: ``load_column``,
``load_column + 1`` and ``load_next_first``. At an idle sequencer
``load_column`` is the broadcast column, not ``load_position``, which still
holds an older column there. For candidate k and entry i the match is
``entry_full[i] & (check_column[i] == candidate k)``. The hit is either
match. The index is the match of entry 1, or, when both entries match, the
entry that is not at ``write_entry``. Both can hold one column when two
MMAs on it have their write-back complete before the walk reaches the
first, and the entry not at ``write_entry`` is then the later one, because
entries are written in the order in which they were filled. The walk's
jump, step or hold picks one candidate at the edge, as for the pending bit.
The index names the matching entry, not the entry at ``write_entry``. The
slice's existing 128-bit select follows ``write_entry`` for the bank write,
so it cannot serve the copy, and a load of column 5 while entry
``write_entry`` holds column 4 would otherwise take column 4's lanes.

The copy is decided in the cycle in which the column is presented, from
registers only. It needs the sequencer loaded, the hit set, a free
register-load entry, and the entry named by the index still full. That last
term is the qualification in the copy's own cycle. An entry written in the
cycle before has lost ``entry_full``, so the load asks for a bank slot
instead, and the write's clear has reached ``walk_pending[1]`` at the same
edge, so the slot reads the written column. An entry granted in the copy
cycle t is still copied. Its next beat lands at edge t+2 at the earliest
(Withheld write), and ``load_word`` takes the copy at that edge from the
lanes of cycle t+1.

A column copied from an entry that the walk has not passed is not pending,
so the load also asks for a bank slot in the copy cycle and may be granted
one. The read of that slot is discarded, because ``copy_from`` selects the
entry at the capture edge. We leave the request alone on purpose. Masking
it with ``load_copy`` would change the slot arbiter and the address and
enable cones of all eight banks, which are among the quadrant's longest
paths, for a slot that is lost only after an early ``last``.

An idle sequencer takes a broadcast load in the cycle in which it arrives,
where no registered hit exists. The broadcast column is compared with both
complete entries in that cycle, from registers only (``bcast_col_q``,
``check_column``, ``entry_full``), and a match copies at once, from the
entry not at ``write_entry`` where both match.

The MMA queue keeps its frozen done (``done_fire``: written, walked and,
after an early ``last``, flushed), which still advances ``done_pointer``,
frees the entry and returns ``credit_mma``. A new report pointer reports
the done instead. It passes an entry once ``entry_written`` is set, in
order and in cycles without a load done, and the report of an entry fires
with its ``done_fire`` or before it, never after. The early-``last`` flush,
the pending bits and the write-back checks (``check_passed``,
``check_owned``) are those of the frozen design, and the entry of the MMA
that the checks name stays in place until its frozen done. A LOAD released
by an early report may cover a column past an MMA's early ``last`` that
the walk had marked pending. That column is never written, and the load
waits for the flush, which comes with the walk as in the frozen design.
Leaving the frozen done in place keeps the cones of the 256 pending bits,
which read it through the flush, unchanged in the ECO.

.. list-table:: Registers and signals that the change adds or reads
   :header-rows: 1
   :widths: 22 18 7 53

   * - name
     - where
     - bits
     - value
   * - ``entry_full``
     - ``u_writeback``, new output port
     - 2
     - existing register, set at the edge after an entry's beat 3 is
       accepted, cleared at the edge after the entry's write grant
   * - ``check_column``
     - ``u_writeback``
     - 2 x 8
     - existing ``entry_column``, written with ``entry_full``
   * - ``write_entry``
     - ``u_writeback``
     - 1
     - existing register and port, the older entry when both are full
   * - ``load_loaded``
     - ``u_load_queue``, new output port
     - 1
     - existing register
   * - ``load_hit``
     - ``u_bypass``, new
     - 1
     - register, written at every edge from the candidate that the walk's
       jump (``load_finish``), step (``load_advance``) or hold picks
   * - ``hit_entry``, ``load_hit_entry``
     - ``u_bypass``, new
     - 1, 1
     - register written with ``load_hit``, the matching entry, and the
       entry copied in cycle t (``hit_entry``, or ``bcast_entry`` at an
       idle sequencer)
   * - ``load_copy``
     - ``u_bypass``, new
     - 1
     - ``load_entry_free & (load_loaded ? load_hit & entry_full[hit_entry]
       : bcast_load & bcast_hit)``, in cycle t
   * - ``bcast_hit``
     - ``u_bypass``, new
     - 1
     - a complete entry holds ``bcast_col_q``, with its entry in
       ``bcast_entry``
   * - ``load_advance``
     - ``tmem_quadrant``, new
     - 1
     - ``grant[SLOT_LOAD] | load_copy``, in cycle t, to the ``load_grant``
       port of ``u_load_queue``, the ``load_step`` port of ``u_pending``
       and the ``read_grant`` port of ``u_load_stream``. The bank enable and
       address keep ``grant[SLOT_LOAD]``.
   * - ``report_pointer``
     - ``u_mma_queue``, new
     - 3
     - register, reset with ``done_pointer``, steps when ``report_fire``
       is set
   * - ``report_fire``, ``report_tag``
     - ``u_mma_queue``, new output ports
     - 1, 6
     - ``report_pointer != write_pointer & entry_written[report_index]
       & !done_blocked``, and the entry's tag, into ``done_valid_q``,
       ``done_kind`` and ``done_tag`` in place of ``done_fire``
   * - ``copy_valid``, ``copy_entry``
     - each slice, new input ports
     - 1, 1
     - ``load_copy`` and ``load_hit_entry``
   * - ``copy_from``
     - each slice, new
     - 2
     - register, one hot, written at every edge, bit i set at edge t+1 when
       cycle t copies entry i
   * - ``load_source``
     - each slice, new
     - 128
     - ``write_buffer[i]`` while ``copy_from[i]`` is set, else
       ``bank_read_data``, at the D pins of both ``load_word`` registers

``u_bypass`` is a new module, ``tmem_quadrant_bypass``, placed in the
control strip beside the pending bits. ``report_pointer`` is reset with
the done pointer, so no done is reported after a reset for an entry that
was never broadcast. The other new registers need no reset. ``load_copy`` is
low while ``load_loaded`` is reset, and ``copy_from`` only matters at a
capture edge.

A copy lands at the same edges as a bank read granted in the same cycle:

.. list-table::
   :header-rows: 1

   * - edge
     - bank read granted in cycle t
     - copy in cycle t
   * - t
     - ``load_pending`` clear
     - ``load_hit`` and ``load_hit_entry`` set from the lookahead of cycle
       t-1
   * - t+1
     - macro takes address and enable. ``capture``, ``entry_busy``,
       ``entry_final``, ``entry_tag`` and ``fill_entry`` of the load stream.
       Walk stepped.
     - no macro access. The same stream registers, through
       ``load_advance``. ``copy_from`` set. Walk stepped.
   * - t+2
     - ``load_word`` takes the macro's read data
     - ``load_word`` takes ``write_buffer[i]``
   * - t+3
     - beat 0 in the quadrant output register
     - the same
   * - t+4
     - beat 0 in the top's ``rf_ld`` head register
     - the same

A bank read in cycle t-1 and a copy in cycle t fill the two load entries at
edges t+1 and t+2 through the same ``load_source``, which ``copy_from``
switches between the two edges.

ECO shape
~~~~~~~~~

The patch adds cells and moves pins, and changes no cell of the frozen
database. Synthesis keeps the module boundaries, and every change to a
frozen register's next state enters through an existing module port. In
the routed quadrant, ``grant[2]`` reaches 31 sink pins through its
buffers: 10 in ``u_load_queue``, 2 in ``u_pending``, 10 in ``u_load_stream``
and 9 at the quadrant level (the bank address and enable gates). The 22 sinks
inside the three modules move to the new OR's output, and the 9 stay. Each
``load_word`` D pin (2,048 in the quadrant) moves from the macro's read data
net to its slice's new multiplexer. The patched RTL is written to allow
this. The OR sits in ``tmem_quadrant`` in front of the three ports, the match
and copy are a new module, the write-back sequencer and the load queue gain
only output ports on registers that they already have, and each slice gains
its multiplexer and two flops.

.. list-table:: Frozen registers whose next state changes
   :header-rows: 1
   :widths: 30 14 56

   * - register
     - bits
     - change
   * - ``u_pending`` ``walk_pending[1]`` (``load_pending`` in the netlist)
     - 1
     - picks the step candidate on a copy as on a grant (``load_step``)
   * - ``u_load_queue`` ``load_position``
     - 8
     - steps or jumps on a copy
   * - ``u_load_queue`` ``load_pointer``, ``load_loaded``
     - 3, 1
     - move on when a copy finishes the load (``load_finish``)
   * - ``load_done_q``
     - 1
     - set when a copy finishes the load, which also drives the done report
       and ``credit_load``
   * - ``u_load_stream`` ``capture``, ``entry_busy``, ``fill_entry``,
       ``entry_final``, ``entry_tag``
     - 2, 2, 1, 2, 12
     - take a copy as a grant (``read_grant``)
   * - ``load_word`` of every slice
     - 2,048
     - D from ``load_source`` instead of the macro's read data
   * - ``done_valid_q``, ``done_kind``, ``done_tag``
     - 1, 1, 6
     - set from the report pointer instead of ``done_fire``

None of these cells is replaced when the pins are moved. If the ECO stage
has to bring in re-synthesized cones instead, the cells of these cones are
replaced, and each replaced start cell goes under ``except`` in the
``[frozen]`` table with the reason above. The slot arbiter, the bank address and
enable, the 256 pending bits and the granule bits, the write-back
sequencer's logic, the read side and the top are untouched. Of the lookahead, only ``walk_pending[1]`` changes, through
its step input.

The 21 new registers (18 of the copy and the three bits of
``report_pointer``, whose reset is a gate in front of its D pins) are scan
flops. The ECO puts each one into the scan chain just ahead of the nearest
frozen register with the same clock source, so the chains differ in length
by a few flops, and clocks it from that register's leaf of the existing
tree. No clock gate is added,
and the tree is not rebuilt. The outline, pins, pin order and budgets stay.

.. list-table:: Cells added
   :header-rows: 1

   * - item
     - cells
     - um2
   * - ``AO222x2`` per bit at the ``load_word`` D pins, per slice
     - 128
     - 22.4
   * - ``copy_from`` flops (``SDFHx1``), per slice
     - 2
     - 0.7
   * - bank select gate and select buffers, per slice
     - about 13
     - 1.3
   * - slice
     - about 143
     - 24.4
   * - control strip (three 8-bit compares with both entries, incrementer,
       hit registers, copy gate, OR and its buffers)
     - about 100
     - about 10
   * - quadrant
     - about 1,250
     - about 205

If synthesis maps the select as two levels of ``AO22x1`` (256 cells and
33.6 um2 per slice), the quadrant takes about 2,270 cells and 295 um2, which
we keep as the bound. The block then grows by about 5,000 cells, 9,000 at
the bound. *Cells* above counts the frozen design.

The density screen kept a fifth of each slice channel free at global
placement, 172 um2 of its 862 um2 of rows (176 of 880 in column 0). After
closure the channels have more free area than the screen kept. We measured
the closed database with taps counted as used and fill and decap cells as
free. The control strip's share is its 10 um2.

.. list-table::
   :header-rows: 1

   * - channel of
     - free um2
     - taken, 24.4 um2 a slice
     - taken at the bound, 35.6 um2
   * - ``u_bank0``
     - 326.8
     - 7%
     - 11%
   * - ``u_bank1``
     - 334.0
     - 7%
     - 11%
   * - ``u_bank2``
     - 283.2
     - 9%
     - 13%
   * - ``u_bank3``
     - 294.9
     - 8%
     - 12%
   * - ``u_bank4``
     - 275.6
     - 9%
     - 13%
   * - ``u_bank5``
     - 314.6
     - 8%
     - 11%
   * - ``u_bank6``
     - 337.7
     - 7%
     - 11%
   * - ``u_bank7``
     - 315.2
     - 8%
     - 11%
   * - control strip
     - 845.0
     - 1%
     - 1%

The ECO removes fill and decap cells where the new cells go and fills
again afterwards.

As built, the select has two levels in each slice. The entry select
(``entry_selected``, one ``OAI22x1`` a bit on the write-back registers'
inverted outputs) stands beside the write-back registers at the top of the
channel, and the merge with the macro's read data (one ``AO21`` a bit)
beside the ``load_word`` registers, so that one wire a lane runs down the
channel instead of two. The RTL holds ``entry_selected`` with a ``keep``
attribute, since synthesis would otherwise fold both levels into one gate
placed between the two groups of registers. Synthesis of the patched RTL
restructures the cone of ``walk_pending[1]`` as a whole; the ECO stage
takes each of its nets that computes what a frozen net computes from the
frozen database, which leaves 26 new cells in ``u_pending``. The ECO adds
2,821 cells (348.7 um2) and removes 166 that drive nothing afterwards (ECO
run 106, run record *Late change at the block's pins*). That is above the
bound of 2,270 cells and 295 um2: each slice takes 305 new cells with its
two flops, the copy's module 162, the control strip's other modules 193
and the quadrant level 26, and the new area after placement is 8.2% of the
core's free area.

On the closed database at SS, with the constraints' derates and propagated
clocks, the endpoints whose cones gain a gate have this setup slack:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack, ps
     - added
   * - ``walk_pending[1]``, worst path (through ``load_next_first``)
     - 42.9
     - the compare's load on ``load_next_first``
   * - ``walk_pending[1]``, through ``grant[2]``
     - 100.4
     - the OR
   * - ``load_position``
     - 122.5
     - the OR
   * - ``load_pointer``, ``load_loaded``
     - 172.1
     - the OR
   * - load stream state
     - 142.4
     - the OR
   * - ``load_word``
     - 649.9
     - the ``AO222`` after the macro's read data
   * - ``load_hit``, ``load_hit_entry`` (new)
     - about 70, estimated
     - the select through the OR and ``load_finish``, the path of
       ``walk_pending[1]`` through ``grant[2]`` with the OR added
   * - bank address pins
     - 50.7
     - nothing

The quadrant's worst path (``tc_wb_valid`` to a write-back clock gate's
enable, 10.5 ps) gains nothing. The new compare starts from
``load_next_first``, which arrives about 500 ps before the setup edge, and
takes four levels. The copy decision crosses the 170 um to the far slices
in its own cycle, as the bank address does, but from registers only. The
new paths from ``write_lanes`` through the ``AO222`` into ``load_word``
(2,048 in the quadrant) are short and local, so hold at FF is the check to
watch there. Threshold swaps cannot mend hold on them without slowing the
frozen flops at both ends, so the ECO's repair uses threshold swaps for
setup and hold buffers for hold. Should every one
of these paths need a ``BUFx2`` (0.073 um2), a slice takes 18.7 um2 more,
and its channel at most 20% at the bound (``u_bank4``). The hit registers'
slack is estimated here; on the ECO database of run 106d every endpoint,
these among them, meets setup at SS in sign-off (worst +3.9 ps). The routed nets
change in every slice, so the ECO needs a whole detailed route of the
quadrant (about four hours), and the top's sign-off runs again on the new
views with flat timing.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the done on the write-back alone, a copy from an entry that the walk
has not passed is reached at the block's pins when a later MMA's
write-back completes while the walk waits on ``tc_rd`` for an earlier
MMA. Tensor cores that take an accumulating MMA's reads before they return
its write-back reach it only after an early ``last``, which ends an MMA
whose reads are not all taken. In the bench's other runs no load is
copied, since their MMAs' done comes at the frozen design's cycle. The patched bench has pin-level cases of this kind,
which must see each LOAD served while ``tc_rd_ready`` is still low, and
print the late-load figure that sign-off reads for the ECO's goal. They are
listed in *Verification*, Late change.

Our own check builds the same bench with a monitor bound into every
quadrant (``make late-frozen`` on the frozen RTL, ``make eco-late`` on the
patched copy). The monitor counts waiting cycles, applies and lifts the
force, and on the patched copy asserts in every cycle that:

- no load waits with its column complete in a write-back entry, except a
  single cycle after the entry has just filled,
- no load column is read from the banks while it is complete in an entry,
  except in the copy's own cycle, whose bank read is discarded,
- every copy comes from a complete entry that holds the presented column,
  the later one where both hold it,
- ``entry_passed`` is set only on a full entry, and no write-back beat is
  accepted into an entry that is full in that cycle, which also keeps a
  copied entry's lanes from its copy cycle t until ``load_word`` takes them
  at edge t+2.

The check runs the twelve runs without a force and ``+test=late``, whose
cases run on every quadrant. Each withholds the write from before the
write-back and lifts it 40 cycles after the write-back that the case waits
for has crossed the pins, unless stated. The frozen RTL must finish the
case's last load after the lift, and the patched copy before it, with the
given number of copies. A case without copies expects the hold on both. The
model checks every beat.

.. list-table::
   :header-rows: 1
   :widths: 24 50 8 18

   * - case
     - sequence
     - copies
     - fails on
   * - late load
     - An accumulating MMA on column 40 and a LOAD of it, held in the table,
       once without a force and once with it
     - 1
     - any fault of the copy
   * - hit off the write pointer
     - An MMA on columns 44 and 45, both kept in the entries, and a LOAD of
       45, with the write pointer on each entry in turn
     - 1
     - copy of ``write_entry``'s entry
   * - stale tag
     - Column 48 written, then an MMA on 48 to 50 whose write-back ends with
       a ``last`` on beat 1 of column 49, so that column 48 waits complete
       in one entry and two beats of 49 sit in the entry whose tag is still
       48, then a LOAD of 48. The stale entry is placed at index 0 and at
       index 1.
     - 1
     - match on the tag alone
   * - bank read then copy
     - Column 53 written, then a withheld MMA on 54 and a LOAD of 53 and 54
     - 1
     - ``copy_from`` not written at every edge
   * - copy then bank read
     - Column 57 written, then a withheld MMA on 56 and a LOAD of 56 and 57
     - 1
     - the same
   * - two copies in one load
     - An MMA on columns 60 and 61, both kept in the entries, and a LOAD
       of both
     - 2
     - a step that takes the presented column
   * - idle sequencer
     - MMAs on columns 68 and 73, both kept in the entries, then a LOAD of
       68 that is not held, at an idle sequencer whose position still
       shows 73
     - 1
     - a candidate from ``load_position``
   * - jump after a copy
     - MMAs on columns 76 and 81, both kept in the entries, then LOADs of
       76 and 81 broadcast in consecutive cycles
     - 2
     - a jump that takes the presented column
   * - jump after a bank read
     - MMAs on columns 77 and 81, both kept in the entries, then LOADs of
       76, read from the bank, and 81 in consecutive cycles
     - 1
     - a jump that takes the next column
   * - second MMA on the column
     - A withheld accumulating MMA on column 88, a non-accumulating MMA on
       88 whose column waits complete but not passed in the other entry,
       and a LOAD of 88 behind both, released by the second MMA's done
     - 1
     - a copy of the older entry
   * - lift at the load
     - A withheld MMA on column 84, a LOAD of it, and an MMA on columns 96
       to 103 whose write-back queues behind. The force is lifted in the
       cycle in which the load is presented, so that the write grant and
       the copy fall in the same cycle.
     - 1
     - a beat landing at edge t+1

The late load prints ``FIGURE late_load_cycles``, the edges from the one at
which the MMA's last write-back beat crosses ``tc_wb`` to the one at which
the LOAD's ``rf_ld_valid`` is first seen high, counted as
``read_latency_cycles`` is, and the worst of the four quadrants. From the
latencies above it is 12 on the frozen RTL without a force, 47 on the frozen
RTL with the force (the lift, then the write and a bank read), and 12 on
the patched RTL with the force and in the pin-level cases, where the copy
lands at the edge of the bank read that it replaces. The ECO's goal is
``late_load_cycles`` of at most 13, read by sign-off from the pin-level
cases as ``bench_max_late_load_cycles``.

The ordering models run the change's rules with ``BYPASS`` set and the
frozen rules without it (*Ordering models*, Late change). With the change,
a done is reported on the write-back alone, the entry and credit are freed
when the MMA is also walked, a load copies from any full entry (the later
one where both hold its column), and an idle sequencer copies in its first
cycle from a full entry with the broadcast column.

- ``pipeline-eco`` runs the pipeline at the frozen latencies with an early
  ``last`` while ``tc_rd_ready`` stays low, which reaches the copy from an
  entry that the walk has not passed. ``pipeline-withheld`` also lets the
  environment refuse the write slot once in a run, for any number of
  cycles. Both keep the two entries as slots, as the RTL does, each with
  its tag, beat count and full flag, the tag kept after the write, and
  the registered hit and index. A copied column carries its source's
  column as well as its version, so a copy of another column of the same
  MMA is caught.
- ``messages-eco`` and ``messages-bypass`` run the message model with the
  change, with a beat count per write-back entry and an early ``last``
  inside a column.

Each broken variant must fail with its stated error:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - change
   * - ``pipeline-bypass-write-pointer``
     - copy of the entry at the write pointer instead of the matching one
   * - ``pipeline-bypass-candidate``, ``pipeline-bypass-candidate-step``
     - the hit register takes ``load_position`` instead of the candidate
       that the walk moves to
   * - ``messages-bypass-incomplete``
     - the match takes the tag alone, so an entry whose beats are still
       arriving under an old tag is copied
   * - ``pipeline-eco-passed-only``, ``messages-bypass-passed-only``
     - copy only from an entry that the walk has passed, as first designed
   * - ``pipeline-eco-pending-only``
     - copy only while the column's pending bit is set
   * - ``pipeline-eco-no-idle-copy``
     - no copy in the idle sequencer's first cycle, which then reads the
       bank
   * - ``pipeline-withheld-older-entry``, ``messages-bypass-older-entry``
     - the older entry taken where both hold the column
   * - ``pipeline-eco-credit-at-report``
     - the MMA credit returned at the done report instead of at the frozen
       done, which overflows the MMA queue

The wrong copies fail with "load returned the wrong version", and the
early credit with an MMA queue overflow. A variant without the
qualification in the copy cycle (``pipeline-withheld-unqualified``) still
runs clean, but reaches more states than ``pipeline-withheld``: a copy from
an entry written in the cycle before does occur in the model, and its data
is right only because the model admits write-back beats more strictly than
the RTL. The RTL keeps the qualification. A run that takes longer than five
minutes is cut down, and *Ordering models* records what it leaves out.

Mutants drawn in the new logic are judged by sign-off's bench, whose
pin-level cases make copies. ``make eco-coverage`` reads the quadrant's line
and branch coverage on the patched copy, for the twelve runs alone and with
the forced cases.

The results of these checks, and of broken versions of the copy that the
forced cases must catch, are in *Verification*, Late change.

Verification and sign-off
-------------------------

The specification, a behavioural model in SystemVerilog and the Murphi models
come before the RTL. The self-checking top-level testbench is written from
this specification by a different author than the RTL. Its runs are listed in
*Verification*. The partitions are tested where they stand.

The locked goals read three figures from the workload and latency runs.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - limit
   * - ``stream_columns``
     - columns measured on each of the twelve streams (three ports in four
       quadrants) in steady state
     -
   * - ``stream_cycles``
     - cycles the slowest stream took for them, from the first beat of its
       first measured column to the first beat of the column after its last
     -
   * - ``cycles_per_column``
     - ``stream_cycles / stream_columns``
     - at most 4.0
   * - ``read_latency_cycles``
     - cycles from an accumulating MMA's descriptor at the ``desc_`` pins to
       the first beat at the ``tc_rd`` pins of an idle quadrant
     - at most 7

Sign-off is the installed ``signoff`` command, run on each partition and then
on the top. CI runs the lock, design and bench checks, mutants, coverage from
RTL freeze, the flow through global placement, the floorplan check and the
early constraint check on each level. ``make signoff`` rebuilds all levels
from a clean checkout to GDS, the ECO included, and runs the command and our
own scripts. Our scripts cover:

- scan shift through every chain,
- a short four-state simulation in Icarus, in which no control output is
  unknown after reset,
- flat timing across the levels on extracted parasitics,
- the floorplan check (utilization, keep-outs, channel widths, aspect, pin
  sides and order, pin-track use, macro orientation, routing layers),
- the SLVT share and the IR split,
- the late-change check on the frozen RTL and on the patched copy, with
  ``late_load_cycles`` against its goal (Late change, designed in).

A miss stands in ``signoff/pending`` with its figure until it is fixed. Runs
are recorded in ``runs/``.

Related documents
-----------------

- *TMEM interface*, the ports, encodings, registers and ordering at the pins
- *Partition interfaces*, the ports between the top and its partitions
- *Budgets*, the constraints and port budgets of each level
- *Floorplan*, the implementation of the floorplan, grid and clock
- *Ordering models*, the Murphi models and their results
- *Verification*, the testbench and its runs
- *Design review*, the failing cases found in the plan and their fixes
- *Integration notes*, the block's views and rules for chip integration
