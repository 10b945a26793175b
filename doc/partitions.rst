Partition interfaces
====================

The top ``tmem`` holds the port registers and instantiates five hardened
partitions: ``u_quadrant0``, ``u_quadrant1``, ``u_issue``, ``u_quadrant2`` and
``u_quadrant3``. The quadrants are four copies of ``tmem_quadrant`` and take no
parameter override. Every partition port is registered inside the partition,
with three kinds of exception:

- ``desc_valid`` and ``desc_data`` of the issue partition come from the top's
  descriptor port register and go straight to decode (pipeline cycle 2),
- the ready inputs of outgoing streams (``tc_cmd_ready``, ``bar_ready`` of the
  issue partition, ``tc_rd_ready`` and ``rf_ld_ready`` of a quadrant) come from
  the registered not-full state of the top's two-entry slice and go to the
  enable of the partition's output register,
- ``scan_in`` and ``scan_out`` are chain ends.

``rst_n`` of a partition is the top's synchronized ``clk`` reset. It is
registered once at the partition's boundary, so a partition enters and leaves
reset one cycle after the top.

Quadrant ``tmem_quadrant``
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains
   * - ``bcast_valid``
     - in
     - 1
     - this quadrant's bit of the issue partition's ``bcast_valid[3:0]``
   * - ``bcast_op``, ``bcast_col``, ``bcast_count``, ``bcast_tag``
     - in
     - 2, 8, 9, 6
     - shared payload: 0 MMA, 1 MMA with accumulate, 2 LOAD; first column; columns (1 to 256); tag
   * - ``credit_mma``, ``credit_load``
     - out
     - 1, 1
     - a one-cycle pulse returns one entry of the MMA or load queue
   * - ``done_valid``, ``done_kind``, ``done_tag``
     - out
     - 1, 1, 6
     - one done report a cycle: kind 0 MMA, 1 LOAD, with the broadcast's tag
   * - ``error_flags``, ``error_clear``
     - out, in
     - 3, 3
     - sticky early last, late last and stray write-back flags; a pulse on a clear bit clears its flag
   * - ``tc_rd_valid``, ``tc_rd_last``, ``tc_rd_data``, ``tc_rd_ready``
     - out, out, out, in
     - 1, 1, 256, 1
     - accumulator reads toward the top's ``tc_rd_q<q>`` slice
   * - ``tc_wb_valid``, ``tc_wb_last``, ``tc_wb_data``, ``tc_wb_ready``
     - in, in, in, out
     - 1, 1, 256, 1
     - write-back from the top's ``tc_wb_q<q>`` port register
   * - ``rf_ld_valid``, ``rf_ld_last``, ``rf_ld_tag``, ``rf_ld_data``, ``rf_ld_ready``
     - out, out, out, out, in
     - 1, 1, 6, 256, 1
     - register loads toward the top's ``rf_ld_q<q>`` slice

Outgoing streams (``tc_rd``, ``rf_ld``) transfer at an edge where valid and
ready are both high. The incoming write-back stream has no handshake at this
boundary: every cycle with ``tc_wb_valid`` high carries a beat, which the
quadrant must accept. ``tc_wb_ready`` is the quadrant's registered promise of
space. The quadrant counts every beat that the top may still deliver after
``tc_wb_ready`` falls (the ready is registered once more on the way to the pin,
and the pin's beat is captured in a register before it is passed on), so it
lowers ready while at least that much space is left.

A broadcast is sent only against a credit, so the quadrant always has room
for it. The issue partition holds ``MMA_QUEUE_DEPTH`` MMA credits and
``LOAD_QUEUE_DEPTH`` load credits for each quadrant after reset. Done reports
of one kind leave a quadrant in the order of the broadcasts. An MMA is done
when its last write-back beat (or its early ``last``) has been accepted and the
read sequencer has walked its whole range, and a LOAD when its last column has
been read from the banks.

Issue partition ``tmem_issue``
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 192, 1
     - descriptors from the top's port register; each valid cycle is a transfer, and at least two descriptors of space stay in reserve behind a high ``desc_ready``
   * - ``tc_cmd_valid``, ``tc_cmd_data``, ``tc_cmd_ready``
     - out, out, in
     - 1, 192, 1
     - MMA commands toward the top's ``tc_cmd`` slice
   * - ``bar_valid``, ``bar_kind``, ``bar_addr``, ``bar_data``, ``bar_ready``
     - out, out, out, out, in
     - 1, 1, 32, 32, 1
     - arrivals and allocation results toward the top's ``bar_`` slice
   * - ``bcast_valid``, ``bcast_op``, ``bcast_col``, ``bcast_count``, ``bcast_tag``
     - out
     - 4, 2, 8, 9, 6
     - range broadcast, one valid per quadrant and a shared payload
   * - ``credit_mma``, ``credit_load``
     - in
     - 4, 4
     - credit returns, bit q from quadrant q
   * - ``done_valid``, ``done_kind``, ``done_tag``
     - in
     - 4, 4, 24
     - done reports, quadrant q in bit q and in ``done_tag[6q+5:6q]``
   * - ``status_queue_count``, ``status_inflight_count``, ``status_alloc_map``, ``status_idle``
     - out
     - 7, 6, 8, 1
     - registered status for the STATUS register
   * - ``error_flags``, ``error_clear``
     - out, in
     - 7, 7
     - sticky issue error flags (ERROR bits 6:0) and their clear pulses

The broadcast register is loaded in pipeline cycle 2 and drives the top's
buffered broadcast wiring, which reaches each quadrant's broadcast input
register in cycle 3. The top inserts no register on it.
