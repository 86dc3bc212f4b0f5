Tile: release 1.1, one pin row per channel
==========================================

Release 1.0 left the tile open on its die-area goal because its channels were
28 um. Runs N to S had shown that every 12 um structure broke in channel B
between W4 and W7, the one segment facing two pin rows. Release 1.1 places
all eight walkers R0, so every pin row faces north, and gives row 2 a channel
C of its own along the die's north edge. The walker, the RTL and the
testbench did not change. The outline, the grid and the checks were reviewed
before their scripts were written (Design review, section "Review of the
release 1.1 floorplan", F1 to F5 and G1 to G15), and the wire demand was counted for the new geometry
(Wire demand at the inner corner, section "Result").

Outline
-------

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Faces
   * - west margin
     - 6.048
     - command input stage beside W6, result pins beside channel A
   * - V1
     - 5.400
     - no pins
   * - V2
     - 11.880
     - no pins (beside W7 it is part of the hub)
   * - east margin
     - 1.080
     - no pins
   * - south margin
     - 6.210
     - no pins
   * - channels A, B, C
     - 11.880 each
     - the pin rows of W0 to W2, W3 to W5 and W6 and W7

The die is 420.336 x 437.940 um, a bounding box of 184,082 um2 against the
goal of 186,800 um2 (release 1.0: 215,341 um2). Every walker origin lies on
the 0.432 um site and M5 grid and on the 0.27 um row grid; V1 is 12.5 steps,
so W1, W4 and W7 stay on the M5 tracks (F1). The notch is 108.432 x 119.070
um from (311.904, 318.870).

Judged at placement and global route
------------------------------------

The first build of the outline (commit 4b3c59b) was judged at placement before the tree was built. Densities count each gap's cells against
its rows (the own channel check, ``make check-channels``):

.. list-table::
   :header-rows: 1

   * - Gap
     - Beside W0 / W1 / W2 column or row
     - Beside the middle
     - Beside the last
   * - west margin (W0, W3, W6)
     - 5.0%
     - 7.4%
     - 33.9%
   * - V1 (rows 0, 1, 2)
     - 5.9%
     - 11.9%
     - 13.9%
   * - V2 (rows 0, 1, 2)
     - 3.5%
     - 13.6%
     - 57.0% (W7 and the hub)
   * - south margin
     - 0.6%
     - 1.0%
     - 1.5%
   * - channel A (columns 0, 1, 2)
     - 36.0%
     - 12.6%
     - 10.0%
   * - channel B
     - 7.6%
     - 21.6%
     - 12.8%
   * - channel C (columns 0, 1)
     - 6.7%
     - 11.3%
     -

Every gap stayed under 60%. The east margin has no rows. The densest gap is
V2 beside W7, which holds the hub's west edge. Placed WNS was +0.021 ns on
``clk`` (TNS 0), +0.873 ns on ``hclk`` and +0.224 ns on the crossing
paths. The placed floorplan's own drop estimate, which the flow now makes
at placement (F2), read 3.62% VDD and 3.42% VSS with every walker at 30.42
mW. It is a guide only: the release 1.0 layout read 4.08% and 3.27% at its
finish stage with 25 mW walkers and signed off at 1.09% and 1.40%.

Global routing left no gcell over capacity, in either round. The router's
tightest 2 um window read 124% of what detailed routing can fill, at (319,
279) um, where channel B's east end meets the hub band beside the notch
corner, and 12.5% of the die lay over 100%. Run K, which routed clean at 28
um, read 124% and 8.1%, and run S at 12 um 140% and 11.9%. Since nothing
overflowed there is no overflow map to show. Detailed routing started from
18,680 violations and ended with none at its ninth iteration, in about two
minutes on 8 threads:

::

  18,680  12,134  10,084  6,379  4,434  595  161  1  0

The wire-demand estimate still fails on six items, all where channel A's
traffic climbs V2 to the hub (Wire demand at the inner corner, section "Result"). It counts no M2
and M3 along the channels, and the router found room there: its usage was
31% on M2, 27% on M3 and 37% on M4 over the die.

Burn-down by class
------------------

Three classes failed on the way, each fixed in the ECO stage on the routed
database. A partial sign-off of the first build (4b3c59b, every check but
DRC, LVS and the bench runs) failed slew and setup. Run V, the whole
sign-off of 92bec8d with those fixes, passed every check but its record,
and flat timing (the own check) then failed on the same build.

.. list-table::
   :header-rows: 1

   * - Class
     - Found in
     - Cause
     - Fix
     - After (commit bab5113)
   * - slew
     - partial sign-off of 4b3c59b: 9 pins over at SS, worst 0.351 ns against 0.32 ns (``rebuffer18261/A``,
       ``u_walker_0/rs_data[388]``)
     - long copy nets that the route-stage repair left, read on extracted
       parasitics
     - ``repair_design`` in the ECO stage
     - 0 pins over
   * - setup, func SS (quick run)
     - partial sign-off of 4b3c59b: -0.00661 ns, ``cmd_valid`` to
       ``u_dispatch.held``
     - seven hold buffers on the command inputs: their clock branch, long
       wires and few buffers, lands 64 ps after the mean register at FF and
       68 ps before it at SS
     - hold buffers come off paths within 25 ps of setup while both corners
       keep 15 ps of hold (92bec8d, 4 buffers), then within 60 ps (3b6a997,
       395 buffers)
     - flow +0.038 ns; flat +2.4 ps
   * - flat timing hold, FF
     - flat timing of 92bec8d: -5.9 ps at ``axi_rready``, and setup -4.7 ps
       on 20 command inputs
     - flat timing's reference register lies inside W0, 55 ps later at FF
       than the top's own, for a port whose tree shares little with it
     - AXI outputs keep 70 ps of hold at FF in the top's view (2 buffers)
     - +5.5 ps

Run V otherwise passed every check, DRC on 379 of 1,892 windows, LVS, IR
(1.328% VDD at W6, 1.267% VSS at W2) and the goals (die area 184,082 um2),
and failed only its record, whose figures had moved from release 1.0.

Closing run W
-------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran from a clean clone of
bab5113 on an empty build folder, started at 23:24 UTC on 2026-12-23 and
ended 44 minutes later. Both levels gave SIGNOFF PASS (walker 28 checks,
tile 29), and every own check passed: four-state and scan shift through
every chain of both levels with their self-tests, the scripts' self-tests,
SLVT, both floorplan checks, the channel check, the IR sum and flat timing
in func and shift at SS and FF. The record (``runs/signoff.csv``) was
committed as 4c054f4, and ``make handoff`` then ran from that clean commit.
The final DEFs of both levels were byte-identical to those of the
development build of bab5113.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run U (release 1.0)
     - Run W (release 1.1)
   * - tile die, bounding box
     - 215,341 um2
     - 184,082 um2
   * - tile setup, SS
     - +0.041 ns
     - +0.024 ns (``res_ready`` to ``u_merge.status_taken``)
   * - tile hold, FF
     - +0.010 ns
     - +0.011 ns
   * - tile power
     - 252.8 mW
     - 253.7 mW
   * - tile drop, VDD and VSS
     - 1.09%, 1.40%
     - 1.33%, 1.27%
   * - drop summed with the walker's
     - 1.32%, 1.65%
     - 1.56%, 1.51%
   * - flat setup and hold
     - +29.9 ps, +8.5 ps
     - +2.4 ps, +5.5 ps
   * - port-register skew, SS and FF
     - 78.2 ps, 47.5 ps
     - 86.2 ps, 50.9 ps
   * - routed top cells
     - 47,398
     - 52,351
   * - SLVT share of the top
     - 12.26%
     - 16.68%

Cells of the routed top
-----------------------

Counted by ``scripts/cell_breakdown.py`` on the final DEF:

.. list-table::
   :header-rows: 1

   * - Cells
     - Run U (release 1.0)
     - Release 1.1 (bab5113)
   * - synthesis and scan
     - 21,682
     - 21,292
   * - timing repair
     - 13,823
     - 16,046
   * - hold
     - 6,797
     - 7,334
   * - slew, load and length
     - 2,532
     - 4,913
   * - clock tree and clock delays
     - 1,140
     - 1,156
   * - port buffers
     - 1,246
     - 1,243
   * - remapped and cloned
     - 178
     - 367
   * - all, without taps and fillers
     - 47,398
     - 52,351

The copies now cross whole walker rows on M6 and M7 to banks up to 430 um
away, and timing repair grew by 2,200 cells and slew repair nearly doubled.
Hold rose by 537. Before the ECO, the worst setup paths into the command
input stage each carried 7 to 10 hold buffers. Synthesis gave the same
22,553 cells as in run U; 390 fewer keep their synthesis names after routing,
and this count does not trace what replaced them.

What stays thin
---------------

Flat timing passes by 2.4 ps of setup (``cmd_valid`` to ``cmd_ready``,
func SS) and 5.5 ps of hold (FF). The command input stage is the cause: its
flops are the farthest sinks from the clock pins, and the budget reference
moves by 35 ps between the top's view and the flat one. V2 beside W7 is
placed at 57.0% against 60%.
