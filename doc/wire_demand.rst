Wire demand at the inner corner
===============================

Every bus between the top and the walkers starts or ends in the hub, the
L-shaped band of top logic inside the two notch edges. In release 1.1 all
eight walkers are placed R0, so each pin row faces north, and each horizontal
channel faces exactly one pin row: channel A faces W0, W1 and W2, channel B
faces W3, W4 and W5, and channel C, between row 2 and the die's north edge,
faces W6 and W7. This page counts the cells and the routing tracks that every
segment of the channels and margins needs for that outline, before any
placement. The outline itself is derived in the floorplan document.

Outline
-------

The walker is 131.976 x 132.030 um. The gaps come from the settings of the
floorplan stage (``gaps_x`` and ``gaps_y``), and every gap is at most the 12
um of ``channel_max``.

.. list-table:: Gaps of the release 1.1 outline
   :header-rows: 1

   * - Gap
     - Width (um)
     - Lies
   * - west margin
     - 6.048
     - west of column 0
   * - V1
     - 5.400
     - between columns 0 and 1
   * - V2
     - 11.880
     - between columns 1 and 2
   * - east margin
     - 1.080
     - east of column 2, the core inset only
   * - south margin
     - 6.210
     - south of row 0
   * - channel A
     - 11.880
     - between rows 0 and 1
   * - channel B
     - 11.880
     - between rows 1 and 2
   * - channel C
     - 11.880
     - between row 2 and the die's north edge

The die is 420.336 x 437.940 um. The hub takes the band inside both notch
edges, which starts at W2's west edge (x = 287.280) and W6's south edge (y =
294.030), and V2's strip beside W7. With the hub width of 25 um snapped down
to the 0.432 x 0.27 um grid, as the floorplan script does, the notch starts
at (311.904, 318.870).

Channels A, B and C are split by the walker column beside them (A0 lies
above W0, B2 above W5 and under the hub band), V1 and V2 by walker row, and
the margins the same way. X1A, X1B, X1C, X2A and X2B are the crossings of V1
and V2 with the channels. A0, B0 and C0 include the west margin's corner, and
the south margin's segments include the feet of V1 and V2.

Buses
-----

Each walker has 813 signal pins on its north edge, on every third M5 track
from 4.3 to 128.3 um (counted from the walker's abstract). They fall into
three groups:

.. list-table:: Walker pins (per walker)
   :header-rows: 1

   * - Group
     - Pins
     - Wires to the top
   * - line and command beat (``rs_data``, ``rs_ctx``, ``rs_err``, ``cmd_data``)
     - 646
     - one net per bit from the hub's copy, with a pin on each walker it feeds
   * - port bank (strobes, result and request banks, ``rst_n``)
     - 157
     - 157 flops in the channel beside the pins, and 157 wires on to the hub
   * - clock and scan
     - 10
     - clock tree, and 8 scan wires to the south pins

The hub holds two copies of the line and command beat, and both leave it over
the walkers, as the hub broadcast of release 1.0 did. Since every walker is
placed R0, a walker's pin lies at the same x as that of the walker below it,
so a trunk over a walker row can drop at each pin's x to the pin row on either
side of it.

Copy A comes down on M7 over W5, straight through channel A onto W2's pins,
and turns west on M6 in the south half of row 1. Over W4 and W3 it drops over
their south edges into channel A for W1 and W0. Copy B feeds W5 straight from
the band above B2 and runs one trunk west on M6 over W7 and W6. Over each
walker of row 2 it drops over the south edge into channel B for W4 and W3 and
over the north edge into channel C for W7 and W6. The command link (340 wires)
runs from the command input register in the west margin on M6 over W6 and W7
into the hub's vertical band. Its wires, with the command pins, are spread
over 96 um of row 2's height, centred on the row's middle, clear of the group
of four M8 straps there.

Only the walkers' own wires run along the channels. The port banks of W3 and
W4 run east along channel B into the band, and those of W6 and W7 east along
channel C to the north end of the hub's vertical band. W5's bank goes
straight up into the band, and W2's goes up on M7 over W5 beside copy A. The
banks of W0 and W1 run east along channel A and up V2. The result FIFO and
merge output (1,011 flops) stand at channel A's west end, and its 210 wires
come down V2 from the hub and run west along channel A. The AHB-Lite, clock,
reset and scan pins (123) stand on the south edge at the foot of V2.

.. list-table:: Routes counted
   :header-rows: 1

   * - Bus
     - Wires
     - Route
     - Repeaters
   * - copy A
     - 646
     - M7 over W5 to W2's pins, M6 over the south half of row 1, drops over
       W4's and W3's south edges across channel A
     - driver in the hub, one a bit in V2-1 and in V1-1
   * - copy B
     - 646
     - from the band to W5's pins, M6 over row 2, drops over the south and
       north edges of W7 and W6 across channels B and C
     - driver in the hub, one a bit in V1-2
   * - command link
     - 340
     - M6 over W6, V1-2 and W7 within the 96 um band
     - driver in the west margin, one a bit in V1-2
   * - results
     - 210
     - X2B, V2-1, X2A, then west along A1 and A0 to the FIFO
     - at the measured spacing along the channel
   * - port banks of W0 and W1
     - 2 x 157
     - east along channel A to X2A, then V2-1 and X2B
     - at the measured spacing
   * - port bank of W2
     - 157
     - M7 over W5 into the band
     - none
   * - port banks of W3, W4 and W5
     - 3 x 157
     - east along channel B into the band above B2, W5's straight up
     - at the measured spacing
   * - port banks of W6 and W7
     - 2 x 157
     - east along channel C into the hub's vertical band
     - at the measured spacing
   * - south pins and scan
     - 123 and 64
     - V2-0, X2A, V2-1 and X2B, and each walker's scan and clock wires along
       its channel
     - at the measured spacing

Rent's rule check
-----------------

Rent's rule gives the terminals ``T`` of a block of ``g`` cells as ``T = t
g^p``, with ``t`` the average pins of one cell and ``p`` between 0.57 and 0.75
for the logic that Landman and Russo measured (*Rent's rule*, concept entry,
section "The idea"). The first synthesis of the top has 28,200 cells with 3.4
pins each on average. The channel banks, the command input stage and the result
FIFO take 12,700 of them (6,700 flops with the gates that feed and follow
them), so the hub holds about ``g`` = 15,400 cells.

Counted as nets, the hub has 646 broadcast wires, 8 x 157 walker wires, the
command, result, AXI and AHB-Lite buses and the clocks and resets, about 3,100
terminals in all. Solved for the exponent, 3,100 = 3.4 x 15,400^p gives ``p``
= 0.71. That lies inside the measured range, so the hub is an ordinary block of
logic for its size, and its terminal count does not fall off the power law as
the largest blocks of a design often do (*Rent's rule*, encyclopedia article,
section "Region II of Rent's rule"). The corner gets no relief from that side.
The walker, in contrast, has 803 pins for the 20,700 cells of its first
synthesis, ``p`` = 0.55 by the same sum, so a walker is a good partition and its channel bank is the
narrowest point of every bus.

The same rule also bounds the wiring inside the hub. In min-cut placement the
nets that cross a cut line through a block of ``g`` cells number about ``t
(g/2)^p`` (*Rent's rule*, concept entry, section "Where it is used"). For the
hub that is 1,140 nets at ``p`` = 0.65 and 1,950 at 0.71. A cut across the hub
band meets the band and the channel beside it, (25 + 12) x 64.2 = 2,380 tracks
on M2 to M7, so a homogeneous hub would fill 48 to 82% of them. The hub is not
homogeneous: its five blocks exchange about 170 signals among themselves
(register file, dispatcher, merge, AHB-Lite slave and reset), and their other
terminals are the buses above, which leave at the exits. The Rent figure is
then an upper bound, and it says that the band must not be made narrower than
25 um.

Repeater spacing
----------------

The spacing was measured on run K's routed tile, from its final database and
slow-corner parasitics. The result record from ``u_merge.u_merged`` to the
result FIFO runs west along channel B and then south along the west margin,
and two of its stages lie almost all on one layer. Delay and slew are taken
from one repeater's input to the next one's at SS.

.. list-table:: Two stages of the path from ``u_merge.u_merged.q[121]`` to ``u_merge.g_entry[1].u_entry.q[121]`` (run K, SS)
   :header-rows: 1

   * - Stage
     - Driver
     - Wire
     - Delay
     - Slew at the next input
   * - ``rebuffer31635`` (109.2, 301.1) to ``rebuffer40198`` (5.3, 281.9)
     - INVx4, SLVT
     - 123 um, 104 um of it on M6
     - 42 ps
     - 81 ps
   * - ``rebuffer40198`` to ``rebuffer1784`` (7.6, 159.3)
     - BUFx3, SLVT
     - 125 um, 122 um of it on M7
     - 56 ps
     - 69 ps

The path meets setup by 383 ps. Over all of run K's stages on the line,
command, record and request buses that are 20 um or longer and lie 80% or more
on one layer, the figures are these:

.. list-table:: Bus stages in run K (SS)
   :header-rows: 1

   * - Layer
     - Stages
     - Median length
     - Median delay
     - Median slew
     - Stages of 110 to 140 um
   * - M6
     - 387
     - 73 um
     - 68 ps
     - 96 ps
     - 28, at 60 ps and 88 ps
   * - M7
     - 680
     - 97 um
     - 62 ps
     - 83 ps
     - 245, at 56 ps and 62 ps

The delay of a stage hardly grows with its length at these spacings, because
the driver and not the wire sets it. The flow's repair spaced the buses at the
medians, so a bus bit that runs inside a channel gets one repeater for each 73
um of its run on M6 or 97 um on M7 within a segment, each of the mean area of
run K's repair cells (0.076 um2). A run over a walker cannot take a cell, so
its stage is planned to end in the next channel, with run K's long-stage
drivers (mostly BUFx10 and BUFx12f, 0.176 um2 on average). Run K's six bus
stages of 153 to 183 um took 81 to 96 ps with 121 to 164 ps of slew.

Counting
--------

Tracks. The pitches are those of the kit's technology LEF: 0.036 um on M2 and
M3, 0.048 um on M4 and M5 and 0.064 um on M6 and M7. Along a horizontal
segment the buses may use M4 and M6, and across it M5 and M7. M2 and M3 are
left to the cells, and M2 loses one track of each row's seven to the rail. A
vertical segment is the same with the directions swapped. Channel C and the
margins lose the 1.08 um core inset at the die's edge.

The grid closes these tracks:

- the M8 pair centred in each of channels A, B and C (straps of 2.0 um, 1.0
  um apart) has a stack at every M3 strap under it, with five rows of cuts at
  0.078 um pitch. Each stack's pads close 9.1 M4 and 7.2 M6 tracks across
  it, so a channel loses 18 M4 and 14 M6 tracks along its length, and 5.3
  M5 and 4.4 M7 tracks at each stack's x, two stacks every 5.4 um.
- the M3 pairs (0.162 um straps 0.144 um apart, every 5.4 um) close 12 M3
  tracks each, and in V1, V2 and the margins their stacks to the crossing M8
  straps close the M5 and M7 tracks at their x along the segment.
- over each walker the 16 M8 straps (the group of four and the pairs at 18,
  34 and 50 um) have seven-row stacks to the walker's M5 pins, which close 155
  of its 2,063 M6 tracks, and the 48 M5 pins close 394 of its 2,062 M7
  tracks.

A bus bit takes one track along every segment it runs along and one across
the edge it crosses. Each pin of the facing row holds its own M5 track.
Buses fill M6 first and then M4 (M7 and then M5 across a channel, and along a
vertical gap), and what is left over is shown on the upper layer. Over a
walker, the trunks and drops are counted against the walker's free tracks
after its own stacks: 1,908 on M6 and 1,668 on M7.

Repeaters. Cells can stand only in the channels, V1, V2, the margins and the
hub, so a stage over a walker runs from one of these to the next. Every bus
that crosses V1 or V2 on M6 gets one of run K's long-stage drivers a bit
there, in the rows at the height where it crosses, and each copy bit gets one
in the hub. Copy A's repeaters stand in the 66 um of V2-1 and V1-1 beside the
south half of row 1, copy B's over the whole of V1-2 and the link's in the
96 um of V1-2 beside its band. The link's drivers and the 322 input buffers of
the command pins stand in the west margin beside W6. Each of a repeater's two
pins takes a stack from M6 down to its row, which holds one M5 track along
the gap over that row and one M4 track across the gap. The density of a gap
is given over its whole length and over the rows of its planned repeaters.
None of the drops needs a repeater of its own, because the cell would stand
at the pin end of the drop.

Cells. Port-bank flops are scan flops (SDFHx1, 0.3645 um2 in the kit's LEF)
with two clock gates a walker at run K's mean of 0.618 um2. Every channel
flop also brings run K's 0.087 um2 of clock leaf buffers, hold buffers and
output inverters. The sites are the segment's rows less the 0.27 um walker
halos, one tap per 50 um of row and two end caps a row, against the 60%
density limit. The hub holds run K's 3,919 um2 of hub cells and the 1,292
copy flops with their share of buffers and a driver each, less run K's
repeaters of the old broadcasts.

Segments
--------

``scripts/wire_demand.py`` counts every segment. The tables below are its
output at the release 1.1 outline, made in the repository's top folder once
the walker's views are built, with ``python3 scripts/wire_demand.py --rst``
and ``PLATFORM_DIR`` set to the kit's platform folder as the Makefile names
it. Each layer's cell gives the tracks used, the tracks available and their
ratio. The script ends with a FAIL line and a non-zero exit status when a
segment, the hub, an exit or a walker is over its limit, as it is here.

.. list-table:: Segments at the release 1.1 outline (used/available tracks by layer)
   :header-rows: 1

   * - Segment
     - Flops
     - Repeaters
     - Cells (um2)
     - Density
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - A0
     - 1,168
     - 435
     - 564
     - 36%
     - 0/264 0%
     - 0/3,500 0%
     - 206/229 90%
     - 813/2,582 31%
     - 171/171 100%
     - 646/1,918 34%
   * - A1
     - 157
     - 738
     - 128
     - 9%
     - 0/264 0%
     - 0/3,373 0%
     - 229/229 100%
     - 813/2,489 33%
     - 315/171 184%
     - 646/1,848 35%
   * - A2
     - 157
     - 1
     - 72
     - 5%
     - 0/264 0%
     - 0/3,373 0%
     - 0/229 0%
     - 813/2,489 33%
     - 10/171 6%
     - 803/1,848 43%
   * - B0
     - 157
     - 56
     - 76
     - 5%
     - 0/264 0%
     - 0/3,500 0%
     - 0/229 0%
     - 813/2,582 31%
     - 167/171 98%
     - 646/1,918 34%
   * - B1
     - 157
     - 358
     - 99
     - 7%
     - 0/264 0%
     - 0/3,373 0%
     - 163/229 71%
     - 813/2,489 33%
     - 171/171 100%
     - 646/1,848 35%
   * - B2
     - 157
     - 1
     - 72
     - 5%
     - 0/264 0%
     - 0/3,373 0%
     - 153/229 67%
     - 885/2,489 36%
     - 171/171 100%
     - 1,848/1,848 100%
   * - C0
     - 157
     - 56
     - 76
     - 5%
     - 0/240 0%
     - 0/3,500 0%
     - 13/207 6%
     - 813/2,582 31%
     - 154/154 100%
     - 646/1,918 34%
   * - C1
     - 157
     - 358
     - 99
     - 7%
     - 0/240 0%
     - 0/3,373 0%
     - 180/207 87%
     - 813/2,489 33%
     - 154/154 100%
     - 646/1,848 35%
   * - V1-0
     -
     -
     - 0
     - 0%
     - 0/2,934 0%
     - 0/138 0%
     - 0/2,605 0%
     - 0/102 0%
     - 0/1,908 0%
     - 0/76 0%
   * - V1-1
     -
     - 646
     - 114
     - 19% (37% in its band)
     - 0/2,934 0%
     - 0/138 0%
     - 1,292/2,605 50%
     - 5/102 5%
     - 646/1,908 34%
     - 0/76 0%
   * - V1-2
     -
     - 986
     - 174
     - 28% (32% in its band)
     - 0/2,934 0%
     - 0/138 0%
     - 1,972/2,605 76%
     - 5/102 4%
     - 986/1,908 52%
     - 0/76 0%
   * - V2-0
     -
     - 255
     - 19
     - 1%
     - 0/2,934 0%
     - 0/304 0%
     - 0/2,605 0%
     - 21/224 9%
     - 0/1,908 0%
     - 166/166 100%
   * - V2-1
     -
     - 1,581
     - 185
     - 13% (20% in its band)
     - 0/2,934 0%
     - 0/304 0%
     - 1,292/2,605 50%
     - 224/224 100%
     - 646/1,908 34%
     - 468/166 281%
   * - X1A
     -
     -
     - 0
     - 0%
     - 0/264 0%
     - 0/138 0%
     - 206/229 90%
     - 0/102 0%
     - 171/171 100%
     - 0/76 0%
   * - X1B
     -
     -
     - 0
     - 0%
     - 0/264 0%
     - 0/138 0%
     - 0/229 0%
     - 0/102 0%
     - 167/171 98%
     - 0/76 0%
   * - X1C
     -
     -
     - 0
     - 0%
     - 0/240 0%
     - 0/138 0%
     - 13/207 6%
     - 0/102 0%
     - 154/154 100%
     - 0/76 0%
   * - X2A
     -
     -
     - 0
     - 0%
     - 0/264 0%
     - 0/304 0%
     - 229/229 100%
     - 224/224 100%
     - 325/171 190%
     - 487/166 293%
   * - X2B
     -
     -
     - 0
     - 0%
     - 0/264 0%
     - 0/304 0%
     - 173/229 75%
     - 224/224 100%
     - 171/171 100%
     - 463/166 278%
   * - west-0
     -
     -
     - 0
     - 0%
     - 0/2,934 0%
     - 0/127 0%
     - 0/2,605 0%
     - 0/94 0%
     - 0/1,908 0%
     - 0/70 0%
   * - west-1
     -
     -
     - 0
     - 0%
     - 0/2,934 0%
     - 0/127 0%
     - 0/2,605 0%
     - 0/94 0%
     - 0/1,908 0%
     - 0/70 0%
   * - west-2
     - 333
     - 662
     - 235
     - 40% (44% in its band)
     - 0/2,934 0%
     - 0/127 0%
     - 340/2,605 13%
     - 1/94 1%
     - 340/1,908 18%
     - 0/70 0%
   * - south-0
     -
     -
     - 0
     - 0%
     - 0/114 0%
     - 0/3,500 0%
     - 0/89 0%
     - 0/2,582 0%
     - 0/66 0%
     - 0/1,918 0%
   * - south-1
     -
     -
     - 0
     - 0%
     - 0/114 0%
     - 0/3,511 0%
     - 0/89 0%
     - 0/2,591 0%
     - 0/66 0%
     - 0/1,924 0%
   * - south-2
     -
     -
     - 0
     - 0%
     - 0/114 0%
     - 0/3,676 0%
     - 0/89 0%
     - 187/2,713 7%
     - 0/66 0%
     - 0/2,015 0%
   * - east-0
     -
     -
     - 0
     - 0%
     - 0/0 -
     - 0/0 -
     - 0/0 -
     - 0/0 -
     - 0/0 -
     - 0/0 -
   * - east-1
     -
     -
     - 0
     - 0%
     - 0/0 -
     - 0/0 -
     - 0/0 -
     - 0/0 -
     - 0/0 -
     - 0/0 -
   * - hub
     - 8,163
     - 1,292
     - 4,633
     - 59.1%
     -
     -
     -
     -
     -
     -

.. list-table:: Hub exits
   :header-rows: 1

   * - Exit
     - Wires
     - Tracks
     - Use
   * - M7 over W5's north edge
     - 803
     - 1,668
     - 48%
   * - M6 over W7's east edge
     - 986
     - 1,908
     - 52%
   * - X2B north side (V2 into the hub)
     - 687
     - 390
     - 176%
   * - channel C into the band (C1 east end)
     - 334
     - 361
     - 93%

.. list-table:: Tracks over the walkers (used/free)
   :header-rows: 1

   * - Walker
     - M6 over it
     - M7 over it
   * - W0
     - 0/1,908 0%
     - 0/1,668 0%
   * - W1
     - 0/1,908 0%
     - 0/1,668 0%
   * - W2
     - 0/1,908 0%
     - 0/1,668 0%
   * - W3
     - 646/1,908 34%
     - 646/1,668 39%
   * - W4
     - 646/1,908 34%
     - 646/1,668 39%
   * - W5
     - 646/1,908 34%
     - 803/1,668 48%
   * - W6
     - 986/1,908 52%
     - 646/1,668 39%
   * - W7
     - 986/1,908 52%
     - 646/1,668 39%

.. list-table:: Planned stages, longest path of each
   :header-rows: 1

   * - Route
     - Stage
     - M6 (um)
     - M7 (um)
     - Longest path (um)
     - Stages at run K's spacing
     - Sinks
   * - copy A
     - hub to W2's pins
     - 0
     - 168
     - 168
     - 1.7
     - 1
   * - copy A
     - hub to V2-1
     - 109
     - 156
     - 265
     - 3.1
     - 1
   * - copy A
     - V2-1 to V1-1 and W1's pins
     - 129
     - 78
     - 207
     - 2.6
     - 2
   * - copy A
     - V1-1 to W0's pins
     - 126
     - 78
     - 204
     - 2.5
     - 1
   * - copy B
     - hub to V1-2, W7's and W4's pins
     - 147
     - 144
     - 291
     - 3.5
     - 3
   * - copy B
     - V1-2 to W6's and W3's pins
     - 126
     - 144
     - 270
     - 3.2
     - 2
   * - command link
     - west margin to V1-2
     - 138
     - 0
     - 138
     - 1.9
     - 1
   * - command link
     - V1-2 to the hub's band
     - 159
     - 0
     - 159
     - 2.2
     - 1

The script's last lines at this outline are these:

.. code-block:: text

   M6 in the command link's 96 um band over row 2: 810 of 1384 free tracks (58%), with copy B's share
   longest planned stage: copy B from hub to V1-2, W7's and W4's pins, 291 um against run K's longest of 183 um

   FAIL: A1 M6 uses 315 of 171 tracks (184%)
   FAIL: V2-1 M7 uses 468 of 166 tracks (281%)
   FAIL: X2A M6 uses 325 of 171 tracks (190%)
   FAIL: X2A M7 uses 487 of 166 tracks (293%)
   FAIL: X2B M7 uses 463 of 166 tracks (278%)
   FAIL: hub exit X2B north side (V2 into the hub) carries 687 wires on 390 tracks
   FAIL: 6 items over their limit

Result
------

The copies and the command link fit over the walkers. Row 2 carries copy B's
trunk and the link on 986 of its 1,908 free M6 tracks (52%), and the link's
band takes 810 of the 1,384 free tracks in its 96 um together with copy B's
share. Row 1 carries copy A's trunk on 646 (34%). The drops take 646 of the
1,668 free M7 tracks over every walker of rows 1 and 2, and W5, which also
carries W2's bank, has the most at 803 (48%). Copy B's drops cross channels B
and C and copy A's cross channel A on M7, where they take about a third of
the tracks. B2, under the band, is the busiest crossing, with both copies,
the banks of W2 and W5 and channel B's banks turning north (1,920 wires). It
fills its 1,848 M7 tracks and uses 885 of 2,489 on M5 with the pins. Channel B
and channel C carry only the banks of W3 and W4 and of
W6 and W7 with their scan and clock wires, 334 wires at the hub end of each.
That is 84% of the 400 M4 and M6 tracks along B1 and 93% of the 361 at C1's
east end, which channel C loses to the core inset.

The cells fit. The repeaters of copy B and the link take 28% of V1-2 (32% in
the rows of the link's band), and copy A's take 19% of V1-1 and 13% of V2-1
(37% and 20% beside the south half of row 1). Their stacks take 1,972 of the
2,605 M4 tracks across V1-2 (76%) and 5 of the 102 M5 tracks along it. The
west margin beside W6 is at 40% with the command register, its drivers and
the pins' input buffers (44% beside the pins' stretch), A0 is at 36% with the
result FIFO and merge, and the hub is at 59.1% with both copies' drivers.

The script reads channel A and V2 as over their tracks, because in its plan
everything that channel A exchanges with the hub climbs V2. The result bus
and the banks of W0 and W1 are 524 wires, with the scan and clock wires 544
along A1 on 400 tracks (136%), and V2-1 carries them with the south pins and
the scan wires of W3 to W7, 687 wires and 5 stack tracks on 390 M5 and M7
tracks (177%). X2A and X2B, where they turn, are over in the same way, and so
is the exit from X2B into the hub. A0 and X1A are at 94% with the result bus
and W0's bank. The router fitted all of them in run W, as the section
"Against the router" shows.

.. list-table:: Segments over their tracks
   :header-rows: 1

   * - Segment
     - Wires
     - Tracks
   * - A1 (results, banks of W0 and W1)
     - 544 along
     - 400 (M4 and M6)
   * - X2A
     - 554 along and 711 across
     - 400 and 390
   * - V2-1
     - 687 along and 5 stack tracks
     - 390 (M5 and M7)
   * - X2B and its north side into the hub
     - 687 across
     - 390

G4's fallback, in which the result bus joins copy A on M6 over row 1 and
drops over W3's south edge at the FIFO, moves 210 wires out of V2 and leaves
477, still over its 390. With the banks of W0 and W1 on the same route (up on
M7 over W4 and W3 to the trunk), ``--channel-a-over-row-1`` counts a pass:

.. list-table:: Channel A's buses with copy A over row 1 (``--channel-a-over-row-1``)
   :header-rows: 1

   * - Item
     - Use
   * - M6 over W4 and W5, over W3
     - 1,170 (61%), 1,013 (53%) of 1,908
   * - M7 over W5, W3, W4
     - 1,327 (80%), 1,013 (61%), 803 (48%) of 1,668
   * - V2-1 along, M7
     - 163 of 166 (98%)
   * - V2-1 across, M4 taken by the stacks of 1,170 repeaters
     - 2,340 of 2,605 (90%)
   * - V1-1, cells
     - 1,013 repeaters, 29% (58% in their band)
   * - B2 across, M7 and M5
     - 1,848 of 1,848 and 1,409 of 2,489
   * - A0 along, M4 and M6
     - 220 of 400
   * - exit from X2B into the hub
     - 163 of 390 (42%)

That route is not the one the design review chose for release 1.1, so it
must be decided before the scripts of the release take it.

Every planned stage over a walker is longer than run K's longest bus stage
(183 um), as the stage table shows. Its column of stages at run K's spacing
gives how many stages run K's median spacing would have made of the same
path. Copy B's first stage, from the hub over
W7 to a drop at W7's west end and on to W4's pin, is up to 291 um, and the
command link's are 138 and 159 um. The figures take the farthest pin on
the farthest trunk track, so they are worst cases. The count does not judge their delay
and slew, which timing at placement must show.

This count leaves open the local wiring inside a segment, the routes inside
the hub, the spread of the result and command pins across the west margin,
and the 20% by which the spacing rule undercounted run I's repair.

Against the router
------------------

Run W, the closing run of release 1.1 at commit bab5113, routed the tile with
no gcell over capacity in global routing and no violation left by the
detailed router, channel A and V2 included (run record "Tile: release 1.1,
one pin row per channel"). The figures below come from the routed database
in the build folder, which is run W's rebuild at the same commit. The layout
is the same at a fixed thread count, and the route log of that build (12
threads) reads the same global-route usage over the die as run W's record
(31% of M2, 27% of M3 and 37% of M4), the same tightest window (124% at
(319.2, 279.3) um) and the same burn-down of the detailed router, from 18,680
violations to none.

``scripts/route_usage.tcl`` reads a copy of that database in the layout tool
(``make route-usage``, run at 4 threads). For each box and each layer it counts the nets
that cross every gcell boundary (0.57 um apart) in the layer's direction,
once in the global router's guides and once in the detailed wires. A wire
counts when its centre line lies in the box. The estimate puts the same bits
on every cut of a segment, so it compares with the peak over the cuts, and
the mean shows how even the load is. The free tracks are those of the
database's track grid that no supply shape closes anywhere along the box. An
excerpt of the output is kept in ``runs/wire_demand_router_usage.txt``.

.. list-table:: The estimate against run W's router, per layer
   :header-rows: 1

   * - Segment
     - Layer
     - Estimate (used/available)
     - Global route, peak
     - Detailed route, peak (mean)
     - Free tracks
   * - A1 along
     - M2
     - 0/264
     - 215
     - 207 (169)
     - 266
   * -
     - M4
     - 229/229
     - 192
     - 231 (211)
     - 230
   * -
     - M6
     - 315/171
     - 148
     - 173 (160)
     - 172
   * -
     - all
     - 544/400
     - 539
     - 579 (540)
     - 668
   * - X2A along
     - M2
     - 0/264
     - 138
     - 109 (71)
     - 264
   * -
     - M4
     - 229/229
     - 157
     - 189 (172)
     - 230
   * -
     - M6
     - 325/171
     - 127
     - 162 (146)
     - 172
   * -
     - all
     - 554/400
     - 422
     - 459 (388)
     - 666
   * - X2A across
     - M3
     - 0/304
     - 232
     - 205 (157)
     - 306
   * -
     - M5
     - 224/224
     - 184
     - 189 (135)
     - 233
   * -
     - M7
     - 487/166
     - 145
     - 160 (119)
     - 174
   * -
     - all
     - 711/390
     - 561
     - 550 (410)
     - 713
   * - V2-1 along
     - M3
     - 0/304
     - 253
     - 262 (224)
     - 306
   * -
     - M5
     - 224/224
     - 198
     - 211 (188)
     - 233
   * -
     - M7
     - 468/166
     - 166
     - 170 (155)
     - 174
   * -
     - all
     - 692/390
     - 610
     - 629 (567)
     - 713
   * - X2B across
     - M3
     - 0/304
     - 240
     - 255 (234)
     - 306
   * -
     - M5
     - 224/224
     - 198
     - 203 (180)
     - 233
   * -
     - M7
     - 463/166
     - 159
     - 172 (155)
     - 174
   * -
     - all
     - 687/390
     - 597
     - 612 (569)
     - 713
   * - hub exit over X2B's north edge
     - M3
     - 0/304
     - 234
     - 247
     - 306
   * -
     - M5 and M7
     - 687/390
     - 349
     - 347
     - 433
   * -
     - all
     - 687/390
     - 583
     - 594
     - 739

The estimate's tracks agree with the database to within 5% on every layer
(171 against 172 free M6 tracks along A1, 166 against 174 M7 tracks along
V2-1, and 264 and 304 against 266 and 306 on M2 and M3). Its wrong assumption
is that M2 and M3 are left to the cells. It gives the buses only M4 and M6
along a channel and M5 and M7 along V2, and shows what is left over on the
upper layer, so every segment it fails is over on M6 or M7. The router filled
M4 and M6 along A1 and M7 along V2-1 up to their free tracks at the busiest
cut (231, 173 and 170 wires) and took the rest on M2 along channel A (207
wires at A1's busiest cut) and on M3 up V2 (262 at V2-1's), about a third of
the wires in both places. The cells of A1 and V2-1 filled 12.6% and 13.6%
of their sites at placement (same run record), so they leave most of M2 and
M3 to the router.

Counted in wires, the estimate is close in A1 and high in V2. Along A1 the
router carried 540 wires on average and 579 at the busiest cut, against the
estimate's 544. Up V2-1 it carried 567 and 629 against 692, across X2A 410
and 550 against 711, and into the hub over X2B's north edge 594 against 687.
On M2 to M7 the busiest cuts used 87% of A1's 668 free tracks, 88% of
V2-1's 713 and 80% of the 739 at the hub exit.

The wires are not the buses that the estimate plans. The script also traces
the nets at the middle cut of A1, A2, V2-1 and the hub exit back through
their repeaters to the block that drives them:

.. list-table:: Nets at the middle cut, by driving block (run W)
   :header-rows: 1

   * - Cut
     - Nets
     - Largest groups
   * - A1, x = 209.19 um
     - 543
     - copy A 333 (264 line, 69 command), ``u_merge`` 115, W0's bank 58,
       W2's bank 24
   * - A2, x = 353.40 um
     - 359
     - copy A's line bits 203, from W2's pins 145 (142 of them end in its
       bank)
   * - V2-1, y = 216.03 um
     - 593
     - ``u_merge`` 137, banks of W0, W1 and W2 236, copy A 117, ``u_ahb``
       and top-level inputs 54
   * - hub exit, y = 294.12 um
     - 584
     - ``u_merge`` 104, banks of W0 to W4 232, copy A 79, copy B 65,
       top-level inputs 37, ``u_dispatch`` 28

Copy A's bits run along channel A to W0 and W1, where the estimate runs them
on M6 over row 1 and drops them across the channel, and 203 of its line bits
run along A2 to W2's pins instead of dropping straight onto them. The result
bus and W0's bank are 115 and 58 nets at A1's middle against 210 and 157 in
the estimate, and the banks of W0 and W1 are 157 nets up V2-1 against 314.
Another 79 nets of W2's bank climb V2 with them, where the estimate sends the
whole bank over W5. The wires from W2's pins to its bank run along A2, which
the estimate does not count at all. Run W routed channel A's traffic without
G4's fallback.

The model stays. With M2 and M3 added and nothing else changed it would
read V2-1 at 692 of 694 tracks and X2A at 711 of 694 across, which is no
nearer the router, because the copies' real routes and the wiring from the
walkers' pins to their banks are still missing from it. The estimate
overcounts channel A and V2 for the release 1.1 outline by the figures
above, and run W's router is the reference there. The six items stay listed
as the estimate's misses, and its self-test expects them.

Clock trunk
-----------

From release 1.3 the top's clk is carried by a hand-built trunk on M6 and
M7. The feed runs west along the south margin from the clock pin to V1 and
up V1 to the balance point at channel B. Three drivers there start the
branches: down V1 to channel A for W0, W1, W2 and the result stage, east
along channel B to the middle between W4 and W5, and up V1 beside row 2 for
W3, W6, W7 and the command stage. The hub's tap has a driver of its own at
the balance point. Each tap stage runs from its branch point to a buffer
beside a walker's clk pin (or in the hub, at the result FIFO or at the
command register), and the router matches the wires of each level to within
1 um of the longest, so the near stages take detours.

The tables and the script's lines below are for the trunk's second
structure, as ``flow/rse_tile/settings.tcl`` gives it.

Every trunk wire is routed at twice the width and twice the spacing. On M6
and M7 (0.032 um wide at a 0.064 um pitch) such a wire and its spacing on
both sides span 0.064 + 2 x 0.064 = 0.192 um, so a wire counts three tracks.

With ``--trunk`` the script reads the trunk from the layout settings
(``trunk_nodes``, ``trunk_taps``, ``trunk_levels``, ``trunk_match_um`` and
``trunk_runs``) and finds every anchor the way the floorplan does, from the
outline and the walker's clk pin, which lies 7.788 um from the walker's west
edge. The sites that the floorplan wrote for a placed release 1.3 tile lie
within 1.2 um of these points. Each net runs from its driver to every other
site of its loads, first along V1 on M7 and then east or west on M6, and it
takes one wire in every segment, walker and hub region it passes.
A net that is shorter than the longest of its level by more than the
tolerance gets the difference as a hairpin over the walker beside its far
end. The hairpin's two legs are M7 wires when they leave a channel and M6
wires when they leave V1 or the west margin, and they also cross the segment
they leave. The router may put a detour anywhere along its net, but the walker
beside the tap has the most free tracks, so it counts there. A wire that
ends at a buffer inside a segment counts there as a whole wire, which
overcounts the crossings at the branch points by one wire at most.

.. list-table:: Clock trunk nets
   :header-rows: 1

   * - Driver
     - Loads
     - Matched level
     - Length (um)
     - Detour (um)
     - Detour over
   * - ctrunk_root
     - ctrunk_feed_1
     -
     - 141
     -
     -
   * - ctrunk_feed_1
     - ctrunk_feed_2
     -
     - 141
     -
     -
   * - ctrunk_feed_2
     - ctrunk_bal_a, ctrunk_bal_h, ctrunk_bal_c, ctrunk_bal_hub
     -
     - 144
     -
     -
   * - ctrunk_bal_a
     - ctrunk_a_w0, ctrunk_a_w1, ctrunk_a_w2, ctrunk_a_res
     - branch
     - 144
     -
     -
   * - ctrunk_bal_h
     - ctrunk_h_w4, ctrunk_h_w5
     - branch
     - 82
     - 60
     - W4
   * - ctrunk_bal_c
     - ctrunk_c_w3, ctrunk_c_w6, ctrunk_c_w7, ctrunk_c_cmd
     - branch
     - 72
     - 71
     - W7
   * - ctrunk_a_w0
     - ctap_w0
     - tap
     - 127
     - 71
     - W0
   * - ctrunk_a_w1
     - ctap_w1
     - tap
     - 10
     - 187
     - W1
   * - ctrunk_a_w2
     - ctap_w2
     - tap
     - 154
     - 43
     - W2
   * - ctrunk_a_res
     - ctap_res
     - tap
     - 69
     - 129
     - W0
   * - ctrunk_h_w4
     - ctap_w4
     - tap
     - 72
     - 126
     - W4
   * - ctrunk_h_w5
     - ctap_w5
     - tap
     - 72
     - 126
     - W5
   * - ctrunk_bal_hub
     - ctap_hub
     -
     - 177
     -
     -
   * - ctrunk_c_w3
     - ctap_w3
     - tap
     - 199
     -
     -
   * - ctrunk_c_w6
     - ctap_w6
     - tap
     - 198
     -
     -
   * - ctrunk_c_w7
     - ctap_w7
     - tap
     - 82
     - 116
     - W7
   * - ctrunk_c_cmd
     - ctap_cmd
     - tap
     - 137
     - 61
     - W6

The trunk adds wires to 19 segments and 7 walkers, and it puts no item over
its limit that was not over before. Two of the six items that the count
already misses grow, with the stages from V1 to W1 and W2. A1 goes from 315 to
321 of its 171 M6 tracks and X2A from 325 to 328 on M6. No trunk wire runs up
V2 or enters the hub across X2B, so the other four stay as they were, with
V2-1 at 468 of 166 M7 tracks, X2A and X2B at 487 and 463 of 166 on M7 and the
hub exit over X2B at 687 wires. Where M6 along a channel is already full (A0,
B1, B2, C0, C1 and the crossings), the trunk's tracks push bus wires down to
M4, so those rows change on M4. X1A is the fullest of them, at 218 of its 229
M4 tracks (95%). Over the walkers the trunk takes at most 12 free M7 tracks,
over W0 with the hairpins of the stages to W0 and the result stage and over W4
with those of branch H and the stage to W4. The hub's tap wire crosses W7 on
M6 into the band, and the count does not add it to the exit over W7's east
edge, which has 922 tracks to spare. With ``--channel-a-over-row-1`` the count
still passes with the trunk.

.. list-table:: Clock trunk by segment (wires, and tracks used before and with the trunk)
   :header-rows: 1

   * - Segment
     - Trunk wires
     - Tracks used before and with the trunk
   * - A0
     - 2 on M6, 4 on M7
     - M4 206 to 212 of 229, M7 646 to 658 of 1,918
   * - A1
     - 2 on M6, 2 on M7
     - M6 315 to 321 of 171, M7 646 to 652 of 1,848
   * - A2
     - 1 on M6, 2 on M7
     - M6 10 to 13 of 171, M7 803 to 809 of 1,848
   * - B0
     - 1 on M6
     - M6 167 to 170 of 171
   * - B1
     - 3 on M6, 4 on M7
     - M4 163 to 172 of 229, M7 646 to 658 of 1,848
   * - B2
     - 1 on M6, 2 on M7
     - M4 153 to 156 of 229, M5 885 to 891 of 2,489
   * - C0
     - 1 on M6
     - M4 13 to 16 of 207
   * - C1
     - 1 on M6, 2 on M7
     - M4 180 to 183 of 207, M7 646 to 652 of 1,848
   * - V1-0
     - 1 on M7
     - M7 0 to 3 of 76
   * - V1-1
     - 2 on M7
     - M7 0 to 6 of 76
   * - V1-2
     - 4 on M6, 5 on M7
     - M6 986 to 998 of 1,908, M7 0 to 15 of 76
   * - X1A
     - 4 on M6, 3 on M7
     - M4 206 to 218 of 229, M7 0 to 9 of 76
   * - X1B
     - 2 on M6, 5 on M7
     - M4 0 to 2 of 229, M6 167 to 171 of 171, M7 0 to 15 of 76
   * - X1C
     - 2 on M6, 2 on M7
     - M4 13 to 19 of 207, M7 0 to 6 of 76
   * - X2A
     - 1 on M6
     - M6 325 to 328 of 171
   * - X2B
     - 1 on M6
     - M4 173 to 176 of 229
   * - west-2
     - 3 on M6
     - M6 340 to 349 of 1,908
   * - south-1
     - 1 on M6, 1 on M7
     - M6 0 to 3 of 66, M7 0 to 3 of 1,924
   * - south-2
     - 1 on M6
     - M6 0 to 3 of 66
   * - W0
     - 4 on M7
     - M7 0 to 12 of 1,668
   * - W1
     - 2 on M7
     - M7 0 to 6 of 1,668
   * - W2
     - 2 on M7
     - M7 0 to 6 of 1,668
   * - W4
     - 4 on M7
     - M7 646 to 658 of 1,668
   * - W5
     - 2 on M7
     - M7 803 to 809 of 1,668
   * - W6
     - 3 on M6
     - M6 986 to 995 of 1,908
   * - W7
     - 3 on M6, 2 on M7
     - M6 986 to 995 of 1,908, M7 646 to 652 of 1,668
   * - hub
     - 1 on M6
     - 24 um of trunk in the band, which has no track count

The script's last lines with ``--trunk`` are these:

.. code-block:: text

   clock trunk: 17 nets at 3 tracks a wire, 0 items over their limit that were not before

   FAIL: A1 M6 uses 321 of 171 tracks (187%)
   FAIL: V2-1 M7 uses 468 of 166 tracks (281%)
   FAIL: X2A M6 uses 328 of 171 tracks (191%)
   FAIL: X2A M7 uses 487 of 166 tracks (293%)
   FAIL: X2B M7 uses 463 of 166 tracks (278%)
   FAIL: hub exit X2B north side (V2 into the hub) carries 687 wires on 390 tracks
   FAIL: 6 items over their limit

The trunk's 28 buffers stand in the sites that the floorplan keeps free for
them and are not counted as cells, and neither are the local trees below the
taps. The count does not judge the trunk's delay or skew.

Earlier estimates
-----------------

The first estimate, before synthesis, cut the corner north and east of W4 and
W5 and found that neither exit's channel could carry its buses, so that the
buses had to run over the walkers on M6 and M7. For release 1.0 the script
counted every segment at 12 um channels with W6 and W7 placed MX. It read
116% of the tracks across channel B between W4 and W7 for the structure with
line banks in the channels, where run I's router read 111% on the worst half
of that segment, and 18% after the hub copies, which detailed routing then
did not confirm (floorplan document of release 1.0, section "Channel width"). Those figures
came from the script as released in 1.0, which counted nets leaving a segment
against all tracks across its boundary and so included the tracks over the
walkers beside it.
