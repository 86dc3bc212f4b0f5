Integration notes
=================

These notes are for the team that places the tile next to its memory
controller and fabric. Port lists and registers are in :doc:`interface`.

Memory controller
-----------------

The tile reads 64-byte lines as single-beat AXI4 reads (``ARLEN`` 0,
``ARSIZE`` 6, ``ARBURST`` INCR). ``ARLOCK``, ``ARCACHE``, ``ARPROT``,
``ARQOS`` and ``ARREGION`` are not ports, so the controller side must tie them
to its defaults (normal, non-cacheable, unprivileged, secure data access).
There is at most one read outstanding for each ``ARID`` value, so the
controller may return lines in any order.

The controller must be reset together with ``rst_n``. No ``RID`` bit is free to
tell a line requested before a core reset from one requested after it, so a
line that returns across the reset would be taken by the new scan on that
context.

``axi_rready`` drops for one cycle after two lines for the same walker arrive
back to back, so the controller must hold a beat for a cycle at times. With
in-order returns this does not happen, because the tile's arbiter never grants
one walker in two consecutive cycles.

A line returned with ``RRESP`` other than OKAY, or with ``RLAST`` low, ends the
scan that asked for it with reason "read error".

Fixed latencies
---------------

The controller's credit return counts on two bounds, counted on ``clk``:

- from an R beat accepted at the tile's pins to the first write of that line
  into the walker's line buffer: at most 5 cycles;
- from a walker's request at its own port to ``axi_arvalid``: at most 4 cycles
  plus every cycle since the request's grant in which ``axi_arvalid`` was 1 and
  ``axi_arready`` was 0.

Requests granted before the tile sees back-pressure queue behind those it
holds, which is why the second bound grows with the stall cycles.

Fabric
------

The AHB-Lite port runs on ``hclk`` and decodes ``ahb_haddr[11:0]``. The fabric
drives ``ahb_hsel`` for the tile's 4 KiB region. A register access crosses to
``clk`` and back and takes about ten wait states. Only word accesses are
supported.

Power
-----

The tile's mesh is on M8 and M9 and is fed at the chip's bump sites. We assume
one bump on each rail every 50 um in both directions over the whole tile,
which is the figure used for the static IR-drop analysis. Counted from the
die's south-west corner, VDD bumps sit at x = 9.25 + 50i and y = 25 + 50j um,
and VSS bumps 18.75 um east and 25 um north of them. Each 16 um pad lies
across two M9 straps of its own rail, 12.5 um apart, and feeds both. The tile's share of
the 3% drop per rail is 2% at the top level and 1% inside each walker. In the
tile's analysis each walker is a load at its M5 supply pins equal to its own
power from the walker's sign-off run, SRAMs included (2 mW for each 256x64 and
3 mW for each 64x256), so the top's mesh carries the current of all eight
walkers and not only of its own cells. The analysis fails if that load is
missing.

Test
----

``scan_en`` at 1 selects shift at 100 MHz on both clocks. Chains are numbered
as ``scan_in``: four per walker, fifteen for the top's ``clk`` domain and one
for its ``hclk`` domain. No chain mixes clocks.
