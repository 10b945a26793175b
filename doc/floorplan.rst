Floorplan
=========

The block is a row of five hardened partitions under one top. Each quadrant
holds eight accumulator banks in two tiers, each bank with its column
buffers (its slice) in a channel on its pin side, and sends all of its ports
north. The issue partition is as tall as the quadrants and stacks its three
register files under its north edge. The top places the partitions side by
side between a south and a north strip, keeps its port registers in the strip
above them and its register port and scan in channels at the sides. The
outline was set at RTL freeze and is fixed from then on. The scripts are
under ``flow/``, one folder per level.

Quadrant
--------

The bank macro ``fakeram_256x128`` is 16.72 um wide and 84.00 um tall. All of
its signal pins lie on M4 along its west edge (read data in the lower 37 um,
write data above it, address, enables and clock at the top), and its supply
pins are M4 bars across its full width. Every bank stands upright and
unmirrored (R0), so every pin faces west into the bank's own channel.

Bank m stands in column m/2, the even bank in the north tier and the odd bank
below it. Columns run west to east in bank order, so the bank order is the
pin order on the north edge.

.. list-table:: Quadrant sizes
   :header-rows: 1

   * - item
     - value
     - derivation
   * - die
     - 113.184 x 187.92 um
     - four columns; core 0.27 um inside the die at top and bottom, so that
       the outer M1 and M2 rails keep their vias
   * - column pitch
     - 28.296 um
     - 113.184 / 4, an 11.576 um slice channel plus the 16.72 um bank
   * - bank x
     - 11.556 + 28.296 (m/2) um
     - the column's west edge plus the channel, rounded down to a site
       (0.054 um), so the rows cut beside the bank end on a whole site
   * - bank y
     - 0.288 um (south tier), 84.528 um (north tier)
     - on the 0.048 um M4 track grid, which puts the bank pins on tracks;
       tier pitch 84.24 um
   * - slice channel
     - 11.556 um (column 0), 11.576 um (columns 1 to 3)
     - one channel per bank, holding its slice, below the 12 um limit
   * - pin-side keep-out
     - 1.08 um
     - rows cut and a hard placement blockage, for access to the M4 pins
   * - other keep-outs
     - 0.216 um (x), 0.27 um (y)
     - row cut only
   * - control strip
     - 19.12 um
     - core top less the north tier's top edge
   * - free area
     - 9,247 um2
     - core (113.184 x 187.38 = 21,208) less 8 banks (11,236) less 8
       keep-outs (726)

The slices are not fenced. With fences (``dbRegion`` and ``dbGroup``) the
global placer diverged and the detailed placer either stopped or did not
finish, so the slices are steered by the floorplan alone: each channel is
the only room next to its bank's pins, and a density screen (a partial
placement blockage of 80% over each channel) keeps a fifth of its sites free
for the write-back bypass that lands there after closure. The screen binds
global placement only and is made soft before detailed placement, which
would treat it as a full blockage. The floorplan check measures, for each
slice, the share of its cells that sit in its own channel.

Quadrant pins
~~~~~~~~~~~~~

All 836 signal pins lie on the north edge. Each group of pins is spread
evenly over the free M3 and M5 tracks of its span, taken in the order of
their positions, so the order holds exactly and no pin lies under a supply
strap. Bank m carries bits [32m+31:32m] of every beat. Its 96 pins lie over
its own column, the even bank's in the west half and the odd bank's in the
east half, one bit of each port in turn:
``tc_wb_data[b]``, ``tc_rd_data[b]``, ``rf_ld_data[b]``, then b+1. The other
68 pins (handshakes, broadcast, credits, done reports, error flags, reset and
scan) form a group at the middle of the edge, with ``clk`` at the centre,
where the top's clock reaches every partition. The group squeezes the data
pins of banks 3 and 4 toward their own columns' outer halves. This order is
frozen with the outline, and *Integration notes*, Pin order, lists it.

At every level the first and last 0.5 um of each edge carry no pin. On the
first issue outline the router could not reach ``bcast_valid[0]`` at x = 0
(DRT-0255). A pin also keeps one track from a supply strap on its layer, and
in the issue partition two (``PIN_STRAP_CLEARANCE``), where its north pins
one track from the 3.24 um M5 straps left spacing markers that detailed
routing could not remove.

Issue partition
---------------

The three ``fakeregfile_64x64`` (8.36 x 28.00 um, pins on M4 along the west
edge) are stacked against the east edge, R0, under an 8 um band that stays
free for the north pins. Word w (descriptor bits [64w+63:64w]) stands w
places below the band, at a pitch of 28.032 um on the M4 track grid. Decode,
the in-flight table, the allocator and the barrier logic fill the area west
of and below them. Each register file has the same 1.08 um keep-out on its
pin side.

.. list-table:: Issue partition sizes
   :header-rows: 1

   * - item
     - value
   * - die
     - 40.176 x 187.92 um, core from y = 0.27 to 187.65 um
   * - register files
     - x = 31.806 um, word w at y = 151.632 - 28.032 w um, top edge 8.02 um
       below the core top
   * - free area
     - 6,735 um2 (core 40.176 x 187.38 = 7,528, less 702 of macros and 91 of
       keep-outs)

The partition routes on M1 to M5, so its nets run north and south on M3 and
M5 alone. It has had three outlines:

- 24.624 x 187.92 um, quadrant-tall at 54%. Global placement estimated 15.4%
  of the routing tiles over capacity, and global routing was still removing
  overflow in its 20th of 30 extra iterations when we stopped it: a block
  24.6 um wide whose nets run 187 um north-south has too few vertical
  tracks.
- 40.176 x 114.48 um, at 54% (53.9% placed), set at RTL freeze. It routed
  globally without overflow, but it left 53.14 um between ``u_quadrant1``
  and ``u_quadrant2`` below it, against the 12 um channel limit (review
  row S6).
- 40.176 x 187.92 um, the present one: as tall as a quadrant, as the plan
  has it, and as wide as the second. No channel beside or below it exceeds
  12 um, and ``bar_`` leaves its south edge in the south strip. Its
  utilization at placement is 30.6% against 54%, a listed miss: of the three
  limits on this outline (54%, full height, channels of 12 um), the routable
  outlines meet two. Global routing has no overflow (M3 at 38%).

North edge, west to east: broadcast, credits and done reports (69 pins);
descriptors and commands bit by bit (``desc_data[b]``, ``tc_cmd_data[b]``),
with ``clk`` and ``rst_n`` at the centre (390 pins); status, error and scan
(45 pins). The barrier port (67 pins) leaves through the south edge, address
and data bit by bit. The north edge uses about 27% of its free M3 and M5
tracks, so the broadcast and done pins stay on the north edge and the side
edges carry none.

Top
---

.. list-table:: Top sizes
   :header-rows: 1

   * - item
     - value
     - derivation
   * - partitions
     - u_quadrant0, u_quadrant1, u_issue, u_quadrant2, u_quadrant3 at
       x = 10.8, 130.464, 250.128, 296.784, 416.448 um, all at y = 6.48 um
     - origins on a 0.432 um grid, where the M3 and M5 tracks and the sites
       of both levels coincide, so the partitions' north pins lie on the
       top's tracks; every north edge at y = 194.4 um
   * - channels
     - west 10.8 um (register port), 6.48 um between partitions, east
       6.48 um (scan)
     - at most 12 um, and narrow enough for the aspect limit
   * - strips
     - south 6.21 um, north 11.88 um (port registers)
     -
   * - die
     - 536.112 x 206.55 um, aspect 2.596
     - 10.8 + 4 x 113.184 + 40.176 + 5 x 6.48 wide; 0.27 + 6.21 + 187.92 +
       11.88 + 0.27 tall

Every wide port lies on the north edge above the partition that it serves.
For each quadrant and bank, the top's pins of bits [32m+31:32m] sit over the
quadrant's own pins of those bits, so the top's order is the quadrants' bank
order. Descriptors and commands lie over the issue partition, bit by bit.
The barrier port lies on the south edge under the issue partition, and
``clk`` and ``rst_n`` enter on the south edge in the channel west of it,
where the clock trunk runs north. The register port is on the west edge and
scan on the east edge, both on M4 and M6.

The partitions block M1 to M6, and the top's highest signal layer, M7,
runs north and south. A net that crosses a partition from east to west
therefore runs through the north or the south strip, and its routed length
is the run to the strip and back plus its span. Placement sees such a net
as a straight line over the partition. Three steps of the flow follow from
this:

- The register port stays in the west channel. Global placement had put 720
  of its cells in the channel east of ``u_quadrant0``, halfway to the
  descriptor and barrier logic, and its read multiplexer then crossed the
  quadrant twice through the north strip (run 58: setup -57.4 ps once
  routed). After global placement every register port cell outside the
  west channel is moved into it at its own height
  (``flow/tmem/global_place.tcl``).
- After the first global route, every net that crosses a partition with
  both ends inside the partitions' height gets ``BUFx4f`` repeaters along
  its path through the nearer strip, at most 80 um apart, and the top is
  routed again (``flow/tmem/route_detour.tcl``). On run 59's tree this took
  the slew misses at global route from 85 to 57 and setup from +8.4 to
  +40.0 ps. Slew and timing are then repaired on the global route's
  parasitics and the top is routed a third time
  (``flow/tmem/route_repair.tcl``). A whole global route takes about two
  minutes here, against more than 55 for the incremental one (run 46).
- Global placement keeps the north strip over the issue partition and its
  channels at 35% density (``flow/tmem/screen.tcl``). The command and
  descriptor port registers sit there over the partition's 504 north pins,
  and their hold buffers went in beside them: a 20 um stretch was 83% full
  (866 hold buffers), the global route overflowed there (run 67: 147) and run 58's two shorts lay there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
     - role
   * - quadrant
     - M1, M2
     - 0.018 um rails on every row
     - cell supply
   * - quadrant
     - M5
     - 0.12 um pairs at 5.184 um, also over the banks
     - meets the rails and every bank's M4 bars
   * - quadrant
     - M6
     - 0.288 um pairs at 5.4 um
     - the block's supply pins
   * - issue
     - M1, M2, M5
     - rails, 0.12 um M5 pairs at 3.24 um
     - M5 straps are the block's supply pins and meet the register files' M4
       bars
   * - top
     - M1, M2
     - rails in the strips and channels
     - cell supply, joined to M7 by stacked vias
   * - top
     - M6
     - 0.288 um pairs at 1.35 um over the issue partition only
     - meets its M5 pins
   * - top
     - M7
     - 0.544 um pairs at 5.4 um, a pair in every channel
     - meets the quadrants' M6 pins and the issue's M6 straps
   * - top
     - M8
     - 1.6 um pairs at 5 um
     - spreads each feed point's current to the M7 straps
   * - top
     - M9
     - 2.0 um pairs at 20 um
     - the block's supply pins, fed by the chip every 20 um along each strap

Every via array between M6 and M7 uses a cut pitch of 0.08 um, the stacked
vias from the rails to M7 included, since pdngen's default leaves 34 nm
between V6 cuts and the deck wants 45 nm. The arrays between M8 and M9 use
0.114 um for the same reason.

Static IR drop
~~~~~~~~~~~~~~

The top's grid is sized for the workload's power as sign-off measured it
on run 45, at 0.7 V:

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current per rail
   * - quadrant, each (8 x 6 mW of banks)
     - 82.4 mW
     - 118 mA
   * - issue partition (3 x 2 mW of register files)
     - 25.6 mW
     - 37 mA
   * - top's own cells
     - 18.1 mW
     - 26 mA
   * - die
     - 373 mW
     - 533 mA

That is 3.4 W/mm2 over the die. The top's share of the drop is 2% (14 mV)
from the chip's feed points to the partitions' supply pins and the top's
own cells. Sign-off's extraction gives M7 to M9 0.4 ohm per square and a V6
cut 8.2 ohm, so the upper layers are far more resistive than their thickness
suggests. M8 and M9 carry no signals at the top, so they are made as wide as
the deck allows (2.0 um) where it pays. The feed points are fixed at 20 um
along every M9 strap, so M9 keeps its 20 um pitch.

- M9 at 2.0 um (0.2 ohm/um) carries each feed point's 2 mA to the M8
  straps below it.
- M8 at a 5 um pitch leaves at most 2.5 um of M7 between an M8 strap and
  any M6 pin of a quadrant. At a 20 um pitch each M7 strap carried up to
  3 mA over 10 um (7 ohm), which set most of the quadrants' drop.
- The V6 arrays at a 0.08 um pitch hold 18 cuts at a 0.288 by 0.544 um
  crossing, against 6 at the old 0.34 um pitch.

The drop analysis joins a hard block's supply pin to the grid at the middle
of each of its pin rectangles and ties those points together. The issue
partition's pins are thirteen 0.12 um M5 straps per rail, so its whole 37 mA
enters the top at the middle of its height, through one V5 cut column per
strap. With M6 straps at 5.4 um the nearest crossing was up to 2.7 um of
0.12 um M5 away (10 ohm). The M6 straps over it stand at a 1.35 um pitch,
with the VDD and the VSS strap of one pair either side of that middle line,
0.19 um from it. The quadrants' M6 pins are met by every M7 strap, and
their middles lie within 0.7 um of one.

To choose the grid we ran OpenROAD's ``analyze_power_grid`` on run 45's
routed top, with each candidate grid rebuilt in place and sign-off's layer
resistances, feed points and per-instance power of run 45. These were
scratch runs whose scripts were not kept, so the figures below guided the
design and sign-off's ``ir`` check on the rebuilt top is the measure.

.. list-table::
   :header-rows: 1

   * - grid
     - issue, VDD / VSS
     - quadrants, worst
     - top's cells, worst
   * - run 45 grid
     - 4.97% / 5.16%
     - 2.22%
     - 2.11%
   * - M8 at 5 um, M9 at 2.0 um, V6 at 0.08 um
     - 2.2%
     - 0.59%
     - 0.62%
   * - as built (M6 over the issue at 1.35 um)
     - 1.47% / 1.55%
     - 0.59%
     - 0.73% / 0.59%

Each partition adds its own drop (quadrant 0.63%, issue partition 0.49% in
its sign-off), so the path from a feed point to any cell stays under 2.3%
against the 3% of the split.

Clock tree
----------

Every level builds its tree from ``BUFx12_ASAP7_75t_L``. Clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``, about 19 ohm/um), where
the tree is routed, rather than at the platform's 51 ohm/um. Two steps come
before the tree (``flow/lib/pre_cts.tcl``):

- Every clock gate with more than 16 registers is copied, and each copy
  stands at the centre of one compact group of those registers and clocks
  them alone (``flow/lib/gate_split.tcl``). This adds 318 gates in the
  quadrant, 118 in the issue partition and 342 at the top. A gated net then
  needs no tree of its own, and its enable loses only the gate's delay.
- The macro clock pins (banks and register files) are taken off the clock
  net. The tree builder would otherwise balance them apart from the
  registers that talk to them.

After the tree (``flow/lib/post_cts.tcl``), each macro clock pin is joined
through a ``BUFx4_ASAP7_75t_L`` of its own beside the pin, driven from the
nearest leaf that clocks clock gates. The buffer's delay is about the gate's,
so a macro is clocked with the gated registers that write it. The SDC is then
read again, so that port budgets count from the mean clock arrival at the
registers, and setup and hold are repaired. Slew and capacitance are
repaired first, since the split gates share their enable nets. Setup is
repaired to 15 ps and hold to 5 ps at both corners, slew to 20% under the
limit and capacitance to 10%; in the quadrant the bank clock pins carry 15 ps
more hold uncertainty in this repair alone
(``flow/tmem_quadrant/clock_margin.tcl``). These margins follow the first
routed quadrant (run 21), which missed sign-off by 3.1 ps of setup, 4.3 ps of
hold at bank inputs and up to 33 ps of slew at split gates' enables. A hold
margin of 15 ps everywhere took the quadrant's repair past its buffer limit.

The top builds its own trunk and spine (``flow/tmem/clock_spine.tcl``):
``clk`` enters on the south edge in the channel west of the issue partition,
a trunk runs north to the north strip, and a three-level spine along the
strip feeds eight taps. Every spine branch is split by repeaters into hops
of at most 60 um, since the unbuffered 134 um branch of the first level took
85 ps at FF at global route against 60 ps with placement parasitics and put
the east half of the strip 26 ps late (run 53). Registers away from the strip hang on four regional
taps, each behind a delay chain that matches the strip to within half a
stage. The tree builder builds only the local trees below the taps and the
``reg_clk`` tree, with the register port's gated ``reg_clk`` nets below
their gates. A regional tap in another channel than the trunk is fed up the
trunk, along the north strip and down its own channel, with repeaters every
60 um. Fed straight across at the trunk node's height, the register port's
tap had its repeaters moved by legalization into the channels and strips,
and at global route its registers were clocked 163 ps later at FF than the
placement estimate had them (run 68: hold -205 ps). The split gates at the
top are sized by their load (``ICGx2``
up to 4 registers, ``ICGx3`` up to 8, ``ICGx5`` above), since the
synthesized x1 gates left their registers' clock slew at up to 560 ps
(run 45) and a tree below a strip gate would clock its registers a buffer
later than the free ones on the same tap.

After the tree (``flow/tmem/clock.tcl``), each partition's clock pin gets a
chain of its own from the port, north through the channel, round a corner
buffer at the channel's mouth and along the strip, so that the partition's port registers,
clocked at its pin's arrival plus their mean latency, meet the top's
registers. That latency is measured on the routed partition, in a session
per corner, and written beside each view (``flow/lib/abstract.tcl``): 290 ps
at SS and 179 ps at FF in the quadrant, 229 ps and 140 ps in the issue
partition. Each chain's length is chosen for the smaller of the skews at the
slow and the fast corner, and the top's register tree is held back by a
delay chain at its root. On the placed top of run 54 the partitions'
registers then stand within 26 ps of the top's at the slow corner and 10 ps
at the fast corner. The corner buffer keeps every hop in one direction, since
a hop that turned was routed with a 280 um detour (run 52). Clock nets are routed on M5 to M7 only, because the
router had taken short clock wires down to M2, which put the partitions'
clock pins 14 to 44 ps later than aimed (run 45). Every clock net and every
clock buffer is then marked do-not-touch, since the setup repair of run 28
had cloned a regional tap's buffer and hung registers on the clone ahead of
the tap's delay chain. The top's hold repair keeps 15 ps, 10 ps more than the
partitions', because flat timing read the partition boundary 9.3 ps worse
than the top's sign-off on views (run 45). The flow's SDC adds 25 ps of hold
uncertainty at the quadrants' clock pins, because routed hold at their
inputs fell 17 ps below the global route's and flat timing read it 9.3 ps
below the views (run 58: -8.6 ps on views, -17.9 ps flat, at FF). The issue
partition's inputs keep the plain margin up to the route, since their hold
buffers stand in the densest part of the north strip. The repair on the
routed database adds 12 ps at the issue partition's clock pin and a 10%
early derate on its arcs against the SDC's 5%
(``flow/tmem/eco_hold_margin.tcl``), because flat timing read its inputs
12.9 ps below its view at FF (run 90: -4.5 ps flat, +8.4 ps on the view) and
its outputs 10.6 ps below at SS (run 100: -3.9 ps flat, +6.7 ps), which is
the derate of the partition's own paths that a view cannot carry.

The regional taps' delay chains are sized on placement parasitics, and once
routed the strip's taps came out later than the regional ones, whose stages
stand together with short wires between them. In run 90 the barrier slice's
head registers stood 71 ps before the port registers' mean at SS, and the
command port's spare registers on a regional tap missed hold by 15.1 ps at FF
into its pin registers on a strip tap. The repair on the routed database
therefore swaps the regional taps' delay stages from LVT to RVT, one at a
time (``flow/tmem/eco_clock.tcl``). A swap keeps every wire and adds about
8 ps at SS but only 2.5 ps at FF, so it cannot balance both corners, and
the stages are taken in two passes. The first brings every port register to
within 40 ps of the mean, the second raises the worst hold of the taps' own
paths. Neither takes a swap that puts a corner's port skew above 45 ps or
adds to the taps' paths' hold below 2 ps. Input paths are then
repaired to 12 ps of hold in that session, because it counts input delays
from another register than sign-off does, which stood 7.7 ps later at SS on
run 90's database. The flow times scan_en free at
the func clock, so this repair covers the shift paths too, and the only
paths that shift times differently, the register port's crossings, keep
their func bound in shift. The run record *Clock tree: clock gates and
macro clock pins* compares the trees that were tried on the quadrant.

Placement of the first outline
------------------------------

These figures are from runs 12 to 14, on the first outline and the RTL before
the freeze. Placement ran global placement (timing and routability driven),
repair of slew, capacitance and fanout, setup repair and detailed placement.
Timing was read in func mode at the slow corner with estimated parasitics and
ideal clocks. Slack through a macro rests on its typical-only view and is an
estimate.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - cells placed
     - utilization
     - WNS
     - TNS
     - SLVT
     - worst path
   * - quadrant
     - 27,762
     - 28,516
     - 63.3%
     - -3.5 ps
     - -7.9 ps
     - 0.1%
     - read sequencer, pending lookup, slot grant, pending bit (20 levels)
   * - issue
     - 13,400
     - 14,054
     - 39.0%
     - -0.4 ps
     - -0.4 ps
     - 0.0%
     - allocation map register to its status pin (wire only)
   * - top
     - 16,339
     - 19,995
     - 
     - +19.5 ps
     - 0
     - 0.4%
     - reset retiming stage to ``rf_ld_q3_valid``

The issue figures are for ``INFLIGHT_DEPTH`` of 16. The top counts only its
own cells, so the block had 148,113 cells as placed with the four quadrants.
The run record *Cell counts* has the counts, ``runs/runs.csv`` every run, and
``runs/LEVEL_placed.png`` a picture of each level as placed in these runs
(banks grey, slice cells blue, other cells green, keep-outs hatched red).
Routed figures at the freeze outline go into ``runs/`` as the runs come in.

Outline at RTL freeze
---------------------

The RTL was frozen at commit 815aea8, which took the pending lookup out of
the quadrant's slot cycle and the wire out of the register-port crossing.
The outline was set from the placed area of the RTL before it (runs 12 and
13). The freeze RTL places 29,657 cells (4,694.3 um2 without taps) in the
quadrant and 14,056 cells (2,009.4 um2) in the issue partition.

The quadrant placed 4,725 um2 of cells with taps, 63% of the first outline
against the 52% of the specification. The two tiers fix the height, so the
width grows: four columns of 28.296 um, each an 11.576 um channel (below the
12 um limit) and the bank. The free area becomes 9,247 um2, so 4,725 um2 is
51.1%. On the globally placed database of the freeze RTL the floorplan check
measures 52.4%, within its 2 points of 52%.

The issue partition placed 2,058 um2, 39% of the first outline against 54%.
The outline set at freeze, 40.176 x 114.48 um, had 3,785 um2 of free area,
so 2,058 um2 was 54.4%, and the floorplan check measured 53.9% on the
globally placed database of the freeze RTL. It stood at y = 79.92 um in the
top and left a 53.14 um gap between its neighbours below it (review row
S6). The outline was then made quadrant-tall at the same width,
40.176 x 187.92 um: the floorplan check measures 30.6% on its placed
database (run 27), a miss that stands in ``signoff/pending``.

With the first channels of 8.64 um the top would be 546.9 um wide, 2.65:1.
The channels between partitions and the east channel were narrowed to
6.48 um, which gives 536.112 x 206.55 um, 2.596:1, inside 2.4 to 2.6.

The quadrant's slices still miss the check: on the globally placed database
of the freeze RTL 80.9% of the worst slice's cells lie in its own channel
against 95%, because the slices spill into the control strip. The miss
stands in ``signoff/pending`` until placement guides hold them.

Flow
----

``make`` builds every level from the committed files and the installed tools,
from synthesis to GDS. The top needs each partition's views, which
``flow/lib/abstract.tcl`` writes from the routed partition (``6_final`` and
its SPEF): an abstract LEF and one Liberty file each for slow, typical and
fast, each corner in a session of its own and from the SDC without its
driving cells. ``VIEW_STAGE=grt`` writes early views from the globally routed
database instead, so that the top can start before its partitions are
routed. Beside each Liberty file goes the mean clock latency of the
partition's port registers at that corner, which the top's clock feed aims
at.

The abstract keeps obstructions on routing and cut layers only. The
threshold implant layers change with every threshold swap on the routed
partition, and a top built on an earlier abstract then differed from the
final one in those layers alone (run 42). With them left out, the abstract
that the top reads no longer depends on the swaps, so a repair or an ECO
that only swaps thresholds in a partition leaves the top's database
current. A change of the partition's wires or pins still needs the top to
read the new abstract.

Each level runs the flow's stages under ``build/flow/LEVEL/`` and keeps the
database of every stage. A stage is redone when the content of what it reads
changes: its RTL, the SDC, its scripts, or the settings of its own and the
earlier sections of ``flow/common.mk`` and the level's ``config.mk``. A hash
of that content is kept beside each stage's stamp, so a new checkout with new
file dates reuses ``build/`` as it is. Whole-line comments and blank lines
are left out of the hash, so a comment edit reruns nothing.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make LEVEL-synth``, ``-floorplan``, ``-globalplace``, ``-place``,
       ``-cts``, ``-grt``, ``-route``, ``-eco``, ``-final``
     - the flow up to that stage; ``-eco`` repairs the routed database
       (``flow/lib/eco.tcl``): threshold swaps first, which keep every wire
       (``flow/lib/vt_swap.tcl``), the supply via stacks in the router's
       last markers where a level asks (``flow/lib/supply_vias.tcl``), and
       buffers with a new, whole route only for a miss that the swaps
       leave; at the top, the regional clock taps are balanced by swaps
       first (``flow/tmem/eco_clock.tcl``), and the nets of markers at the
       supply stacks that stay, and any net with M4 on the first track
       outside a partition's edge, are routed again one by one, each in a
       scratch copy that holds every other net (``flow/tmem/eco_reroute.py``
       and ``.tcl``); ``-final`` fills, extracts and writes the GDS
   * - ``make place``, ``make final``
     - every level through placement, or to its final database and GDS
   * - ``make LEVEL-flow-check``
     - ``flow/lib/checks.tcl`` on the globally placed database: an
       unconstrained endpoint, a constraint that matches nothing, an illegal
       macro or an unconnected supply fails it
   * - ``make LEVEL-check``, ``make check``
     - ``scripts/check_floorplan.tcl`` on the placed database, where the
       specification sets utilization, and ``scripts/count_vt.tcl`` on the
       final database, of one level or of all three
   * - ``make all``
     - ``make final`` and ``make check``
   * - ``make ci-flow``
     - the quadrant through global placement, its flow checks and its
       floorplan check, as CI runs them
   * - ``make signoff``
     - every level's sign-off run, then ``flat-timing``, ``clock-report``,
       ``ir-split``, ``fourstate``, ``scanshift`` and ``check``; it runs all
       of them and fails at the end if any failed
   * - ``make pictures``
     - copies each routed level's picture to ``runs/LEVEL_routed.png``

``check_floorplan`` holds a placed database to the rules above: utilization
within 2 points of 52% (quadrant) or 54% (issue), no cell on a macro or a
keep-out, a keep-out on every macro's pin side, R0 macros, channels of at most
12 um, a die of 2.4:1 to 2.6:1 at the top, no pin or supply wire above its
level's top layer, pins on their sides and in bank order, at most 45% of each
edge's free pin tracks, for the quadrant at least 95% of each slice's cells in
its own channel, and whole, balanced scan chains (below). ``count_vt`` holds
each level to 35% SLVT cells. A miss that is listed in ``signoff/pending`` as
``check_floorplan.LEVEL.ITEM`` is printed as open and does not fail the check.

Scan chain rule
~~~~~~~~~~~~~~~

The flow stitches the four chains of each level by location after global
placement (``flow/lib/scan_stitch.tcl``). ``check_floorplan`` follows chain i
of the level from ``scan_in[i]`` forward through SI pins only, and walks
through buffers and inverters (``BUF``, ``INV``, ``HB`` and ``CKINV`` cells),
because repair and hold fixing insert them on chain nets. The rule fails
when:

- a chain does not reach its own ``scan_out[i]``, because it stops, forks
  (one net reaches two SI pins, or an SI pin and a ``scan_out`` port), loops
  back on itself or runs into another chain,
- a chain holds no flop, or a flop that matches the level's
  ``SCAN_EXCLUDE`` patterns,
- an ``SDFH`` flop of the level lies on no chain,
- the flops of one chain have more than one clock root, or a root other than
  the chain's clock (``clk``, or ``reg_clk`` for chain 3 of the top),
- the last flop of a chain is a synchronizer first stage, which is an
  instance whose name contains ``_sync/stage[0]`` (``tmem_sync``) or
  ``_sync/sync_stage[0]`` (``tmem_reset_sync``),
- the longest ``clk`` chain of the level is more than 2% longer than the
  shortest.

A clock root is found by tracing the CLK pin back through clock buffers,
inverters and clock gates (``ICG``, GCLK to CLK) to an input port. The top's
chains 4 to 23 pass straight to the partitions' pins, so they are checked in
each partition's own database. The check prints every chain's length, clock
and end, and folds all faults into one result row, so a single pending row
``check_floorplan.LEVEL.chains`` covers the group. Polarity and the SE
connection are left to the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - database
     - chains 0 to 3 (flops)
     - spread
     - result
   * - quadrant, ``3_3_place_gp.odb``
     - 1,839, 1,840, 1,840, 1,840
     - 0.05%
     - pass
   * - issue, ``3_3_place_gp.odb``
     - 677, 677, 677, 678
     - 0.15%
     - pass
   * - top, ``3_3_place_gp.odb``
     - 2,054, 2,054, 2,054, 75 (``reg_clk``)
     - 0.00%
     - pass
   * - quadrant, ``5_1_grt.odb`` (clock tree built, 1,757 SI pins behind a
       buffer or inverter)
     - 1,839, 1,840, 1,840, 1,840
     - 0.05%
     - pass, every chain on ``clk``
   * - issue, ``5_1_grt.odb`` (617 SI pins behind a buffer or inverter)
     - 677, 677, 677, 678
     - 0.15%
     - pass, every chain on ``clk``
   * - quadrant, SI of the 920th flop of chain 2 disconnected
     - 1,839, 1,840, 919, 1,840
     - 100.22%
     - fail, 3 faults
   * - quadrant, that SI moved onto the QN net of the 100th flop of chain 0
     - 100, 1,840, 919, 1,840
     - 1,740%
     - fail, 4 faults
   * - quadrant, chain 1's last flop renamed as a synchronizer first stage
       and a chain 3 flop's CLK moved to an undriven net
     - 1,839, 1,840, 1,840, 1,840
     - 0.05%
     - fail, 2 faults

We made the three faulty databases in a scratch OpenROAD session from the
quadrant's globally placed database. The first fails because chain 2 stops
after 919 flops, the 921 flops behind the break lie on no chain, and the
spread exceeds 2%. The second adds a fork in chain 0 after 100 flops, which
strands 2,660 flops in all. The third fails on the synchronizer end of chain 1
and on chain 3, whose clock roots are ``clk`` and none. With a pending row for
``chains`` the first prints as open, and the intact database then fails with a
request to remove the row.
