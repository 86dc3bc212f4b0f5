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
