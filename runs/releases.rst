Releases
========

A release is rebuilt by checking out its commit and running ``make signoff``
and then ``make handoff`` on an empty build folder. From release 1.3 on,
main builds only the newest top, so releases 1.1 and 1.2 are rebuilt from
their own commits (bab5113 and 6e0f68d), whose ``make signoff`` and ``make
handoff`` build and deliver them as before, and release 1.2's tile ECO
configuration with its pending rows lives only there. The README's release
table gives each release's commit, record commit, run and verdicts.

Release 2.0
-----------

Release 2.0 is the release that stands, and main builds it. It runs ``clk``
at 1.0 GHz in release 1.3's outline with the same pins and cycle counts,
rebuilds the walker from ``rtl/`` with release 1.2's claim logic folded in,
puts spare cells into both levels, and carries the repairs of three faults
in the top's RTL (design review, D13 to D15). Closing run D at ff7c543
(record 570a92e) signs off ``rse_walker`` (28 checks) and ``rse_tile`` (29
checks), every own check passes on it, flat timing across both levels in
both modes at SS, TT and FF included, and ``make handoff`` delivers both
levels. ``signoff run --release`` passes on ``rse_walker`` (29 checks) and ``rse_tile`` (30). The README's targets table gives the release's
figures, and the run record "Release 2.0: the tile at 1.0 GHz" the runs that
decided it.

Open items at release 2.0:

- Each register group's mean arrival within 10 ps of its designed offset, a
  goal of the job: +65.8 ps for ``bank_w5`` at SS and -46.4 ps for the link
  stages at FF, flat (``release_2_0_goal_group_arrival``).
- The command stage's clock offset stays at release 1.3's -20 ps in the
  settings, against the plan's 0 ps; the ECO pads the stage's tap towards
  the mean (design review, D20; ``release_2_0_command_offset``).

Release 1.3
-----------

Release 1.3 was the standing release until release 2.0. It replaces the top's clock with a
designed distribution and lays the top out again around release 1.2's walker
(architecture, "Release 1.3: a designed clock distribution for the top");
the walker, the top's RTL, constraints and benches are release 1.2's.
Closing run 3 signs off ``rse_walker``, ``rse_walker_eco`` and ``rse_tile``,
every own check passes on it, and ``signoff run --release`` passes on
``rse_walker_eco`` and ``rse_tile``. Five goals of the job are missed and
listed under "Open items at release 1.3" below. Releases 1.1 and 1.2 are
rebuilt from their own commits.

The top's clock is a trunk that the flow builds by query from the floorplan:
a feed from the clock pin, a balance point, matched branches and eleven
taps, one for each walker, the hub, the command input stage and the result
stage; local trees below the taps are padded to the walkers' depth, the
result stage's to the mean arrival of the top's registers and the command
stage's to 20 ps before it (floorplan document, "Clocking"; run record
"Release 1.3: the top's clock trunk"). The development runs that decided
something, each fixed at its cause:

- The trunk alone on the empty floorplan (``make trunk-rse_tile``, run T2):
  its ten matched taps land within 23 ps of each other at SS and 16 ps at
  FF, every tap stage routed to 199 to 200 um and every branch stage to 146
  to 148 um.
- Runs before E1 stopped with 700 to 1,950 router violations; the worst
  path was the dispatcher's look-ahead, whose select ``held`` stood at the
  west edge. With ``held`` in the hub (E1) the top routes clean.
- E3 to E10: trunk nets named apart from their cells, so that sign-off's
  timer annotates them (B10); ``cmd_valid``'s gates in the command group
  (B11); the result stage at the mean (B12); input hold and output budgets
  from flat timing of the routed database in the ECO (B13); slew repaired in
  rounds on the extracted wires (B14).
- Closing run 2 failed sign-off's ``clocks`` check alone (the command stage
  94.5 ps from the mean at SS against 55.55, B15). E12 to E17: the command
  stage 20 ps before the mean, its inputs' hold buffers kept through the
  route stage's repair (B16), constant outputs rebuilt beside their pins
  (B17), and 10 ps of setup kept by the ECO's last rounds (B18).
- Closing run 3: a clean clone of ce784c4 on an empty build folder with an
  empty HOME, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, 62
  minutes: ``rse_walker`` SIGNOFF PASS (28 checks), ``rse_walker_eco``
  SIGNOFF PASS (29), ``rse_tile`` SIGNOFF PASS (29), then every own check.
  Its record is commit 37d8bf3, ``make handoff`` ran from it, and
  ``signoff run --release`` then passed on ``rse_walker_eco`` (30 checks)
  and ``rse_tile`` (30) in the same checkout. Excerpts are in
  ``runs/signoff_1_3_closing3.txt``.

.. list-table:: Release 1.3 targets and measured results (closing run 3 at ce784c4; flat with the ECO'd walker in all eight places)
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.3
     - Release 1.2 (run Z)
   * - walker sign-off
     - SIGNOFF PASS
     - PASS (``rse_walker`` 28 checks, ``rse_walker_eco`` 29), ``--release``
       passes on ``rse_walker_eco``
     - PASS (``rse_walker_eco``, 29)
   * - tile sign-off
     - SIGNOFF PASS
     - PASS (``rse_tile``, 29 checks), ``--release`` passes (30)
     - OPEN (``rse_tile_eco``, pending rows ``tool:``)
   * - core clock, tile
     - 1.111 ns at SS with OCV, hold at SS and FF
     - setup +27.5 ps (SS), hold +10.3 ps (FF)
     - +24.1 ps, +10.6 ps
   * - registers on port paths against the mean arrival (sign-off)
     - 5% of the period, 55.55 ps
     - 47.2 ps (SS), 32.3 ps (TT), 28.4 ps (FF)
     - 40.5 ps, 22.8 ps, 23.3 ps
   * - flat timing across both levels
     - setup and hold met in both modes at SS and FF, every walker port in
       budget; goal +20 ps
     - pass; setup +34.7 ps (func, SS), hold +6.5 ps (FF, inside W0): setup
       goal met, hold goal missed
     - pass; +1.9 ps, +4.0 ps
   * - each register group's mean arrival
     - goal: within 10 ps of the mean of all groups at SS and FF
     - -60.2 to +58.3 ps (SS), -25.2 to +28.5 ps (FF); missed
     - not measured by group
   * - port-register skew across the hierarchy (flat measure)
     - limit 100 ps; goal 60 ps
     - 75.1 ps (SS), 47.0 ps (FF); goal missed at SS
     - 86.9 ps, 51.3 ps
   * - hold-repair cells in the top
     - goal: at most 3,700
     - 8,053 from repair, 108 from the ECO; missed
     - 7,334
   * - top power, workload
     - goal: at most 254.6 mW
     - 256.0 mW; missed
     - 254.6 mW
   * - die area and gaps
     - 420.336 x 437.940 um (184,082 um2); every gap at most 12 um
     - 184,082 um2; gaps 1.080 to 11.880 um
     - the same
   * - IR drop
     - 2% per rail at the top, 3% summed with the walker's
     - 1.334% (VDD), 1.272% (VSS); summed 1.560% and 1.516%
     - 1.333%, 1.271%; 1.559%, 1.516%
   * - SLVT share
     - at most 32%
     - top 19.76%, whole tile 5.15%
     - top 16.68%, whole tile 4.44%
   * - walker pin, placement and budget files
     - equal row for row
     - equal
     - (release 1.1's)
   * - scan chains
     - every chain shifts
     - walker 4 of 4, tile 48 of 48
     - 4 of 4, 48 of 48
   * - mutants
     - 85% of all, 70% of control
     - walker 29 of 30 and 20 of 20, tile 26 of 30 and 18 of 20
     - the same
   * - coverage
     - 90% of lines and branches
     - walker 99.7% and 99.6%, tile 99.8% and 99.8%
     - the same

Release 1.3's record commit 37d8bf3 adds only closing run 3's sign-off
record, and its hand-off manifests name that commit; the hand-off rewrote the
tile's pin file, which commit 6f41830 holds.

Open items at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.3 misses five goals of its job (closing run 3, also in
  ``signoff/pending`` as the project's own rows): group arrivals within
  10 ps (-60.2 to +58.3 ps at SS, -25.2 to +28.5 ps at FF, flat);
  port-register skew at most 60 ps (75.1 ps at SS in the flat measure,
  47.0 at FF); flat hold +20 ps (+6.5 ps, inside W0, whose own sign-off
  reads +5.8 ps); hold cells at most 3,700 (8,053 from repair and 108 from
  the ECO); top power at most 254.6 mW (256.0). The causes are in the run
  record "Release 1.3: the top's clock trunk", section "Closing run 3 and
  release 1.3".
- The ECO's walker-tap pads overshoot (design review, B19): W1, W4 and W5
  took three pads each and land 41 to 58 ps after the other walkers at SS.
  Timing each pad as it goes in (run E18) narrowed the walkers to 21.5 ps
  but read worse at FF, on flat skew and on setup, and was not taken.
- The command input stage stands 20 ps before the mean arrival by design,
  so that sign-off's ``clocks`` check (47.2 ps at SS against 55.55) and the
  command inputs' flat hold (+21.5 ps at FF) both keep a margin; at the
  mean, the ECO needed about 800 input buffers (run E12).
- The tile's pin file changed in 536 of 1,308 rows against release 1.2's:
  every pin stays on its edge, layer pair and stretch, but the command pins
  moved up to 75.6 um and the result pins up to 16.0 um within their
  stretches. The next level must take the new file; the walker's pin,
  placement and budget files are unchanged.
- The count of hold cells by class (``scripts/hold_classes.py``) counts only
  the cells that repair names ``hold``; the ECO's port hold buffers are
  counted from their names apart. After the release the script counts every
  hold cell by class in one report (run record "Release 1.3: the top's clock
  trunk", section "Hold cells by class").
- The project's port-register skew in flat timing (walker pins against the
  registers across them, limit 100 ps) is not the measure of sign-off's
  ``clocks`` check (registers on port paths against the mean arrival, at
  most 5% of the period); both are reported, and only sign-off's binds.
- The top's placement is sensitive to small changes in its inputs (runs X4
  to X6, P1, P2); release 1.1's +21 ps at placement was one outcome of it.
- At the clock stage of release 1.3 (estimate) the hub and the link stages
  land 57 and 65 ps late at SS, because the hub's deepest clock unit is
  already below the walkers' depth and padding only adds delay, and the
  padded groups land up to 25 ps early at FF, because BUFx4 padding shrinks
  more from SS to FF than the walker's tree.
- The trunk's branch H has two drivers at its end against four on A and C
  and lands about 10 ps early with no dummy load; ``hclk`` has no rule that
  keeps it away from the trunk; the trunk's bands are checked free of the
  power grid, but the router is not held to them.
- Release 1.2's tile ECO configuration (only in 6e0f68d): sign-off's frozen
  check and the cell goals that read its figures cannot run on a top that
  the ECO leaves untouched (pending rows ``tool:``);
  ``make check-frozen-rse_tile_eco`` stands in there.
- Release 1.2's flat timing has thin margins at the top: setup +1.9 ps on
  ``cmd_valid`` to ``cmd_ready`` and hold +4.0 ps at the result outputs
  (+2.4 and +5.5 ps at release 1.1). Release 1.3 reads +34.7 ps of setup;
  its worst hold, +6.5 ps, lies inside W0.
- The bound costs the record-heavy walker run 29% (13.65 cycles a visit
  against 10.57), because while any context is marked a record leaves about
  every seventh cycle at best. The workload runs do not move.
- The ports check ``fair``'s limit of twice the other contexts from an
  argument, not a proof; a step dropped for a command start sends its scan
  round the pick again without a refusal (Design review, K13).
- The wire-demand estimate overcounts channel A and V2 against the router
  (Wire demand at the inner corner, section "Against the router"); its six
  failing items stay listed.
- Sign-off's DRC samples windows (walker 40 of 196, tile 379 of 1,892); the
  deck did not run on the whole dies.
- Carried from release 1.0: walker survivor ``next_push`` and six tile
  survivors (bench notes), and noise on data pins between valids is
  two-state only.

Release 1.2
-----------

Release 1.2 gives each walker a bound on how long a refused record waits for
a result credit (specification, "Result fairness"). It is a functional ECO
on release 1.1: the RTL change is a patch that make applies to a copy of
release 1.1's RTL, the walker's routed database takes the new claim logic in
free sites with nothing of release 1.1 moved, resized or removed, and the
tile's top keeps release 1.1's database whole (run record "Walker: release
1.2, fair record credits as an ECO"). Release 1.1's RTL, constraints and layout
scripts are unchanged, so make still rebuilds release 1.1, and ``make
signoff`` signs off both releases. Run Z, the closing run, ran ``make signoff`` from a clean
checkout of 6e0f68d on an empty build folder (12 threads, 84 minutes),
committed its record (2c779c6) and ran ``make handoff``, whose manifests name
that commit. The hand-off rewrote the pin and budget files' header lines, which
name the ECO'd walker's abstract as their source, and those were committed
next (36c39ea); every row equals release 1.1's. It rebuilt release 1.1, where the walker and the tile gave
SIGNOFF PASS again with run W's figures, then built both ECOs: the walker's
ECO configuration gave SIGNOFF PASS and the tile's SIGNOFF OPEN on the item
below. Every own check passed on both releases. ``signoff run --release`` then
passed on the walker's ECO configuration (30 checks) in the same checkout; the
tile's was not run under the release bars, since its pending rows are open.
Excerpts are in
``runs/rse_walker_eco_signoff.txt`` and ``runs/rse_tile_eco_signoff.txt``.

The tile's ECO configuration stays open on one item of the sign-off command
itself. Its frozen check stops with "frozen.start is the final layout itself"
whenever the start and the final DEF are equal byte for byte, which is what an
ECO that leaves the top untouched gives, and the ECO's cell goals read their
figures from that check. The pending rows say so (reason ``tool:``), and
``make check-frozen-rse_tile_eco`` stands in: the top's DEF and the walker's
abstract must be exactly those that release 1.1's tile sign-off judged, and its
self-test moves one cell by a site and sees the check fail.

.. list-table:: Release 1.2 targets and measured results (run Z at 6e0f68d)
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.1
   * - walker sign-off (``rse_walker_eco``)
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS (``rse_walker``, run W)
   * - tile sign-off (``rse_tile_eco``)
     - SIGNOFF PASS
     - OPEN, 28 checks pass; open: frozen and the cell goals (pending rows ``tool:``), whose stand-in passes
     - PASS (``rse_tile``, run W)
   * - result fairness: records of other contexts while a refused record
       waits
     - one of each other context (``CTX_LIMIT`` - 1)
     - at most 5, 15 and 31 at 6, 16 and 32 contexts (bound monitor, ``fair``)
     - 64, 107 and 143 (no bound)
   * - the directed case ``fair`` at the walker's ports: later scans that
       overtook one scan
     - 2 x (``CTX_LIMIT`` - 1): 10, 30 and 62
     - 5, 8 and 24, pass
     - 60, 94 and 116, fails
   * - the tile's ``fair`` run: later scans of the same walker that
       overtook one scan, every walker in turn at ``CTX_LIMIT`` 6
     - 10
     - at most 4, pass
     - 21 to 51, fails
   * - walker throughput, workload run
     - at most 16 cycles a visit
     - 8.67
     - 8.32
   * - tile throughput, workload run
     - at most 2.0 cycles a visit
     - 1.96
     - 1.96
   * - record-heavy walker run
     - at most 16 cycles a visit
     - 13.65
     - 10.57
   * - the walker ECO's cells
     - added at most 600; none removed, resized or moved
     - 572 added (claim logic 554, scan inverter 1, scan-link buffers 17),
       0, 0, 0; 967 nets rerouted
     -
   * - core clock, walker
     - 1.111 ns at SS with OCV, hold at SS and FF
     - setup +0.056 ns (SS), hold +0.006 ns (FF)
     - +0.050 ns, +0.008 ns
   * - flat timing across both levels, ECO'd walker in all eight places
     - setup and hold met in both modes at SS and FF, every walker port in
       budget
     - setup +1.9 ps (func, SS), hold +4.0 ps (FF), pass in func and shift
     - +2.4 ps, +5.5 ps
   * - skew at port registers across the hierarchy
     - 100 ps
     - 86.9 ps (SS), 51.3 ps (FF)
     - 86.2 ps, 50.9 ps
   * - pin and budget files
     - walker ports, pins and budgets unchanged
     - every row equal to release 1.1's
     -
   * - scan chains
     - every chain shifts
     - walker 4 of 4 (1,962 to 1,998 flops), tile 48 of 48
     - 4 of 4, 48 of 48
   * - power and IR drop
     - walker 1%, tile 2% per rail, 3% summed
     - walker 30.53 mW, 0.24%; tile 254.6 mW, 1.333% (VDD) and 1.271%
       (VSS), summed 1.559% and 1.516%
     - 30.42 mW; 253.7 mW, 1.328% and 1.267%
   * - mutants
     - 85% of all, 70% of control
     - walker 29 of 30 and 20 of 20, tile 26 of 30 and 18 of 20
     - 28 of 30 and 20 of 20, 26 of 30 and 18 of 20
   * - coverage
     - 90% of lines and branches
     - walker 99.7% and 99.6%, tile 99.8% and 99.8%
     - 99.7% and 99.5%, 99.8% and 99.8%

A clean clone of 32359e3 (release 1.2's README) on an empty build folder with
an empty HOME and pytest installed ran ``make signoff THREADS=12`` in 102
minutes, exited 0 and matched every figure of run Z, with the record check
passing because the checkout carries run Z's record.

Release 1.1
-----------

Release 1.1 places all eight walkers R0, so that
each channel faces exactly one pin row, and adds a channel C along the die's
north edge. Every gap between walkers and to the die edges is at most 12 um,
and the die's bounding box is 184,082 um2 against at most 186,800 um2 (record
in ``runs/tile_release_1_1.rst``). Run W, the closing run, built both levels
with ``make signoff`` from a clean checkout of bab5113 on an empty build
folder (12 threads, 44 minutes), committed its record and ran ``make
handoff``. The walker and the tile gave SIGNOFF PASS, and every own check
passed. ``signoff run --release`` then passed on both levels in the same
checkout (excerpts in ``runs/rse_walker_signoff.txt`` and
``runs/rse_tile_signoff.txt``). The walker, its RTL and the testbench are those of
release 1.0.

.. list-table:: Release 1.1 targets and measured results (run W at bab5113 unless named)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - walker sign-off
     - SIGNOFF PASS
     - PASS, 28 checks
     - run W, bab5113
   * - tile sign-off
     - SIGNOFF PASS
     - PASS, 29 checks
     - run W, bab5113
   * - core clock, walker
     - 1.111 ns at SS with OCV, hold at SS and FF
     - setup +0.050 ns (SS), hold +0.008 ns (FF), routed, both modes
     - run W, bab5113
   * - core clock, tile
     - 1.111 ns at SS with OCV, hold at SS and FF
     - setup +0.024 ns (SS), hold +0.011 ns (FF), routed, both modes
     - run W, bab5113
   * - AHB-Lite clock
     - 3.333 ns
     - met in sign-off's ``slack`` at every corner
     - run W, bab5113
   * - flat timing across both levels
     - setup and hold met in both modes at SS and FF, every walker port in
       budget
     - setup +2.4 ps (func, SS), hold +5.5 ps (FF), pass in func and shift
     - run W, bab5113
   * - skew at port registers across the hierarchy
     - 100 ps
     - 86.2 ps (SS), 50.9 ps (FF)
     - run W, bab5113
   * - tile throughput
     - at most 2.0 cycles a visit
     - 1.96 (workload run)
     - run W, bab5113
   * - walker throughput
     - at most 16 cycles a visit
     - 8.32 (workload run)
     - run W, bab5113
   * - walker cells
     - about 26,000 (ceiling 52,000)
     - 20,720 synthesized, 29,369 routed
     - run W, bab5113
   * - top cells
     - about 16,000 (ceiling 32,000)
     - 22,553 synthesized, 52,351 routed
     - run W, bab5113
   * - die area
     - walker at most 17,430 um2, tile at most 186,800 um2
     - walker 17,425 um2; tile 184,082 um2 (420.336 x 437.940 um)
     - run W, bab5113
   * - SLVT share
     - at most 32%
     - walker 1.72%, top 16.68%, whole tile 4.44% (routed)
     - run W, bab5113
   * - walker utilization
     - 52%
     - 53.0% placed, 56.5% routed
     - run W, bab5113
   * - channel width, density
     - at most 12 um, 60%
     - every gap 1.080 to 11.880 um, densest V2 beside W7 at 57.0% placed
     - run W, bab5113
   * - walker IR drop
     - 1% per rail
     - 0.23% (VDD), 0.25% (VSS), 30.42 mW
     - run W, bab5113
   * - tile IR drop
     - 2% per rail, 3% with the walker's
     - 1.33% (VDD), 1.27% (VSS), 253.7 mW; summed 1.56% and 1.51%
     - run W, bab5113
   * - DRC and LVS, both levels
     - the kit's decks
     - both pass (DRC on 40 of 196 walker windows and 379 of 1,892 tile
       windows, as sign-off samples them)
     - run W, bab5113
   * - scan chains
     - every chain shifts
     - walker 4 of 4, tile 48 of 48 (routed netlists)
     - run W, bab5113
   * - floorplan targets
     - the flow's settings
     - walker and tile pass (every walker R0 on the site and M5 grid)
     - run W, bab5113
   * - R and AR latencies
     - 5 cycles, 4 plus stalls
     - asserted on every transfer of every bench run, no failure
     - both benches, run W
   * - coverage
     - 90% of lines and branches
     - lines and branches: walker 99.7% and 99.5%, tile 99.8% and 99.8%
     - run W, bab5113
   * - mutants
     - 85% of all, 70% of control
     - walker 28 of 30 and 20 of 20, tile 26 of 30 and 18 of 20
     - run W, bab5113

The lock check compares the project with locked files kept outside the
repository, so it reads N/A in a clean checkout that has none beside it; run
W's checkout had them, and its lock check passed.

Release 1.1's record commit 4c054f4 adds only the sign-off record
(``runs/signoff.csv``) that run W wrote, and its hand-off manifests name that
commit. A later clean build of cae853a with an empty HOME (12 threads, 51
minutes) first stopped at ``python-check`` on the missing pytest, as intended,
and once pytest was installed it matched every figure of run W that the table
above gives.

Release 1.0
-----------

Release 1.0 is run U at commit 175d9c7. The walker gave SIGNOFF PASS and
the tile SIGNOFF OPEN, on the die-area goal and the 12 um channels (channels
27.8 um). A later clean build of 94a146f (12 threads, 86 minutes) matched run
U's figures.
