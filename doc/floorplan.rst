Floorplan and clocking
======================

The tile is an L, a 3 x 3 grid of walker slots without its north-east slot.
All eight walkers are placed R0, so every walker has its pins on its north
edge, and each horizontal channel faces exactly one row of pins. Channel A,
between rows 0 and 1, serves W0, W1 and W2. Channel B, between rows 1 and 2,
serves W3, W4 and W5. Channel C runs along the die's north edge above row 2
and serves W6 and W7. The top's own logic sits in the hub, a band about 25 um
wide inside both edges of the notch, and the notch itself is left to the
memory controller of the neighbouring channel. The AXI R pins lie on the
notch's horizontal edge and the AR pins on its vertical edge, both next to
the inner corner, so the hub's read path starts right at the pins.

::

     y (um)
    437.9 +----------------------+----------------------+----+
          |               channel C                     |    |
    426.1 |----------------------+----------------------|    |
          | W6                   | W7                   |hub |
          |                      |                      |    |      notch
    318.9 |                      |                      |    +-----------------+
          |                      |                      |      hub band        |
    294.0 |----------------------+----------------------+----------------------|
          |               channel B                                            |
    282.2 |----------------------+----------------------+----------------------|
          | W3                   | W4                   | W5                   |
          |                      |                      |                      |
    150.1 |----------------------+----------------------+----------------------|
          |               channel A                                            |
    138.2 |----------------------+----------------------+----------------------|
          | W0                   | W1                   | W2                   |
          |                      |                      |                      |
      6.2 |----------------------+----------------------+----------------------|
      0.0 +----------------------+----------------------+----------------------+
          0.0                  143.4                  287.3 311.9            420.3  x

    west edge: results at channel A, commands beside W6
    south edge: AHB-Lite, clocks, resets and scan at the foot of V2
    every walker R0, pins on its north edge

V1 and V2 are the vertical gaps between the columns, V1 west of the middle
column and V2 east of it. The hub is the band along both notch edges together
with V2 beside W7 and the crossing of V2 with channel B. Each walker's port
bank stands in the channel that its pins face, and the line and command data
come from two copies in the hub. The command pins and the command input stage
sit on the west edge beside W6, and the link from that stage to the
dispatcher's queue crosses row 2 on M6. The results leave at the west end of
channel A. The wire demand behind these routes is counted in "Wire demand at
the inner corner".

The figures on this page come from the release 1.1 layout (commit bab5113),
built by the flow in ``flow/rse_tile`` through the GDS with the walker's
views from its final database, except in two sections. The section
"Clocking" gives release 1.3's, from the runs of the record "Release 1.3: the
top's clock trunk" up to closing run 3 (commit ce784c4), and the section
"Release 2.0 at 1.0 GHz" derives release 2.0's budgets from closing run 3.
The flow is deterministic, so the closing run of a commit builds the same
layout. The tile's sign-off figures for release 1.1 are given in "Releases",
section "Release 1.1", and those of the standing release in the README's
targets table.

Main sizes
----------

The walker is sized by its own flow at 52% utilization. Its floorplan
(``make floorplan-rse_walker``) has 4,197 um2 of cells once the flops are
swapped for scan flops, and its four SRAMs take 4,517 um2. At 52% that needs
16,757 um2 of core, a square of 129.4 um, and the core margin of 1.08 um on
each side with the rounding to rows and sites brings the walker to 131.976 x
132.030 um. That is 305.5 steps of 0.432 um by 489 rows of 0.27 um.

Every other size follows from the walker's and from the gaps, which the
settings of the floorplan stage list from west to east (``gaps_x``) and from
south to north (``gaps_y``). Column ``c`` starts at the sum of the first
``c+1`` gaps of ``gaps_x`` plus ``c`` walker widths, row ``r`` likewise, and
the die is the sum of all four gaps plus three walkers on each axis. The
floorplan stage refuses a gap wider than ``channel_max`` (12 um) and a walker
origin off the grid.

.. list-table:: Gaps
   :header-rows: 1

   * - Gap
     - Width (um)
     - Grid steps
     - Holds
   * - west margin
     - 6.048
     - 14 x 0.432 um
     - the command input stage, beside W6
   * - V1
     - 5.400
     - 12.5 x 0.432 um
     - repeaters of the buses that cross it
   * - V2
     - 11.880
     - 27.5 x 0.432 um
     - hub beside W7, the buses between channel A and the hub
   * - east margin
     - 1.080
     - 2.5 x 0.432 um
     - the core inset only, no rows
   * - south margin
     - 6.210
     - 23 rows
     - the grid's edge pair along the south edge
   * - channels A, B and C
     - 11.880
     - 44 rows
     - the port banks of the row below, one M8 pair

The walker is 305.5 steps wide, so a gap between two walkers must be an odd
number of half steps (0.216 um) for the next origin to land on the grid again.
V1 is 25 half steps and V2 is 55. The channels and V2 are the widest gaps on
their grids that stay within 12 um. V1 is kept narrow for the area goal,
because at 11.880 um it would make the die 426.816 um wide and the bounding
box 186,920 um2. No bus runs along V1, and the buses that cross it need room
only for their repeaters.

.. list-table:: Sizes as built
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Walker origins, x
     - 6.048, 143.424, 287.280 um
     - west margin, then walker and V1, then walker and V2
   * - Walker origins, y
     - 6.210, 150.120, 294.030 um
     - south margin, then walker and channel A, then walker and channel B
   * - Die
     - 420.336 x 437.940 um
     - four gaps and three walkers on each axis
   * - Bounding box
     - 184,082 um2
     - against the goal of at most 186,800 um2
   * - Hub band
     - 24.624 um (x), 24.840 um (y)
     - ``hub_width`` (25 um) rounded down to the same grids
   * - Notch
     - 108.432 x 119.070 um, from (311.904, 318.870)
     - from W2's west edge and W6's south edge plus the hub band, to the die's
       north-east corner
   * - Area of the L
     - 171,171 um2
     - die less notch, of which the walkers take 139,398 um2

Every walker origin is a multiple of the site width (0.054 um) and of the M5
pitch (0.048 um) in x, and a multiple of the row height in y. The walker's
pins are M5 shapes on its north edge, so every copy lands on the top's M5
tracks.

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

The tile has 1,307 signal pins. Pins sit on every second track of their
layers, so two layers give 18.2 pins per micron of edge. The notch pins are
laid by the floorplan script itself, nearest the inner corner first with 1 um
kept free at the corner, and the other groups are placed by the layout tool
inside a stretch of their edge.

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
     - 108.4 um
   * - AXI AR (``axi_ar*``)
     - notch, vertical
     - 71
     - M4, M6
     - first 5 um from the corner
     - 119.1 um
   * - Commands (``cmd_*``)
     - west, centred on row 2's middle (y = 360.045 um)
     - 322
     - M4, M6
     - 96 um
     - 437.9 um
   * - Results (``res_*``)
     - west, centred on channel A (y = 144.180 um)
     - 202
     - M4, M6
     - 30 um
     - 437.9 um
   * - AHB-Lite (``ahb_*``)
     - south, east of the test pins
     - 86
     - M5, M7
     - 40 um
     - 420.3 um
   * - Clocks, resets, scan
     - south, centred on V2 (x = 281.340 um)
     - 101
     - M5, M7
     - 12 um
     - 420.3 um

The command pins need only 17.7 um of edge, but they are spread over 96 um
beside W6 for two reasons. Each input flop of the command stage can then
stand beside its pin in the narrow west margin, and the link's M6 tracks over
row 2 are spread as well, which leaves room around the stacks of the group of
four M8 straps across W6's and W7's middle.

Top signals use M2 to M7. M8 and M9 carry power only.

Placement
---------

The floorplan script finds the channel flops by instance name and makes one
placement group for each channel segment, named by the row of pins that it
faces and its column (``channel_groups`` in the settings). Each walker's port
flops (``u_port_wN``: its strobes, its result bank and its request bank) go
into the segment above the walker, so W0 to W2 have theirs in channel A, W3
to W5 in channel B and W6 and W7 in channel C. W5's segment lies under the hub
band.

The line and command data reach the walkers from two copies in the hub.
Side A feeds W0 to W2 and side B feeds W3 to W7, over repeated nets that all
walkers of a side share, so no line or command bank stands in a channel. A
third copy for W6 and W7 was left out, because by the plan's count it would
have added about five points to the hub's density, which is about 59% as
built. Side B's nets reach W6 and W7 from the hub's vertical band over row 2.
The planned routes and repeater sites of both copies are in "Wire demand at
the inner corner", section "Buses".

Two groups stand at the west edge. The result FIFO and the merge output, with
the flops that answer ``res_ready``, go into the west end of channel A beside
the result pins, as in release 1.0. The command input stage
(``u_dispatch.u_input``, the flops that answer ``cmd_valid`` with
``cmd_ready``, and the credits) goes into the west margin beside W6. The rest
of the dispatcher, the merge, the arbiter, the router, the register file, the
AHB-Lite slave, the reset block and the copies go into the hub group, whose
region is the hub band, V2 beside W7 and the crossing of V2 with channel B.

Synthesis names the registers by module but numbers the gates. A numbered
gate whose every load lies in one group joins that group first, pass after
pass, so that a register's next-state logic stays beside the register. By
neighbours alone, the gates of the dispatcher's live flags followed their
predecoded scan IDs into W1's bank, and each flag's loop ran 300 um out and
back. The script then gives each remaining gate the group that most of its
neighbours on small nets (24 pins or fewer) belong to, pass after pass. Cells
that no pass reaches, such as the buffers and ties that synthesis put on
ports, stay in no group.

Every bus leaves the hub at its corner with V2 and channel B, and the placer
packs the copies there, up to 95% of the rows in 10 um squares, which the
detailed router cannot wire. A placement blockage of 60% density over the
hub's west end (60 x 25 um from the corner) and over V2 and its crossing with
channel B (72 um up from channel B) spreads the global placement. Like the
groups, it is taken off before legalization.

Every group is a fence for the layout tool, and a repair buffer joins the group
of the cell that it was put in for. A bus from the hub to a bank across the
tile could then get no buffer between the two fences. This happened in the
first placement of the synthesized top, where the command beat reached W0's
bank through buffers held in the hub and in W0's segment and missed by 0.39
ns. The groups therefore steer global placement only, and are removed before
repair. Legalization is then asked to keep each cell within 20 um of its
place.

Before repair the placement stage stitches the top's own scan chains, then
puts a buffer on every port. Each clock's flops form chains of their own, on
the ``scan_in`` and ``scan_out`` bits that the integration notes give them.

.. list-table:: Top scan chains
   :header-rows: 1

   * - Clock
     - Bits
     - Flops
   * - ``clk``
     - 32 to 46
     - 729 or 730 each, 10,948 in all
   * - ``hclk``
     - 47
     - 76

No chain ends on a synchronizer's first stage. A chain's first and last flops
lie on port paths, from ``scan_in`` and to ``scan_out``, which sign-off holds
within 5% of the period of the top's mean arrival, so no chain begins or ends
in a walker's port stage (``u_port_w*``), whose flops stand at the walkers'
depth (``scan_end_avoid``). The walkers' own chains pass straight from the
pins to the walkers (bits 4w to 4w+3). The chains are first stitched by place
and stitched again in the clock tree's order once the tree stands (see
"Clocking").

The placement stage ends with the channel check
(``scripts/check_channels.py``) on the placed DEF. It finds every gap around
the walkers, the margins included, and fails the stage on a walker that is
not R0, on a gap wider than ``channel_max`` and on a gap whose cells fill more
than 60% of the rows inside it. Density counts against the rows, because the
core inset and the walkers' halo leave part of every gap without any. Its
self-tests fail on a mirrored walker, a wide gap or margin, a missing channel
C and a DEF without rows.

.. list-table:: Density of each gap after placement, release 1.1 layout
   :header-rows: 1

   * - Gap
     - Width (um)
     - Density by segment
   * - west margin
     - 6.048
     - 5.0% beside W0, 7.4% beside W3, 33.9% beside W6 (command stage)
   * - V1
     - 5.400
     - 5.9%, 11.9%, 13.9% beside rows 0, 1 and 2
   * - V2
     - 11.880
     - 3.5% beside W1 and W2, 13.6% beside W4 and W5, 57.0% beside W7 and
       the hub
   * - east margin
     - 1.080
     - no rows
   * - south margin
     - 6.210
     - 0.6%, 1.0%, 1.5% below W0, W1 and W2
   * - channel A
     - 11.880
     - 36.0% above W0 (result FIFO), 12.6% above W1, 10.0% above W2
   * - channel B
     - 11.880
     - 7.6% above W3, 21.6% above W4, 12.8% above W5
   * - channel C
     - 11.880
     - 6.7% above W6, 11.3% above W7

The hub is about 59% full. V2 beside W7 belongs to the hub group, which is
why it is the densest gap.

Routing
-------

Routing, not cells, sets how narrow a channel can be. A channel that faces one
row of pins carries that row's port banks and little else, and such a channel
routes at 12 um. The release 1.1 layout routed with no overflow in either
round of global routing. Its tightest window asks for 124% of what detailed
routing can fill, at (319, 279) um, the east end of channel B under the hub
band, and 12.5% of the die is above 100%. Detailed routing left 18,680
violations after its first pass and none after its ninth iteration, in about 2
minutes.

Release 1.0 placed row 2 mirrored (MX), so W6 and W7 faced south into channel
B, which then faced two pin rows and carried every wire between the hub and W3
and W6. At 12 um its global route overflowed by some 22,000 tracks and
detailed routing left about 250,000 violations. Three later structures, the
hub copies among them, all still ended with thousands of violations in
channel B between W4 and W7 (at best 4,789, run S), while channel A, facing
one row, routed clean. Release 1.0 therefore shipped with channels of about
28 um and a bounding box of 215,341 um2, over the goal. For comparison, run K
at 28 um read 124% in its tightest window with 8.1% of the die over 100%, and
run S at 12 um read 140% and 11.9%. The record "Tile: third pass" has the
details.

Power grid
----------

Rows have M1 and M2 rails. M3 straps of 0.162 um, a VDD and VSS pair every
5.4 um, reach the rows of the channels, V1, V2, the margins and the hub. M8
and M9 carry the mesh, with straps of 2.0 um, the widest that the deck allows
(M8.W.5 and M9.W.5). Sign-off reads both layers at 0.4 ohm a square, so the
mesh is made of many straps rather than wide ones.

M8 runs east to west and repeats with the walker rows, so each row sees the
same straps. Across the middle of each walker lies a group of four straps
(VDD, VSS, VDD, VSS, 1 um apart and 1.2 um between the two pairs). Sign-off
draws a walker's current at the middle of each of its 0.12 um M5 supply
pins, and the group brings a strap of each rail within 1.6 um of that point.
Three more pairs cross each walker on either side, 18, 34 and 50 um from its
middle. Stacks join the M8 straps to the walkers' M5 pins and to the M3 straps
of the gaps and the hub, which is how V1, V2 and the margins are fed.

Each of channels A, B and C has exactly one named pair of its own, centred in
the channel (2.0 um straps, 1.0 um apart), with a stack at every M3 strap
under it. Channel C's pair takes the place of release 1.0's pair along the
north edge. The rows along the south edge lie under no pair of this pattern,
so the south margin keeps a pair of its own, sized to the margin. Without it
the grid builder laid narrow pairs there, 0.52 um apart, against the 1 um that
M8.S.8 asks beside any edge of 1 um or more.

M9 runs south to north with VDD and VSS alternating every 6.25 um, so each
rail has a strap every 12.5 um. Each bump pad (16 um) lies midway between two
M9 straps of its rail and feeds both. Sign-off feeds each bump at nine points
along the 16 um of each of those straps, and ``make power-sources-rse_tile``
copies the points from the final layout into the tile's sign-off
configuration.

Three details of the grid were found by routing or are needed by the DRC deck:

- The grid builder lays a pair of its own in every channel that has M3
  straps and no M8 above them. In release 1.0 at 12 um its stacks cut every
  horizontal track in the middle of channel B (29,000 tracks of overflow),
  and with no pair at all the channel rows dropped by up to 260 mV. Two pairs
  of 2 um straps do not fit 11.88 um beside the 1 um that M8.S.8 asks, so
  each channel gets the one centred pair above.
- The stacks use a cut pitch of 0.078 um, as V6 needs, and the M8 to M9 vias
  one of 0.114 um. Stacks from M3 keep to five rows of cuts and those from
  the walkers' M5 pins to seven, so that their M4 and M6 pads stay within
  0.48 and 0.64 um across the track (M4.W.2, M6.W.2).
- The platform gives M8 and M9 no resistance. The drop analyses of the
  placement and finish stages set them to the extraction rules' 8.4e-3 and
  8.9e-3 for their own use, after the database is saved.

Bumps
~~~~~

The chip's bumps sit on M9. The drop analysis of release 1.0 assumed one bump
on each rail every 50 um in both directions, counted from the tile's
south-west corner. VDD bumps sit at x = 9.25 + 50i and y = 25 + 50j um, and
VSS bumps 18.75 um east and 25 um north of them, so that the pads stay 31 um
apart. Release 1.1 keeps that map on its smaller die.

.. list-table:: Bump map on the release 1.1 die
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
     - Feed points
   * - VDD
     - 9, at 9.25 to 409.25
     - 9, at 25 to 425
     - 1,323
   * - VSS
     - 8, at 28 to 378
     - 8, at 50 to 400
     - 1,080

The VSS column at x = 428 um and the VSS row at y = 450 um of release 1.0 now
lie outside the die, so the east 41 um of W2 and W5 hang on M8 for VSS, and
so do row 2's north edge and channel C, up to 38 um north of the last VSS
row. Bumps over the notch feed nothing, and only the points that lie on an M9
strap of the tile count.

Sign-off's drop analysis of run V, on the layout before the last ECO change,
read 1.328% on VDD at u_walker_6 (70.0, 360.1) um and 1.267% on VSS at
u_walker_2 (350.8, 72.2) um, against the tile's 2%. The restated map
therefore needs no new bump. The closing run's figures are in
"Releases", section "Release 1.1".

The drop analyses of the placement and finish stages (slow corner, 0.63 V,
an input activity of 0.1 and each walker as a load of its sign-off power,
30.42 mW) are only a guide, because they spread a walker's current where
sign-off draws it at the pins' middles. On the release 1.1 layout they read
3.62% on VDD and 3.42% on VSS at placement and 4.49% and 3.54% at the finish
stage. The release 1.0 layout read 4.08% and 3.27% at its finish stage, with
walkers at 25 mW.

Clocking
--------

``clk`` and ``hclk`` enter on the south edge at the foot of V2, next to the
resets and the scan pins. From release 1.3 on, ``clk`` reaches its registers
through a trunk of buffers that the clock stage lays out from the floorplan
(``flow/rse_tile/trunk.tcl``). The trunk ends in eleven taps, one for each
walker and one each for the hub, the command input stage and the result
stage, and the tree builder makes small local trees below them.

Unlike the rest of this page, the figures in this section come from the
runs of release 1.3, and each names its run in the record "Release 1.3: the
top's clock trunk"; closing run 3 signs release 1.3 off. Run T2 is the trunk alone, routed and
extracted. Run D2 is the clock stage of the whole top, whose figures are
estimates at placement. Runs R1 to R4 and X1 to X6 are the routed and
placed trials (see "Routed trials" below).

Trunk
~~~~~

::

    ctrunk_root      foot of V2, beside the clk pin
      |  west along the south margin on M6, 142 um
    ctrunk_feed_1    V1 at the south margin
      |  up V1 on M7, 142 um
    ctrunk_feed_2    V1 x channel A
      |  up V1 on M7, 147 um
    balance point    V1 x channel B
      +- ctrunk_bal_a    down V1 to channel A, 147 um           a_w0 a_w1 a_w2 a_res
      +- ctrunk_bal_h    east along channel B to bmid, 146 um   h_w4 h_w5
      +- ctrunk_bal_c    up V1 beside row 2, 146 um             c_w3 c_w6 c_w7 c_cmd
      +- ctrunk_bal_hub  to the hub's tap, 175 um, not matched

    lengths as routed in run T2
    every driver ctrunk_<branch>_<tap> feeds its tap ctap_<tap>

The trunk starts at ``ctrunk_root`` beside the clock pin and runs west along
the south margin on M6 to ``ctrunk_feed_1``, where V1 meets the margin. It
then climbs V1 on M7, through ``ctrunk_feed_2`` at channel A, to the balance
point where V1 crosses channel B. Four drivers stand there side by side.
Three of them start the branches. Branch A runs back down V1 to channel A,
branch H runs east along channel B to the point midway between the ``clk``
pins of W4 and W5 (anchor ``bmid``), and branch C runs up V1 to the height
of row 2's middle. The fourth driver, ``ctrunk_bal_hub``, feeds the hub's tap
alone. At the end of each branch stands one driver for every tap of the
branch, and branch A's four drivers share their site with ``ctrunk_feed_2``.
Each driver feeds one tap buffer, and a walker's tap stands in the channel at
the walker's ``clk`` pin.

The taps are grouped by the data flow. The 5% derates apply to every part of
two clock paths below the point where they part, so taps joined by one-cycle
paths should part as late as the floorplan allows. W0, W1, W2 and the result
stage share branch A, W4 and W5 share branch H, and W3, W6, W7 and the
command input stage share branch C.

.. list-table:: Taps
   :header-rows: 1

   * - Tap
     - Site (um)
     - Driver
     - Registers served
   * - ``ctap_w0``
     - channel A at W0's ``clk`` pin, x = 13.8
     - ``ctrunk_a_w0``, V1 x channel A
     - ``u_walker_0/clk`` and W0's bank (157)
   * - ``ctap_w1``
     - channel A at W1's ``clk`` pin, x = 152.3
     - ``ctrunk_a_w1``, V1 x channel A
     - ``u_walker_1/clk`` and W1's bank (157)
   * - ``ctap_w2``
     - channel A at W2's ``clk`` pin, x = 295.0
     - ``ctrunk_a_w2``, V1 x channel A
     - ``u_walker_2/clk`` and W2's bank (157)
   * - ``ctap_res``
     - channel A above the middle of W0, x = 72.0
     - ``ctrunk_a_res``, V1 x channel A
     - result stage (1,011)
   * - ``ctap_w4``
     - channel B at W4's ``clk`` pin, x = 151.2
     - ``ctrunk_h_w4``, channel B at x = 223.1
     - ``u_walker_4/clk`` and W4's bank (157)
   * - ``ctap_w5``
     - channel B at W5's ``clk`` pin, x = 295.0
     - ``ctrunk_h_w5``, channel B at x = 223.1
     - ``u_walker_5/clk`` and W5's bank (157)
   * - ``ctap_w3``
     - channel B at W3's ``clk`` pin, x = 13.8
     - ``ctrunk_c_w3``, V1 beside row 2
     - ``u_walker_3/clk`` and W3's bank (157)
   * - ``ctap_w6``
     - channel C at W6's ``clk`` pin, x = 13.8
     - ``ctrunk_c_w6``, V1 beside row 2
     - ``u_walker_6/clk`` and W6's bank (157)
   * - ``ctap_w7``
     - channel C at W7's ``clk`` pin, x = 151.2
     - ``ctrunk_c_w7``, V1 beside row 2
     - ``u_walker_7/clk`` and W7's bank (157)
   * - ``ctap_cmd``
     - west margin at row 2's middle, y = 360.0
     - ``ctrunk_c_cmd``, V1 beside row 2
     - command input stage (333)
   * - ``ctap_hub``
     - hub band near the notch's inner corner, (299.7, 306.5)
     - ``ctrunk_bal_hub``, V1 x channel B
     - hub (7,643) and link stages (456)

The hub's tap is the exception to the grouping. The hub's local tree (7,643
registers and 48 clock gates) is the deepest of all. In run D1 its tap hung
under branch H beside W4 and W5, as the plan asks, and its registers
landed 140 to 170 ps after the walkers' port flops before any padding. The
hub's tap therefore has a driver of its own at the balance point, and its
stage of 175 um is matched to no level. This is a deviation from the plan,
in which the hub, W4 and W5 part at one last stage. They now part at the
balance point, so on the paths between the hub and W4 or W5 the derates also
cover one branch stage on each side. The hub still lands late at SS in run
D2 (see "Local trees").

The trunk replaced a first structure, whose feed ran up V2 from the clock pin
to channel B and west along channel B to the balance point. Its
``ctrunk_feed_2`` stood at the crossing of V2 and channel B, branch H ended
back at V2, and the hub's tap hung on the feed there. Run R1 routed it and
stopped with 1,817 router violations left, 1,027 of them in the 20 um square
at that crossing, where the feed, branch H, the hub's stage and the near
taps' detours all met the hub's own wires. No trunk cell stands at that
crossing now. By their direct paths only W5's tap stage and the hub's stage
still cross V2 there.

The floorplan stage finds the walkers, the gaps and the channels by query and
reserves a hard placement blockage on every trunk site. The cells of a site
stand two abreast at a pitch of 1.35 um, and one column only in V1 beside row
2, which has no room for more between its end caps. For each straight run the
floorplan also picks a band 1.2 um wide on M6 or M7 that the power grid
leaves free. Sites and bands go into ``trunk_plan.tsv`` in the stage's
results, which the floorplan check reads. The clock stage releases the
blockages and places the trunk's cells on the sites. Branch A has no band of
its own, because it runs back down the feed's band between channels A and B,
so that stretch of V1 carries two trunk wires. The router keeps the trunk on
M6 and M7, but the bands are not a routing rule.

.. list-table:: Trunk bands in the plan file of runs T2 and D2
   :header-rows: 1

   * - Run
     - Layer
     - Band (um)
   * - feed along the south margin (``feed_south``)
     - M6
     - y = 2.745 to 3.945, from x = 140.724 to 281.340
   * - feed up V1 (``feed_v1``)
     - M7
     - x = 140.124 to 141.324, from y = 3.645 to 288.090
   * - branch H along channel B (``branch_h``)
     - M6
     - y = 287.490 to 288.690, from x = 140.724 to 223.140
   * - branch C up V1 (``branch_c``)
     - M7
     - x = 140.124 to 141.324, from y = 288.090 to 360.045

Stages and buffers
~~~~~~~~~~~~~~~~~~

The stage lengths follow from the floorplan. From the clock pin to the
balance point the feed covers 140.6 um west along the south margin and
284.4 um up V1, which gives three stages of 140 to 144 um, split at V1 and
at channel A. From the balance point, channel A lies 143.9 um down V1, the
middle between W4's and W5's ``clk`` pins 82.4 um east along channel B, and
row 2's middle 72.0 um up V1. Branches H and C are routed to the length of
branch A. In run T2 the three feed stages routed to 141.9, 142.4 and
147.3 um and the branches to 146.3 to 147.4 um.

The tap stage is set by the farthest tap from its driver. W3's and W6's taps
lie about 199 um from the drivers in V1 beside row 2 (72 um along V1 and
127 um along channel B or C), so every tap stage is routed to about 199 um.
The near taps take detours on M6 and M7 for it. W1's tap lies about 12 um
from its driver, the result stage's 69 um, W4's and W5's 72 um and W7's
82 um. The hub's stage runs about 177 um from the balance point into the hub
band.

The platform gives M6 11.9 ohm/um and 0.176 fF/um, and M7 12.5 ohm/um and
0.147 fF/um. A 200 um stage on M6 is then about 2.4 kohm and 35 fF at single
width, which is some 40 ps of wire delay (RC/2) before any load. The trunk's
nets are therefore routed with double width and spacing on M5 to M7 (rule
``trunk_double``), which halves the resistance, and are held to M6 and M7.
Every trunk cell is a BUFx16f (LVT), the strongest buffer that fits the site
pitch (1.188 um wide, where a BUFx24 takes 1.62 um). At SS it drives 46 fF in
about 38 ps from a 20 ps input slew. The taps are BUFx12f, so the trunk has
28 cells. A walker's tap is six cells from the clock pin: the root, two feed
drivers, a driver at the balance point, one at the branch's end and the tap.
The hub's tap is the fifth cell.

Each level is matched in routed length, not only in stage count, because wire
delay does not scale with the cell corner. The BUFx16f above takes 38 ps at
SS and 23 ps at FF for the same load, while the wire's RC is the same at both
corners. A branch with more wire than the others therefore falls behind them
from SS to FF. In release 1.2 the command input stage sat at the end of a
long branch with few buffers, and it landed 68 ps before the mean register at
SS and 64 ps after it at FF. The router is asked to route the three branch
nets to the length of the longest within 1 um, and the ten tap-stage nets
likewise (``trunk_levels``, ``trunk_match_um``). No dummy load is added.
Branch H drives two cells where A and C drive four, about 4.5 fF less, and
in run T2 its taps land about 10 ps before the others.

The trunk can also be built, routed and extracted alone on the empty
floorplan (``make trunk-rse_tile``), which reports each tap's arrival at both
corners and the routed length of every trunk net. Run T2 did this with no
router violation left. It loads each tap without a walker with 20 fF and
applies no derate.

.. list-table:: Run T2, the trunk alone, arrival at the taps
   :header-rows: 1

   * - Taps
     - SS (ps)
     - FF (ps)
     - Tap stage (um)
   * - W0, W1, W2, results (branch A)
     - 281.5 to 291.3
     - 198.4 to 203.6
     - 198.9 to 199.0
   * - W4, W5 (branch H)
     - 272.7, 276.3
     - 192.1, 195.7
     - 198.9
   * - W3, W6, W7, commands (branch C)
     - 286.3 to 295.3
     - 203.1 to 207.4
     - 198.9 to 199.8
   * - hub (own driver at the balance point)
     - 227.0
     - 157.2
     - 175.3, not matched

Local trees
~~~~~~~~~~~

A walker's tap drives the walker's ``clk`` pin and the clock gates of the
walker's bank directly, with no tree between them, so the tree builder never
sees the insertion delay of the walker's pin. Each tap's ungated registers
move onto a chain of their own, headed by a buffer ``cpad_<tap>_flops``. The
tree builder then builds a tree below every tap without a walker, every such
chain and every clock gate, with a skew bound of 25 ps and a slew bound of
45 ps at the registers.

By the walker view's insertion delay, the walkers' port flops lie about
245 ps below their taps at SS. Every clock unit below a tap, that is the
tap's ungated registers or one clock gate with its registers, is padded with
BUFx4 buffers (about 24 ps each at SS) until its mean arrival lands at its
tap's arrival plus that depth. The hub's tap is outside the matched level,
so the hub's units aim at the latest matched tap instead. The chain of a tap
without a walker first takes the padding that its latest unit lacks, ahead of
the point where its units part, and each unit then takes its own rest. The
trunk's routing rule is set before any of this, so that every estimate sees
the trunk's wide wires.

A bank's clock gate is an exception. Its enable is the walker's valid
strobe (``res_valid``, ``rq_valid``), so the gate's clock pin is the register
that captures the strobe, and it sits a gate and its tree ahead of the
gate's own registers. Each bank gate is therefore padded by half that
difference more, so that its clock pin and its registers straddle the
walkers' depth. In run E2 without this rule the skew at W5's ``res_valid``
was 142.1 ps; in run E3 the worst port-register skew is 98.1 ps.

The two port stages are the other exception. Their registers time the
tile's ports, whose budgets count from the mean clock arrival of the top's
own registers, and the sign-off command holds every register on a port path
within 5% of the period (55.55 ps) of that mean at every corner. The hub,
with most of the top's registers, lands about 55 ps after the walkers'
depth at SS, so a port stage padded to that depth lay up to 94.5 ps from the
mean (closing run 2). The result stage's tap is therefore padded to the mean
itself, and the command input stage's to 20 ps before it
(``port_stage_taps``). The command stage keeps those 20 ps because flat
timing counts the command inputs' hold from the mean of every register, the
walkers' own included, which lies about 32 ps earlier at FF; at the mean,
the stage needed about 800 more input buffers after routing (run E12). The
clock stage repairs the command inputs' hold with 45 ps more than their
budget, and the AXI read inputs and ``res_ready`` with 30 ps more, and keeps
the command inputs' hold buffers as sized until the ECO, since the route
stage's setup repair had shrunk them to half their delay (run E13). In
closing run 3 the command stage's worst register lies 47.2 ps from the mean
at SS in sign-off's measure, and the command inputs keep at least 21.5 ps
of flat hold at FF.

This replaces the delay buffers of releases 1.0 to 1.2. The buffers before
the walkers' ``clk`` pins are gone, because the walker pins hang on their
taps and the padding goes on the banks instead. The buffers before the port
banks' clock gates are gone too, because every gate is padded to the walkers'
depth from below, and a bank's gate straddles that depth with its
registers, which keeps it from leading its walker's port flops by much. The clock stage still compares each bank with its walker after the
tree and pads the walker's pin if the bank lands later.

.. list-table:: Run D2 after repair, mean arrival against the walkers' port flops (ps, estimate at placement)
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - walkers' port flops, each against their mean
     - -9.9 to +10.9
     - -7.2 to +7.8
   * - banks, each against its own walker
     - -3.0 to +17.9
     - -18.3 to -8.2
   * - hub
     - +56.7
     - +2.1
   * - link stages
     - +64.5
     - +3.8
   * - command input stage
     - -3.7
     - -24.6
   * - result stage
     - +0.9
     - -23.2

The hub and the link stages below its tap stay late at SS, because the
hub's deepest unit already lands later than the walkers' depth and padding
can only add delay. The padded groups land early at FF, the command and
result stages by 23 to 25 ps and the banks by 8 to 18 ps against their
walkers, because a chain of BUFx4 shrinks more from SS to FF than the
walker's own tree does. These are estimates. On the routed layout of
closing run 3, flat with the walkers, the groups lie -60.2 to +58.3 ps from
the mean of all groups at SS and -25.2 to +28.5 ps at FF: the ECO's pads
after the taps of W1, W4 and W5 overshoot (design review, B19), and the
banks and the hub stay late at SS (run record "Release 1.3: the top's clock
trunk", section "Closing run 3 and release 1.3").

``hclk``
~~~~~~~~

``hclk`` keeps its own small tree from its pin at the foot of V2 to the AHB
slave's and the reset block's bus-side registers, 63 in all, which stand in
the hub band south of the notch. Its route therefore climbs V2 from the pins
to channel B. The ``clk`` trunk no longer runs up V2 at all, because its feed
leaves the pins westward along the south margin. Apart from the pins
themselves, where ``ctrunk_root`` stands beside the ``clk`` pin, ``hclk``'s
path up V2 meets the trunk only where W5's tap stage of branch H and the
hub's stage cross V2 in channel B. This is the plan's geometry and not a
measurement. An asynchronous neighbour couples onto the trunk at any phase,
and no rule keeps ``hclk`` away from the trunk or a stated spacing from it.
On closing run 3's final layout (``scripts/clock_coupling.py`` on its DEF
and SPEF), ``hclk``'s tree routes 380.0 um, 274.8 um of it on M7, and
couples 0.000 fF of its 54.15 fF to the 28 nets of the ``clk`` trunk; only
the geometry keeps it so.

Scan
~~~~

The tree is still deep. In run T2 the walkers' taps lie 273 to 295 ps from
the clock pin at SS, and the walkers' port flops lie about 245 ps below
them. The 5% derates then cost a shift path whose two flops sit on branches
that part near the root tens of picoseconds of hold. Chains stitched by place
did this at every other flop, and in release 1.0 hold repair put 9,600
buffers on scan inputs, which filled channel B. The clock stage therefore
stitches each chain again, with its length kept, in the order of a
depth-first walk of the tree. Neighbours then share the tree down to their
leaf buffer or nearly so, and a chain crosses from one tap to another only
where the walk moves from one tap's subtree to the next. The top has 15
``clk`` chains and one ``hclk`` chain, 48 with the walkers'. The AXI R inputs
need hold buffers of their own, because their minimum input delay is 0 at the
mean clock arrival.

``scan_en`` reaches its pins through a buffer and inverter tree of at most
64 loads a net (``scan_enable_fanout_max``). The flow leaves it free, as the
constraints ask, but cuts every path from it: hold at the scan enable pins
alone took 10,700 delay buffers, and both sign-off modes hold it constant.
Each scan output goes through an AND with the scan enable before its port
buffer, so that it is 0 outside shift as in the RTL.

Routed trials
~~~~~~~~~~~~~

Runs E1 to E3 routed clean. Every trial before them stopped with router
violations left, and the cause was neither the trunk nor its rules but the
dispatcher's look-ahead of the next scan ID's live bit
(``next_id_live <= live[held ? next_id_stepped : next_id]``). Its select
``held`` stood with the command input stage at the west edge while the live
bits and both IDs sit in the hub, and the placement put the loop's logic at
either end, some 540 um apart along channel C. ``held`` is therefore kept in
the hub now (``command_group`` leaves it out), and its clock comes from the
hub's tap. E1's figures against the goals are in the run record; the
sign-off command was not run on it.

.. list-table:: Routed trials of release 1.3
   :header-rows: 1

   * - Run
     - Trunk and routing rules
     - Router violations left
     - Setup at global routing (SS)
   * - R1
     - first structure, every rule
     - 1,817, of which 1,027 at V2 x channel B
     - 310 ps short
   * - R2
     - first structure, no length matching
     - 1,232 after ten rounds
     - 206 ps short
   * - R3
     - first structure, no wide-wire rule
     - 720 after ten rounds
     - 267 ps short
   * - R4
     - second structure (run D2), every rule
     - 1,115 after ten rounds, not converging
     - 419 ps short
   * - X1
     - second structure, no trunk routing rule
     - 892 after seven rounds
     - 232 ps short
   * - X2
     - second structure, layers only
     - 798 after seven rounds
     - 262 ps short
   * - X3
     - second structure, every rule, no padding
     - 1,946 after seven rounds
     - 260 ps short
   * - X4
     - release 1.2's flow and stock tree (32359e3) with release 1.2's
       walker views, 4 threads
     - 1,451 after six rounds
     - 315 ps short
   * - E1
     - second structure, every rule, the dispatcher's ``held`` flag in the
       hub
     - none after eight rounds
     - 55 ps short, repaired: +9.5 ps at the finish stage
   * - E2
     - as E1, ``held`` clocked from the hub's tap
     - none after eighteen rounds
     - 137 ps short, repaired: -49.6 ps at the finish stage, -16.4 ps flat
   * - E3
     - as E2, the bank gates straddling the walkers' depth (main)
     - none after fifteen rounds
     - -73.0 ps at the finish stage, -12.1 ps flat

R2 and R3 show that neither trunk rule alone caused R1's violations, and X1
to X3 that neither the trunk's rules nor the padding cause R4's. X4 builds
the top exactly as release 1.2 does, but with release 1.2's walker views in
place of release 1.1's, and it fails the same way, where release 1.1's top
had 161 violations after seven rounds and none after nine. X5 repeated X4
at 12 threads, as release 1.1's top was built, with the same figures, and
placed 173 ps short with ideal clocks. The new walker views therefore only
tipped where the placement put the look-ahead loop, and neither the trunk
nor the thread count caused the trouble. The setup miss lies
on hub paths. In R4 it is ``next_id_stepped`` to ``next_id_live``, whose
data runs from the hub to the command input stage and back and takes
1,460 ps through long inverter chains. Placement with release 1.2's walker
views already reads -11 ps of setup at SS with ideal clocks, where release
1.1's top placed at +21 ps, although the walkers' port timing moved by at
most 12 ps (``rq_addr``), ``rst_n`` by 53 ps and the clock insertion by
1.1 ps. Release 1.1's own netlist placed with the new views reads 57 ps short
(run X6), so the top's placement is sensitive to small changes in its
inputs, and what makes it so is not traced.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later fix can
be made in metal alone. The cells stand in sets of 18 along one row. Every
logic input of a set, and the D, SI and SE pins of its flops, hang on the
set's own tie cell, and every output is left open. The gates are RVT, the
flavour of most of both levels' logic. The flops are the scan flops that the
flow's own swap gives, in LVT like every other flop.

.. list-table:: One spare set
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter
     - ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
     - 2, 1
   * - buffer
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 2, 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2, 2
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (RVT)
     - 1 each
   * - multiplexer
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1

The kit has no MUX2, so a fix that needs one wires the AO22 with one of the
set's inverters on its select. A set takes 8.046 um of row and 2.17 um2. The
cells are named ``spare_NN_KIND_M``, for example ``spare_07_nand2_1``, and
the set, its prefix and the placement procedures are in
``flow/lib/spares.tcl``.

Placement
~~~~~~~~~

The floorplan stage places the sets once the taps, the grid, the trunk's
sites and the scan flops are in. Each set goes to the free run of sites
nearest its planned point, at most 12 um away. Its flops must also keep out
from under the top's M3 straps, as the legalizer keeps every cell with shapes
on M2: the tile's legality check failed 23 of 64 spare flops that stood under
one. The cells are fixed and held from repair, and so are their tie nets.

In the walker, four rows of sets stand 32.5 um apart up the core. Each row's
widest free stretch is cut into four equal parts with a set in the middle of
each. In the lower three rows that stretch runs between the SRAM keep-outs
(x from 21.0 to 94.4 um), so those sets stand 18.3 um apart. The top row lies
in the north band, where the sets stand 32.5 um apart across the whole core.
That is 16 sets and 288 cells, 34.8 um2 or 0.21 points of utilization, and
1.0% of the walker's other cells.

At the top, the sets stand along the middle of each channel and of the hub
band, at equal steps with half a step free at each end.

.. list-table:: Spare lines of the top
   :header-rows: 1

   * - Line
     - Path
     - Length (um)
     - Pitch asked
     - Sets
   * - channel A
     - y = 144.18, the whole core width
     - 418.2
     - 45
     - 9, 46.5 um apart
   * - channel B
     - y = 288.09, the whole core width
     - 418.2
     - 45
     - 9, 46.5 um apart
   * - channel C
     - y = 432.00, from the west core edge to the hub band
     - 286.2
     - 45
     - 6, 47.7 um apart
   * - hub
     - y = 306.45 from the east core edge to x = 299.59, then north to the
       core edge
     - 250.1
     - 30
     - 8, 31.3 um apart

That is 32 sets and 576 cells, about 1.1% of the top's 54,000 cells after
repair. A set every 30 um along every line would have been 46 sets and 828
cells (1.5%), so the channels, which are 5 to 36% full and hold mostly the
port banks, take the longer pitch, and the hub, which holds most of the
top's logic, keeps 30 um.

Clocks, scan and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop with every pin tied, its clock included, is an unclocked
register, and the placement stage's constraint check stops on it (design
review, D5; run record "Spare cells in the base layers"). The spare flops
therefore take their clock from the tree. In the walker they stay on ``clk`` from the floorplan
on, and the tree builder takes them as sinks (7,955 clock pins with the
SRAMs, 32 more than without spares). At the top the trunk moves every
``clk`` sink to its group's tap by name, which would put every spare flop on
the hub's tap, so the clock stage takes them off ``clk`` before the trunk and
hangs each on the leaf net whose buffer stands nearest once the local trees
are built (at most 52 um away).

The spare flops are on no scan chain. Every chain check skips the prefix
``spare_`` and says so, and fails on any other scan flop off the chain list:
the walker's floorplan check, the tile's, and the scan shift set-up.

The spares come from the layout, not from the RTL. With one set and then all
16 in the walker, sign-off's equivalence, RTL match, structure and
constraint checks pass: a register that feeds nothing is no compare point,
and the structure check finds nothing to list. An ``[[allow]]`` entry that
names ``spare_*`` fails that check instead, as a name that matches no
finding, so the spares are not listed there. ``make list-spares-NAME``
lists the cells of a layout by kind, with each set's place and the distance
to its nearest set, and fails on a layout without spare cells.

Timing
------

Timing is taken at the slow corner (SS, 0.63 V, 100 C) and the fast corner
(FF) together, with 5% on-chip variation on cells and nets and propagated
clocks, after the tree, at global route and on the extracted final layout.

.. list-table:: Flow timing of the release 1.1 layout (ns)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement (ideal clocks, SS)
     - +0.021 (``clk``), +0.873 (``hclk``), TNS 0
     - timed after the tree only
   * - finish
     - +0.038 (SS)
     - +0.011 (FF)

The ECO stage works on the routed layout with its own extraction, and with
flat timing's slack of every port on that layout (``make
flat-ports-rse_tile``). In order:

- Pads go ahead of the taps of the walkers whose port flops land more than
  half a pad before the latest walker's; ahead of the bank gates that lead
  their walker's port flops by more than 85 ps at SS, since flat timing holds
  the port-register skew of every walker pin within 100 ps; and ahead of the
  command and result stages' taps where their earliest register lies more
  than 30 ps before the top's mean at SS, since sign-off holds the registers
  on port paths within 50 ps. Each pad stands ahead of its tap or gate, which
  still drives its own net (design review, B19).
- Flat timing counts the port budgets from the mean arrival of all
  registers, and the walkers hold 85% of them. The ECO measures, on 24 ports
  of each direction, how much lower or higher flat timing reads each check
  than the top's view, moves those offsets by the walkers' share of the pads'
  shift, and tightens the ``clk`` ports' budgets by them for the rest of the
  stage, so that its repairs meet both views (design review, D18).
- Hold buffers come off paths that come within 60 ps of setup, as long as
  both corners keep 4 ps of hold, each buffer counted at its own fast delay.
  Buffers go before the AXI and result outputs until each keeps 12 ps of
  hold at FF, and after the inputs whose flat hold falls under 8 ps.
- Slew and load are repaired, setup with a 15 ps margin and hold with 4 ps.
  Only the new and resized cells move, and their nets are routed again. Up
  to six rounds then repair slew, and setup or hold where they miss, on the
  extracted wires, and the layout tool's routed repair has the last word.

.. list-table:: Routed top cells by origin (``scripts/cell_breakdown.py``)
   :header-rows: 1

   * - Origin
     - Release 1.1 layout
     - Run U (release 1.0)
   * - synthesis and scan
     - 21,292
     - 21,682
   * - timing repair
     - 16,046
     - 13,823
   * - hold repair
     - 7,334
     - 6,797
   * - slew, load and length repair
     - 4,913
     - 2,532
   * - clock tree and delay buffers
     - 1,156
     - 1,140
   * - port buffers
     - 1,243
     - 1,246
   * - remapped and cloned
     - 367
     - 178
   * - all
     - 52,351
     - 47,398

SLVT cells are 16.6% of the top's cells, 1.72% of the walker's and 4.4% of the
whole tile's, against the limit of 32%.

What was run and what is open
-----------------------------

- The release 1.1 layout ran through every stage of the flow to the GDS on a
  development build of commit bab5113. Its closing run, from a clean clone of
  the same commit, is still running, and the tile's sign-off figures (timing,
  power, drop, DRC and LVS) are those of "Releases", section "Release 1.1".
- Run V, a whole sign-off of the layout before the last ECO change, gave the
  drop figures that settled the bump map.
- Every gap is at most 11.880 um, and the densest, V2 beside W7 and the hub at
  57.0%, stays under the 60% limit with little to spare. So does the hub at
  about 59%.
- The wire-demand count still reads channel A's climb up V2 as over its
  tracks, while the router found room for it. The count is an estimate made
  before placement, and the routed layout is what decides.

Release 2.0 at 1.0 GHz
----------------------

Release 2.0 closes the same design at ``clk`` = 1.0 ns, in the same outline,
with the same pins and the same cycle counts (specification, "Clocks"). The
port budgets stay in picoseconds, so every one-cycle path and every port path
loses 111 ps. This section sets the budgets of the grade before the layouts
are rebuilt. The walker and the top are laid out again, and release 1.3's
trunk and taps carry over.

The figures of release 1.3 come from closing run 3 (commit ce784c4): its flat
timing reports (``make flat-timing``: ``named.rpt``, ``io.tsv``,
``groups.tsv``), sign-off's reports of ``rse_tile`` and ``rse_walker_eco``,
and the committed hand-off files. The paths of each hop were read in a flat
session set up as the flat timing check's, on closing run 3's final netlists
and parasitics with release 1.3's constraints, and in a second session with
the derates at 1.0, which gives the nominal clock arrivals. A third session
with main's constraints at 1.0 ns read every hop below exactly 111 ps lower.
Figures are setup at SS unless a corner is named.

Note that the plan's margins for the R and AR bounds (+116.2 and +119.7 ps at
1.111 ns, so about +5 and +9 ps at 1.0 ns) are run E1's. Closing run 3, the
layout that signed off, reads +35.3 and +106.5 ps on the same named paths, and
four other paths read between +34.7 and +37.9 ps (design review, D6). The
budgets below start from closing run 3.

Inside times of the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port's budget counts from the mean clock arrival at the registers. On a port
path at SS the timer reads the reference register's clock late and the
capturing register's clock early, each by 5% of some 600 ps of tree, and it
credits back no common part of the two clock paths. On ``cmd_upper[104]`` in
closing run 3 the reference arrives 30.9 ps late and the capture 28.9 ps early
against their nominal arrivals, about 60 ps in all. With about 15 ps of setup
the inside times at 1.0 ns are those of the table, for a capturing register at
the mean arrival.

.. list-table:: Inside times at 1.0 ns (SS) against release 1.3's longest paths
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - 1000 - outside - 33
     - Inside, less derates and setup
     - Longest path in closing run 3 (its data, ps)
     - Slack at 1.0 ns if nothing changes
   * - command inputs
     - 610
     - 357
     - about 280
     - ``cmd_valid`` into the dispatcher's ``held`` in the hub (303.3), and
       ``cmd_upper[104]`` into the input stage (282.3)
     - -58.0 and -42.4
   * - ``res_ready``
     - 555
     - 412
     - about 335
     - into ``u_merge.status_taken`` in the hub (379.4)
     - -76.3
   * - AXI inputs
     - 390
     - 577
     - about 500
     - ``axi_rvalid`` into the enable of the beat registers (465.2), and
       ``axi_arready`` into the AR queue's state (445.2)
     - +21.3 and +40.6
   * - result outputs
     - 555
     - 412
     - about 340
     - ``u_merge.u_out.q[57]`` to ``res_record[57]`` (400.5)
     - -60.7
   * - ``cmd_ready``
     - 610
     - 357
     - about 290
     - its flop through four hold buffers to the pin (319.3)
     - -28.1

Release 1.3 spends 379 ps on ``res_ready``, 303 ps on ``cmd_valid`` and 445 ps
on ``axi_arready`` because each of them drives a wide enable or a cone in the
hub, about 440 and 310 um from the pins in the first two cases. In release
2.0 the top's RTL gives each handshake pin a small stage of its own beside its
pins (design review, D1 and D2):

- ``res_ready`` and ``axi_arready`` belong to ports where the tile is the
  sender, and valid/ready asks the sender to move on in the cycle of the
  transfer, so they cannot be registered first. Each drives only its own
  two-entry output stage: the pin register, one register beside it, their
  enables and the valid flop. The result FIFO, the AR queue, the credits and
  the taken flags see the transfer from a flop one cycle later.
- ``axi_rready`` and the router's wait decision stay computed from
  ``axi_rvalid`` and ``axi_rid`` at the pins, about four gates. In closing
  run 3 ``axi_rid[7]`` reaches ``axi_rready``'s flop in 394.4 ps, +92.4 ps at
  1.0 ns. The R input register loads whenever the wait flop is 0, so no pin
  drives the enable of its 512 data bits.
- ``cmd_valid`` feeds only the next state of ``cmd_ready`` and one valid flop.
  The command register loads on an enable from flops, which the rule that
  ``cmd_ready`` is 0 in the two cycles after each accepted command allows
  without a skid buffer.
- Every output leaves a flop beside its pin. ``u_merge.u_out.q[57]`` stands
  90 um from its pin and drives three inverters and the port buffer, so the
  result outputs must take about 60 ps less than in release 1.3.

R fan-out and request path
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both bounds were planned for W0, the walker farthest from the hub. The R
beat accepted at edge 0 is written into W0's line buffer at edge 4, and a
request in W0's ``rq_`` register at edge 0 is in the AR output register at
edge 2. Neither path has a free cycle, so a hop that does not fit is shortened
by placement, layer and repeaters, not by a stage. On closing run 3 the
request paths of W1 and W2 read worse than W0's, because their banks were
clocked late, so the table gives all three.

.. list-table:: R fan-out into W0 (closing run 3, SS)
   :header-rows: 1

   * - Edge
     - Hop
     - Worst path
     - Data (ps)
     - Slack at 1.111 ns
     - At 1.0 ns if nothing changes
   * - 0
     - ``axi_r*`` pins into the R input register
     - ``axi_rdata[383]`` (``axi_rvalid`` into the registers' enable)
     - 361.2 (465.2)
     - +251.9 (+132.3)
     - +140.9 (+21.3)
   * - 1
     - R input register into copies A and B
     - ``u_router.u_line.q[350]`` to ``u_line_copy_a.q[350]``
     - 255.4
     - +739.1
     - +628.1
   * - 2
     - copy A across the tile into W0's ``rs_data_q``
     - ``u_line_copy_a.q[20]`` to ``u_walker_0/rs_data_q[20]``
     - 888.5
     - +35.3
     - -75.7
   * - 3
     - ``rs_data_q`` into the line buffer's input register
     - ``u_walker_0/rs_data_q[23]`` to ``u_line_buffer.wdata_q[23]``
     - 291.5
     - +738.8
     - +627.8
   * - 4
     - input register into the macro (first half written)
     - ``wdata_q[9]`` to ``u_macro/wd_in[9]``, 50 ps of setup
     - 274.1
     - +752.0
     - +641.0

.. list-table:: Request path from W0, W1 and W2 (closing run 3, SS)
   :header-rows: 1

   * - Edge
     - Hop
     - Worst path
     - Data (ps)
     - Slack at 1.111 ns
     - At 1.0 ns if nothing changes
   * - 0
     - the walker's fetch logic into its ``rq_`` register
     - ``u_walker_0/u_fetch.head[1]`` to ``u_fetch.rq_addr[39]``
     - 816.0
     - +215.3
     - +104.3
   * - 1
     - ``rq_`` pins into the request bank in channel A
     - ``u_walker_0/u_fetch.rq_addr[28]`` to ``u_port_w0.u_rq_bank.q[28]``
     - 510.6
     - +544.1
     - +433.1
   * - 2
     - W0's bank into the AR queue
     - ``u_port_w0.u_rq_bank.q[23]`` to ``u_arbiter.g_entry[0].u_entry.q[23]``
     - 873.3
     - +106.5
     - -4.5
   * - 2
     - W0's bank into the AR output register
     - ``u_port_w0.u_rq_bank.q[23]`` to ``u_arbiter.u_out.q[23]``
     - 910.3
     - +75.3
     - -35.7
   * - 2
     - W1's bank into the AR output register
     - ``u_port_w1.u_rq_bank.q[18]`` to ``u_arbiter.u_out.q[18]``
     - 896.4
     - +36.5
     - -74.5
   * - 2
     - W2's bank into the AR queue
     - ``u_port_w2.u_rq_bank.q[15]`` to ``u_arbiter.g_entry[4].u_entry.q[15]``
     - 909.6
     - +36.9
     - -74.1
   * - 3
     - AR queue into the AR output register
     - ``u_arbiter.g_entry[2].u_entry.q[3]`` to ``u_arbiter.u_out.q[3]``
     - 266.7
     - +744.4
     - +633.4
   * - out
     - AR output register to the ``axi_ar*`` pins (390 ps outside)
     - ``u_arbiter.u_out.q[21]`` to ``axi_araddr[27]``
     - 318.4
     - +319.5
     - +208.5

Apart from the port hops above and the walker's own, every hop has over
400 ps to spare at 1.0 ns. What misses is the long hop at edge 2 on
both paths, from a register in the hub to one beside a far walker or back. The
table splits each into its terms. The clock terms are read from the two
sessions: the nominal one gives the launch register's lateness against the
capture register, and the rest of the clock difference is the derates below
``ctrunk_feed_2``, where both paths' clocks part.

.. list-table:: The long hops at 1.0 ns (SS, ps)
   :header-rows: 1

   * - Term
     - Copy A into W0, closing run 3
     - Its budget at 1.0 ns
     - W0's bank into the AR queue, closing run 3
     - Its budget at 1.0 ns
   * - period
     - 1111
     - 1000
     - 1111
     - 1000
   * - setup uncertainty
     - 33
     - 33
     - 33
     - 33
   * - setup time
     - 22.5
     - 22.5
     - 27.0
     - 27.0
   * - launch after capture, nominal
     - 83.9
     - 20 at most
     - 22.0
     - 20 at most
   * - derates on the clock below ``ctrunk_feed_2``
     - 47.8
     - 48
     - 49.2
     - 49
   * - data, with the late derate
     - 888.5
     - 830 at most
     - 873.3
     - 830 at most
   * - slack
     - +35.3
     - +46 at least
     - +106.5
     - +41 at least

The clock term of 20 ps is what the offsets below allow, two groups that each
land within 10 ps of the mean. In release 1.3 the hub's copies were clocked
83.9 ps after W0's port flops, which costs the R hop most of its loss, and
W1's bank 69.5 ps after the AR output register.

The data budget of 830 ps is met as follows:

- Copy A stood in the hub at (286.4, 294.3) um in closing run 3, and its line
  ran about 400 um down V2 and west along channel A to W0's pin at
  (38.3, 138.0) um. It took 74.3 ps of clock-to-output, 685.2 ps through nine
  cells of INVx1 to INVx3 and BUFx2 with slews up to 151 ps, and 129.0 ps
  inside W0 (its input buffer 50.9, the line register's load mux 41.1 and a
  hold buffer 37.0). Copy B took 872.9 ps into W6 (-65.3 at 1.0 ns) and 840.7
  into W3 (-11.1). Release 2.0 keeps the copies in the hub and takes the
  clock term out: every padding buffer is timed at SS and FF as it goes in,
  so that the copies land at the walkers' depth rather than 83.9 ps after
  them. A copy beside each walker and copies where V1 crosses the channels
  were tried and dropped (run record "Release 2.0: the tile at 1.0 GHz").
- The request paths of W0 to W2 carry 114 to 143 ps of hold buffers after the
  gates where the banks' bits merge (W0 113.9, W1 143.3, W2 136.1). Every path
  through them keeps at least 75.3 ps of hold at FF, so they serve nothing
  (design review, D7). Without them W0's paths take 759.4 ps into the queue
  and 796.4 ps into the output register, W1's 753.1 ps and W2's 773.5 ps.

.. list-table:: The long hop of each walker (closing run 3, SS, ps)
   :header-rows: 1

   * - Walker
     - Copy
     - Copy into ``rs_data_q``, slack at 1.111 ns
     - At 1.0 ns
     - Request bank into the arbiter, slack at 1.111 ns
     - At 1.0 ns
   * - W0
     - A
     - +35.3
     - -75.7
     - +75.3
     - -35.7
   * - W1
     - A
     - +248.3
     - +137.3
     - +36.5
     - -74.5
   * - W2
     - A
     - +208.0
     - +97.0
     - +36.9
     - -74.1
   * - W3
     - B
     - +99.9
     - -11.1
     - +298.9
     - +187.9
   * - W4
     - B
     - +272.4
     - +161.4
     - +511.2
     - +400.2
   * - W5
     - B
     - +304.3
     - +193.3
     - +539.7
     - +428.7
   * - W6
     - B
     - +45.7
     - -65.3
     - +155.4
     - +44.4
   * - W7
     - B
     - +140.8
     - +29.8
     - +221.5
     - +110.5

Walker port budgets
~~~~~~~~~~~~~~~~~~~

The walker's port budgets are set from both sides, as in the walker's budget
constraints. Every walker port is registered at the pin on the walker's side,
and most have their other end at a channel flop beside the pin, so the outside
part is a flop, a short wire and the skew between the two levels' registers.

.. list-table:: Walker port budgets at 1.0 ns (ps)
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
     - At 1.0 ns
   * - input max
     - 130
     - clock-to-output 88 x 1.05 + wire 5 + skew 30 = 127.4
     - holds, since no term depends on the period, and the walker keeps
       1000 - 130 - 33 = 837 ps from pin to register
   * - input min
     - 0
     - clock-to-output 28 x 0.95 - skew 30 = -3.4
     - holds
   * - output max
     - 70
     - wire 5 + setup 33 x 1.05 + skew 30 = 69.7
     - holds, and the walker keeps 897 ps from register to pin
   * - output min
     - -40
     - 0 - hold 10 x 1.05 - skew 30 = -40.5
     - holds
   * - hub input max (``cmd_data``, ``rs_ctx``, ``rs_err``, ``rs_data``)
     - 725 (800 at 1.111 ns)
     - the rest of the long hop after the walker's side
     - holds, see below
   * - hub input min
     - 0
     - W5's pins lie about 30 um from the hub
     - holds, and copy B into W5 keeps +50.5 ps of hold at FF in closing
       run 3
   * - scan inputs and outputs in ``func``
     - 400 (500)
     - the tile's budget of 150 (200) and 250 (300) for the route across the
       tile
     - lowered with the period, since the flow times ``scan_en`` into
       ``scan_out`` in ``func``

The offsets below keep the skew term of 30 ps, since the walkers' port flops
and their banks each land within 10 ps of the mean and so within 20 ps of
each other. The hub input budget of 725 ps counts from W0's mean arrival to W0's
pins and leaves the walker 1000 - 725 - 33 = 242 ps from pin to register.
Less its 22.5 ps of setup and about 20 ps of derates on its own tree (5% of
the 217 ps below its pin, on each side), the walker has about 200 ps, where
release 1.3's W0 took 129.0 ps. The top's side gets 725 ps less the copy's
lateness (20 ps at most) and the late derate on its clock below
``ctrunk_feed_2`` (about 26 ps), so about 680 ps for the copy's
clock-to-output and the line. Release 1.3 took 759.5 ps, so the line into W0
has to shed about 80 ps, and that into W6 about 65 ps, as planned above.

Walker flops and area
~~~~~~~~~~~~~~~~~~~~~

The walker's outline (131.976 x 132.030 um), SRAM places and pin file do not
change, so its flops and area must fit them (design review, D4).

The project's chain check allows four chains of at most 2,000 flops, 8,000 in
all. Release 1.2's walker holds 7,919 flops (7,848 of release 1.1 and 71 of the
claim logic) on chains of 1,962 to 1,998, and the walker laid out from main
at 1.0 ns, before spare cells, holds the same 7,919. That leaves 81 flops,
about 20 a chain once the chains are balanced again. A long path is therefore
split with a few registered flags, not with a pipeline stage, since one stage
of about 270 bits would break the chain limit. The spare scan flops sit on no
chain, since the chain check skips their prefix (design review, D5).

Utilization has two measures, and both count cells, taps and SRAMs over the
same core of 16,859.2 um2 (129.816 x 129.870 um):

- The floorplan check reads the placed walker, after placement and its
  repair and before the clock tree and hold repair, and holds it to 52% within
  1.5 points, so at most 53.5%. Release 1.1's walker placed at 53.1% in the
  run record "Walker: floorplan and placement" and at 53.0% in run W. The
  walker at 1.0 ns places at 52.76% with its 16 spare sets.
- Sign-off reads the routed walker with every cell of the tree and repair.
  Release 1.1's walker reads 56.5% (4,960.4 um2 of cells), release 1.3's
  ECO'd walker 56.9% (5,032.6 um2), and the walker at 1.0 ns 56.49% (32,088
  cells, 4,958.9 um2).

The specification's 52% is the outline's figure at RTL freeze. 4,197 um2 of
cells with scan flops and 4,517 um2 of SRAMs over 0.52 gave the core of
16,757 um2 that the outline rounds up (section "Main sizes").

.. list-table:: The walker's placed utilization, step by step
   :header-rows: 1

   * - Step
     - Points
     - Placed
     - Derivation
   * - release 1.1's walker
     -
     - 53.1%
     - run record "Walker: floorplan and placement"
   * - claim logic of release 1.2 (71 flops, 554 cells)
     - +0.43
     - 53.5%
     - 72.2 um2, sign-off's 56.93% against 56.50%
   * - rebuilt at 1.0 ns
     - -0.04
     - 53.49%
     - run W3 of the record "Release 2.0: the tile at 1.0 GHz"
   * - 16 spare sets
     - +0.25
     - 53.74%
     - 34.8 um2 of spares and 7 um2 more repair
   * - the kit's small cells in the walker's logic
     - -0.98
     - 52.76%
     - 3,506.8 um2 of cells at synthesis, against 3,684.5 um2

Placement adds about 1.2 points to the floorplan, and little of it can go.
Of the 199.6 um2 that it added to the walker with spares before the small
cells, 59.1 um2 were the port buffers that sign-off asks for and 138.1 um2
the buffers of repair, 48.8 um2 of them on the 7,951 scan-enable pins, and
sizing added 5.7 um2. Timing-driven placement that kept none of its own
repairs saved 16 um2, but the flow then ended with 12 ps less setup. The area
was therefore taken from synthesis.

The platform bars the kit's smallest sizes (x1p and xp) to ease congestion,
and the walker's routes take 22% of the tracks on M2 to M5, so its logic may
use them (``flow/rse_walker/rules.mk``). Its registers' load muxes then map to
OAI22xp5 (0.087 um2) in place of AO32x1 and OA332x1 (0.117 and 0.160 um2),
and synthesis gives 4.8% less cell area. Two groups stay barred. The sizes of
a third of x1's drive and less (xp33, xp25, xp2) mostly share their footprint
with an xp5 twin, and as the hub inputs' load muxes they drove the hold
buffers behind them at 60 ps of slew, which took about 9 ps of those inputs'
setup. The HB delay cells stay barred so that hold repair keeps to buffers.
Vt changes cost no area, since ASAP7's Vt flavours share footprints, so the
walker takes a faster Vt before a larger cell.

Spare cells
~~~~~~~~~~~

The base layers of both levels carry spare cells, so that a later fix can be
made in metal alone. A set stands about every 30 um across the walker's logic
and along the channels and the hub at the top, about 1% of each level's
cells. Each set holds inverters, buffers, NAND2, NOR2, AOI and OAI gates, a
two-input multiplexer, scan flops and a tie cell. Logic inputs are tied and
outputs left open, and the spare flops take their clock from the nearest leaf
of the tree with D, scan-in and scan-enable tied (design review, D5). ASAP7's
library has no MUX2 cell, so the set's multiplexer is an AO22x1 with an INVx1
on its select (design review, D8).

The plan put about 13 sets of 16 cells into the 11,800 um2 that the SRAMs
and their halos leave in the walker, about 23 um2. As built, the walker holds
16 sets of 18 cells, 288 cells and 34.8 um2 or 0.21 points of utilization
(section "Spare cells"), and the top 32 sets. The set's cells and the count at
each level are those of the spare-cell script's report of the built layout.

Clock offsets
~~~~~~~~~~~~~

Every register group that the clock stage names (``clock_groups`` in the
settings) gets a designed offset from the mean arrival and must land within
10 ps of it at SS and FF, as release 1.3's goal asked. The offset is zero
unless a reason is given. Pads are timed at SS and at FF as they go in, and a
pad is built to track the walker's own tree from SS to FF, a buffer and a wire
a stage, since chains of bare BUFx4 shrank more than the walker's tree and
overshot (design review, B8 and B19).

.. list-table:: Register groups, their offsets and release 1.3's arrivals
   :header-rows: 1

   * - Group
     - Registers
     - Tap
     - Offset in release 2.0 (ps)
     - Closing run 3, SS / FF (ps from the mean of all groups)
   * - ``bank_w0``
     - 157
     - ``ctap_w0``
     - 0
     - +7.4 / +17.1
   * - ``bank_w1``
     - 157
     - ``ctap_w1``
     - 0
     - +58.3 / +23.0
   * - ``bank_w2``
     - 157
     - ``ctap_w2``
     - 0
     - +34.2 / +25.5
   * - ``bank_w3``
     - 157
     - ``ctap_w3``
     - 0
     - +1.5 / +19.1
   * - ``bank_w4``
     - 157
     - ``ctap_w4``
     - 0
     - +57.6 / +16.6
   * - ``bank_w5``
     - 157
     - ``ctap_w5``
     - 0
     - +44.5 / +5.2
   * - ``bank_w6``
     - 157
     - ``ctap_w6``
     - 0
     - -15.7 / +1.5
   * - ``bank_w7``
     - 157
     - ``ctap_w7``
     - 0
     - +42.7 / +28.5
   * - ``walker_w0``
     - 800 port flops
     - ``ctap_w0``
     - 0
     - -52.2 / -20.1
   * - ``walker_w1``
     - 800
     - ``ctap_w1``
     - 0
     - +11.4 / -7.0
   * - ``walker_w2``
     - 800
     - ``ctap_w2``
     - 0
     - -27.6 / -2.5
   * - ``walker_w3``
     - 800
     - ``ctap_w3``
     - 0
     - -49.6 / -14.8
   * - ``walker_w4``
     - 800
     - ``ctap_w4``
     - 0
     - +9.3 / -12.9
   * - ``walker_w5``
     - 800
     - ``ctap_w5``
     - 0
     - -5.7 / -16.3
   * - ``walker_w6``
     - 800
     - ``ctap_w6``
     - 0
     - -60.2 / -25.2
   * - ``walker_w7``
     - 800
     - ``ctap_w7``
     - 0
     - +1.9 / +5.1
   * - ``command``
     - 332
     - ``ctap_cmd``
     - -20 at the tree stage, then the ECO's pads (see below)
     - -34.7 / -15.1
   * - ``result``
     - 1,011
     - ``ctap_res``
     - 0
     - -16.3 / -8.6
   * - ``link``
     - 456
     - ``ctap_hub``
     - 0
     - -0.6 / -9.4
   * - ``hub``
     - 7,644
     - ``ctap_hub``
     - 0
     - -6.2 / -9.8

The arrivals are closing run 3's flat figures (``groups.tsv``, mean of the
groups 666.9 ps at SS and 435.2 ps at FF). Sign-off's mean arrival of ``clk``,
in the top's own view, read 631.0 and 412.4 ps. Once every group lands within
10 ps of one point, the two means agree within 10 ps.

Sign-off's bar falls to 50 ps. It applies to every register that sign-off
counts on a port path, 1,136 in closing run 3, whose worst lay in the command
stage at SS and in W7's request bank at FF. Each of them is kept within 40 ps
of the mean at SS, TT and FF. A group may land 10 ps from its offset, so such
a register may lie at most 30 ps, less the size of its group's offset, from
its group's mean. In closing run 3 the hub's registers spread from 28.2 ps
below its mean to 22.1 ps above at SS, and the command stage's worst register
(``u_dispatch.u_input.q[116]``) lay 27.2 ps before the stage's designed
-20 ps in sign-off's measure, 47.2 ps from the mean.

No group is listed with sign-off as a timing offset, and the command bits'
hold at FF is repaired with buffers rather than with more offset (design
review, D3). The plan below set the command stage's offset to 0 ps, but the
settings kept release 1.3's -20 ps (``port_stage_taps``,
``clock_group_offsets``), and the clock stage builds the stage there (design
review, D20). The ECO then pads the stage's tap where its earliest register
lies more than 30 ps before the top's mean at SS: one pad in closing run D.
The plan's table:

.. list-table:: The command stage's offset (SS and FF, ps)
   :header-rows: 1

   * - Offset
     - Release 1.3's worst register would lie at
     - Left to the 40 ps bound
     - Command inputs' hold need at FF, pin to flop
   * - -20
     - 47.2
     - -7.2
     - about 34 to 44
   * - -10
     - 37.2
     - 2.8
     - about 44 to 54
   * - 0
     - 27.2
     - 12.8
     - about 54 to 64

The hold need is the derates on both clocks at FF (5% of about 400 ps each,
40 ps), 8 ps of uncertainty and 6 ps of hold time, plus the stage's offset
and up to 10 ps of its landing. Closing run 3's tightest command input,
``cmd_root[7]``, needed 63.9 ps. At 0 ps the clock stage's extra hold on the
command inputs grows by the 20 ps that the stage moves, from 45 to 65 ps, and
the buffers are kept as the clock stage sizes them. Each picosecond of hold at
FF costs about 2.6 ps at SS in these buffers (a BUFx2 took 30.2 ps at SS and
11.6 ps at FF in closing run 3), so 64 ps from pin to flop takes about 170 ps
at SS against the 280 ps inside. Closing run 3's longest command input chain
(``cmd_upper[104]``, four BUFx4 and two BUFx2 kept as sized) took 235 ps at SS
for about 90 ps at FF, more than its hold asked for, and would not fit at
1.0 ns.

Pins
~~~~

The top's west and south pins are placed from release 1.3's committed pin
file (``handoff/rse_tile_pins.csv``, commit 6f41830), row for row, so the pin
placer no longer moves them between layouts. In release 1.3 it had moved 536
rows against release 1.2's, the command pins by up to 75.6 um. The AXI pins
on the notch edges are placed by the floorplan script, as before.

.. list-table:: Rows of release 1.3's pin file
   :header-rows: 1

   * - Edge
     - Group
     - Rows
     - Layers
     - Offsets (um)
     - Placed in release 2.0 by
   * - west
     - commands
     - 322
     - M4 189, M6 133
     - 312.060 to 398.748 from the south end
     - the pin file
   * - west
     - results
     - 202
     - M4 111, M6 91
     - 142.544 to 159.132 from the south end
     - the pin file
   * - south
     - clocks, resets, scan
     - 101
     - M5 56, M7 45
     - 275.388 to 287.312 from the west end
     - the pin file
   * - south
     - AHB-Lite
     - 86
     - M5 50, M7 36
     - 288.348 to 328.284 from the west end
     - the pin file
   * - notch, horizontal
     - AXI R
     - 525
     - M5 300, M7 225
     - 1.008 to 29.724 from the inner corner
     - the floorplan script
   * - notch, vertical
     - AXI AR
     - 71
     - M4 41, M6 30
     - 1.014 to 4.854 from the inner corner
     - the floorplan script

Of the 1,307 rows, the 711 on the west and south edges come from the file and
the 596 on the notch edges from the script. Release 2.0's hand-off must write
a pin file equal to release 1.3's row for row.
