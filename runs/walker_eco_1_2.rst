Walker: release 1.2, fair record credits as an ECO
==================================================

Release 1.2 gives the walker a bound on how long a refused record waits
(specification, "Result fairness"). The RTL change is the patch
``eco/rse_walker_claim.patch``, which make applies to a copy of release 1.1's
RTL, and it goes into release 1.1's routed walker as a scripted ECO stage
(``make finish-rse_walker_eco``). Release 1.1's RTL, constraints and layout
scripts are untouched, so make still rebuilds release 1.1 as it was. The
change was reviewed before the patch was written (Design review, section
"Review of the release 1.2 fairness change", E1 to E5 and K1 to K16).

The change
----------

A new block in the pipeline, ``u_pipe.u_claim``, marks every context whose
record-making step is refused in stage 6. While any context is marked, only
the holder of the claim may take a credit, and the claim goes round the
marked contexts in context order. Marked contexts other than the holder are
kept out of the pick. In the netlist this is the claim logic and two kinds
of rewired pins:

.. list-table:: Netlist difference against release 1.1
   :header-rows: 1

   * - Item
     - Count
     - Where
   * - registers added
     - 71
     - 32 refused marks, the flag, the claim (valid and 5-bit context), the
       32-bit round-robin mask
   * - logic cells added
     - 483
     - the claim logic as synthesis wrote it alone (124 AND, 112 AO, 100 INV,
       52 OA, 37 OR, 35 NOR, 16 OAI, 7 NAND)
   * - scan cells added
     - 18
     - one inverter that keeps a chain's polarity, 17 buffers on scan links
       between clock leaves
   * - pins rewired
     - 77
     - the stage-6 kill's input from the inverted stage-7 emit flag (one AO32
       input), and 76 request-logic inputs of the 32 in-flight flags
   * - cells removed, resized or moved
     - 0
     -

Synthesis of the patched RTL as a whole gives 21,045 cells against 20,720
for release 1.1 (+325); the ECO adds more because the claim logic is
synthesized alone, for a 650 ps clock, so that it stays shallow among the
routed walker's long wires. Equivalence of the ECO'd netlist with the whole
patched synthesis is sign-off's ``equiv`` check, with ``scan_en`` at 0.

The stage finds the rewired pins from register names and structure, and stops
if it finds other than one kill input or a load of an in-flight flag that is
neither request nor hold logic. The rest of the stage is plain: claim cells
at the mean place of the frozen cells they connect to, spread over the free
sites by the global placer and legalized by the detailed placer, with every
frozen cell locked; new flops on the nearest clock leaves (six new sinks a
leaf at most) and on the scan-enable nets of nearby frozen flops; the new
flops stitched into chains 1 and 2 after the frozen flops nearest to them, one
clock leaf after the other; fill taken out and placed again; only the
touched nets rerouted (967 in sign-off's count). The stage takes about 20 s
at 8 threads, and its routed DEF is the same at 8 and 12 threads.

.. figure:: rse_walker_eco_place.png
   :width: 60%

   The ECO'd walker, every cell drawn; the ECO's 572 cells in orange, around
   the pipeline's stage-6 and scheduler logic.

Figures
-------

Release 1.1 is run W. Release 1.2's are run X (whole sign-off of the first
ECO, without the scan-link buffers) and run Y (``frozen``, ``equiv``,
``slack`` and ``electrical`` after the buffers were added); the closing run's
figures are in "Releases", section "Release 1.2".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (W)
     - Release 1.2 (X)
     - Release 1.2 (Y)
   * - setup slack, SS (ns)
     - +0.050
     - +0.056
     - +0.056
   * - hold slack, FF (ns)
     - +0.008
     - +0.004
     - +0.006
   * - power (mW)
     - 30.42
     - 30.54
     -
   * - cell area (um2)
     - 4,960
     - 5,031
     -
   * - cells added, removed, resized, moved
     -
     - 555, 0, 0, 0
     - 572, 0, 0, 0
   * - workload, cycles a visit (limit 16)
     - 8.32
     - 8.67
     -
   * - record-heavy run, cycles a visit
     - 10.57
     - 13.65
     -
   * - tile workload, cycles a visit (limit 2.0)
     - 1.96
     - 1.96
     -

The bound costs the record-heavy run 29%: while any context is marked, a
record leaves about every seventh cycle at best, because the next holder's step
needs six cycles from its pick to stage 6 (Design review, K14). The tile's
workload run does not move, and neither does the tile's record-heavy run
(8.16 against 8.17 cycles a visit, a case too small to load eight walkers).

The directed case ``fair`` (scans of limit 0 under back-pressure) reads, at
the ports, the most later scans that overtook one scan, and the bound
monitor reads the most records of other contexts sent while one waited.

.. list-table::
   :header-rows: 1

   * - Contexts
     - Release 1.1: overtaken, monitor
     - Release 1.2: overtaken, monitor
   * - 6
     - 60, 64 (fails)
     - 5, 5
   * - 16
     - 94, 107 (fails)
     - 8, 15
   * - 32
     - 116, 143 (fails)
     - 24, 31

The tile with the ECO'd walker
------------------------------

The tile's top is release 1.1's routed database as it stands: no stage of
the top runs again, and its GDS is merged anew with the ECO'd walker's
(``make gds-rse_tile_eco``). The walker's abstract is byte for byte release
1.1's, so the pins, their order and the outline that the top was built with
still hold, and the pin and budget files regenerated with the ECO'd walker
equal release 1.1's row for row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (W)
     - Release 1.2
   * - flat setup, func at SS (ps)
     - +2.4
     - +1.9
   * - flat hold, FF (ps)
     - +5.5
     - +4.0
   * - port-register skew, SS and FF (ps, limit 100)
     - 86.2, 50.9
     - 86.9, 51.3
   * - tile power (mW)
     - 253.7
     - 254.6
   * - tile drop, VDD and VSS (%)
     - 1.328, 1.267
     - 1.333, 1.271
   * - drop summed with the walker's (%, limit 3)
     - 1.555, 1.514
     - 1.559, 1.516
   * - SLVT share, walker and whole tile (%)
     - 1.72, 4.44
     - 1.84, 4.50
   * - tile mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Flat timing passes in func and shift at SS and FF with the ECO'd walker's
netlist and parasitics in all eight places. The scan shift runs pass through
the ECO'd walker's four chains and the tile's 48, and the four-state runs
pass on the patched RTL at both levels.

Sign-off's frozen check cannot judge the tile's ECO configuration. It stops
with "frozen.start is the final layout itself" whenever the start DEF equals
the final DEF byte for byte, which an ECO that leaves the top untouched gives
(a copy of the DEF under another path stops the same way), and the cell goals
take their figures from that check. Both stay as pending rows whose reason
starts with ``tool:``, and ``make check-frozen-rse_tile_eco`` stands in for
them.

What failed on the way
----------------------

- The first claim logic let refused contexts be picked again. Under back-
  pressure the status steps of three refused contexts took every pick in the
  cycles between node steps, so the holder, a node step, was never picked and
  the walker stopped (``credit`` and ``workload`` runs). Refused contexts
  other than the holder are now kept out of the pick.
- The first ECO decoded the round-robin mask from the claim number and was
  synthesized for the walker's own clock. Its search for the next holder was
  24 gates deep and missed setup by 0.36 ns at placement. The mask is now a
  register, as in the pick, and the claim logic is synthesized for 650 ps.
- The same ECO placed the new cells only by the detailed placer, which packed
  them around the stage-6 logic: 178 tracks of global-route overflow and
  1,422 router violations, and the 39 flops then new all on one scan-enable
  net (738 ps slew). The global placer now spreads the cells first, and each
  scan-enable net takes six new flops at most.
- Bare scan links between new flops on different clock leaves held by 4.4 ps
  at FF (run X). Chaining by leaf and buffering the 17 links that still cross
  leaves gave 5.8 ps (run Y), the same margin as the rest of the walker.

- The tile's mutants first caught 25 of 30 against the 85% bar. Sign-off
  builds flattened mutant copies in which the bound monitors' binds find no
  module, and a mutant that held walker 1's claim block in reset left the
  walker as release 1.1 without any port check noticing. The tile bench got
  a ``fair`` run; its first form sent every scan to walker 0 and missed the
  mutant in walker 1, so it now gives an eighth of the scans to each walker
  in turn (26 of 30).
- The walker's mutants first left three claim and pick mutants for the same
  reason; the ``credit`` stalls and the ``batches`` run now catch them at the
  ports (29 of 30, the survivor that of release 1.1).

Open
----

- Global routing of the edits ended with 3 tracks of overflow on 3 gcell
  edges, which the detailed router cleared; the stage checks the router's
  violations, not the overflow.
- The stage's pin search is structural. It serves release 1.1's routed
  walker, and it stops rather than guess on any other netlist.
