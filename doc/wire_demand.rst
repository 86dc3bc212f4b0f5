Wire demand at the inner corner
===============================

Every bus between the top and the walkers starts or ends in the hub, the
L-shaped band of top logic along the two notch edges. The AXI R and AR pins sit
on those edges next to the inner corner, so the line data, the read requests,
the walker buses and the command and result buses all meet in the corner of the
L. This page estimates how many wires cross out of that corner before any
placement, compares them with the routing tracks there, and fixes the hub and
channel widths that :doc:`floorplan` builds. The sizes used here are the
estimates made before the first synthesis (walker side 125 um, channel 12 um,
hub band 25 um). The as-built sizes are in :doc:`floorplan`.

The sections up to the first conclusion describe the first structure, in which
the line banks and the walkers' command banks stood in the channels. The last
section, "Hub broadcast at 12 um channels", estimates the structure that is to
replace it.

Buses at the corner
-------------------

The widths come from :doc:`interface`. Each walker has 803 signal pins that
face the top.

.. list-table:: Walker buses (per walker)
   :header-rows: 1

   * - Group
     - Signals
     - Wires
   * - ``rs_``
     - ``rs_valid``, ``rs_ctx``, ``rs_err``, ``rs_data``
     - 519
   * - ``rq_``
     - ``rq_want``, ``rq_grant``, ``rq_valid``, ``rq_ctx``, ``rq_addr``
     - 50
   * - ``cmd_``
     - ``cmd_valid``, ``cmd_data``, ``cmd_free``
     - 130
   * - ``res_``
     - ``res_valid``, ``res_data``, ``res_credit``
     - 102
   * - ``sts_``, reset
     - ``sts_visit``, ``rst_n``
     - 2

The tile's own buses add 525 pins of AXI R on the horizontal notch edge, 71
pins of AXI AR on the vertical notch edge (13 of them constant), 322 command
pins and 202 result pins on the west edge. Wired point to point, the eight
walkers and the two west buses would put 8 x 803 + 323 + 202 = 6,949 wires
through the corner.

The top does not wire them point to point. The returned line (``rs_data``,
``rs_ctx`` and ``rs_err``, 518 wires) and the command beat (128 wires) are
broadcast. The hub drives one copy of each towards channel B and one down the
vertical channel east of the middle column, and the six line banks and eight
command banks in the channels tap them. That leaves 157 wires that belong to
one walker alone.

Cut and tracks
--------------

We take the corner as the region north and east of the walkers W4 and W5, that
is the hub band with the strips of channel B and of the vertical channel that
run beside it. W5's channel flops lie inside this region. Everything else
leaves it through one of two exits:

- west, into channel B, for W3, W4, W6 and W7 and the command bus from the
  west edge;
- south, into the vertical channel and on through channel A, for W0, W1 and
  W2 and the result bus to the west edge.

The walkers route on M1 to M5, so over a walker the top has M6 (horizontal) and
M7 (vertical). In a channel it has every layer from M2 to M7. With the ASAP7
pitches of the technology LEF (M2 and M3 0.036 um, M4 and M5 0.048 um, M6 and
M7 0.064 um), a 12 um channel carries 12 x (1/0.036 + 1/0.048 + 1/0.064) = 771
tracks along its length, and a walker side of 125 um carries 125 / 0.064 =
1,953 tracks on M6 or M7. Each exit line runs across one channel, one walker
side and the 6 um edge margin.

.. list-table:: Wires and tracks at the two exits
   :header-rows: 1

   * - Exit
     - Broadcast
     - Walker wires
     - Tile bus
     - Wires
     - Tracks in the channel
     - Tracks with M6/M7 over the walker
     - Use
   * - West (channel B)
     - 646
     - 4 x 157
     - 323 (commands)
     - 1,597
     - 771
     - 3,110
     - 51%
   * - South (vertical channel)
     - 646
     - 3 x 157
     - 202 (results)
     - 1,319
     - 771
     - 3,110
     - 42%

Neither channel can carry its exit's buses alone: 771 tracks against 1,597 and
1,319 wires. The long runs of the buses must therefore go over the walkers on
M6 and M7 and drop into the channel only at their register banks. The walker's
power straps stay on M5 and its abstract leaves M6 and M7 open. The stacks
from the top's M8 straps down to the walkers' M5 straps close M6 in a band of
4.2 um every 50 um, which takes the west exit to 54%, and the south exit stays
near 43%.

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

Conclusion
----------

- Channels stay at the 12 um cap. Their width is set by the cells, not by
  the wires, since the buses run over the walkers. The densest segment,
  channel B between W3 and W6, holds two walkers' port flops, the shared line
  bank and the command input stage (about 1,430 scan flops, 520 um2 of 1,500
  um2), 35% before gates, buffers and hold cells, which leaves room under the
  60% limit. A 9 um channel would put the same segment near 46% before
  buffers.
- The hub band stays at 25 um. With the vertical channel beside W7 and the
  part of channel B above W5 that W5's bank leaves free, the hub has about
  8,800 um2 for about 3,700 um2 of cells (scan flops and 15% growth in repair
  included), 42%. A narrower band would exceed the Rent bound above.
- Both exits need M6 and M7 over the walkers. The floorplan keeps every top
  signal on M2 to M7 and leaves M8 and M9 to the power mesh.
- The R pins (525) fit on M5 and M7 within about 30 um of the inner corner at
  two tracks' spacing, and the AR pins (71) within about 4 um. Both register
  banks then sit in the corner of the hub, next to both exits.

These are estimates from the early sizes and the first netlist. The channel
densities measured on the placed tile are in :doc:`floorplan`.

Routing proved the estimate wrong for channel B. It counted the wires that
pass the corner and placed them over the walkers, but not the local wiring
where two walkers' 803 pins each face one channel segment that also holds
their port flops, their shared line bank and the repeaters of the buses that
run on. Global routing of 12 um channels overflowed by about 22,000 tracks
there, and only 28 um channels routed clean (:doc:`floorplan`, section
"Channel width").

Hub broadcast at 12 um channels
-------------------------------

In the hub broadcast the six line banks and the eight command banks leave the
channels. The hub holds two copies of the returned line (518 bits: data 512,
``rs_ctx`` 5 and ``rs_err`` 1) and two of the command beat (128 bits). Copy A
drives the ``rs_`` and ``cmd_data`` pins of W2, W1 and W0, and copy B those of
W5, W4, W7, W3 and W6. Each bit of a copy is one net with a pin on every
walker of its group, and it has the walker's input budget for these pins, 700
ps including 100 ps of skew. Each walker keeps 157 flops beside its pins: 10
strobes, the 100-bit result bank and the 47-bit request bank. All 803 pins of
a walker still face its channel, because the broadcast bits end at pins too.

We count every segment at 12 um channels, for this structure and, as a check
of the method, for the old one of run I. The floorplan script's arithmetic
gives channels of 11.880 um and a die of 432.000 x 432.270 um. Channel A is
split into A0, A1 and A2 beside W0, W1 and W2, and channel B into B0 (between
W3 and W6), B1 (between W4 and W7) and B2 (between W5 and the hub band). A0
and B0 include the west margin, where the result and command stages stand.
The vertical channels V1 and V2 are split by row (V1-0 lies between W0 and
W1), and X1A, X1B and X2A are their crossings with channels A and B. The
crossing X2B, the strip of V2 beside W7 and the band along the notch edges
form the hub.

Repeater spacing
~~~~~~~~~~~~~~~~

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
medians, and the old structure's repeaters are counted that way: a bus bit
gets one repeater for each 73 um of its run on M6 or 97 um on M7 within a
segment, each of the mean area of run K's repair cells (0.076 um2). The hub
broadcast instead plans one repeater per walker pitch (144 um), like run K's
stages of 110 um and more, whose drivers (mostly BUFx10 and BUFx12f) average
0.176 um2. A planned stage then carries 145 to 260 um of wire. Run K's six
bus stages of 153 to 183 um took 81 to 96 ps with 121 to 164 ps of slew, so
copy A's path to W0, the longest with its flop and four stages, should take
roughly 0.45 ns, which leaves room in the budget beside the skew.

Counting
~~~~~~~~

Tracks. A channel of 11.88 um has 696 tracks along it (264 on M2, where one of
each row's seven tracks lies under the rail, 247 on M4 and 185 on M6). A
vertical channel has 736 (304 on M3 after the power straps, 247 on M5 and 185
on M7). A wire can cross a walker's pin edge or back edge only on M7, whose
2,062 tracks lose 72 to the walker's supply stacks, and a walker's side only
on M6, which loses 147. Both closures were counted on run K's final layout. No
M8 stacks are counted in the channels. The two pairs per channel that the grid
lays at 28 um would close 34 M4 and 24 M6 tracks of each channel segment,
about 8% of the tracks along it.

Nets leaving. A segment's nets leaving are compared with the tracks across its
boundary, that is its walker edges and its open ends. This is the router's own
measure. In run I it reported 3,753 nets leaving a 66 um stretch of B1 across
3,372 tracks, and the same sum gives 3,382 tracks for such a stretch. A bit
counts once where it ends in a segment (at a flop or a pin) and twice where it
passes. In the old structure each repeater also counts twice, since run I
showed the buses coming down from M6 to their repeaters in the channel. Edge
wires are the nets that must use the walker edges, on M7 into channels A and
B and on M6 into the vertical channels. For the old structure they are the
nets leaving less the tracks at the segment's ends, and for the hub broadcast
the drops that the plan needs. Edge use is the busiest edge's share (for the
old structure, the mean of both edges).

Cells. Flops are scan flops (SDFHx1, 0.3645 um2 in the kit's LEF) and clock
gates take run K's mean of 0.618 um2. Every channel flop also brings run K's
0.087 um2 of clock leaf buffers, hold buffers and output inverters. The sites
are the segment's rows less the 0.27 um walker halos, one tap per 50 um of row
and the end caps, against the 60% segment density limit. The hub has 7,908
um2 of sites at 12 um. It holds run K's 3,919 um2 of hub cells, and in the new
structure also the 1,292 copy flops with their share of buffers and copy B's
drivers, less the repeaters of the old broadcasts inside the hub.

Old structure
~~~~~~~~~~~~~

With the line and command banks in the channels and the repeaters where
repair put them, the method gives this:

.. list-table:: Old structure at 12 um channels
   :header-rows: 1

   * - Segment
     - Pins
     - Flops
     - Gates
     - Repeaters
     - Cells (um2)
     - Density
     - Nets leaving
     - Tracks
     - Use
     - Edge wires
     - Edge use
   * - A0
     - 803
     - 1,814
     - 9
     - 1,106
     - 908
     - 59%
     - 3,224
     - 5,312
     - 61%
     - 1,892
     - 48%
   * - A1
     - 803
     - 803
     - 4
     - 1,973
     - 515
     - 34%
     - 4,750
     - 5,372
     - 88%
     - 3,358
     - 84%
   * - A2
     - 803
     - 803
     - 4
     - 726
     - 420
     - 27%
     - 2,255
     - 5,342
     - 42%
     - 893
     - 22%
   * - B0
     - 1,606
     - 1,427
     - 8
     - 1,482
     - 762
     - 49%
     - 4,265
     - 5,312
     - 80%
     - 2,933
     - 74%
   * - B1
     - 1,606
     - 1,094
     - 7
     - 2,634
     - 699
     - 47%
     - 6,228
     - 5,372
     - 116%
     - 4,836
     - 122%
   * - B2
     - 803
     - 803
     - 4
     - 584
     - 409
     - 26%
     - 1,971
     - 11,829
     - 17%
     - 0
     - 0%
   * - V1-0
     -
     -
     -
     -
     - 0
     - 0%
     - 0
     - 4,566
     - 0%
     - 0
     - 0%
   * - V1-1
     -
     -
     -
     -
     - 0
     - 0%
     - 0
     - 5,302
     - 0%
     - 0
     - 0%
   * - V1-2
     -
     -
     -
     -
     - 0
     - 0%
     - 0
     - 4,566
     - 0%
     - 0
     - 0%
   * - V2-0
     -
     -
     -
     - 167
     - 13
     - 1%
     - 463
     - 4,566
     - 10%
     - 0
     - 0%
   * - V2-1
     -
     -
     -
     - 1,974
     - 151
     - 10%
     - 4,027
     - 5,302
     - 76%
     - 2,555
     - 67%
   * - X1A
     -
     -
     -
     - 165
     - 13
     - 9%
     - 330
     - 2,864
     - 12%
     -
     -
   * - X1B
     -
     -
     -
     - 212
     - 16
     - 11%
     - 423
     - 2,864
     - 15%
     -
     -
   * - X2A
     -
     -
     -
     - 231
     - 18
     - 13%
     - 590
     - 2,864
     - 21%
     -
     -
   * - hub
     -
     - 6,871
     - 50
     -
     - 3,919
     - 50%
     -
     -
     -
     -
     -

B1 is the only segment over its tracks, with 6,228 nets leaving against 5,372
tracks (116%), where run I's router read 111% on the worst half of the same
segment. B1 holds 1,094 flops, as run I's 583 port flops and 510 bank flops
do, and 2,634 repeaters by the spacing rule, against the 3,347 repair cells
(``rebuffer``, ``load_slew`` and ``remap``) that run I put there. The rule
thus reads about 20% low. The density stays under 60% in every segment, with
A0 at 59%, and the first placement at 11.88 um read 56.8% in its densest
segment. So the method finds what run I found. Channel B between W4 and W7 is
full of wires rather than of cells, and the wires are those that its flops and
the passing buses' repeaters bring down through the walker edges.

Hub broadcast
~~~~~~~~~~~~~

The plan keeps the long runs over the walkers, on M6 along a row and on M7
down a column, and puts each repeater in the channel that its track crosses:
a vertical channel under an M6 run, B2 under the M7 runs over W5, and the
crossings for the buses that run along channel A. Such a repeater needs only
a via stack, not a drop through a walker edge. Copy B's bit ``i`` comes down
once over W7's south edge and serves both facing pins, because W7 (placed MX)
has pin ``i`` at the same x as W4. With the pins on every third M5 track each
pin has 2.25 M7 tracks above it, and the 116 um of pins offer about 1,750 of
them for copy B's 646 drops. The own pins of W4 and W7 also face each other,
so their flops go to the walker's own half of the channel.

.. list-table:: Bus routes in the hub broadcast
   :header-rows: 1

   * - Bus
     - Bits
     - Route
     - Repeaters per bit
   * - Copy B (W5, W4, W7, W3, W6)
     - 646
     - W5 straight from the band, then M6 over W7 and W6, with one drop into
       B1 and one into B0
     - 1, in V1-2
   * - Copy A (W2, W1, W0)
     - 646
     - M7 over W5 to W2, then M6 over W4 and W3, with one drop into A1 and
       one into A0
     - 3, in B2, V2-1 and V1-1
   * - W5's own wires
     - 157
     - straight into the band
     - none
   * - W4's and W7's own wires
     - 314
     - along channel B into X2B
     - none
   * - W3's and W6's own wires
     - 314
     - up over W6, then M6 over W6 and W7
     - 1, in V1-2
   * - W2's own wires
     - 157
     - M7 over W5
     - 1, in B2
   * - W1's own wires
     - 157
     - along channel A, then up V2-1
     - 1, in X2A
   * - W0's own wires
     - 157
     - along channel A, then up V2-1
     - 2, in X1A and X2A
   * - Command stage to the hub
     - 340
     - up over W6, then M6 over W6 and W7
     - 1, in V1-2
   * - Hub to the result FIFO
     - 210
     - M7 over W5, M6 over W4 and W3, down over W3
     - 3, in B2, V2-1 and V1-1
   * - South pins to the hub
     - 123
     - up V2
     - 2, in V2-0 and V2-1
   * - Walkers' scan chains
     - 64
     - up V2 and along the channels
     - none

This gives 4,742 planned repeaters and the following segments:

.. list-table:: Hub broadcast at 12 um channels
   :header-rows: 1

   * - Segment
     - Pins
     - Flops
     - Gates
     - Repeaters
     - Cells (um2)
     - Density
     - Nets leaving
     - Tracks
     - Use
     - Edge wires
     - Edge use
   * - A0
     - 803
     - 1,168
     - 7
     -
     - 531
     - 34%
     - 1,013
     - 5,312
     - 19%
     - 856
     - 43%
   * - A1
     - 803
     - 157
     - 2
     -
     - 72
     - 5%
     - 1,117
     - 5,372
     - 21%
     - 646
     - 32%
   * - A2
     - 803
     - 157
     - 2
     -
     - 72
     - 5%
     - 803
     - 5,342
     - 15%
     - 803
     - 40%
   * - B0
     - 1,606
     - 647
     - 5
     -
     - 295
     - 19%
     - 1,300
     - 5,312
     - 24%
     - 1,300
     - 65%
   * - B1
     - 1,606
     - 314
     - 4
     -
     - 144
     - 10%
     - 960
     - 5,372
     - 18%
     - 646
     - 32%
   * - B2
     - 803
     - 157
     - 2
     - 1,013
     - 250
     - 16%
     - 2,829
     - 11,829
     - 24%
     - 1,013
     - 51%
   * - V1-0
     -
     -
     -
     -
     - 0
     - 0%
     - 0
     - 4,566
     - 0%
     - 0
     - 0%
   * - V1-1
     -
     -
     -
     - 856
     - 151
     - 10%
     - 1,712
     - 5,302
     - 32%
     - 1,712
     - 45%
   * - V1-2
     -
     -
     -
     - 1,300
     - 229
     - 16%
     - 2,600
     - 4,566
     - 57%
     - 2,600
     - 68%
   * - V2-0
     -
     -
     -
     - 123
     - 22
     - 1%
     - 374
     - 4,566
     - 8%
     - 0
     - 0%
   * - V2-1
     -
     -
     -
     - 979
     - 172
     - 12%
     - 2,666
     - 5,302
     - 50%
     - 1,712
     - 45%
   * - X1A
     -
     -
     -
     - 157
     - 28
     - 20%
     - 314
     - 2,864
     - 11%
     -
     -
   * - X1B
     -
     -
     -
     -
     - 0
     - 0%
     - 0
     - 2,864
     - 0%
     -
     -
   * - X2A
     -
     -
     -
     - 314
     - 55
     - 39%
     - 1,002
     - 2,864
     - 35%
     -
     -
   * - hub
     -
     - 8,163
     - 54
     -
     - 4,520
     - 57%
     -
     -
     -
     -
     -

The drops onto M7 over the walkers are 856 over W3's south edge (A0), 646
over W4's (A1), 803 over W5's (A2), 1,300 over W6's (B0) and 646 over W7's
(B1), and 1,013 wires pass W5's north edge to their repeaters in B2. On M6,
1,300 wires cross the sides of W6 and W7 at V1-2 and 856 those of W3, W4 and
W5 at V1-1 and V2-1. The hub's exits carry the same bits as in the old
structure, and copy B's 646 drivers stand at the west exit, in the hub's strip
beside W7:

.. list-table:: Hub exits
   :header-rows: 1

   * - Exit
     - Tracks
     - Old
     - Use
     - New
     - Use
     - New, by resource
   * - West
     - 2,611
     - 1,614
     - 62%
     - 1,614
     - 62%
     - channel B end 314 of 696, M6 over W7 1,300 of 1,915
   * - South
     - 2,726
     - 1,490
     - 55%
     - 1,490
     - 55%
     - V2-1 end 477 of 736, M7 over W5 1,013 of 1,990

Conclusion for the hub broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every segment fits under the 60% density limit. Channel segments lie
  between 5 and 34% (A0, with the result stage, is the densest), vertical
  channels at 16% or less and crossings at 39% or less (X2A). The hub is the
  tight one at 57%, since the copies add 580 um2 to it.
- With the repeaters where the plan puts them, no segment uses more than 57%
  of its boundary tracks (V1-2), and no walker edge more than 68% (the M6
  tracks over row 2). B1 falls from 116% to 18%.
- The repeaters decide the result, not the banks. Repair as in run I would put
  2,350 repeaters into B1 for the 1,300 bits that pass it (copy B, the own
  wires of W3 and W6 and the command stage), and B1 would again need 105% of
  its tracks. The flow must therefore place the 4,742 bus repeaters at their
  planned sites in V1-2, V1-1, V2-1, V2-0, B2, X1A and X2A and keep repair off
  those buses. The further runs at 12 um in the tile's second-pass record
  kept buffers out of channel B without giving them such sites, and the
  buses then took long detours.
- The estimate leaves open the grid of 12 um channels (no M8 stacks are
  counted in them), the local wiring inside a segment, which has only the
  tracks along the channel that the buses leave free, and the 20% by which the
  spacing rule undercounted run I's repair.

``scripts/wire_demand.py`` prints the tables of both structures and of the hub
exits from the figures measured above.
