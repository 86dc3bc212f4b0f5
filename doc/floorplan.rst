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
     432.3 +----------+----------+-+
           | W6  MX   | W7  MX   |h|
           |          |          |u|          notch
     318.9 |          |          |b+-------------------+  inner corner
     294.0 |====== channel B ======   hub               |  (318.4, 318.9)
           | W3  R0   | W4  R0   |  W5  R0             |
     150.1 |============== channel A ==================|
           | W0  R0   | W1  R0   |  W2  R0             |
       0.0 +----------+----------+---------------------+
           0.0       149.9      293.8      318.4    432.0  x

     west edge: commands, results     south edge: AHB-Lite, clocks, resets, scan

Walkers in rows 0 and 1 are placed R0 and have their pins on their north edge.
Walkers in row 2 are placed MX, so their pins face south. Channel A, between
rows 0 and 1, serves W0 to W2 and reaches the hub through the vertical channel
east of the middle column. Channel B, between rows 1 and 2, serves W3 to W7
and runs straight west from the hub. The wire demand that sets the channel and
hub widths is worked out in :doc:`wire_demand`. The figures on this page come
from one placement run of the flow in ``flow/rse_tile``, with the walker views
and the constraint change that the last section describes.

Main sizes
----------

The walker is sized by its own flow at 52% utilization. Its floorplan
(``make floorplan-rse_walker``) has 4,197 um2 of cells once the flops are
swapped for scan flops, and its four SRAMs take 4,517 um2. At 52% that needs
16,757 um2 of core, a square of 129.4 um, and the core margin of 1.08 um on
each side with the rounding to rows and sites brings the walker to 131.976 x
132.030 um.

Every other size follows from the walker's.

.. list-table:: Sizes as built
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Slot pitch
     - 143.856 x 143.910 um
     - walker side plus 12 um, rounded down to 0.432 um in x and 0.27 um in y
   * - Channels
     - 11.880 um, both ways
     - pitch less walker side
   * - Edge margin
     - 6.048 um (x), 6.210 um (y)
     - 6 um rounded up to the same grids
   * - Hub band
     - 24.624 um (x), 24.840 um (y)
     - 25 um rounded down to the same grids
   * - Die
     - 432.000 x 432.270 um
     - two margins, two pitches and one walker side
   * - Notch
     - 113.616 x 113.400 um, from (318.384, 318.870)
     - die less the third slot's origin and the hub band
   * - Area of the L
     - 173,857 um2
     - die less notch, of which the walkers take 139,398 um2

The grids are chosen so that every walker origin is a multiple of the site
width (0.054 um) and of the M5 pitch (0.048 um) in x, and a multiple of the
row height in y. The walker's pins are M5 shapes on its north edge, so every
copy lands on the top's M5 tracks, mirrored or not. A channel can therefore be
up to one grid step narrower than 12 um, never wider.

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
     - 432.3 um
   * - Results (``res_*``)
     - west, centred on channel A
     - 202
     - M4, M6
     - 30 um
     - 432.3 um
   * - AHB-Lite (``ahb_*``)
     - south, east of the test pins
     - 86
     - M5, M7
     - 40 um
     - 432.0 um
   * - Clocks, resets, scan
     - south, at the foot of the vertical channel
     - 101
     - M5, M7
     - 12 um
     - 432.0 um

Top signals use M2 to M7. M8 and M9 carry power only.

Placement
---------

The floorplan script finds the channel banks by instance name and makes one
placement group for each channel segment. Each walker's port flops
(``u_port_wN``) go into the segment beside its pins, and each line bank into
the segment of the walkers that it feeds, so the shared banks of W3 and W6 and
of W4 and W7 sit in channel B between the two walkers that face each other.
The command input stage and the result FIFO, with the flops that answer
``cmd_valid`` and ``res_ready``, go into the west ends of channels B and A,
next to their pins. Everything else of the dispatcher, the merge, the arbiter,
the router, the register file, the AHB-Lite slave and the reset block goes into
the hub group, whose region is the hub band together with the strip of the
vertical channel beside W7.

Synthesis names the registers by module but numbers the gates. The script
therefore gives each numbered gate the group that most of its neighbours on
small nets (24 pins or fewer) belong to, pass after pass. In the placement run
below 43 cells out of 28,180 were left in no group, nearly all of them buffers
and ties that synthesis put on ports.

Every group is a fence for the layout tool, and a repair buffer joins the group
of the cell that it was put in for. A bus from the hub to a bank across the
tile could then get no buffer between the two fences. We found this in the
first placement of the synthesized top, where the command beat reached W0's
bank through buffers held in the hub and in W0's segment and missed by 0.39
ns. The groups therefore steer global placement only, and are removed before
repair. Legalization is then asked to keep each cell within 20 um of its
place. After global placement a few cells moved up to 65 um.

The placement stage ends with the channel check
(``scripts/check_channels.py``), which measures each channel segment between
two facing walkers, and the strips of channel width along walker edges that
face the hub, on the placed DEF. It fails the stage on a segment wider than 12
um or denser than 60%. Fed a copy of the placed DEF with W1 moved 3 um east,
it reported ``u_walker_0|u_walker_1: 14.880 um wide`` and failed.

.. list-table:: Channel segments after placement
   :header-rows: 1

   * - Segment
     - Width (um)
     - Cells (um2)
     - Density
   * - W0 to W3 (channel A, result FIFO)
     - 11.880
     - 820
     - 52.3%
   * - W1 to W4 (channel A)
     - 11.880
     - 414
     - 26.4%
   * - W2 to W5 (channel A)
     - 11.880
     - 356
     - 22.7%
   * - W3 to W6 (channel B, command stage)
     - 11.880
     - 676
     - 43.1%
   * - W4 to W7 (channel B)
     - 11.880
     - 728
     - 46.4%
   * - North of W5 (channel B under the hub)
     - 11.880
     - 496
     - 31.6%
   * - East of W7 (vertical channel beside the hub)
     - 11.880
     - 891
     - 56.8%
   * - Vertical channels between walkers (5 segments)
     - 11.880
     - 34 to 169
     - 2.1% to 10.8%

The hub band and the strip beside W7 hold 3,599 um2 of cells on 8,010 um2,
45%, which the estimate in :doc:`wire_demand` put at 42%.

Power grid
----------

The grid is built for placement and keeps the structure of the final one. Rows
have M1 and M2 rails. Narrow M3 straps (0.09 um, every 5.4 um) reach the short
rows of the vertical channels, which no mesh strap crosses. The M8 and M9 mesh
has straps of 1.6 um every 50 um, and each walker's M5 straps join the M8
straps through stacked vias. The script moves the M8 straps up from 10 um
until they and their stacks stay out of channels A and B, where they would cut
the horizontal tracks. The mesh pitch and widths, and the feed from the bump
sites, follow once the drop analysis runs.

Clocking
--------

``clk`` and ``hclk`` enter on the south edge at the foot of the vertical
channel east of the middle column, next to the resets and the scan pins. From
there the core clock runs north along that channel to the centre of the grid,
where channel B crosses it, which is also the corner of the hub. The tree is
not built yet, so placement is timed with ideal clocks. The top's tree is to
land the channel flops within about 20 ps of the walkers' port flops, using
the walker's insertion delay from its timing view, so that hold at the walker
ports needs few delay cells.
``scan_en`` is left free in the flow's constraints and gets a buffer tree from
the south edge like the other high-fanout nets.

Timing at placement
-------------------

Timing is taken at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation on cells and nets, ideal clocks and placement parasitics. Each row
counts the paths of one group.

.. list-table:: Placed timing
   :header-rows: 1

   * - Path group
     - WNS
     - TNS
     - Endpoints
   * - ``clk``
     - +0.083 ns
     - 0
     - 32,801
   * - ``hclk``
     - +1.028 ns
     - 0
     - 66
   * - crossings (``set_max_delay``)
     - +0.267 ns
     - 0
     - 196

Placement left 42,519 cells (13,614 of them scan flops) with 7,514 um2 of cell
area, 4.9% of the cells in SLVT. Synthesis of the top took 8 s, the
floorplan 2 s and placement 20 s on four threads.

What was run and what is open
-----------------------------

- The walker's abstract and slow timing view come from its placed database,
  before its clock tree and routing, so the walker's port timing in them is
  an estimate, and so are the figures of this page.
- The tile's constraints leave the first stage of each reset synchronizer
  unconstrained (no input delay on ``rst_n`` and ``hrst_n``), which stops the
  floorplan's constraint check. The placement above added an input delay of 0
  on both pins in a local copy of the constraints.
- The top's scan flops are swapped in, but the top's own chains (bits 32 to 47)
  are not stitched yet.
- The clock tree, the full mesh with its bump feed, routing and the ECO stage
  are later work.
