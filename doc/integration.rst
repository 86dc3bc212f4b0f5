Integration notes
=================

The tile is a hard block in the shape of an L, placed so that the memory
controller of the neighbouring DDR5 channel fills the notch in its north-east
corner. Scan commands and results enter and leave on the west edge, the
commands beside the top row of walkers and the results low on the edge. The
AHB-Lite port, clocks, resets and scan pins are on the south edge, and the
AXI4 read port lies on the two notch edges right at the inner corner. Ports
and registers are given in the Interface page, and the floorplan is derived
in the Floorplan and clocking page.

The die measures 420.336 x 437.940 um, a bounding box of 184,082 um2. The
notch is 108.432 x 119.070 um, from its inner corner at (311.904, 318.870) um
to the die's north-east corner, counted from the south-west corner of the die.

Each figure below that depends on the layout is release 2.0's, from its
closing run D. The README's release table gives its commit and record, and
its targets table the sign-off figures.

Release 2.0
-----------

Release 2.0 is the tile's DDR5-8000 grade. ``clk`` runs at 1.0 GHz (1.0 ns)
in ``func``, where releases 1.0 to 1.3 ran it at 900 MHz, and the outline, the
pins and every cycle count are those of release 1.3. A part signed off at
1.0 ns also meets 1.111 ns (specification, "Clocks"), so release 2.0 serves
DDR5-7200 channels as well. Release 2.0 is signed off at both levels, and
``make handoff`` delivers it (README, "Releases"). For the next level the
changes are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.0
   * - ``clk`` in ``func``
     - 900 MHz (1.111 ns)
     - 1.0 GHz (1.0 ns)
   * - ``hclk`` in ``func``, both clocks in ``shift``
     - 300 MHz, 100 MHz
     - unchanged
   * - budgets outside the tile on AXI, commands, results and AHB-Lite
     - 390, 610 and 555 ps, 1.5 ns
     - unchanged, in picoseconds
   * - ``scan_*`` and ``scan_en`` in ``func`` at the tile's pins
     - 200 ps
     - 150 ps
   * - walker hub inputs (``cmd_data``, ``rs_ctx``, ``rs_err``,
       ``rs_data``), max
     - 800 ps
     - 725 ps
   * - walker scan ports in ``func``
     - 500 ps
     - 400 ps
   * - other walker budgets (input 130 and 0 ps, output 70 and -40 ps)
     - as listed
     - unchanged
   * - tile pin file (``handoff/rse_tile_pins.csv``)
     - written from closing run 3's layout (commit 6f41830)
     - equal to release 1.3's row for row, since the west and south pins
       are placed from it and the notch pins by the same script
   * - walker pin and placement files
     - release 1.1's
     - equal row for row
   * - AHB-Lite wait states
     - six or seven for a read, one more for a write
     - unchanged
   * - spare cells
     - none
     - in the base layers of both levels, for fixes in metal alone
   * - hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
     - release 1.3's
     - rebuilt from release 2.0's layouts

The walker's budget file (``handoff/rse_walker_budgets.csv``) changes in its
hub input and scan rows only. The mean clock arrivals that the chip's clock
tree needs change with the new layouts. Release 1.3's closing run read
631.0 ps for ``clk`` and 270.8 ps for ``hclk`` at the slow corner (412.4 and
169.1 ps at the fast corner). Release 2.0's closing run D reads 538.9 ps for
``clk`` and 268.0 ps for ``hclk`` at the slow corner (357.0 and 167.9 ps at
the fast corner), in sign-off's clocks check.

Pins
----

Pins sit on every second track of their two layers. The notch pins are 0.4 um
long and are laid nearest the inner corner first, with 1 um kept free at the
corner and at the die edge. The layout tool places the other groups within a
stretch of their edge, and from release 2.0 on it takes the west and south
pins from release 1.3's pin file, row for row. ``make handoff-files`` writes
the edge, layer and offset of each pin to CSV files under ``handoff/``.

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
     - west
     - M4, M6
     - 322
     - 96 um centred on y = 360.045 um
   * - Results (``res_*``)
     - west
     - M4, M6
     - 202
     - 30 um centred on y = 144.180 um
   * - AHB-Lite (``ahb_*``)
     - south, east of the test pins
     - M5, M7
     - 86
     - 40 um
   * - Clocks, resets, scan
     - south
     - M5, M7
     - 101
     - 12 um centred on x = 281.340 um

The tile has 1,307 signal pins. The command stretch lies beside the middle
of the top walker row, and the result stretch beside the lowest channel. The
test pins are centred on the gap east of the middle walker column, and the
AHB-Lite stretch starts 1 um east of them.

Top-level signals use M2 to M7, and M8 and M9 carry power only.

Memory controller
-----------------

The notch that the controller fills is 108.432 um wide and 119.070 um tall,
with its inner corner at (311.904, 318.870) um. The R pins lie on its
horizontal edge and the AR pins on its vertical edge, each group starting 1
um from the inner corner. Release 1.0 had a notch of 113.616 x 113.400 um
from (350.352, 350.730) um, so the controller's outline must be drawn again
for release 1.1.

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
wait states for a read and one more for a write at 1.0 GHz and 300 MHz, as at
900 MHz.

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
     - 150 ps (``func``), 3.0 ns (``shift``)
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
     - 1.0 GHz (1.0 ns)
     - 100 MHz
     - 33 ps, 8 ps
   * - ``hclk``
     - 300 MHz (3.333 ns)
     - 100 MHz
     - 100 ps, 8 ps

The two clocks are asynchronous to each other in both modes. Either clock may
run at any frequency up to its rated one. The wait-state counts hold at the
rated pair. The clocks enter on the south edge next to the resets and the scan
pins. Timing uses 5% on-chip variation on cells and nets.

Because the port budgets count from the mean arrival inside the tile, the
clock tree of the chip must reach the clock pins of the tile early by its
insertion delay, as for any hard block.

Sign-off reports the mean arrival of each clock at each corner, which the
port budgets count from. Section "Release 2.0" gives them.

Scans need ``clk`` only, and ``hclk`` may stop while no register access is in
flight, but it must run for its four cycles of each ``rst_n`` (Resets). A
register access waits as long as ``clk`` is stopped outside reset, because the
slave has no time-out.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 cycles of ``clk``, and four of ``hclk`` after the third rising
       edge of ``clk``
     - Drops all scans, clears the command queue, the arbiter, the router and
       the result FIFO, returns the registers to their reset values and
       restarts scan IDs at 0. The memory controller must be reset with it.
   * - ``hrst_n``
     - 8 cycles of ``hclk``
     - Clears the AHB-Lite slave. Scans go on and the registers keep their
       values. A register access that it cuts short still runs to its end on
       the ``clk`` side.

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
chip. M9 alternates VDD and VSS straps every 6.25 um, so each rail has a
strap every 12.5 um. Each 16 um pad lies across two M9 straps of its rail and
feeds both.

The bump map has one bump on each rail every 50 um in both directions,
counted from the south-west corner of the die. VDD bumps sit at x = 9.25 +
50i and y = 25 + 50j um, and VSS bumps 18.75 um east and 25 um north of them,
so that the pads stay 31 um apart. On the die that leaves the following
bumps:

.. list-table:: Bumps on the die
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
     - Feed points in sign-off
   * - VDD
     - 9, at 9.25 to 409.25
     - 9, at 25 to 425
     - 1,323
   * - VSS
     - 8, at 28 to 378
     - 8, at 50 to 400
     - 1,080

The VSS column at x = 428 um and the VSS row at y = 450 um fall outside the
die, and bumps over the notch feed nothing in the tile. The drop figures below
hold only if the chip's bump plan gives the tile these sites.

Of the 3% static drop per rail, the tile takes 2% at the top level and 1%
inside each walker. In the analysis of the tile each walker is a load at its M5
supply pins equal to the power from the sign-off run of the walker, SRAMs
included (2 mW for each 256x64 and 3 mW for each 64x256). The mesh of the top
therefore carries the current of all eight walkers and not only of the top
cells, and the analysis fails if that load is missing.

Each walker counts 32.7 mW. Sign-off's drop analysis of closing run D read
1.431% on VDD at u_walker_6 (70.0, 360.1) um and 1.365% on VSS at u_walker_5
(350.8, 216.1) um, against the tile's 2%, so the map above needs no new bump.
With the walker's own 0.224% and 0.246% the sums are 1.655% and 1.611%,
against the 3% per rail. The tile's power is in the README's targets table.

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
     - 1,979 or 1,980
     - ``scan_chains.tsv`` of the walker, its chain ``c`` on bit ``4w+c``
   * - 32 to 46
     - ``clk``
     - 15
     - 729 or 730 (10,948 in all)
     - ``scan_chains_tree.tsv`` of the tile
   * - 47
     - ``hclk``
     - 1
     - 76
     - ``scan_chains_tree.tsv`` of the tile

The walker chains pass from the pins of the tile straight to each walker. The
chain files lie in ``build/rse_walker/`` and ``build/rse_tile/`` and give, for
every chain, its flops from ``scan_in`` (position 0) to ``scan_out`` and
whether each flop holds the shifted bit inverted. The clock stage stitches the
top chains again in the order of the clock tree, so their final order is in
``scan_chains_tree.tsv``, not in ``scan_chains.tsv``.

No path from ``scan_en`` is timed, because both modes hold it constant. The
tester must let it settle before the first capture or shift edge.

``scan_en`` reaches its pins through a buffer tree with at most 64 loads a
net.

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

``make handoff`` starts only from a checkout with nothing uncommitted, so
that its manifests name a clean commit. After ``make signoff`` the record it
rewrites must be committed first.

Sign-off status
---------------

Release 2.0 at 1.0 GHz is the signed-off release that stands: closing run D
signs off the walker and the top, and every own check passes on it, flat
timing across both levels included. Release 1.3 at 900 MHz is rebuilt from
its own commit. The README, section "Releases", gives the commit, record and
status of every release.

The kit has no LVS deck, so LVS traces the metal and vias of the GDS to the
pins of the cells and extracts no device. The inside of the walker is checked
in its own run. DRC runs on a sample of the die's windows, and markers in the
rules that the stock blocks of the kit break too are not judged.

What is open
------------

- Release 2.0 misses one goal of its job, group arrivals within 10 ps of
  their offsets, and keeps the command stage's clock offset at -20 ps
  against the plan's 0 ps (README, "Open items").
- Release 1.3 misses five goals of its job (README, "Open items").
- Sign-off's DRC checks a sample of windows, and LVS traces metal only.
- The SRAM macros have no layout and typical-only timing models.
