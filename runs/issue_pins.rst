Issue partition: pins against the supply straps
================================================

The first floorplan of the issue partition stopped while placing its north
pins::

  [ERROR FLW-0911] Out of M5 tracks for done_tag[4] on the north edge

The pin script took each pin's nearest free track at or after its evenly
spaced slot. The broadcast, credit and done group spans only 4.4 um, and an
M5 strap pair of the partition's supply grid (3.24 um pitch) covers its last
0.43 um, so the last M5 pins of the group found no track left. Track use
itself was low (564 free M5 tracks on the 32.4 um edge).

``place_edge_pins`` (``flow/lib/pins.tcl``) now spreads the pins of each
layer evenly over that layer's free tracks in the span, so a strap anywhere
in the span only moves pins, and a span fails only when it has fewer free
tracks than pins. The same run showed that the port lists came out in the
order of the query's objects, not their names (``done_tag[0]``,
``done_tag[10]``, ... ``done_tag[2]``): they are now sorted by name.

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - north edge
   * - before
     - nearest free track after the slot
     - FLW-0911, floorplan stopped
   * - after
     - each layer spread over its own free tracks
     - 504 pins, 33.7% of the free M3 and M5 tracks
