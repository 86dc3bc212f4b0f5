Tile: floorplan and first placement
===================================

The tile is a true L: the die is a polygon and rows exist only inside it. The
walkers were placed from the walker's placed abstract and its slow timing
model (written at placement, before the walker's clock tree, so the slack
below is an estimate). The channel banks and hub blocks were placed by
placement groups in global placement, and the groups were removed before
repair because the placer treated them as fences and put repair buffers inside
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, notch
     - 432.000 x 432.270 um, 113.6 x 113.4 um
   * - channel width
     - 11.880 um
   * - top cells (taps aside), flops
     - 42,519, 13,614
   * - clk WNS / TNS
     - +0.083 ns / 0
   * - hclk WNS, crossings
     - +1.028 ns, +0.267 ns
   * - SLVT share
     - 4.9%

The channel check measured every segment:

.. list-table::
   :header-rows: 1

   * - Segment
     - Density
   * - beside W7 (vertical channel into the hub)
     - 56.8%
   * - W0 and W3 (channel A, result FIFO)
     - 52.3%
   * - W4 and W7 (channel B)
     - 46.4%
   * - W3 and W6 (channel B, command input)
     - 43.1%
   * - others
     - 2% to 32%

Every segment is under the 60% limit, which answers the channel finding of the
design review. The first run stopped at the floorplan because the reset
synchronizers' first stages were unconstrained endpoints: the reset pins had a
maximum delay but no input delay. A zero input delay on each pin, with the
bound kept, fixed it. The top's own scan chains are swapped but not yet
stitched.
