Tile: first routed pass and first whole sign-off
================================================

The tile went from placement through its own scan chains (per clock, on
``scan_in`` bits 32 to 47), the M8 and M9 mesh fed at bump sites every 50 um,
the clock trees, routing on M2 to M7, fill and the GDS merge with the walkers'
layout. The walker views came from the walker's final database.

Routing decided the channel width. With the floorplan's 11.88 um channels
global routing overflowed by about 22,000 tracks, almost all in channel B
between W4 and W7, where both walkers' pins, their port flops, their shared
line bank and the repeaters of the buses to W3 and W6 meet:

.. list-table::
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
     - 19 gcells
     - 7,425 violations
   * - 28 um
     - none
     - clean

The tile was finished with 28 um channels, so the die grew to 464.0 x 464.1 um
(bounding box of the L) and the 12 um target is missed. A narrower channel
needs fewer wires in channel B, for example by moving the shared line banks and
repeaters of the through buses out of the segment where two walkers' pins
meet; that is the next floorplan work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells (taps and fill aside), flops
     - 53,881, 13,614
   * - utilization (cells, taps and walkers over the core)
     - 69.5%
   * - sign-off slack, every mode and corner
     - pass
   * - static drop, flow's own estimate
     - VDD 5.5%, VSS 5.6% (limit 2% at the top)

The first whole sign-off (``runs/rse_tile_signoff.txt``) passed slack,
electrical, corners, LVS, macros, grid, placement, equivalence, RTL, bench and
coverage. It failed gate-level simulation, because the walker's request
assertion fired in the third cycle from a random start: the walkers' reset
comes through flops that start random, so a walker saw one reset cycle and
then random inputs before the real reset. The assertions now arm only after
eight consecutive reset cycles (commit 9283747), which the walker's own
sign-off passed again. Power and IR drop did not run, because the scan
inverters named after their ports carry brackets that the parasitics reader
takes apart. Structure wants the constant address bits and the unread AHB-Lite
bits listed with reasons, crossings wants the reset entries' modes, and 12 nets
have no or partial parasitics. DRC found 1,010 markers in three rules that
stock blocks never break (maximum width of M4 and M6, and the enclosure of V7
by M7), around the hub and channel B; the over-wide shapes are most likely the
power stacks, which is not yet traced. The
verdict is SIGNOFF FAIL with 20 checks passed. Each failure stands in
``signoff/pending``, and the tile was not recorded in ``signoff.csv``.
