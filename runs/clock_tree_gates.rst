Clock tree: clock gates and macro clock pins
============================================

The first clock tree of the quadrant (run 15) was the stock tree builder's,
with the banks' clock pins left on the clock net. The tree builder put the 98
clock gates on the macro tree, built a tree of its own below each gate, and
balanced the two only coarsely. Hold repair after the tree then found almost
every register short and ran out of buffers::

  [INFO RSZ-0046] Found 7618 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -67.811 | -37817.234 | bcast_col_q[1]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 7094 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

We built the tree four ways on the same placed quadrant (the RTL before the
look-ahead change) and read the clock arrival at every register's clock pin
with placement parasitics, before any repair. Latencies are in ps.

.. list-table::
   :header-rows: 1

   * - tree
     - SS min / mean / max
     - FF min / mean / max
     - banks, SS mean
   * - stock, banks on the nearest leaf
     - 322.0 / 364.7 / 414.2
     - 180.3 / 203.7 / 232.6
     - 448
   * - stock, no insertion delay for the gates
     - 223.0 to 266.5 (free), 308.5 to 412.6 (gated)
     -
     -
   * - gates split to 16 registers
     - 322.3 / 345.3 / 371.1
     - 179.8 / 193.6 / 207.8
     - 405
   * - split, no insertion delay
     - 273.6 to 331.9 (free), 339.3 to 389.1 (gated)
     -
     -

Splitting the gates halves the spread, so the flow now copies every clock
gate with more than 16 registers into copies that each clock one compact
group (``flow/lib/gate_split.tcl``, 318 copies in the quadrant, 118 in the
issue partition). Each copy sits at its group's centre, the gated net needs
no tree of its own, and the gate's enable loses only the gate's own delay.

The banks' clock pins are taken off the clock net before the tree and
joined after it, each through a buffer of its own beside the pin. On the
nearest register leaf the south-tier banks hung on 90 um of wire (448 ps
mean). The first buffered choice, the nearest leaf of any register, put two
banks on the leaves of the ungated registers, which arrive later than the
gated registers that write the banks, and hold repair needed 5,851 buffers
for the banks' data inputs (-88.8 ps at ``u_bank2/u_ram/wd_in[105]``). The
buffer now takes the nearest leaf that clocks clock gates, whose gate delay
is about the buffer's own, and the same quadrant needed 3,491 hold buffers
(+1.5% of area) after the tree.

.. list-table:: Quadrant after the tree, RTL with the look-ahead
   :header-rows: 1

   * - figure
     - banks on register leaves
     - banks on gate leaves
   * - hold endpoints before repair
     - 3,047
     - 2,957
   * - hold buffers
     - 5,851
     - 3,491
   * - worst hold before repair
     - -88.8 ps (bank data input)
     - -56.8 ps (a scan input)
   * - setup after repair (placement parasitics)
     - -35.0 ps
     - -35.0 ps

The setup miss after the tree is a split gate's enable in slice 7
(``u_slice7/g_entry[1].g_beat[2].u_write_gate/u_cell_split1/ENA``). Repair
after global routing brought it to -6.2 ps.
