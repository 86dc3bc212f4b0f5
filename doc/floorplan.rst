Floorplan and clocking
======================

The tile is an L, a 3 x 3 grid of walker slots without its north-east slot.
Each slot holds one walker and the channel beside it. The top's own logic sits
in the hub, a band about 25 um wide that runs along both edges of the notch,
and the notch itself is left to the memory controller of the neighbouring
channel. The AXI R pins lie on the notch's horizontal edge and the AR pins on
its vertical edge, both next to the inner corner, so the hub's read path starts
right at the pins.

::

     y
     464.1 +----------+----------+-+
           | W6  MX   | W7  MX   |h|
           |          |          |u|          notch
     350.7 |          |          |b+-------------------+  inner corner
     325.9 |====== channel B ======   hub               |  (350.4, 350.7)
           | W3  R0   | W4  R0   |  W5  R0             |
     166.1 |============== channel A ==================|
           | W0  R0   | W1  R0   |  W2  R0             |
       0.0 +----------+----------+---------------------+
           0.0       165.9      325.7      350.4    464.0  x

     west edge: commands, results     south edge: AHB-Lite, clocks, resets, scan

Walkers in rows 0 and 1 are placed R0 and have their pins on their north edge.
Walkers in row 2 are placed MX, so their pins face south. Channel A, between
rows 0 and 1, serves W0 to W2 and reaches the hub through the vertical channel
east of the middle column. Channel B, between rows 1 and 2, serves W3 to W7
and runs straight west from the hub. The wire demand that first set the
channel and hub widths is worked out in :doc:`wire_demand`. The channels are
now more than twice as wide as that estimate, because routing showed that
12 um channels cannot be wired (see "Channel width" below). The figures of
the final layout on this page come from run U, the closing run of the flow in
``flow/rse_tile`` through the GDS (``make gds-rse_tile``), with the walker's
views from its final database.

Main sizes
----------

The walker is sized by its own flow at 52% utilization. Its floorplan
(``make floorplan-rse_walker``) has 4,197 um2 of cells once the flops are
swapped for scan flops, and its four SRAMs take 4,517 um2. At 52% that needs
16,757 um2 of core, a square of 129.4 um, and the core margin of 1.08 um on
each side with the rounding to rows and sites brings the walker to 131.976 x
132.030 um.

Every other size follows from the walker's and from the channel width, which
the settings give as ``channel_max`` (28 um).

.. list-table:: Sizes as built
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Slot pitch
     - 159.840 x 159.840 um
     - walker side plus 28 um, rounded down to 0.432 um in x and 0.27 um in y
   * - Channels
     - 27.864 um (vertical), 27.810 um (horizontal)
     - pitch less walker side
   * - Edge margin
     - 6.048 um (x), 6.210 um (y)
     - 6 um rounded up to the same grids
   * - Hub band
     - 24.624 um (x), 24.840 um (y)
     - 25 um rounded down to the same grids
   * - Die
     - 463.968 x 464.130 um
     - two margins, two pitches and one walker side
   * - Notch
     - 113.616 x 113.400 um, from (350.352, 350.730)
     - die less the third slot's origin and the hub band
   * - Area of the L
     - 202,457 um2
     - die less notch, of which the walkers take 139,398 um2

The grids are chosen so that every walker origin is a multiple of the site
width (0.054 um) and of the M5 pitch (0.048 um) in x, and a multiple of the
row height in y. The walker's pins are M5 shapes on its north edge, so every
copy lands on the top's M5 tracks, mirrored or not. A channel can therefore be
up to one grid step narrower than ``channel_max``, never wider.

Outline
-------

The layout tool takes a polygon as die area, and the floorplan uses the L
itself. ``initialize_floorplan`` then cuts the rows to the L, and taps and end
caps go only where the tile has area. The notch is outside the die and needs
no blockage.

There is one catch. The router counts the notch as an obstruction, and a pin
that touches a notch edge is marked as a spacing or short violation that no
wire can mend. In a small test layout with an L-shaped die, notch pins 0.05 um
from the edge still had two such marks, and pins 0.1 um from it had none. The
AR and R pins therefore stop 0.2 um short of their notch edges. The memory
controller's wires must reach 0.2 um into the tile to meet them, and the
tile's abstract must keep that gap open.

Pins
----

Pins sit on every second track of their layers, so two layers give 18.2 pins
per micron of edge. The notch pins are laid by the floorplan script itself,
nearest the inner corner first, and the other groups are placed by the layout
tool inside a stretch of their edge.

.. list-table:: Pin groups
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Layers
     - Stretch used
     - Edge there
   * - AXI R (``axi_r*``)
     - notch, horizontal
     - 525
     - M5, M7
     - first 30 um from the corner
     - 113.6 um
   * - AXI AR (``axi_ar*``)
     - notch, vertical
     - 71
     - M4, M6
     - first 5 um from the corner
     - 113.4 um
   * - Commands (``cmd_*``)
     - west, centred on channel B
     - 322
     - M4, M6
     - 30 um
     - 464.1 um
   * - Results (``res_*``)
     - west, centred on channel A
     - 202
     - M4, M6
     - 30 um
     - 464.1 um
   * - AHB-Lite (``ahb_*``)
     - south, east of the test pins
     - 86
     - M5, M7
     - 40 um
     - 464.0 um
   * - Clocks, resets, scan
     - south, at the foot of the vertical channel
     - 101
     - M5, M7
     - 12 um
     - 464.0 um

Top signals use M2 to M7. M8 and M9 carry power only.

Placement
---------

The floorplan script finds the channel flops by instance name and makes one
placement group for each channel segment. Each walker's port flops
(``u_port_wN``: its strobes, its result bank and its request bank) go into
the segment beside its pins. The line and command data reach the walkers from
two copies in the hub, one for walkers 0 to 2 and one for walkers 3 to 7, over
repeated nets that all walkers of a side share, so no line or command bank
stands in a channel. The command input stage and the result FIFO, with the
flops that answer ``cmd_valid`` and ``res_ready``, go into the west ends of
channels B and A, next to their pins. Everything else of the dispatcher, the
merge, the arbiter, the router, the register file, the AHB-Lite slave, the
reset block and the copies goes into the hub group, whose region is the hub
band together with the strip of the vertical channel beside W7.

Synthesis names the registers by module but numbers the gates. The script
therefore gives each numbered gate the group that most of its neighbours on
small nets (24 pins or fewer) belong to, pass after pass. In run U 42 cells
out of 22,553 were left in no group after three passes, nearly all of them
buffers and ties that synthesis put on ports.

Every group is a fence for the layout tool, and a repair buffer joins the group
of the cell that it was put in for. A bus from the hub to a bank across the
tile could then get no buffer between the two fences. We found this in the
first placement of the synthesized top, where the command beat reached W0's
bank through buffers held in the hub and in W0's segment and missed by 0.39
ns. The groups therefore steer global placement only, and are removed before
repair. Legalization is then asked to keep each cell within 20 um of its
place. In run U a few cells moved up to 62.8 um when legalized after global
placement.

Before repair the placement stage stitches the top's own scan chains, then
puts a buffer on every port. Each clock's flops form chains of their own, on
the ``scan_in`` and ``scan_out`` bits that :doc:`integration` gives them.

.. list-table:: Top scan chains
   :header-rows: 1

   * - Clock
     - Bits
     - Flops
   * - ``clk``
     - 32 to 46
     - 713 or 714 each, 10,699 in all
   * - ``hclk``
     - 47
     - 63

No chain ends on a synchronizer's first stage. The walkers' own chains pass
straight from the pins to the walkers (bits 4w to 4w+3). The chains are first
stitched by place and stitched again in the clock tree's order once the tree
stands (see "Clocking").

The placement stage ends with the channel check
(``scripts/check_channels.py``), which measures each channel segment between
two facing walkers on the placed DEF, and fails the stage on a segment wider
than ``channel_max`` or denser than 60%. Fed a copy of an earlier placed DEF
with W1 moved 3 um east, it reported ``u_walker_0|u_walker_1: 14.880 um
wide`` and failed. At 28 um the check no longer finds the strips along the
walker edges that face the hub, so the placement stage leaves them unmeasured.
The run of the same check in ``make signoff``, against 12 um, does find them.

.. list-table:: Channel segments after placement, run U
   :header-rows: 1

   * - Segment
     - Width (um)
     - Cells (um2)
     - Density
   * - W0 to W3 (channel A, result FIFO)
     - 27.810
     - 540
     - 14.7%
   * - W1 to W4 (channel A)
     - 27.810
     - 185
     - 5.0%
   * - W2 to W5 (channel A)
     - 27.810
     - 135
     - 3.7%
   * - W3 to W6 (channel B, command stage)
     - 27.810
     - 331
     - 9.0%
   * - W4 to W7 (channel B)
     - 27.810
     - 298
     - 8.1%
   * - Vertical channels between walkers (5 segments)
     - 27.864
     - 43 to 200
     - 1.2% to 5.4%

Channel width
-------------

Routing, not cells, sets the channel width. With the 11.88 um channels of the
first floorplan, global routing overflowed by about 22,000 tracks, almost all
in channel B between W4 and W7 and in the hub's end of it. The router found
3,753 nets that had to leave a 66 um stretch of that segment across 3,372
tracks. That segment holds both walkers' port flops, the shared line bank of
W4 and W7 and the repeaters of every bus that runs on to W3 and W6, and both
walkers' 803 pins face into it. A detailed route tried anyway left 250,000
violations. Wider channels were then tried, each through detailed routing:

.. list-table:: Channel width and routing
   :header-rows: 1

   * - Channel
     - Global route overflow
     - Detailed route
   * - 12 um
     - 21,734 tracks
     - 247,607 violations
   * - 16 um
     - 8,474 tracks
     - not tried
   * - 20 um
     - 19 gcells, one track each
     - 7,425 violations, all in channel B by W4 and W7
   * - 28 um
     - none
     - clean in 102 s

The die grows from 432.0 x 432.3 um to 464.0 x 464.1 um. The walker's port
budgets count on a channel flop within 12 um of its pin, and placement still
puts the flops next to their pins, but the distance is now only checked by
sign-off's timing. :doc:`wire_demand` gives why the buses need M6 and M7 over
the walkers; its track count for a 12 um channel left out the repeaters and
the pins, which are what fill channel B.

Three later structures were judged at 12 um (record "Tile: third pass"). The
line and command copies in the hub took the global route from 16,873 tracks
of overflow to 30 gcells, but detailed routing still ended with 4,789 to
7,993 violations, all in channel B between W4 and W7 and on M6 and M7 over
those walkers' edges, even with every flop taken out of the channels. That
segment faces two walkers' pins and carries everything between the hub and
W3 and W6, so the tile keeps 28 um channels with the copies in the hub.

Power grid
----------

Rows have M1 and M2 rails. M3 straps of 0.162 um, a VDD and VSS pair every
5.4 um, reach the rows of the channels and the hub. M8 and M9 carry the mesh,
with straps of 2.0 um, the widest that the deck allows (M8.W.5 and M9.W.5).
Sign-off reads both layers at 0.4 ohm a square, so the mesh is made of many
straps rather than wide ones.

M8 runs east to west and repeats with the walker rows, so each row sees the
same straps. Across the middle of each walker lies a group of four straps
(VDD, VSS, VDD, VSS, 1 um apart and 1.2 um between the two pairs). Sign-off
draws a walker's current at the middle of each of its 0.12 um M5 supply
pins, and the group brings a strap of each rail within 1.6 um of that point.
Three more pairs cross each walker on either side, 18, 34 and 50 um from its
middle, and two pairs lie in each of channels A and B, a quarter of the
channel from its middle. Stacks join the M8 straps to the walkers' M5 pins
and to the M3 straps of the channels and the hub. The rows along the die's
south and north edges lie under no pair of this pattern, so each edge band
gets a pair of its own (1.96 um straps). Without it the grid builder laid
narrow pairs there, 0.52 um apart, against the 1 um that M8.S.8 asks beside
any edge of 1 um or more.

M9 runs south to north with VDD and VSS alternating every 6.25 um, so each
rail has a strap every 12.5 um. The chip's bumps sit on M9, one on each rail
every 50 um in both directions (:doc:`integration`): VDD bumps at x = 9.25 +
50i and y = 25 + 50j um, and VSS bumps 18.75 um east and 25 um north of them,
so that the 16 um pads stay 31 um apart. Each pad lies midway between two M9
straps of its rail and feeds both. Sign-off feeds each bump at nine points
along the 16 um of each of those straps, and ``make power-sources-rse_tile``
copies the points from the final layout into the tile's sign-off
configuration.

Three details of the grid were found by routing or are needed by the DRC deck:

- The grid builder lays a pair of its own in every channel that has M3
  straps and no M8 above them. With 12 um channels its stacks cut every
  horizontal track in the middle of channel B (29,000 tracks of overflow). A
  first grid moved the M8 pairs off the channels and deleted the builder's
  pairs, but that left the channel rows fed only along their rails, and the
  drop analysis read up to 260 mV there. At 28 um the channel pairs stay.
- The stacks use a cut pitch of 0.078 um, as V6 needs, and the M8 to M9 vias
  one of 0.114 um. Stacks from M3 keep to five rows of cuts and those from
  the walkers' M5 pins to seven, so that their M4 and M6 pads stay within
  0.48 and 0.64 um across the track (M4.W.2, M6.W.2).
- The platform gives M8 and M9 no resistance. The finish stage sets them to
  the extraction rules' 8.4e-3 and 8.9e-3 for its own drop analysis, after the
  database is saved.

The finish stage's own drop analysis (slow corner, 0.63 V, an input activity
of 0.1 and each walker as a load of its sign-off power) is only a guide: it
spreads a walker's current where sign-off draws it at the pins' middles.
Sign-off's figures are in the run records.

Clocking
--------

``clk`` and ``hclk`` enter on the south edge at the foot of the vertical
channel east of the middle column, next to the resets and the scan pins. The
walkers' timing views give their clock insertion delay, about 230 ps at the
slow corner, and the tree builder takes it as the latency of each walker's
``clk`` pin. That alone left the channel flops, which sit behind clock gates,
20 to 70 ps after the walkers' port flops, and flat timing of the first
routed layout read up to 126 ps of skew between them. After the tree the
clock stage therefore puts delay buffers (BUFx4) before each walker's ``clk``
pin, one a round, until its channel flops are at most 3 ps late on average
by the view's estimate. That estimate reads about 20 ps later than flat
timing, which the target allows for. In run U 15 buffers in two rounds did
it.

These buffers make a walker's port flops later but leave the clock gates of
its port banks where the tree put them. The enable of a result or request
bank's gate is the walker's valid strobe (``res_valid``, ``rq_valid``), so the
gate's clock pin is the register that captures the strobe, and the tree puts
it one gate and its gated branch ahead of the bank's flops. A gate far ahead
of the walker's port flops turns into skew on the strobe's path. In run T flat
timing read 122.7 ps from W5's ``rq_valid`` to its bank's gate, against flat
timing's 100 ps limit, and that gate sat 97 ps ahead of its own flops. The
clock stage therefore also puts a delay buffer before a port bank's gate, one
a round, while the gate leads its walker's port flops by more than 65 ps by
the estimate at placement (``gate_delay_max_gap``). The gated flops move with
the gate and stay behind the walker's port flops. In run U 12 buffers in two
rounds left a largest lead of 64.4 ps, and flat timing's worst port-register
skew fell to 78.2 ps (W0's ``rq_valid``).

.. list-table:: Clock trees (slow corner, after the tree, run U)
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency at the sinks
   * - ``clk``
     - 10,707 (8 of them walkers)
     - 1,094
     - 408 to 684 ps, the walkers' pins earliest
   * - ``hclk``
     - 63
     - 19
     - 328 to 331 ps

In the final layout of run U every channel flop lies within 49.0 ps of its
walker's port flops (``finish_port_skew.txt``). The skew bound given to the
tree builder is 25 ps and the slew bound at registers 45 ps.

The flops carry about 640 ps of tree, and the 5% derates then cost a shift
path whose two flops sit on branches that part near the root some 60 ps of
hold. Chains stitched by place did this at every other flop: hold repair put
9,600 buffers on scan inputs, and they filled channel B. The clock stage
therefore stitches each chain again, with its length kept, in the order of a
depth-first walk of the tree, so that neighbours share the tree down to their
leaf buffer or nearly so. Hold repair after the tree then needed 3,811
buffers in run U, 3,056 of them on the AXI R inputs (counted in the
clocked netlist), whose minimum
input delay is 0 at the mean clock arrival.

``scan_en`` reaches its 10,893 pins through a buffer and inverter tree of 29
levels and at most 31 loads a net (run U). The flow leaves it free, as the
constraints ask, but cuts every path from it: hold at the scan enable pins
alone took 10,700 delay buffers, and both sign-off modes hold it constant.
Each scan output goes through an AND with the scan enable before its port
buffer, so that it is 0 outside shift as in the RTL.

Timing
------

Timing is taken at the slow corner (SS, 0.63 V, 100 C) and the fast corner
(FF) together, with 5% on-chip variation on cells and nets and propagated
clocks, after the tree, at global route and on the extracted final layout.

.. list-table:: Flow timing of the final layout (ns), run U
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Slow
     - +0.046
     - 0
     - +0.034
   * - Fast
     - +0.242
     - 0
     - +0.011

The ECO stage repairs setup and hold against the routed layout's own
extraction with a 4 ps hold margin, lets only the new and resized cells move,
and routes their nets again (63 cells and 117 nets in run U). The final
layout has 47,398 cells (10,762 scan flops) with 7,214 um2 of cell area. On
twelve threads the floorplan took 2 s, placement 17 s, the clock stage 19 s,
routing 78 s, the ECO stage 14 s and the finish stage 18 s. Run K, before
the copies, had 53,395 cells and 13,614 scan flops. The record of the tile's
third pass counts what the added cells are.

What was run and what is open
-----------------------------

- In run U the whole flow ran through the GDS with the walker's final views,
  and both levels went through sign-off. The walker passes. The tile passes
  every check but the goals, because its die area of 215,341 um2 is over the
  goal of 186,800 um2.
- Sign-off's drop at the walkers' pins is within the tile's 2% (1.09% on VDD
  and 1.40% on VSS in run U).
- The channels are 28 um wide, against the 12 um target.
- The placement stage's channel check does not measure the strips beside the
  hub at 28 um. The same check that ``make signoff`` runs against 12 um does
  measure them, and in run U read 27.837 um for both, with W7's east strip
  47.1% filled (1,729 um2 of cells).
