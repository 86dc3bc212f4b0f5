Integration notes
=================

The tile is a hard block in the shape of an L, placed so that the memory
controller of the neighbouring DDR5 channel fills the notch in its north-east
corner. Scan
commands and results enter and leave on the west edge, the AHB-Lite port,
clocks, resets and scan pins are on the south edge, and the AXI4 read port
lies on the two notch edges right at the inner corner. Ports and registers are
given in the Interface page, and the floorplan is derived in the Floorplan and
clocking page.

Each figure below that depends on the layout comes from run U, the closing
run, which built both levels from commit 175d9c7 in an empty build folder and
signed them off. The tile has 28 um channels, because 12 um channels could not
be routed (Floorplan and clocking page, "Channel width").

In run U the die measures 463.968 x 464.130 um and the notch 113.616 x 113.400
um, with its inner corner at (350.352, 350.730) from the south-west corner of
the die.

Pins
----

Pins sit on every second track of their two layers. The notch pins are 0.4 um
long and are laid nearest the inner corner first, with 1 um kept free at the
corner and at the die edge. The layout tool places the other groups within a
stretch of their edge. ``make handoff-files`` writes the edge, layer and
offset of each pin to CSV files under ``handoff/``.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layers
     - Pins
     - Stretch
   * - AXI R (``axi_r*``)
     - notch, horizontal
     - M5, M7
     - 525
     - first 30 um from the inner corner
   * - AXI AR (``axi_ar*``)
     - notch, vertical
     - M4, M6
     - 71
     - first 5 um from the inner corner
   * - Commands (``cmd_*``)
     - west, centred on channel B
     - M4, M6
     - 322
     - 30 um
   * - Results (``res_*``)
     - west, centred on channel A
     - M4, M6
     - 202
     - 30 um
   * - AHB-Lite (``ahb_*``)
     - south, east of the test pins
     - M5, M7
     - 86
     - 40 um
   * - Clocks, resets, scan
     - south, at the foot of the vertical channel
     - M5, M7
     - 101
     - 12 um

Top-level signals use M2 to M7, and M8 and M9 carry power only.

Memory controller
-----------------

The AR and R pins stop 0.2 um short of their notch edges, so the wires of the
controller must reach 0.2 um into the outline of the tile to meet them. The
router counts the notch as an obstruction and marks a pin that touches a notch
edge as a spacing or short violation that no wire can mend. In a small test
layout pins 0.05 um from the edge still had such marks and pins 0.1 um from it
had none. The abstract of the tile keeps that gap free of obstruction.

The tile reads 64-byte lines as single-beat AXI4 reads (``ARLEN`` 0,
``ARSIZE`` 6, ``ARBURST`` INCR). ``ARLOCK``, ``ARCACHE``, ``ARPROT``,
``ARQOS`` and ``ARREGION`` are not ports, so the controller must tie them to
its defaults (normal, non-cacheable, unprivileged, secure data access). There
is at most one read outstanding for each ``ARID`` value, so the controller may
return lines in any order. It must return only lines that were requested.

``axi_rready`` drops for one cycle after two lines for the same walker arrive
in consecutive cycles, so the controller must be able to hold a beat for a
cycle. With in-order returns this never happens, because the arbiter never
grants one walker in two consecutive cycles. A line returned with ``RRESP``
other than OKAY, or with ``RLAST`` low, ends the scan that asked for it with
reason "read error".

The controller must be reset together with ``rst_n``. No ``RID`` bit is free to
tell a line requested before a core reset from one requested after it, so a
line that returned across the reset would be taken by the new scan on that
context.

The credit return of the controller counts on two bounds, in ``clk`` cycles:

- from an R beat accepted at the pins to the first write of that line into the
  line buffer of its walker, at most 5 cycles,
- from a request at the walker port to ``axi_arvalid``, at most 4 cycles plus
  each cycle since the grant of the request in which ``axi_arvalid`` was 1 and
  ``axi_arready`` was 0.

The second bound grows with the stalls because requests granted before the tile
sees back-pressure queue behind those it holds.

Host and fabric
---------------

The AHB-Lite port runs on ``hclk`` and decodes ``ahb_haddr[11:2]``. The fabric
drives ``ahb_hsel`` for the 4 KiB region of the tile. Only word accesses are
supported. A register access crosses to ``clk`` and back and takes six or seven
wait states for a read and one more for a write at 900 MHz and 300 MHz.

The host must not make taking records depend on its next command being
accepted. Scans stay live until their status records are accepted, so with
``res_ready`` held at 0 the tile soon stops taking commands.

Each port is timed against a budget outside the tile, counted from the mean
arrival of its clock at the registers inside. Each input is assumed to be
driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table:: Port budgets (both modes)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the tile, max
     - Min
     - Output load
   * - ``axi_*``
     - ``clk``
     - 390 ps
     - 0
     - 5 fF
   * - ``cmd_*``
     - ``clk``
     - 610 ps
     - 0
     - 10 fF
   * - ``res_*``
     - ``clk``
     - 555 ps
     - 0
     - 10 fF
   * - ``ahb_*``
     - ``hclk``
     - 1.5 ns
     - 0
     - 10 fF
   * - ``scan_*``, ``scan_en``
     - ``clk`` (bit 47 ``hclk``)
     - 200 ps (``func``), 3.0 ns (``shift``)
     - 0
     - 10 fF

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - 33 ps, 8 ps
   * - ``hclk``
     - 300 MHz (3.333 ns)
     - 100 MHz
     - 100 ps, 8 ps

The two clocks are asynchronous to each other in both modes. They enter on the
south edge next to the resets and the scan pins. Timing uses 5% on-chip
variation on cells and nets.

Because the port budgets count from the mean arrival inside the tile, the
clock tree of the chip must reach the clock pins of the tile early by its
insertion delay, as for any hard block.

In run U the mean arrival at the slow corner is 614 ps for ``clk`` and 309 ps
for ``hclk`` (372 ps and 198 ps at the fast corner).

Scans need ``clk`` only, and ``hclk`` may stop while no register access is in
flight. A register access waits as long as ``clk`` is stopped outside reset,
because the slave has no time-out.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 cycles of ``clk``
     - Drops all scans, clears the command queue, the arbiter, the router and
       the result FIFO, returns the registers to their reset values and
       restarts scan IDs at 0. The memory controller must be reset with it.
   * - ``hrst_n``
     - 8 cycles of ``hclk``
     - Clears the AHB-Lite slave and its half of the crossing. Scans go on and
       the registers keep their values.

Both resets are active low and may assert and release at any time, because each
enters a two-flop synchronizer on its clock. From the third rising edge of
``clk`` at which ``rst_n`` is low until the first rising edge after the
synchronized reset ends, ``axi_arvalid``, ``axi_rready``, ``cmd_ready`` and
``res_valid`` are 0. A command may start in the first cycle after that.

Register accesses end with ERROR while either domain is in reset and for a few
cycles after. After ``hrst_n`` rises, address phases at the first four
``hclk`` edges end with ERROR. After ``rst_n`` rises, they do until two
``clk`` edges and then two ``hclk`` edges have passed. An access cut short by
``hrst_n`` ends with ERROR even if the register file has already carried it
out, so software must read back a write that met an ``hrst_n``. The Interface
page lists these cases under "Where requests meet".

Power
-----

The tile has one supply, VDD (0.7 V nominal, 0.63 V at the slow corner), and
ground VSS. The mesh is on M8 and M9 and is fed at the bump sites of the
chip. The drop analysis assumes one bump on each rail every 50 um in both
directions over the whole tile. Counted from the south-west corner of the
die, VDD bumps sit at x = 9.25 + 50i and y = 25 + 50j um, and VSS bumps
18.75 um east and 25 um north of them, so that the 16 um pads stay 31 um
apart. M9 alternates VDD and VSS
straps every 6.25 um, so each rail has a strap every 12.5 um. Each pad lies
across two M9 straps of its rail and feeds both.

Of the 3% static drop per rail, the tile takes 2% at the top level and 1%
inside each walker. In the analysis of the tile each walker is a load at its M5
supply pins equal to the power from the sign-off run of the walker, SRAMs
included (2 mW for each 256x64 and 3 mW for each 64x256). The mesh of the top
therefore carries the current of all eight walkers and not only of the top
cells, and the analysis fails if that load is missing.

In run U each walker counts 30.42 mW and the tile 252.8 mW. The drop reads
1.09% (7.65 mV) on VDD and 1.40% (9.81 mV) on VSS, both at walker supply pins
(W7 and W3), while no cell of the top sees more than 0.98% and 1.30% (read from the
voltage files of sign-off's drop analysis). The
walker's own run reads 0.23% and 0.25%, so the sums are 1.32% on VDD and 1.65%
on VSS, against the 3% per rail.

Test
----

``scan_en`` at 1 selects shift, at 100 MHz on both clocks. The tile has 48
chains, numbered as the bits of ``scan_in`` and ``scan_out``. No chain mixes
clocks, and none ends on the first stage of a synchronizer. A scan flop has
only an inverting output, and an odd chain gets an inverter before its output,
so each chain shifts without inversion from ``scan_in`` to ``scan_out``. Each
scan output is 0 while ``scan_en`` is 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - Bits
     - Clock
     - Chains
     - Flops per chain
     - Order
   * - ``4w`` to ``4w+3``
     - ``clk``
     - 4 in each walker ``w``
     - 1,962
     - ``scan_chains.tsv`` of the walker, its chain ``c`` on bit ``4w+c``
   * - 32 to 46
     - ``clk``
     - 15
     - 713 or 714 (10,699 in all)
     - ``scan_chains_tree.tsv`` of the tile
   * - 47
     - ``hclk``
     - 1
     - 63
     - ``scan_chains_tree.tsv`` of the tile

The walker chains pass from the pins of the tile straight to each walker. The
chain files lie in ``build/rse_walker/`` and ``build/rse_tile/`` and give, for
every chain, its flops from ``scan_in`` (position 0) to ``scan_out`` and
whether each flop holds the shifted bit inverted. The clock stage stitches the
top chains again in the order of the clock tree, so their final order is in
``scan_chains_tree.tsv``, not in ``scan_chains.tsv``.

No path from ``scan_en`` is timed, because both modes hold it constant. The
tester must let it settle before the first capture or shift edge.

In run U ``scan_en`` reaches 10,893 pins through a tree of 29 levels.

Views
-----

``make handoff`` collects the views of both levels from their final layouts
into ``build/handoff/rse_walker/`` and ``build/handoff/rse_tile/``. The tile's
abstract, timing views and constraints are written there from its final
database, and the walker's views are the ones the tile was built with. The
hand-off runs no stage of the flow, so ``make gds-rse_walker views-rse_walker
gds-rse_tile`` must come first (``make signoff`` runs all three). It then runs
``make handoff-files``, which writes the pin files of both levels and the port
budgets of the walker to ``handoff/`` in the repository, and flat timing across
both levels, whose logs and reports go to ``build/handoff/flat_timing/``. The
first line of each CSV file and manifest names its generator.

.. list-table:: Files of each level (``NAME`` is ``rse_walker`` or ``rse_tile``)
   :header-rows: 1

   * - File
     - Use
     - Notes
   * - ``NAME.gds``
     - stream-in of the block
     - The SRAM macros are empty, because the kit has no layout for them.
   * - ``NAME.lef``
     - placement and routing at the next level
     - The abstract of the tile leaves the 0.2 um gap at the notch pins open.
   * - ``NAME_slow.lib``, ``NAME_fast.lib``
     - timing at SS and FF
     - Paths through the SRAMs are estimates, because the SRAM models are
       typical only.
   * - ``NAME.v``
     - LVS and gate-level simulation
     - The walker is a cell in the netlist of the tile.
   * - ``rse_tile_SS.spef``, ``rse_tile_FF.spef``, ``rse_walker.spef``
     - flat timing
     - The kit has one set of extraction rules, so every file holds the same
       extraction for both corners.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - timing of each mode
     - Written by the layout tool on the final layout, with the budgets above.
   * - ``NAME_floorplan.def``
     - floorplan of the next level
     - Outline, blocks, pins and power grid.
   * - ``MANIFEST.tsv``
     - record of the hand-off
     - Each file with its size, checksum, make target, source and its date,
       commit, and whether it is final or an estimate.

In run U the hand-off ran right after the sign-off, in the same clone. Both
manifests give commit 175d9c7 marked ``dirty``, because the hand-off reads the
state of the clone when it runs, and the sign-off's ``--record`` had already
rewritten ``runs/signoff.csv`` by then. That file is no input of the flow, and
the checksums of both GDS files and of the walker's abstract and slow view in
the manifests are the ones in the sign-off reports.

Sign-off status
---------------

Both levels went through their whole sign-off in run U. The walker passes all
27 checks that apply. Its lock check does not apply in a clean clone, because
the lock file lies outside the repository, and ``signoff lock`` in the working
tree gives LOCK PASS. The tile passes 27 checks and is open on one, the goals,
whose die-area item fails (see "What is open").

.. list-table:: Sign-off figures, run U
   :header-rows: 1

   * - Figure
     - ``rse_walker``
     - ``rse_tile``
   * - Setup slack, ``func``, slow and fast corner
     - +0.050 ns, +0.163 ns
     - +0.041 ns, +0.229 ns
   * - Hold slack, ``func``, slow and fast corner
     - +0.027 ns, +0.008 ns
     - +0.033 ns, +0.010 ns
   * - Setup slack, ``shift``, slow corner
     - +5.716 ns
     - +0.218 ns
   * - Cells as routed, cell area
     - 29,369, 4,960 um2
     - 47,398, 7,214 um2
   * - Scan flops
     - 7,848
     - 10,762
   * - Wire length
     - 245,053 um
     - 1,559,359 um
   * - Power (workload, typical corner)
     - 30.42 mW
     - 252.8 mW, walkers included
   * - Static drop, VDD and VSS
     - 0.23%, 0.25%
     - 1.09%, 1.40%
   * - DRC windows checked
     - 40 of 196
     - 442 of 2,209
   * - LVS nets, ports
     - 30,935, 815
     - 49,639, 1,309

Flat timing of the run U layout across both levels gives +29.9 ps setup and
+8.5 ps hold in ``func`` mode, and at most 78.2 ps of skew at the port
registers of the walkers (W0's ``rq_valid``, against 100 ps). Run T had read
122.7 ps there, at the clock gate of W5's request bank. The clock stage of the
tile now delays a port bank's clock gate that runs too far ahead of its
walker's port flops (Floorplan and clocking page, "Clocking").

DRC passed in run U with no violation of the 258 rules it ran, on 442 of the
2,209 windows of the die (the walker run checked 40 of 196). A further 241,448
markers fall in 15 rules that the stock blocks of the kit break too, and these
are not judged (16,976 in 9 rules in the walker). The tile's DRC had failed in
run T (M4.W.3, M4.S.2) at the walker's vias onto the SRAM supply bars, whose
M4 pads now span only their cuts.

LVS passed in run U with no short and none of 49,639 nets open, and all 1,309
ports labelled on their pins. The kit has no LVS deck, so the metal and vias
of the GDS are traced to the pins of the cells and no device is extracted. The
inside of the walker is checked in its own run.

What is open
------------

- The channels are 28 um wide against the 12 um target. The channel check
  among sign-off's own checks fails on all 12 segments it measures (27.810 to
  27.864 um).
- The die area of 215,341 um2 is over the goal of 186,800 um2, which is what
  keeps the tile's sign-off open. The outline shrinks only with the channels.
- Sign-off's DRC checks a sample of windows (442 of 2,209 in the tile), and
  LVS traces metal only.
- The SRAM macros have no layout and typical-only timing models.
