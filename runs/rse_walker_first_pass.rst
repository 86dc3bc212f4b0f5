Walker: clock tree, routing and the first whole sign-off
========================================================

The walker went from its placement (run B) through the clock tree, routing,
the final stage, the GDS and the hand-off views, and then through three whole
sign-off runs. The first failed on three causes, all mended in the clock
stage. The second layout passed every check, twice.

Flow
----

The tree is built on ``clk`` at the slow corner with M5 clock wires, BUFx4 to
BUFx12 in LVT and a skew limit of 30 ps. The four SRAM clock pins are taken off
the net before the build, so that the tree builder does not clock them early on
a macro tree of their own. After the build each SRAM gets a buffer of its own,
a twin of the nearest leaf buffer and driven from the same net, so it is
clocked at the depth of the flops. The SDC is then read again with
``clock_tree_built`` set, which moves the port budgets onto the tree's mean
arrival, and setup and hold are repaired with the SS and FF cells in one
session (a scene each). ``scan_en`` already had a buffer tree from the
placement's repair (fanout 32 at most, nine levels), so the clock stage leaves
it alone.

Routing starts with a global route that stops the stage on any overflow, then
repairs on global-route parasitics, routes globally again, checks antennas (the
kit has no rules), routes in detail on M2 to M5 and requires zero markers.
Every row is filled with FILLER and FILLERxp5 cells of the neighbours' Vt. The
final stage writes the database, DEF and netlist before extraction and a SPEF
for the views. The GDS is merged in KLayout from the routed DEF and the three
cell GDS files, with the platform's layer map, cells kept as instances and the
fakeram macros as empty cells. The views come from the final database and its
SPEF, one corner a session, from the SDC without the clock port's driver.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - die
     - 131.976 x 132.030 um
     - same
   * - cells (taps and fill aside)
     - 29,558
     - 29,061
   * - utilization
     - 56.7%
     - 56.5%
   * - clock tree
     - 432 buffers, 234 to 246 ps
     - 440 buffers and 4 for the SRAMs, 235 to 248 ps
   * - hold buffers (clock and route stages)
     - 6,386
     - 5,743
   * - global route overflow
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - setup, func SS (sign-off)
     - +0.063 ns
     - +0.039 ns
   * - hold, func FF (sign-off)
     - +0.008 ns
     - +0.009 ns
   * - clock slew at TT (sign-off)
     - 60.5 ps, 2 pins over 60
     - 31.8 ps
   * - verdict
     - FAIL
     - PASS

Setup in shift mode has over 5.6 ns at every corner, and hold is the same in
both modes (+0.025 ns at SS, +0.016 at TT, +0.009 at FF). The power at the
workload is 30.0 mW.

First run and fixes
-------------------

The first whole run failed ``gatesim``, ``power``, ``ir``, ``clocks`` and
``record``::

   fail final/test=workload,case=walker: fails from seed1, seed2, seed3, ones:
        BENCH FAIL: cycle 2: a walker output is not 0 during reset
   fail slew/func/TT: 60.5 ps (at most 60), u_pipe.s8_key_high[123]$_DFF_P_/CLK; 2 of 7848 pins over
   error run: runs/signoff.csv has no row for rse_walker: run once with --record, and commit it

The bench requires every output to be 0 from the third edge of reset, and the
RTL ties ``scan_out`` low. In the layout each ``scan_out`` is the last flop of
its chain, whose reset value can be 1, so all gate-level tests failed in reset,
and with them the workload that ``power`` and ``ir`` need. The clock stage now
feeds each ``scan_out`` port buffer through an AND2 with ``scan_enable``, so
the output is 0 whenever the chains do not shift. Equivalence with
``scan_en`` at 0 is unchanged, since the scan outputs are not compared.

The slew fault came from the SRAM clocks. They had been hung straight on the
nearest leaf net, and the 25 fF of the key store's clock pin slowed that leaf.
The SRAMs now get a buffer of their own, as described above.

The record was missing because the walker had never been recorded. The last
whole run used ``--record`` and wrote the walker's rows to ``signoff.csv``.

Between the layouts, ``--only slack,electrical,clocks,power,ir,gatesim``
passed all six checks, and the second whole run passed 28 checks with none
failing. KLayout had written the date into the GDS header, so each merge gave
a new file although the DEF was the same. The merge now leaves the date out,
and the third whole run, on that GDS, passed 29 checks, ``record`` among them.
A rebuild from synthesis in a fresh folder gave the same DEF, netlist, GDS and
views, byte for byte.

Open points
-----------

- The flow's own timing shows -0.018 ns on ``scan_en`` to ``scan_out`` at
  the core clock, with 0.5 ns of budget at each end. That path exists only in
  the flow's SDC, which leaves ``scan_en`` free. Sign-off holds ``scan_en`` at 0
  in func mode and times shift at 10 ns, where it has 5.6 ns to spare.
- About 5,100 of the hold buffers sit on scan hops (QN to SI), whose flops
  hang on different leaves of the tree. Restitching the chains by leaf after
  the tree would save most of them.
- Hold at FF is +0.009 ns in the block alone. Flat timing at the tile may read
  a few ps less, so the tile should check the walkers' SRAM and scan hops there.
- DRC ran on 40 of the die's 196 windows. 15,203 markers fell in ten rules that
  stock blocks break too, and were not judged.
- The fakeram macros are black boxes in the GDS, and their paths are timed by
  typical views with 10% derates.
