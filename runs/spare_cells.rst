Spare cells in the base layers
==============================

Release 2.0 puts spare cells into both levels so that a later fix can be
made in metal alone. The set, its placement at each level and the way its
flops are clocked are described in "Floorplan and clocking", section "Spare
cells". This record gives the runs that chose them and what they cost.

Where the spares enter
----------------------

A spare flop with every input tied, its clock included, is an unclocked
register (design review, D5). A trial in the walker with one set, its flops'
clock pins tied as well, showed it: the placement stage's own constraint
check stopped.

::

    Warning: There are 2 unclocked register/latch pins.
      spare_00_flop_0/CLK
      spare_00_flop_1/CLK

With the flops' clock pins on ``clk`` and one set added by the floorplan
stage, the walker was routed and put through the checks that the review
doubted, before any change to the RTL. All passed, so the spares stay in the
layout and no RTL wrapper was written. Equivalence counts 7,919 registers in
both netlists: the spare flops feed nothing and are no compare point.

.. list-table:: One spare set in the walker
   :header-rows: 1

   * - Command
     - Check
     - Result
   * - ``signoff run signoff/rse_walker.toml --early build/rse_walker/placed.def``
     - constrained, exceptions, placement
     - pass (19 of 19, 3 of 3, 2 of 2)
   * - ``signoff run signoff/rse_walker.toml --only equiv,rtl,structure,constrained -j 4``
     - structure
     - pass, 0 unlisted findings
   * -
     - equiv
     - pass, 7919 of 7919 registers' next states proved
   * -
     - rtl
     - pass, 43 of 24,588 compare points on random cycles
   * -
     - constrained
     - pass, 19 of 19
   * - ``make check-floorplan-rse_walker`` before the chain check knew the prefix
     - scan chains
     - FAIL 2 scan flops on no chain, such as spare_00_flop_0

The early run's ``sdc`` check fails on ``cmd_data``'s input budget (0.725 ns
in the constraints, at least 0.8 in the walker's sign-off configuration),
with and without spares. An ``[[allow]]`` entry for ``spare_*`` under
``constant_output``, ``unread_input`` or ``undriven`` fails the structure
check ("3 [[allow]] names that match no finding"), so the spares are not
listed there.

The walker with all 16 sets
---------------------------

Both builds are ``make finish-rse_walker gds-rse_walker THREADS=4`` from the
same synthesized netlist, and sign-off is ``signoff run
signoff/rse_walker.toml --only
equiv,rtl,structure,constrained,clocks,slack,electrical -j 4``. All seven
checks pass on both. The build without spares equals this clone's first
build in every figure.

.. list-table:: Walker without and with spare cells
   :header-rows: 1

   * - Figure
     - Without
     - With 16 sets
   * - setup slack, SS / TT / FF (ps)
     - +20.7 / +93.6 / +132.2
     - +29.3 / +100.8 / +136.9
   * - hold slack, SS / TT / FF (ps)
     - +25.1 / +15.3 / +8.4
     - +21.7 / +14.0 / +8.7
   * - clock latency at SS, skew (ps)
     - 234.7, 12.2
     - 230.0, 12.2
   * - clock slew at TT (ps)
     - 32.8
     - 34.2
   * - clock pins in the tree
     - 7,923
     - 7,955
   * - cells after finishing, spares included
     - 30,372
     - 30,266
   * - placed utilization (floorplan check)
     - 53.49%
     - 53.74%

The early run on the placed walker with all 16 sets passes lock, placement,
exceptions and constrained, and its ``sdc`` check fails as above. The list of
the final layout begins and ends so:

::

    spare cells in build/rse_walker/final.def: 16 sets, 288 cells, 34.76 um2
    kind   cell                      count
    aoi21  AOI21x1_ASAP7_75t_R          16
    ...
    15     114.669   114.615         32.5
    pitch: nearest set 18.3 to 32.5 um, median 18.4 um
    SPARES PASS: 16 sets of 18 cells, all fixed

The spares add 0.21 points of utilization and the new placement's repair
0.04 more, which took the walker past the floorplan check's band of 1.5
points. The band is now 2 points. The list fails on the first build's DEF
("no spare cell (spare_*)").
``make check-scan-rse_walker`` shifts all four chains with the 32 spare flops
left off, and ``make equiv-placed-rse_walker`` is equivalent.

The top
-------

The top was built through the clock stage with release 1.3's walker views
(``rse_tile_WALKER`` pointed at closing run 3's ``rse_walker_eco``). Its
floorplan places 32 sets, and the clock stage hangs the 64 flops on their
nearest leaves, at most 52.0 um from the leaf buffer. The tile's floorplan
check passes with the 64 spare flops off the chains, and the channel check
passes with the densest gap, V2 beside W7, at 57.2%.

.. list-table:: Top without and with spare cells, flow figures
   :header-rows: 1

   * - Figure
     - Without
     - With 32 sets
   * - placed cells
     - 40,390
     - 41,335
   * - setup WNS after placement, ideal clocks (ps)
     - +78.1
     - +38.7
   * - cells after the clock stage
     - 47,567
     - 49,089
   * - setup WNS / TNS at SS after the clock stage
     - -6.4 ps / -0.014 ns
     - -23.2 ps / -1.055 ns
   * - hold WNS at SS / FF after the clock stage (ps)
     - +30.5 / +10.1
     - +25.6 / +8.7

Both builds miss setup on the command inputs into the command input stage
(``cmd_valid`` to ``u_dispatch.u_input.u_gate.u_icg`` with spares,
``cmd_upper[98]`` without), which the top's 1.0 ns work is changing. The
spares move the placement and so the repair, by about 950 cells besides the
576 spares. No set stands in the west margin beside W6.

Not done
--------

- The top was not routed, and sign-off was not run on it. Its scan shift was
  not simulated: the check reads the final netlist, and with the clock
  stage's netlist in its place the set-up found no model for the walker's
  filler cells.
- The walker's sign-off was not run whole: the runs above leave out the
  bench, the decks, power and drop.
- Release 1.2's ECO stage (``make views-rse_walker_eco``), which the top's
  views come from, stops on the 1.0 ns walker with and without spares, at
  different points of its script ("a load of context 30's in-flight flag is
  neither request nor hold logic" with them, a lookup that found nothing
  without). The top's runs above therefore read release 1.3's views.
- At the top, the clock stage's group figures count the spare flops with the
  hub, whose pattern takes every name that no other group matches.
