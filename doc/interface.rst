TMEM interface
==============

The TMEM block holds the FP32 accumulators of one streaming multiprocessor's
tensor cores and issues its MMA work. It is seen from outside through a
descriptor port, a tensor-core command port, three column streams in each of
four quadrants, a barrier port, a register port on its own clock, and scan.
Everything below is what a verification engineer needs at these ports. Sizes
and encodings are those of ``rtl/tmem_pkg.sv``.

Accumulators and columns
------------------------

The accumulator store has 128 lanes by 256 columns of FP32, split into four
quadrants. Quadrant q holds lanes 32q to 32q+31 of every column. A column of
one quadrant (32 lanes, 1,024 bits) moves on a 256-bit port as four beats.
Beat b (0 to 3) carries lane 4m+b of the quadrant in bits [32m+31:32m], for
m = 0 to 7. Beats of a column are always sent in order 0, 1, 2, 3, and columns
of a range in ascending column order.

The store is not initialised by reset. A column that has never been written
reads an unspecified value.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - main clock, 1.0 GHz in func mode, 100 MHz in shift mode
   * - ``rst_n``
     - active-low reset of the ``clk`` domain, asynchronous at the pin
   * - ``reg_clk``
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - active-low reset of the ``reg_clk`` domain, asynchronous at the pin

Each reset is synchronized into its domain and then delayed by two more
``clk`` (or ``reg_clk``) cycles. After ``rst_n`` falls, a transfer can still
complete at the next two ``clk`` edges. None completes from the third edge
up to and including the fourth edge after ``rst_n`` rises. ``reg_ack``
follows the same count for ``reg_rst_n``, in ``reg_clk`` edges. Assertion
must last at least four cycles of its clock.
Every ready and valid output of a domain is low from the edge at which its
reset takes hold until after the reset has been released, so no transfer
completes while the logic behind a port is in reset. A transfer that completed
at an earlier edge was accepted and is discarded with all other work in
flight. This includes write-back columns that still wait in a quadrant's
write-back buffer for their bank write. With the late change, such a column
can belong to an MMA already reported done, whose COMMIT arrival may then
have been written before the reset.

A ``rst_n`` reset clears the descriptor queue, the in-flight table, the
allocator (every granule becomes free), the quadrants' queues, buffers and
pending bits, the error flags, the counters and the CONTROL and SCRATCH
registers. It does not touch the accumulator store. It does not reset the
register-port handshake (below).

While ``rst_n`` is asserted, and until the block next raises ``desc_ready``,
the tensor cores and the register-file slices must discard every command,
read beat and load beat in flight and must send no write-back beat for an
MMA issued before the reset. Write-back beats that arrive while no MMA is
outstanding are accepted and dropped, but beats of an old MMA that arrive
after a new MMA has been issued would be written to the new MMA's columns.

A ``reg_rst_n`` reset abandons any register access in flight on both sides of
the register port. It does not touch the ``clk`` domain registers. A write
that was in flight when ``reg_rst_n`` was asserted may or may not have been
performed. Software must read the register back to find out.

Ports
-----

Every streaming port is valid/ready. A transfer happens at a rising edge of
``clk`` where valid and ready are both high. A sender must hold valid, last
and data stable until the transfer, and a receiver may raise and lower ready
at any time. Every port is registered inside the block. The ready input of an
outgoing stream is the only input that reaches the block's state in the same
cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - budget
     - description
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in
     - 1, 1, 192
     - north
     - 500 ps
     - MMA issue descriptors of one thread
   * - ``tc_cmd_valid``, ``tc_cmd_ready``, ``tc_cmd_data``
     - out
     - 1, 1, 192
     - north
     - 400 ps
     - MMA commands to the tensor cores (the MMA's descriptor)
   * - ``tc_rd_q<q>_valid``, ``_ready``, ``_last``, ``_data``
     - out
     - 1, 1, 1, 256
     - north
     - 400 ps
     - accumulator reads of quadrant q to the tensor cores
   * - ``tc_wb_q<q>_valid``, ``_ready``, ``_last``, ``_data``
     - in
     - 1, 1, 1, 256
     - north
     - 400 ps
     - write-back of quadrant q from the tensor cores
   * - ``rf_ld_q<q>_valid``, ``_ready``, ``_last``, ``_tag``, ``_data``
     - out
     - 1, 1, 1, 6, 256
     - north
     - 450 ps
     - register loads of quadrant q to its register-file slice
   * - ``bar_valid``, ``bar_ready``, ``bar_kind``, ``bar_addr``, ``bar_data``
     - out
     - 1, 1, 1, 32, 32
     - south
     - 550 ps
     - barrier arrivals and allocation results to shared memory
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - west
     - 2.0 ns on ``reg_clk``
     - register port requests
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - west
     - 2.0 ns on ``reg_clk``
     - register port answers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - east
     - 2.0 ns in shift
     - 24 scan chains

Budgets are the external delay on each side of the pin, counted from the mean
clock arrival at the port registers. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loads 10 fF.

After a descriptor transfer, ``desc_ready`` may stay high. A ready that falls
can still take up to two more transfers that were already under way, since the
block's own ready is registered on the way to the pin; the sender sees this
only as ordinary valid/ready behaviour.

Descriptors
-----------

A descriptor has 192 bits. Bits 63:0 are the instruction word, bits 127:64
the shared-memory descriptor of operand A and bits 191:128 that of operand B.
The operand descriptors are passed to the tensor cores unchanged.

.. list-table:: Instruction word
   :header-rows: 1

   * - bits
     - field
     - description
   * - 3:0
     - opcode
     - 1 MMA, 2 LOAD, 3 ALLOC, 4 FREE, 5 COMMIT; any other value is unknown
   * - 7:4
     - mask
     - quadrants that take part (MMA, LOAD)
   * - 15:8
     - column
     - first column (MMA, LOAD, FREE)
   * - 23:16
     - count
     - number of columns minus one (MMA, LOAD, ALLOC, FREE)
   * - 24
     - accumulate
     - MMA: read the old accumulator to the tensor cores first
   * - 25
     - reserved
     - ignored
   * - 31:26
     - tag
     - LOAD: tag on ``rf_ld``; COMMIT: value of the arrival; MMA: sent on ``tc_cmd`` with the descriptor, and seen at no other port
   * - 63:32
     - address
     - shared-memory address of the barrier (COMMIT) or of the result word (ALLOC)

A range covers columns ``column`` to ``column + count``, so every MMA and LOAD
has between 1 and 256 columns.

Operations
----------

MMA
  The descriptor is sent on ``tc_cmd`` as it was received. In every quadrant of
  the mask, if accumulate is set, the range is read to ``tc_rd_q<q>`` in column
  order, with ``last`` on beat 3 of the final column. The tensor cores then
  return the range on ``tc_wb_q<q>`` in column order, with ``last`` on beat 3
  of the final column, and every column is written to the store. With
  accumulate clear nothing is read, and the write-back may come at once.
  Its ``tc_rd`` beats may leave before its ``tc_cmd`` transfer.

LOAD
  In every quadrant of the mask the range is read to ``rf_ld_q<q>`` in column
  order, each beat carrying the descriptor's tag, with ``last`` on beat 3 of
  the final column. A LOAD that overlaps the range of an earlier MMA in a
  common quadrant returns the values that MMA writes.

ALLOC
  Asks for a block of ``count + 1`` columns, which must be 32, 64, 128 or 256.
  The block is aligned to its size. Requests are served strictly in order, and
  each gets the lowest free aligned block. The answer is written to ``bar_``
  at ``address`` when it is known.

FREE
  Returns the block of ``count + 1`` columns at ``column``. Every granule of
  32 columns in it must be allocated, or the FREE is ignored.

COMMIT
  Waits until every earlier MMA is done in every quadrant, then writes an
  arrival to ``bar_`` at ``address`` with the tag as data. Commits are
  written in descriptor order.

An MMA is done in a quadrant when all its write-back beats (or its early
``last``) have been accepted there and every column of its range has been
walked by the quadrant's read sequencer. With the late change (*TMEM
specification*, Late change, designed in), the walk is no longer waited
for, and the done follows the write-back alone. A LOAD is done in a quadrant when
all its columns have been read there.

Barrier port
------------

.. list-table::
   :header-rows: 1

   * - ``bar_kind``
     - ``bar_addr``
     - ``bar_data``
   * - 0, arrival
     - the COMMIT's address
     - bits 5:0 the COMMIT's tag, other bits 0
   * - 1, allocation result
     - the ALLOC's address
     - bits 7:0 first column, 15:8 count (columns minus one), 31:30 status, other bits 0

Allocation status is 0 for granted, 1 for retry (the request FIFO of four
entries was full) and 2 for a bad size. Column and count are those of the
block for a grant and zero otherwise.

Ordering
--------

The block keeps these orders. Wherever two requests meet on one column or
resource, the table below gives the outcome.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two MMAs on one column in one quadrant
     - The later MMA's read of that column returns the earlier MMA's
       write-back, and the later write-back is written last.
   * - LOAD after an MMA, overlapping in a common quadrant
     - The LOAD returns the MMA's write-back. Descriptors behind the LOAD go
       on while it waits. A released LOAD that waits for load credit holds
       back only later LOADs that share a quadrant with it.
   * - MMA after a LOAD, overlapping in a common quadrant
     - The LOAD returns the old value. Issue stops at the MMA until the LOAD
       has read its columns in every quadrant of its mask.
   * - Two LOADs in one quadrant
     - In descriptor order, unless the earlier one waits for an MMA. Their
       order on ``rf_ld`` is then free, and the tag tells them apart. A
       LOAD's columns leave together, never interleaved with another
       LOAD's.
   * - A LOAD and an MMA with no common column or quadrant
     - Independent. Reads, write-back and loads of one quadrant share its
       banks, and their order is free.
   * - COMMIT against earlier MMAs
     - The arrival is written after every earlier MMA is done.
   * - Arrival against allocation result on ``bar_``
     - Free. Arrivals keep their own order, and results are written when
       granted.
   * - Two allocation results
     - Grants leave in request order, and retries and bad-size answers
       together in request order. The order between a grant and a retry or
       bad-size answer is free.
   * - ALLOC against FREE
     - A FREE accepted before an ALLOC's grant can satisfy it. A waiting ALLOC
       never blocks a later FREE, COMMIT or other descriptor. A request
       leaves the FIFO when its grant is taken toward ``bar_``, so while
       ``bar_`` is held off a granted request still fills its FIFO entry.
   * - Register write against a status or error update in the same cycle
     - A new error sets its flag even in the cycle in which software clears
       it. Writes to read-only registers are ignored.

No ready input (``tc_cmd_ready``, ``tc_rd_q<q>_ready``, ``rf_ld_q<q>_ready``,
``bar_ready``) may wait for a later descriptor to be accepted. The tensor
cores must never make a write-back wait for a later command or a later read,
in any quadrant, and must keep taking ``tc_rd`` beats while ``tc_wb`` is held
off, including the rest of an MMA that they ended with an early ``last``.
Write-back beats of quadrant q must arrive in the order of the MMAs on
``tc_cmd`` that include quadrant q.

Errors
------

No error leaves a waiter behind. Each error sets a sticky flag in the ERROR
register.

.. list-table::
   :header-rows: 1

   * - flag
     - bit
     - cause and action
   * - bad opcode
     - 0
     - unknown opcode; the descriptor is dropped
   * - MMA range
     - 1
     - an MMA that runs past column 255 is dropped, and nothing reaches the tensor cores
   * - LOAD clipped
     - 2
     - a LOAD that runs past column 255 is clipped at 255 and delivered
   * - empty mask
     - 3
     - an MMA or LOAD with a zero mask is dropped
   * - allocation size
     - 4
     - an ALLOC of a size other than 32, 64, 128 or 256 columns is answered with status 2
   * - allocation retry
     - 5
     - an ALLOC that found the request FIFO full is answered with status 1
   * - free unallocated
     - 6
     - a FREE of a bad size, misaligned, or with a free granule is ignored
   * - early last, quadrant q
     - 8 + 4q
     - ``last`` before beat 3 of the MMA's final column closes the MMA and reports it done; a column that it ends before beat 3 is dropped, and the rest of the range is still read but never written
   * - late last, quadrant q
     - 9 + 4q
     - beats past the MMA's final column are dropped up to ``last``
   * - stray write-back, quadrant q
     - 10 + 4q
     - beats with no MMA outstanding are accepted and dropped, and leave no partial column, so the next MMA's write-back starts at its beat 0

An MMA with a zero mask that also runs past column 255 sets bits 1 and 3, and
such a LOAD sets bit 3 only. A bad descriptor is consumed. A COMMIT still
waits for all earlier MMAs that were issued. When ``bar_`` is held off, decode
stops only when an ALLOC has to be answered at once and the answer queue of
four entries is full. Three results or arrivals wait in the ``bar_`` output
path ahead of the answer queue (the issue partition's register and the top's
two-entry slice). Grants wait in the request FIFO and arrivals in the commit
queue.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and
holds all four until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The host then lowers ``reg_req``, and the block
lowers ``reg_ack``. The next request may start after ``reg_ack`` is low. The
access is made in the ``clk`` domain. While ``rst_n`` is asserted the request
waits, and it is made after the reset ends.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ID
     - RO
     - 0x544D454D
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - bit 0 pause: ``desc_ready`` is held low while set; bits 31:1 read 0 and ignore writes
   * - 0x02
     - STATUS
     - RO
     - 0x01000000
     - bits 6:0 descriptors accepted and not yet taken by decode (up to 67), 13:8 in-flight table entries in use (MMAs and LOADs; a waiting COMMIT or ALLOC takes no entry), 23:16 allocated granules (bit g for columns 32g to 32g+31), 24 idle, other bits 0
   * - 0x03
     - ERROR
     - RW1C
     - 0
     - sticky error flags (table above); writing 1 clears a bit
   * - 0x04
     - DESC_COUNT
     - RO
     - 0
     - descriptors accepted, modulo 2\ :sup:`32`
   * - 0x05
     - CMD_COUNT
     - RO
     - 0
     - ``tc_cmd`` transfers, modulo 2\ :sup:`32`
   * - 0x06
     - BAR_COUNT
     - RO
     - 0
     - ``bar_`` transfers, modulo 2\ :sup:`32`
   * - 0x07
     - SCRATCH
     - RW
     - 0
     - no function

Other addresses read 0 and ignore writes. Idle means that the descriptor
queue and the in-flight table are empty and no allocation request waits.
STATUS and the counters are sampled when the access is made.

Scan
----

Each partition and the top have four chains, 24 in all, shifted at 100 MHz
with ``scan_en`` high. Chains 0 to 3 are the top's own, 4 to 7
``u_quadrant0``, 8 to 11 ``u_quadrant1``, 12 to 15 ``u_issue``, 16 to 19
``u_quadrant2`` and 20 to 23 ``u_quadrant3``. ``rst_n`` and ``reg_rst_n``
must be asserted at least four cycles of their clocks before ``scan_en``
falls and stay asserted for at least two cycles after it, so that no shifted
state reaches a port in func mode. ``scan_en`` rises at least one shift
period (10 ns) before the first shift edge. ``scan_en`` is low in func mode.
