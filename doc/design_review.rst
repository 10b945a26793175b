Design review
=============

The plan was reviewed before any design work, against the requirements alone,
by reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and reported only faults that they could show with a
failing case. Rows R1 to R15 are that review. Rows S1 to S5 come from a second
review of the fixed plan, and rows S6 to S8 from a review of the outline set
at RTL freeze, which changed the issue partition's shape. Rows E1 to E5 come
from the review of the late change as first planned, before it was designed
in, row E6 from a case at the block's pins that the first design of the
change did not serve, and rows E7 to E11 from the review of the change as
designed again. The specification carries every fix. The last column names the bench run
(``+test=...``), model or script that must show it, and results are recorded
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An MMA's done reaches the table while its last column still waits in
       the quadrant's write-back buffer. A LOAD of that column decoded in the
       next cycle is not held, reaches the banks first and returns the old
       accumulator.
     - high
     - Every load read checks its column's pending bit in the quadrant,
       whether it was held or not.
     - ``hazards``, with the load decoded in the cycle after the done on each
       quadrant. Message model (``make model``), in which removing the check
       fails; the pipeline model's latencies never reach it.
   * - R2
     - With one broadcast queue per quadrant, a K loop of four MMAs ahead of
       an independent LOAD leaves ``rf_ld`` idle for about 770 cycles, so a
       column cannot reach the registers every four cycles.
     - medium
     - Separate MMA and load queues in each quadrant, each with its own
       credit.
     - ``workload`` (``cycles_per_column``). ``hazards`` with a K loop and an
       independent load.
   * - R3
     - If an outgoing stream's ready were registered, its slice would learn of
       a transfer a cycle late. A beat is then sent twice while ready stays
       high, or lost when ready falls.
     - medium
     - The ready pin of an outgoing stream goes through its buffer straight to
       the slice. Incoming streams capture every cycle and qualify with their
       own registered ready.
     - ``backpressure``, with ready toggled every cycle on every port and a
       check for lost or repeated beats.
   * - R4
     - Arrivals and allocation results leave ``bar_`` in one issue order.
       Warp 0's arrival waits behind warp 1's pending allocation, which waits
       for warp 0's FREE, which follows the arrival.
     - medium
     - Arrivals keep commit order, results leave when known, the order
       between them is free, and a waiting ALLOC blocks nothing.
     - ``allocator`` and ``barriers``, with a full allocator, a waiting ALLOC,
       then COMMIT and FREE. Message model (``make model``).
   * - R5
     - The kit's ``fakeram_256x128`` model ORs a write into the old word, so a
       second MMA on a column stores the OR of both results. The kit's
       ``fakeregfile_64x64`` model has single-port pins and does not bind to
       a 1R1W wrapper.
     - medium
     - Our own macro models with the Liberty pin set and plain overwrite, used
       in every simulation, sign-off's included.
     - Every bench run on RTL and netlists. ``hazards`` writes one column
       twice with values whose OR differs from the second.
   * - R6
     - A non-accumulating MMA is broadcast behind a LOAD that a low
       ``rf_ld`` ready holds up. Its write-back arrives before the write-back
       sequencer has an entry, and is dropped or blocks, so its COMMIT does
       not retire.
     - high
     - The write-back sequencer follows the MMA queue with its own pointer.
       Beats with no MMA outstanding are a true error, accepted and dropped.
     - ``hazards``, with ``rf_ld`` ready low, two loads queued and a
       non-accumulating MMA answered at once.
   * - R7
     - The allocator's request FIFO is full and the next ALLOC stalls decode.
       The FREE that would satisfy the head sits behind it, so no granule is
       freed again.
     - high
     - An ALLOC does not stall decode on a full FIFO. It is answered with a
       retry code on ``bar_``.
     - ``allocator``, filling the FIFO, sending more ALLOCs, then the FREE.
       Retries are expected, then progress.
   * - R8
     - The tensor cores raise ``last`` at column 15 of a 32-column MMA.
       Columns 16 to 31 keep their pending bits, and the next MMA on them
       waits forever.
     - medium
     - The write-back sequencer resynchronizes on ``last``. An early ``last``
       closes the MMA, clears its unwritten pending bits and reports done.
       Extra beats are dropped up to ``last``. A LOAD past column 255 is
       clipped and delivered.
     - ``errors``, with early and late ``last`` followed by an MMA on the
       same columns, and a LOAD that ends past column 255.
   * - R9
     - The ``clk`` reset clears the register port's acknowledge and read data
       while the ``reg_clk`` half samples them. The access then completes
       inside the reset with reset data, or repeats after it.
     - medium
     - The handshake flops on both sides are reset by ``reg_rst_n`` only,
       synchronized into each domain. The ``clk`` half makes no access while
       in reset.
     - ``reset_main``, with a register read and a write in flight when
       ``rst_n`` falls. ``regport``.
   * - R10
     - ``rst_n`` falls just after an edge. ``desc_ready`` stays high until the
       next edge, the sender retires a descriptor, and the capture register is
       reset at that edge, so the descriptor is lost. After shift, scanned
       state can drive ``bar_valid`` in func mode before reset.
     - medium
     - Every ready and valid pin is gated by the synchronized reset after its
       port register. Both resets are asserted before ``scan_en`` falls and
       for two cycles after.
     - ``reset_main`` and ``reset_reg``, with resets at random phases in
       mid-traffic and an access in the first cycle after each. Scan shift
       simulation followed by reset.
   * - R11
     - A descriptor bypass register adds a stage. Pin, port register, bypass,
       broadcast, quadrant input, macro, buffer, output and head register make
       8 cycles against the limit of 7.
     - high
     - With the queue empty, decode takes the descriptor from the top's port
       register, and the bypass register loads only on a stall. The in-flight
       table sits beside the descriptor pins, and cycle 2 has a gate budget.
     - ``latency`` (``read_latency_cycles``). Placed timing of the cycle-2
       paths at SS.
   * - R12
     - Two banks sharing one channel make it 18 um wide, over the 12 um limit
       on channels.
     - medium
     - Each bank has its own channel on its pin side, with all banks
       unmirrored. At RTL freeze the channels are 11.6 um.
     - The floorplan check, which measures every channel.
   * - R13
     - Resizing at freeze removes only width, since two tiers of banks fix the
       height. The die falls to 2.2:1 against a target near 5:2.
     - medium
     - Channel widths up to 12 um are chosen at freeze to keep the die between
       2.4:1 and 2.6:1. At freeze the areas grew instead, and the first
       8.64 um channels would give 2.65:1, so the channels between partitions
       were narrowed to 6.48 um, for a die of 536.112 x 206.55 um (2.60:1).
     - Outline derivation at RTL freeze. The floorplan check's aspect figure.
   * - R14
     - Cells count as placed. Buffers at every partition port and top pin,
       and hold buffers for the macros' 50 ps hold time, add about 8,000 to
       12,000 cells after synthesis, more than ``INFLIGHT_DEPTH`` can take
       back.
     - medium
     - Count at synthesis and as placed, set ``INFLIGHT_DEPTH`` on the placed
       count, and correct the planned size in the specification if it is
       still off. The buffers are budgeted in the outline.
     - Cell counts of the first synthesis and placement in ``runs/``, with
       the depth decision.
   * - R15
     - Three register files along the issue partition's 30 um north edge leave
       too few M3 tracks. 460 pins on M3 alone use well over half of them.
     - medium
     - An 8 um band under the north edge stays free of macros, pins use M3
       and M5, strap tracks are counted, and the broadcast and done pins move
       to the side edges if needed.
     - The floorplan check's pin-track figure for each partition edge.
   * - S1
     - The tensor cores send an early ``last`` while the read sequencer is
       still inside the MMA's range. If reading stops, ``tc_rd`` ends without
       ``last``. If it goes on as usual, it sets pending bits that no
       write-back will clear, and the next MMA on those columns hangs.
     - medium
     - The MMA is closed. The read sequencer reads the rest of the range to
       ``tc_rd`` with ``last`` on the final column. It keeps setting pending
       bits up to the last column that the write-back delivered, since those
       can still wait in the write-back entries, and sets none after it. The
       MMA is done only after the walk, and it clears only bits that it set.
       The message model showed that setting no bits after the close, or
       clearing every unwritten column, lets a read or load pass a buffered
       write.
     - ``errors``, with an early ``last`` during an accumulating MMA's read
       and a following MMA on the same columns, and the ordering models'
       counterexamples. Message and pipeline models.
   * - S2
     - The synchronized reset asserts between edges. A ready pin then falls
       mid-cycle, inside the sender's setup window, and the two sides can
       disagree on whether a transfer took place.
     - medium
     - Each synchronizer is followed by two plain flops of its clock, kept out
       of the chains. Only their output gates pins, resets the partitions and
       the top, and enables register-port accesses.
     - ``reset_main`` and ``reset_reg`` at random phases. Four-state Icarus
       run.
   * - S3
     - ``rst_n`` is asserted while an MMA's write-back is outstanding. The
       tensor cores send the rest afterwards, and the beats are written into
       the columns of the first MMA issued after reset.
     - medium
     - Interface rule: the tensor cores and register-file slices discard all
       work in flight when ``rst_n`` is asserted. The testbench follows it.
     - ``reset_main``, with write-back and loads in flight at the reset.
   * - S4
     - ``bar_ready`` is held low and the answer queue fills. An ALLOC that
       must be answered at once (retry or bad size) either loses its answer,
       and the warp waits forever, or stalls decode, which can deadlock if
       ``bar_ready`` waits for a later descriptor.
     - high
     - Decode stalls such an ALLOC only while the answer queue is full.
       ``bar_ready`` must not depend on a later descriptor, which is an
       interface rule.
     - ``allocator`` and ``backpressure``, with ``bar_ready`` low until the
       queue is full, then ALLOCs answered at once, a COMMIT and a FREE.
       Message model.
   * - S5
     - An eight-bit count of columns cannot express a 256-column MMA, LOAD or
       ALLOC, and a count of zero has no meaning.
     - medium
     - The descriptor's count is columns minus one (1 to 256 columns). Decode
       converts it to the nine-bit ``bcast_count``.
     - ``allocator`` with a 256-column ALLOC. ``hazards`` and ``errors`` with
       1- and 256-column ranges, and ranges that end past column 255.
   * - S6
     - The issue partition at freeze is 40.176 x 114.48 um, not full height,
       because the full-height outline of the same area (24.624 um wide) had
       not removed its routing overflow after 20 of 30 extra iterations.
       Below it, ``u_quadrant1`` and ``u_quadrant2`` then face each other
       across 53.14 um for 73.44 um of height, against the 12 um channel
       limit.
     - high
     - The issue partition is now as tall as a quadrant at the same width,
       40.176 x 187.92 um, so no channel below it remains, and ``bar_``
       leaves its south edge into the south strip as the plan has it. Its
       north pins stay where they were (27% of the edge's tracks), so the
       plan's fall-back of side pins is not needed. Its utilization falls to
       30.6% against 54%, which stands in ``signoff/pending``. The channel
       rule of the floorplan check missed the gap at first, since it took
       the nearest neighbour over a macro's whole height; it now measures
       each side band by band.
     - Floorplan check of the top (``make tmem-check``), channel rule;
       ``check_floorplan.tmem_issue.utilization`` in ``signoff/pending``.
   * - S7
     - The north strip is 12.15 um tall, over 12 um.
     - low
     - None. The plan names the north and south strips apart from the
       channels, and the strip holds the port registers above each partition.
     - The floorplan check measures channels only.
   * - S8
     - The top's grid as described (M6 over the issue partition, M7, M8, M9)
       does not reach the top's own cells.
     - medium
     - Not a fault of the design. The top also has M1 and M2 rails in its
       strips and channels, joined to M7 by stacked vias
       (``flow/tmem/pdn.tcl``).
     - The flow checks (unconnected supplies) and the grid check of sign-off.
   * - E1
     - MMA M is done in cycle d with its last column c in write-back entry
       B. Both entries are written by d+5, and the clear reaches the load
       lookahead in d+5, while an unheld LOAD of c is presented in d+6 and
       a held one in d+7. No load ever meets its column complete in the
       buffer, so the copy never fires and ``rf_ld`` shows the frozen
       cycles.
     - high
     - Reachability is worked out cycle by cycle in the specification (zero
       margin) and counted in every run on the frozen RTL. The change moves
       the done to the write-back alone, so that a load held for it reaches
       the quadrant while its column still waits in an entry (see E6).
       Directed cases also withhold a write-back entry's bank write inside
       the quadrant.
     - ``complete_wait_cycles`` of the late-change check (``make
       late-frozen``, ``make eco-late``), which fails under ``make
       late-fault``. ``+test=late`` on the frozen and patched RTL, with
       ``late_load_cycles`` 47 and 12 against the goal of 13. The pin-level
       cases of E6. The ordering models, ``make model``.
   * - E2
     - A wrong copy (of the entry at the write pointer, or of an entry
       before its beat 3) runs clean in the pipeline model, which never
       reaches a hold on a pending bit, and passes the bench, which cannot
       tell a copy from a hold.
     - high
     - Message model with a beat count per entry and an early ``last``
       inside a column, pipeline model with a withheld write slot, and
       broken variants that must fail. Each counterexample is a forced
       bench case, and broken versions of the RTL copy must fail the forced
       cases.
     - ``make eco-faults`` (write pointer, candidate at an idle sequencer,
       step and jump candidates, tag alone, ``copy_from`` held), each
       failing ``+test=late``. ``pipeline-bypass-write-pointer``,
       ``pipeline-bypass-candidate``, ``pipeline-bypass-candidate-step`` and
       ``messages-bypass-incomplete`` fail in ``make model``. Sign-off's
       mutants of the patched modules, judged by the pin-level cases.
   * - E3
     - Entry A holds column 4 and B column 5, and a LOAD of 5 hits B. The
       slice's only 128-bit select of a write-back entry follows the write
       pointer, so column 4's lanes leave as column 5. A copy in the cycle
       after a bank read also needs a second path into the load entries.
     - medium
     - The hit names the matching entry, and each slice selects it for
       ``load_word`` through a register (``copy_from``), so that the copy
       lands at a bank read's edge. About 1,250 cells a quadrant, 2,270 at
       the bound, within the free area of the slice channels.
     - ``+test=late``: hit off the write pointer with the pointer on each
       entry, bank read then copy, copy then bank read. ECO run 106 adds
       2,821 cells (348.7 um2, 8.2% of the free area, run record *Late
       change at the block's pins*).
   * - E4
     - The ECO rewires the load data nets of every slice, and a detailed
       route on a routed quadrant with any touched nets re-routes every net
       (run 34's repair: 2,075 markers after its first iteration). The
       closed slack and the top's views do not carry over.
     - medium
     - One whole detailed route of the placed ECO database (about four
       hours), repair by threshold swaps for setup and by hold buffers on
       the new paths into ``load_word``, and the top's whole sign-off again
       on the new views, with flat timing.
     - ECO run 106's whole detailed route (3 h 52 min at 12 threads, one
       marker left), three nets routed again alone and 12 threshold swaps:
       run 106d reads SIGNOFF PASS (setup +3.9 ps, hold +1.7 ps); the top
       on its views, run 108, reads SIGNOFF PASS (setup +39.1 ps, hold
       +2.1 ps); flat timing on both ECO databases passes (run record *Late
       change at the block's pins*).
   * - E5
     - A copy must step the load walk as a grant does, which changes the
       next state of the load sequencer's registers. Bringing in the
       re-synthesized cones deletes their old cells, and the frozen
       placement check fails on the first removed start cell.
     - medium
     - The patch adds cells where it can: an OR in front of the existing
       ports, a new module, and output ports on existing registers. Every
       removed or replaced start cell is listed under ``except`` with its
       reason.
     - The ``frozen`` check of the ECO's sign-off configuration, whose
       ``except`` list ``make eco-except`` writes from run 106's 166 removed
       cells. It passes in run 106d's sign-off, and in run 108's at the
       top.
   * - E6
     - At the block's pins: an accumulating MMA on columns 32 to 39 whose
       write-back ends with an early ``last`` after column 32, with
       ``tc_rd_ready`` held low after that column's reads, then a
       non-accumulating MMA on column 64 whose write-back is taken at once,
       and a LOAD of 64. Column 64 waits complete but not passed in an
       entry for 322 cycles, the LOAD waits in the table for a done that
       needs the walk, and its first beat leaves 337 cycles after the
       write-back, as in the frozen design.
     - high
     - An MMA is done on its write-back alone, its queue entry and credit
       are freed when it is also walked, the copy takes any complete entry
       (the later one where both hold the column), and the idle
       sequencer's first cycle is held on a complete entry.
     - ``+test=errors +then=copy_pins`` in sign-off's bench on the patched
       RTL and netlists, which fails on the first design (``late_load_cycles``
       134) and passes with 12, read by sign-off for the ECO's goal. The
       monitor's rules in ``make eco-late``.
   * - E7
     - Tensor cores that take an accumulating MMA's reads before they
       return its write-back never complete a later MMA's write-back while
       the walk waits on ``tc_rd``, so a copy from an entry that the walk
       has not passed needs an early ``last`` (or a write-back ahead of its
       reads), and the goal rests on that traffic.
     - high
     - The specification states where the copy is reached. The pin-level
       cases are built on an early ``last`` with reads held off, which the
       interface allows.
     - ``+test=errors +then=copy_pins``; the other runs make no copy
       (``make eco-late``, ``load_copies``).
   * - E8
     - A pointer of the change left out of reset: after a ``rst_n`` with
       the pointer at 5 and the done pointer at 0, four new MMAs give three
       false reports or credits, and three more MMAs overwrite live queue
       entries.
     - high
     - The MMA queue keeps its frozen done, which frees the entry and
       returns the credit, and the new ``report_pointer`` is reset with the
       done pointer, which the specification states.
     - The reset case of ``+test=copy_pins``, with a done reported ahead of
       the walk at the reset: exactly four MMAs reach ``tc_cmd`` after it.
   * - E9
     - A ``rst_n`` after a COMMIT arrival discards a column that waits in
       a write-back entry for an MMA reported done, so a LOAD after the
       reset returns the value from before that MMA.
     - medium
     - The interface states that a reset discards write-back columns still
       waiting in a buffer, those of an MMA already reported done included.
       Holding arrivals until retirement would change the issue partition.
     - The same reset case, after the COMMIT's arrival, with the model
       expecting the column's value from before the MMA. It fails with the
       model's former rule and with a design that writes the column at the
       reset.
   * - E10
     - The early-``last`` flush was specified only for a walk that had
       passed the MMA. With the walk before or inside it, a bit set as the
       flush runs could stay set for good, or a flush could clear another
       MMA's bit.
     - medium
     - The flush stays with the frozen done, after the walk, and only the
       report moves. A load released early over a column past the close
       waits for the flush, as that column is never written.
     - ``+test=errors +then=copy_pins`` (a close with the walk inside the
       MMA), and the frozen pending bits, unchanged in the ECO's netlist
       comparison.
   * - E11
     - The ECO shape, cell counts and channel figures leave out the MMA
       queue's change of the done, and the first ECO (2,697 cells,
       335.2 um2) exceeds the stated bound of 2,270 cells and 295 um2.
     - medium
     - The ECO shape lists ``u_mma_queue`` with its changed and new
       registers, and the figures are restated from the ECO run.
     - The ECO run record of the present design. The specification's *ECO
       shape* gives ECO run 106's 2,821 cells (348.7 um2), also above the
       bound, 8.2% of the core's free area.
