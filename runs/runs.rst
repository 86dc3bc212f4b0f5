Runs
====

One row for each run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation and the specification's uncertainty;
before the clock tree the clocks are ideal. Hold is the worst hold slack at the
same corner. Area is the die's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 2026-12-22 A
     - walker
     - synthesis, NCTX 32
     - -0.136 (raw)
     - -179.6
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`walker_first_synthesis`
   * - 2026-12-22 B
     - walker
     - placement
     - +0.068
     - 0
     - +0.024
     - not measured
     - n/a
     - 17,424
     - :doc:`walker_placement`
   * - 2026-12-22 C
     - tile
     - placement
     - +0.083 (clk), +1.028 (hclk)
     - 0
     - -0.008
     - not measured
     - n/a
     - 173,860 (L)
     - :doc:`tile_placement`

   * - 2026-12-23 D
     - walker
     - routed, GDS, whole sign-off
     - +0.039
     - 0
     - +0.009 (FF)
     - 0
     - 0 (router), DRC pass
     - 17,424
     - :doc:`rse_walker_first_pass`

   * - 2026-12-23 E
     - tile
     - routed, GDS, first whole sign-off
     - sign-off slack passes
     - 0
     - sign-off hold passes
     - 0 (28 um channels)
     - 0 (router)
     - 202,460 (L in 464 x 464)
     - :doc:`tile_first_pass`
   * - 2026-12-23 F
     - both, flat
     - flat timing of E
     - +0.0275
     - 0
     - +0.0031 (FF)
     - n/a
     - n/a
     - n/a
     - :doc:`flat_timing`
   * - 2026-12-23 G
     - walker
     - rebuilt on a new machine, whole sign-off
     - +0.039
     - 0
     - +0.009 (FF)
     - 0
     - 0 (router), DRC pass
     - 17,424
     - :doc:`tile_second_pass`
   * - 2026-12-23 H
     - tile
     - rebuilt, second whole sign-off
     - -0.015
     - -0.144
     - met
     - 0 (28 um channels)
     - 0 (router), DRC pass
     - 202,460 (L in 464 x 464)
     - :doc:`tile_second_pass`
   * - 2026-12-23 I
     - tile
     - 12 um channels, global route
     - n/a
     - n/a
     - n/a
     - 16,873 tracks
     - n/a
     - L in 432.0 x 432.3
     - :doc:`tile_second_pass`
   * - 2026-12-23 K
     - tile
     - second layout, ECO, whole sign-off
     - +0.052
     - 0
     - +0.010 (FF)
     - 0 (28 um channels)
     - 0 (router), DRC pass
     - 202,460 (L in 464 x 464)
     - :doc:`tile_second_pass`
   * - 2026-12-23 L
     - both, flat
     - flat timing of K
     - +0.0275
     - 0
     - +0.0094 (FF)
     - n/a
     - n/a
     - n/a
     - :doc:`tile_second_pass`
   * - 2026-12-23 M
     - walker
     - supply pins 0.408 um, pins on every third track, whole sign-off
     - +0.050
     - 0
     - +0.008 (FF)
     - 0
     - 0 (router), DRC pass
     - 17,425
     - :doc:`tile_third_pass`
   * - 2026-12-23 N
     - tile
     - 12 um, hub copies, walker of run G: global route
     - +0.074 (placed)
     - 0
     - n/a
     - 30 gcells, 2 tracks
     - n/a
     - 186,737 (bounding box)
     - :doc:`tile_third_pass`
   * - 2026-12-23 O
     - tile
     - 12 um, hub copies, walker of run M: detailed route
     - -0.282 (global route)
     - -27.19
     - -0.025 (FF)
     - 28 gcells, 1 track
     - 7,993 (router)
     - 186,737
     - :doc:`tile_third_pass`
   * - 2026-12-23 P
     - tile
     - 12 um, dispatcher beside channel B: global route
     - +0.105 (placed)
     - 0
     - n/a
     - 50 gcells, 2 tracks
     - n/a
     - 186,737
     - :doc:`tile_third_pass`
   * - 2026-12-23 Q
     - tile
     - 12 um, side B's line copy beside W7: global route
     - +0.092 (placed)
     - 0
     - n/a
     - 1,528 gcells, 20 tracks
     - n/a
     - 186,737
     - :doc:`tile_third_pass`
   * - 2026-12-23 R
     - tile
     - 12 um, port flops in the hub: detailed route
     - -0.256 (global route)
     - -2.14
     - +0.003 (FF)
     - 18 gcells, 1 track
     - 5,083 (router)
     - 186,737
     - :doc:`tile_third_pass`
   * - 2026-12-23 S
     - tile
     - 12 um, run R with the dispatcher beside channel B: detailed route
     - -0.085 (global route)
     - -1.79
     - -0.0002 (FF)
     - 9 gcells, 1 track
     - 4,789 (router)
     - 186,737
     - :doc:`tile_third_pass`
   * - 2026-12-23 T
     - tile
     - 28 um, hub copies, walker of run M: whole sign-off
     - +0.052
     - 0
     - +0.011 (FF)
     - 0
     - M4.W.3 2,599, M4.S.2 20 (inside the walkers)
     - 215,341
     - :doc:`tile_third_pass`
   * - 2026-12-23 U
     - walker
     - closing run at 175d9c7: trimmed SRAM via pads, whole sign-off
     - +0.050
     - 0
     - +0.008 (FF)
     - 0
     - 0 (router), DRC pass
     - 17,425
     - :doc:`closing_run`
   * - 2026-12-23 U
     - tile
     - closing run at 175d9c7: port-bank gate delays, whole sign-off
     - +0.041
     - 0
     - +0.010 (FF)
     - 0
     - 0 (router), DRC pass
     - 215,341
     - :doc:`closing_run`
   * - 2026-12-23 V
     - tile
     - release 1.1 outline, first build (4b3c59b with the ECO's slew
       repair): whole sign-off
     - +0.017
     - 0
     - +0.011 (FF)
     - 0
     - 0 (router), DRC pass
     - 184,082
     - :doc:`tile_release_1_1`
   * - 2026-12-24 W
     - walker
     - closing run of release 1.1 at bab5113: whole sign-off
     - +0.050
     - 0
     - +0.008 (FF)
     - 0
     - 0 (router), DRC pass
     - 17,425
     - :doc:`tile_release_1_1`
   * - 2026-12-24 W
     - tile
     - closing run of release 1.1 at bab5113: whole sign-off
     - +0.024
     - 0
     - +0.011 (FF)
     - 0
     - 0 (router), DRC pass
     - 184,082
     - :doc:`tile_release_1_1`
   * - 2026-12-24 X
     - walker ECO
     - release 1.2 claim logic in release 1.1's routed walker: whole sign-off
     - +0.056
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), DRC pass
     - 17,425
     - :doc:`walker_eco_1_2`
   * - 2026-12-24 Y
     - walker ECO
     - scan links between clock leaves buffered: frozen, equiv, slack
     - +0.056
     - 0
     - +0.006 (FF)
     - 3 (global, edits)
     - 0 (router)
     - 17,425
     - :doc:`walker_eco_1_2`
   * - 2026-12-24 Z
     - walker
     - closing run of release 1.2 at 6e0f68d: release 1.1 rebuilt, whole sign-off
     - +0.050
     - 0
     - +0.008 (FF)
     - 0
     - 0 (router), DRC pass
     - 17,425
     - :doc:`tile_release_1_1`
   * - 2026-12-24 Z
     - tile
     - closing run of release 1.2 at 6e0f68d: release 1.1 rebuilt, whole sign-off
     - +0.024
     - 0
     - +0.011 (FF)
     - 0
     - 0 (router), DRC pass
     - 184,082
     - :doc:`tile_release_1_1`
   * - 2026-12-24 Z
     - walker ECO
     - closing run of release 1.2 at 6e0f68d: whole sign-off, SIGNOFF PASS
     - +0.056
     - 0
     - +0.006 (FF)
     - 3 (global, edits)
     - 0 (router), DRC pass
     - 17,425
     - :doc:`walker_eco_1_2`
   * - 2026-12-24 Z
     - tile ECO
     - closing run of release 1.2 at 6e0f68d: whole sign-off, SIGNOFF OPEN (frozen check, tool)
     - +0.024
     - 0
     - +0.011 (FF)
     - 0 (top unchanged)
     - 0 (router), DRC pass
     - 184,082
     - :doc:`walker_eco_1_2`
   * - 2026-12-24 T2
     - tile trunk
     - release 1.3 development: the clock trunk alone on the empty floorplan, routed and extracted
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 R1
     - tile
     - release 1.3 development, first trunk structure: detailed route stopped with violations left
     - -0.310 (global route)
     - n/a
     - +0.019
     - 0
     - 1,817 left
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 R4
     - tile
     - release 1.3 development, second trunk structure: detailed route stopped, not converging
     - -0.419 (global route)
     - n/a
     - +0.020
     - 0
     - 1,115 after 10 rounds
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 X1
     - tile
     - as R4 with no routing rule on the trunk: detailed route stopped
     - -0.232 (global route)
     - n/a
     - +0.033
     - 0
     - 892 after 7 rounds
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 X3
     - tile
     - as R4 with no padding buffers: detailed route stopped
     - -0.260 (global route)
     - n/a
     - +0.035
     - 0
     - 1,946 after 7 rounds
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 X4
     - tile
     - release 1.2's flow and stock tree (32359e3) with release 1.2's walker views, 4 threads: detailed route stopped
     - -0.315 (global route)
     - n/a
     - +0.032
     - 0
     - 1,451 after 6 rounds
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 X5
     - tile
     - X4 at 12 threads: the same figures, stopped after two rounds of detailed routing
     - -0.173 (placement, ideal clocks)
     - n/a
     - n/a
     - 0
     - 4,741 after 2 rounds
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 X6
     - tile
     - release 1.3's flow with release 1.1's synthesized netlist and release 1.2's walker views: placement
     - -0.058 (placement, ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 E1
     - tile
     - second structure with the held flag in the hub: routed, ECO and finish; flat timing with the ECO'd walkers
     - +0.022 (flat, func)
     - 0
     - -0.001 (flat, FF)
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 E2
     - tile
     - E1 with held clocked from the hub's tap: routed, ECO and finish; flat timing with the ECO'd walkers
     - -0.016 (flat, func)
     - -0.016
     - +0.001 (flat, FF)
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 E3
     - tile
     - E2 with the bank gates straddling the walkers' depth (main): routed, ECO and finish; flat timing with the ECO'd walkers
     - -0.012 (flat, func)
     - -0.012
     - -0.012 (flat, FF)
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 E5
     - tile
     - E4 (command and result stages at the top's mean) with the gates behind cmd_valid in the command group: ECO
     - n/a
     - n/a
     - n/a
     - 0
     - 33 (router, ECO)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 E7
     - tile
     - command stage at the walkers' depth, result stage at the mean, 30 ps more input hold at the tree, ECO inputs from flat timing, walker tap pads; flat with the ECO'd walkers
     - -0.010 (flat, func)
     - -0.010
     - +0.007 (flat, FF)
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 E8
     - tile
     - E7 with output budgets from flat timing in the ECO; flat with the ECO'd walkers
     - +0.038 (flat, func)
     - 0
     - +0.007 (flat, FF)
     - 0
     - 0 (router); 10 pins over the slew limit
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 E9
     - tile
     - E8 with slew rounds in the ECO; flat with the ECO'd walkers
     - -0.003 (flat, func)
     - -0.003
     - +0.007 (flat, FF)
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-24 closing 2
     - tile
     - 7eed7d7 from a clean clone, make signoff THREADS=12 SIGNOFF_FLAGS=--record: rse_walker and rse_walker_eco SIGNOFF PASS, rse_tile SIGNOFF FAIL (clocks); flat with the ECO'd walkers
     - +0.031 (sign-off); +0.038 (flat)
     - 0
     - +0.012 (sign-off, FF); +0.007 (flat, FF)
     - 0
     - 0 (sign-off)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-25 E15
     - tile
     - command stage 20 ps before the mean, its inputs' hold buffers kept until the ECO; sign-off --only slack,clocks,parasitics,electrical; flat with the ECO'd walkers
     - +0.009 (sign-off); +0.013 (flat)
     - 0
     - +0.010 (sign-off, FF); +0.007 (flat, FF)
     - 0
     - 0 (router); one pin over the slew limit (a constant output)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-25 E17
     - tile
     - E15 with constant outputs rebuilt beside their pins and 10 ps of setup kept by the ECO's rounds; sign-off --only slack,clocks,parasitics,electrical; flat with the ECO'd walkers
     - +0.028 (sign-off); +0.035 (flat)
     - 0
     - +0.010 (sign-off, FF); +0.007 (flat, FF)
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-25 closing 3
     - tile
     - ce784c4 from a clean clone, make signoff THREADS=12 SIGNOFF_FLAGS=--record: rse_walker, rse_walker_eco and rse_tile SIGNOFF PASS; flat with the ECO'd walkers; release 1.3
     - +0.028 (sign-off); +0.035 (flat)
     - 0
     - +0.010 (sign-off, FF); +0.007 (flat, FF)
     - 0
     - 0 (sign-off)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-25 E18
     - tile
     - closing 3's routed database with each walker-tap pad timed as it goes in (not taken); flat with the ECO'd walkers
     - +0.017 (flat)
     - 0
     - +0.007 (flat, FF)
     - 0
     - 0 (router)
     - 184,082
     - :doc:`clock_trunk_1_3`
   * - 2026-12-25 W3
     - walker
     - 1.0 ns, hold margin 14 ps, routed, sign-off's slack check
     - +0.011
     - 0
     - +0.012 (FF)
     - 0
     - 0 (router)
     - 17,425
     - :doc:`release_2_0`
   * - 2026-12-25 W4
     - walker
     - W3 with 16 spare sets, whole sign-off (record aside)
     - +0.022
     - 0
     - +0.012 (FF)
     - 0
     - DRC pass
     - 17,425
     - :doc:`release_2_0`
   * - 2026-12-25 T1
     - tile
     - release 1.3's RTL and floorplan at 1.0 ns, global route
     - -0.075 (GR)
     - n/a
     - n/a
     - 0
     - ~950 left, stopped
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 T2
     - tile
     - copies where V1 crosses channels A and B
     - n/a
     - n/a
     - n/a
     - 9,401 gcells
     - not run
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 T7
     - tile
     - a copy beside each walker, pads timed at SS and FF
     - -0.015 (tree)
     - -0.056 (tree)
     - -0.120 (GR)
     - 217 gcells
     - not run
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 T9
     - tile
     - copies in the hub, port stages, spares, timed pads, 30 min detailed route
     - -0.011 (tree), -0.366 (GR)
     - -0.32 (tree)
     - n/a
     - 1 gcell
     - 3,006 left
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 closing 2.0
     - both
     - 472ed92 from a clean clone, make signoff THREADS=12 SIGNOFF_FLAGS=--record: rse_walker SIGNOFF PASS at 1.0 ns; the top stopped at detailed routing; release 2.0, not signed off
     - +0.022 (walker); -0.297 (top, unclean route)
     - 0
     - +0.012 (walker, FF); -0.012 (top, unclean route)
     - 1 gcell
     - 3,006 left (top)
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 G1 to G4
     - tile
     - global route trials from the tree stage of closing 2.0: the second global route undoes the repairs of the first
     - -0.320 to -0.444 (GR)
     - -24.2 to -60.2 (GR)
     - n/a
     - n/a
     - not run
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 L1
     - tile
     - gates join the group of all their loads, repair price 20
     - -0.218 (GR)
     - -12.3 (GR)
     - +0.009 (GR)
     - 23,438 tracks over 115%
     - 11,396 left
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 P1
     - tile
     - L1 at the default price, the hub's exit capped at 60% in global placement (6 threads, RTL before the crossing repairs)
     - -0.255 (GR)
     - -29.5 (GR)
     - +0.010 (GR, FF)
     - 5,742 tracks over 115%
     - 0 after the marker repair
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 closing A
     - both
     - 119f06d from a clean clone, make signoff THREADS=12 SIGNOFF_FLAGS=--record: rse_walker SIGNOFF PASS at 52.76%; the top routed clean, its ECO stage stopped with one slew violation
     - +0.025 (walker); -0.078 (top, GR), -0.018 (top, ECO round 6)
     - 0 (walker)
     - +0.009 (walker, FF); +0.0075 (top, ECO, FF)
     - none short
     - 0 (top)
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 closing B
     - both
     - 6afe857 from a clean clone, make signoff THREADS=12 SIGNOFF_FLAGS=--record: rse_walker SIGNOFF PASS; the top through its ECO (routed repair) to GDS, SIGNOFF FAIL rse_tile (crossings entry, setup, port registers 69.1 ps)
     - +0.025 (walker); -0.0047 (top)
     - -0.0945 (top)
     - +0.009 (walker, FF); +0.0069 (top, FF)
     - none short
     - 0 (top)
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-25 closing C
     - both
     - 5b47691 from a clean clone, make signoff THREADS=12 SIGNOFF_FLAGS=--record: rse_walker SIGNOFF PASS; SIGNOFF FAIL rse_tile (setup, port registers 66.6 ps); release 2.0, not signed off
     - +0.025 (walker); -0.0013 (top)
     - -0.0019 (top)
     - +0.009 (walker, FF); +0.0073 (top, FF)
     - none short
     - 0 (top)
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-26 trials T1 to T5
     - top
     - the flow of ff7c543 while it was written, on fresh build folders, 12 threads; T5: sign-off slack and clocks, flat timing in both modes
     - +0.0109 (top, T5)
     - 0 (top)
     - +0.0095 (top, FF)
     - none short
     - 0 (top)
     - 184,082
     - :doc:`release_2_0`
   * - 2026-12-26 closing D
     - both
     - ff7c543 from a clean clone, make signoff THREADS=12 SIGNOFF_FLAGS=--record: rse_walker SIGNOFF PASS; rse_tile SIGNOFF PASS; every own check passed; release 2.0
     - +0.025 (walker); +0.0109 (top)
     - 0
     - +0.009 (walker, FF); +0.0095 (top, FF)
     - none short
     - 0 (top)
     - 184,082
     - :doc:`release_2_0`

Pictures: ``rse_walker_place.png`` (run B), ``rse_walker_route.png`` (run U;
the walker of run W is the same layout), ``rse_tile_place.png``,
``rse_tile_place_cells.png`` and ``rse_tile_route.png`` (run W; earlier runs
C, D, E, K and U); ``rse_tile_trunk_route.png`` is closing run 3's routed
tile of release 1.3 with the clock trunk drawn. From run D on, slack and
hold are sign-off's, with extracted parasitics and propagated clocks.
``rse_walker_route_2_0.png`` is release 2.0's routed walker (closing runs A
to C, all the same layout), ``rse_tile_route_2_0.png`` its routed top with
the trunk drawn (closing run D),
and ``rse_tile_route_2_0_unclean.png`` the top's route that did not close in
the first closing run of release 2.0.
