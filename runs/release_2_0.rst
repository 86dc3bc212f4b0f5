Release 2.0: the tile at 1.0 GHz
================================

Release 2.0 closes the tile at ``clk`` = 1.0 ns with the same outlines, pins
and cycle counts as release 1.3, and puts spare cells into both levels. The
walker is built again from ``rtl/`` with release 1.2's claim logic folded in,
and the top is laid out again around it with the port stages of the design
review's D1 and D2. This record gives the runs that decided the release, in
order. Figures are setup at SS and hold at FF unless a corner is named; a
figure from the flow is the layout tool's own timer, one from sign-off is
named so. The spare cells have a record of their own, "Spare cells in the
base layers".

The walker
----------

The claim logic went into ``rtl/`` as the same text as release 1.2's patched
RTL. ``make equiv-fold`` takes release 1.2's patched walker RTL from release
1.3's record commit (37d8bf3), finds it the same text as ``rtl/`` and proves
its netlist equal to ``rtl/`` by equivalence (exit 0). The walker's bench is
release 1.2's, the locked testbench with the locked bench patch applied in
the build folder: it passes 15 of 15 on the folded RTL, with coverage of
99.7% of lines and 99.6% of branches and the same surviving mutant as in
release 1.2 (24, a constant bit in ``u_pipe.next_push``).

Placed and routed at 1.0 ns in its outline, with the same macro places and
the same pin file row for row, the walker met timing without a change to the
RTL, so no path was split and no flop added. The two paths that the plan
named as structurally long read +68.6 ps (the upper-bound compare into
``u_pipe.s6_above_upper``) and about +30 ps (the line-buffer read into the
pointer select, ``u_pipe.s7_next_high``) at SS in the flow's timer, and the
worst setup of every run was on the hub inputs at their budget of 725 ps.

.. list-table:: The walker at 1.0 ns (sign-off's slack check)
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold at FF (ps)
     - Cells
     - Utilization placed, routed
   * - W1
     - constraints at 1.0 ns, hold margin 10 ps
     - +20.7 (``rs_data[222]``)
     - +8.4
     - 29,630
     - 53.49%, 56.8%
   * - W2
     - hold margin 20 ps (flow only)
     - -0.4
     - +14.7 (flow)
     - 34,074
     - n/a, 59.0%
   * - W3
     - hold margin 14 ps
     - +11.0 (``rs_data[246]``)
     - +11.9
     - 30,748
     - 53.49%, 57.5%
   * - W4
     - W3 with 16 spare sets
     - see the closing run
     - see the closing run
     - 30,925
     - 53.74%, 57.7%

W2 bought 6 ps of hold for 4,444 hold buffers and lost setup, so W3 keeps a
margin of 14 ps, which leaves about +12 ps at FF for the tile's flat goal of
+10 ps. The spare cells add 0.25 points at placement, so the floorplan check's
band moved from 1.5 to 2 points around the specification's 52% (its
derivation is in "Floorplan and clocking", section "Walker flops and area").

The top
-------

The top started from release 1.3's floorplan and trunk. Every run below is
the top's flow at 12 threads from the floorplan on, judged after the tree and
after global routing before detailed routing was let run.

.. list-table:: The top at 1.0 ns
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route
     - Detailed route
   * - T1
     - release 1.3's RTL and floorplan at 1.0 ns
     - +0.6 ps
     - -75.0 ps (copy A into W0)
     - stopped near 950 violations
   * - T2
     - copies where V1 crosses channels A and B
     - n/a
     - 9,401 overfull gcells, 250% at copy B
     - not run
   * - T3
     - a copy beside each walker; command stage at the mean
     - -81.7 ps (command inputs)
     - 13 overfull gcells, 2 tracks over
     - not run
   * - T4
     - command stage back at -20 ps
     - -64.6 ps (``cmd_valid``)
     - 6 overfull gcells
     - 173,290 violations down to 12,000 in 18 minutes, stopped
   * - T5
     - the port stages (D1, D2) and spare cells
     - -106.7 ps (``res_ready`` into the stage's clock gate)
     - n/a
     - not run
   * - T6
     - the stages' names in the settings, the pin register without a gate
     - -23.0 ps (``cmd_ready``)
     - 516 overfull gcells, banks 77 to 123 ps late
     - not run
   * - T7
     - every pad timed at SS and FF as it goes in
     - -14.8 ps
     - 217 overfull gcells, hold -120 ps into W5's copy
     - not run
   * - T8
     - the copies back in the hub
     - -24.6 ps (command inputs)
     - 4 overfull gcells, -365.5 ps
     - 8,595 violations left after seven iterations
   * - T9
     - detailed routing for up to 30 minutes
     - -10.9 ps, TNS -0.32 ns
     - 1 overfull gcell, -365.5 ps
     - 3,006 violations left after 30 minutes

T1 showed the two long hops of the plan's review (D6). Copy A's line into W0
took 663 ps through a repair inverter (INVx1) that drove 42.7 fF with a slew
of 557 ps, launched by a copy that was clocked late, and the request banks of
W0 to W2 missed into the AR output register.

T2 moved each side's copies to where V1 crosses its channel, so that no walker
was more than about 220 um from its copy. A side's whole bus then entered and
left an 80 x 12 um box, and global routing overflowed there.

T3 to T7 gave each walker its own copies in its port instance, so that the
long wires ended at the copies, which have more than 600 ps at 1.0 ns. The
copies made each bank a tree of 803 flops, and T6 showed that counting 24 ps
a pad left the banks 77 to 123 ps after the walkers' port flops at SS. T7
times every pad at both corners as it goes in and stops where the next would
overshoot, which put every group within -24.7 and +33.6 ps of the walkers'
port flops. After global routing, though, the walkers' taps, whose trunk
lengths are matched, were 140 ps later than the hub's at FF, and the 5,168
paths from the hub into the copies needed hold buffers at the corners of V2,
which overflowed. The copies went back to the hub.

T5 showed that ``res_ready`` must not reach a clock gate's enable: the gate's
clock ran 200 ps ahead of the registers' and asked 60.6 ps of setup. The pin
register of each output stage now takes its load as a select.

T8 and T9 hold every change that was kept. Both route globally with at most
one overfull gcell, but the detailed router cannot close the corners of V2
with channels A and B, where the buses from the hub turn: 6,300 of T8's
violations lie where V2 crosses channel B and 2,300 where it meets channel A,
almost all on M6 and M7, on the repeaters of the copies' lines into W4 to W7
and of the command beats. Against release 1.3's layout the top has 12% more
wire (2.37 against 2.12 million um) and 4,330 repair buffers after global
routing against 2,633, since every long hop is 111 ps shorter. A lower hold
margin at global route changed little (1,509 hold buffers against 1,592),
and a 25% cut of M6 and M7 for the global router overflowed 13,409 gcells.

Three more trials on T9's layout were judged at placement or global route
and dropped: a third copy beside row 2 for W6 and W7 (24.4% of the die over
what detailed routing can fill, against 18.5%, and 78 overfull gcells), a hub
without V2 (19.5%), and cell padding of one site each side (detailed
placement failed, DPL-0033). Two of these layouts also stopped the clock
stage in the scan restitch, where repair had sized a chain's own inverter to
a clock inverter (design review, D11); the search now takes it.

Closing run of release 2.0
--------------------------

A clean clone of 472ed92 on an empty build folder with an empty HOME ran
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in 25 minutes. The walker
was built and signed off first, and its record is commit 402614c.

::

    SIGNOFF PASS rse_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=32.745 period_ns=1 setup_slack_ns=0.022238 hold_slack_ns=0.012031
    FLOW-FAIL: route: 3006 router violations left, see build/rse_tile/reports/route_drc.rpt

The top's flow is deterministic at a fixed thread count and stopped where T9
did. Its route was kept as ``routed_unclean``, and sign-off's slack,
parasitics, clocks, electrical, power and IR checks were run on it with a
copy of the tile's configuration that names that DEF (its own ``--out``).
That layout has not been through the ECO stage, so the figures show where the
top stands, not what it would sign off at.

.. list-table:: Release 1.3 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.3 (closing run 3, 1.111 ns)
     - Release 2.0 (closing run, 1.0 ns)
   * - walker sign-off
     - PASS (``rse_walker_eco``, 29 checks)
     - PASS (``rse_walker``, 28 checks)
   * - walker setup, hold
     - +56.4 ps, +5.8 ps
     - +22.2 ps, +12.0 ps
   * - walker power, IR drop
     - 30.5 mW, 0.226%
     - 32.7 mW, 0.262% and 0.252%
   * - walker cells (synthesis), utilization routed
     - 21,538, 56.9%
     - 21,305, 57.7% (53.74% placed, against the specification's 52%)
   * - tile sign-off
     - PASS (29 checks)
     - not run; detailed route left 3,006 violations
   * - tile setup, hold
     - +27.5 ps, +10.3 ps
     - -297.2 ps, -12.3 ps (unclean route, before the ECO)
   * - port registers against the mean (sign-off)
     - 47.2 ps at SS
     - 90.4 ps at SS, 73.2 at TT, 67.0 at FF (unclean route)
   * - tile power
     - 256.0 mW
     - 275.5 mW (unclean route)
   * - tile IR drop
     - 1.334% and 1.272%
     - 1.615% and 1.476% (unclean route)
   * - hold cells of the top
     - 8,161
     - 8,046 (unclean route, before the ECO)
   * - spare cells
     - none
     - walker 16 sets (288 cells), top 32 sets (576 cells)

The top's worst setup path is a register's own hold loop in the dispatcher
(``u_dispatch.live[212]``) that repair led through a detour of weak
inverters after global routing, 507 endpoints miss by 23.64 ns in all, and
the command input stage's register ``u_dispatch.u_input.q[237]`` lies 90.4
ps before the mean at SS. The hub and the walkers' taps, whose trunk lengths
are matched, part after routing by more than the pads were timed for at
placement, so the command stage, padded against the placement's estimate,
lands early. The routed picture of that unclean top, with the trunk drawn, is
``runs/rse_tile_route_2_0_unclean.png`` (``scripts/trunk_picture.py`` on
``build/rse_tile/routed_unclean_filled.def``), and the routed walker of the
closing run is ``runs/rse_walker_route_2_0.png``.

What failed or was not run
--------------------------

- The top has no routed layout at 1.0 ns that detailed routing closes, and
  release 2.0 is not signed off. The top's sign-off, the ECO stage, flat
  timing across both levels, the group offsets and port registers of flat
  timing, the own checks that read the final top, ``make handoff`` and
  ``signoff run --release`` were not run.
- The figures of the top above come from a layout with 3,006 router
  violations that did not pass the ECO stage.
- Release 1.3's walker figures in the table are ``rse_walker_eco``'s; its
  IR drop is the larger rail of closing run 3's walker.

The register crossing repairs and the hub's exit
------------------------------------------------

Three faults of the top's RTL were mended (design review, D13 to D15), with
the tests of ``rse_tile_crossing_tb``, and the walker was brought back inside
the floorplan check's band of 1.5 points around 52% (D16). All of it went
through one layout run, closing run A below, and the top's layout then closed
at 1.0 ns for the first time.

The walker
~~~~~~~~~~

The walker's logic may now use the kit's smallest cell sizes. Synthesis maps
its registers' load muxes to OAI22xp5 in place of AO32 and OA332, and gives
3,506.8 um2 of cells against 3,684.5 um2. Placement and repair settings were
tried first and gave at most 29 um2, each at 7 to 21 ps of setup.

.. list-table:: The walker before and after
   :header-rows: 1

   * - Figure
     - Closing run of release 2.0
     - Closing run A
   * - placed utilization (floorplan check, 52% within 1.5 points)
     - 53.74% (band widened to 2 points)
     - 52.76%
   * - routed utilization
     - 57.65%
     - 56.49%
   * - cells (synthesis)
     - 21,305
     - 22,542
   * - sign-off setup (SS), hold (FF)
     - +22.2 ps, +12.0 ps
     - +24.9 ps, +9.1 ps
   * - power
     - 32.7 mW
     - 32.7 mW

The worst hold is now on ``cmd_data[0]`` to ``[2]`` at their 0 ps minimum
budget. The route stage repairs it to 13.7 ps against the 14 ps margin, and
extraction reads 9.1 ps.

The top at global route
~~~~~~~~~~~~~~~~~~~~~~~

The trials below start from the tree stage of the closing run of release
2.0 and run the route stage's global route and repairs with a script of their
own (4 threads). Slack is the layout tool's at SS.

.. list-table:: Trials at global route
   :header-rows: 1

   * - Trial
     - Change
     - Before repair
     - After setup repair
     - After the second global route
   * - G1
     - the route stage as it stands
     - -653.8 ps
     - -176.1 ps
     - -359.9 ps
   * - G2
     - the tool's repair price at 20 (``set_opt_config -area_per_period``)
     - -653.8 ps
     - -125.8 ps
     - -443.7 ps
   * - G3
     - G2 without hold repair
     - -653.8 ps
     - -125.8 ps
     - -399.3 ps
   * - G4
     - G2 with the second route incremental
     - -653.8 ps
     - -125.8 ps
     - -320.3 ps, an overflow of 209,490 to clear

G3 showed that the second global route, not hold repair, undid the repairs:
it routes every net again, round the crowded places, and the repairs made for
the first route no longer fit. The worst paths then read 600 to 1,100 um of
wire for 1 to 22 um of distance (``report_failing_paths``). The
dispatcher's live flags, the register file's error fields and its read decode
had their next-state gates 300 um away, in the bank beside W1, where the vote
of the floorplan had put them with their predecoded IDs.

Runs L1 to L3 take a free gate into the group of all its loads before the
vote, and P1 adds a placement blockage of 60% over the hub's exit.

.. list-table:: The top with the gates beside their registers
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Detailed route
   * - L1
     - gates join the group of all their loads, price 20
     - -18.4 ps after setup repair, -217.6 ps after the second route;
       23,438 tracks over 115% of what detailed routing fills
     - 11,396 violations after 30 minutes, 10,645 of them around the hub's
       corner with V2 and channel B
   * - L2
     - L1 with a second round of repair on the second route and an
       incremental third route
     - -87.6 ps, 99,315 tracks over 115%
     - 72,247 after 30 minutes
   * - L3
     - L1 at the tool's default price
     - -185.2 ps
     - 7,939 after 20 minutes, stopped
   * - P1
     - L3 with the hub's exit capped at 60% during global placement (6
       threads, RTL and walker before the repairs)
     - -255.1 ps, 5,742 tracks over 115%, none short
     - 100 to 250 violations for 30 minutes, all mended by the tool's
       marker repair: clean

In L1 the copies stood in 10 um squares of the hub's exit that held 89 to 96%
of cells, and the violations lay there. The cap spreads them, and P1 was the
first layout of the top at 1.0 ns that detailed routing closed. L2's second
round added repair buffers in the crowd and was dropped, and so was the price
of 20, which added area in the hub for little.

Closing run A
~~~~~~~~~~~~~

A clean clone of 119f06d on an empty build with an empty HOME ran ``make
signoff THREADS=12 SIGNOFF_FLAGS=--record``. The walker gave SIGNOFF PASS
(28 checks). The top's global route read -77.6 ps at SS and +9.4 ps at FF,
and detailed routing closed in seven iterations (176 s for the whole route
stage). The ECO stage started at -56.6 ps and stopped after its six rounds:

::

    eco: 48 slew violations, setup -33.3 ps at SS, hold 7.6 ps at FF after round 1
    eco: 27 slew violations, setup -56.5 ps at SS, hold 7.1 ps at FF after round 2
    eco: 6 slew violations, setup -45.6 ps at SS, hold 7.4 ps at FF after round 3
    eco: 1 slew violations, setup 2.6 ps at SS, hold 7.5 ps at FF after round 4
    eco: 1 slew violations, setup 2.6 ps at SS, hold 7.5 ps at FF after round 5
    eco: 1 slew violations, setup -18.3 ps at SS, hold 7.5 ps at FF after round 6

The slew left was at ``rebuffer2553/A`` (395 ps against 320), an input of W2's
result slots in V2 beside the hub, on a net that the router took 50 um east
over W5 and back. Repair put buffers on it in every round, and the route of
the last piece kept its detour. The ECO stage now hands such a layout to the
layout tool's own repair of routed layouts, which routes late and detoured
nets again and takes back rounds that lose, and fails only if something is
left after it.

Closing run B
~~~~~~~~~~~~~

A clean clone of 6afe857, which adds the routed repair to the ECO stage, ran
the same command (walker and top alike deterministic at 12 threads, so both
layouts up to the ECO stage equal closing run A's). The ECO's six rounds gave
the same figures, and the routed repair then closed the slew and kept setup:

::

    eco: 1 slew violations, setup -18.3 ps at SS, hold 7.5 ps at FF after round 6
    eco: 0 slew violations, setup 2.6 ps at SS, hold 7.5 ps at FF after the routed repair

The top then ran to its GDS, and sign-off judged it (``SIGNOFF FAIL
rse_tile``, 26 checks passed, crossings, slack and clocks failed):

::

    fail synchroniser/u_reset.u_core_sync.stage2*: u_reset.u_bus_sync.stage2*: matches no crossing that an earlier entry has not taken
    fail setup/func/SS: -0.004728 ns (at least 0), cmd_upper[60] to u_dispatch.u_input.q[132]$_DFF_P_/D; 34 of 27363 endpoints miss, by 0.0945 ns in all
    fail port_skew/func/SS/clk: 0.069124 ns (at most 0.05), u_port_w6.u_rq_bank.q[19]$_DFF_P_/CLK at 0.6097, mean 0.5406; 4 of 1115 port registers over
    fail port_skew/func/TT/clk: 0.066227 ns (at most 0.05), ...; 2 of 1115 port registers over
    fail port_skew/func/FF/clk: 0.062984 ns (at most 0.05), ...; 1 of 1115 port registers over

The crossings entry still named the hclk reset's synchronizer, which no longer
crosses to ``clk`` since the register handshake runs through ``hrst_n``; the
entry now names the core reset's alone. The setup misses are the command
inputs into the command input stage, each behind five hold buffers that the
ECO's trim kept for 15 ps of hold at FF; the trim now keeps 10 ps. The port
skew is four registers of W6's request bank, up to 69.1 ps after the mean at
SS, against 90.4 ps for the worst register on the unclean route of the first
closing run. Every other check passed: router and DRC violations 0, LVS,
electrical (no slew or capacitance over its limit), power 275.2 mW, IR drop
1.461%, hold +6.9 ps at FF, shift mode met with +268 ps of setup at SS.
``make signoff`` stopped at the failed sign-off, so the own checks did not
run.

.. list-table:: Release 2.0's top before and after
   :header-rows: 1

   * - Figure
     - Closing run of release 2.0 (unclean route)
     - Closing run B
   * - detailed route
     - 3,006 violations left
     - 0
   * - sign-off setup (SS), hold (FF)
     - -297.2 ps, -12.3 ps
     - -4.7 ps (34 command inputs), +6.9 ps
   * - port registers against the mean at SS, TT, FF (limit 50 ps)
     - 90.4, 73.2, 67.0 ps
     - 69.1, 66.2, 63.0 ps (4, 2 and 1 of 1,115 over)
   * - slew or capacitance over the limit
     - 56 pins
     - none
   * - power, IR drop
     - 275.5 mW, 1.615%
     - 275.2 mW, 1.461%
   * - wire
     - 2.37 million um (run T8)
     - 1.87 million um

Closing run C
~~~~~~~~~~~~~

A clean clone of 5b47691, with the crossings entry mended and the ECO's hold
trim keeping 10 ps, ran the same command. The walker and the top up to the
ECO stage were again those of closing run A. The trim took 270 hold buffers
off against 205, and the ECO ended with the routed repair:

::

    eco: 1 slew violations, setup -39.8 ps at SS, hold 7.8 ps at FF after round 6
    eco: 0 slew violations, setup 8.3 ps at SS, hold 7.8 ps at FF after the routed repair

Sign-off's crossings check now passes. Its setup at SS reads 9.6 ps below the
ECO's timer and misses on three command inputs:

::

    fail setup/func/SS: -0.001292 ns (at least 0), cmd_lower[16] to u_dispatch.u_input.q[216]$_DFF_P_/D; 3 of 27363 endpoints miss, by 0.001893 ns in all

Its clocks check fails as in closing run B, on the same four registers of
W6's request bank:

::

    fail port_skew/func/SS/clk: 0.066589 ns (at most 0.05), u_port_w6.u_rq_bank.q[19]$_DFF_P_/CLK at 0.6073, mean 0.5407; 4 of 1115 port registers over
    fail port_skew/func/TT/clk: 0.06404 ns (at most 0.05), ...; 2 of 1115 port registers over
    fail port_skew/func/FF/clk: 0.061012 ns (at most 0.05), ...; 1 of 1115 port registers over

The verdict was ``SIGNOFF FAIL rse_tile`` with 27 checks passed and slack
and clocks failed. Router and DRC violations were 0, LVS and electrical
passed, power was 275.2 mW, IR drop 1.461% (VDD) and 1.404% (VSS), and hold
+7.3 ps at FF. The record commit is 44c2446. The sign-off excerpts of runs
B and C are ``runs/signoff_2_0_closing_b.txt`` and
``runs/signoff_2_0_closing_c.txt``.

The command inputs' window is narrow because the command input stage's clock
branch lands before the mean register at SS and after it at FF, so every hold
buffer on them costs setup. With the trim at 10 ps, 34 endpoints that missed
in closing run B came down to three. The registers of W6's request bank land
61 to 67 ps after the mean at every corner. Neither was mended here, since a
fourth closing run would not have ended in this session.

What failed or was not run after the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top of release 2.0 is not signed off (closing run C: setup -1.3 ps at
  SS, port registers 66.6 ps from the mean against 50).
- ``make signoff`` stops at the top's failed sign-off, so no own check ran
  in closing runs B and C: flat timing, group offsets, port-register skew
  across the hierarchy, IR summed, SLVT, hold cells by class, the top's scan
  shift, ``make handoff`` and ``signoff run --release``.
- The trials G1 to G4 ran the route stage's repairs in a script of their
  own, and P1 ran at 6 threads on the RTL and walker before the repairs.
- The walker's scan shift, spare list and equivalence were checked on this
  walker by the own checks outside the closing runs.

Port registers and flat timing of the top
-----------------------------------------

This section mends closing run C's two sign-off misses and the flat timing
misses that its own checks, run afterwards, found (design review, D17 to
D20, and B19).

Closing run C's final layout, read afterwards by the own checks that its
``make signoff`` never reached (``make -k own-checks`` on its build folder),
failed flat timing at every corner in both modes: the command inputs' setup
-49.6 ps at SS, the result outputs' hold -25.3 ps at FF and -18.4 ps at TT,
and port-register skew 121.4 ps at W4's ``cmd_data`` against 100. The IR sum
(1.685% and 1.650%), the channels, the four-state checks and the scan shift
of the walker passed. Four causes were read from its reports:

- Three chains of the top (32, 34 and 35) began or ended in the request
  banks of W0 and W6, which stand at the walkers' depth. A chain's ends are
  on port paths, so sign-off's clocks check held them to the top's mean:
  ``u_port_w6.u_rq_bank.q[19]`` was the head of chain 35, 66.6 ps after it
  at SS.
- The ECO's pads went after the walker taps and drove the taps' whole nets.
  W1, W4 and W5 were measured 59 to 66 ps early on the routed layout and
  took three pads each, and landed 57 to 64 ps after the other walkers in
  the final one (flat at SS: 663 to 679 ps against 614 to 620), which is the
  121.4 ps skew.
- Flat timing counts the port budgets from the mean of all registers, of
  which the walkers hold 85% (8 x 7,951 flops against 11,088 in the top).
  On the routed layout it read every ``clk`` input's setup 26.7 ps lower
  than the top's view and every output's hold 41 ps lower; on the final
  layout, after the pads, 56.3 and 61.5 ps. The ECO kept 12 ps of hold on
  the result outputs in the top's view alone.
- The flow's own timer read the command inputs' setup 9.6 ps above
  sign-off, and the ECO ended on +8.3 ps.

Trials T1 to T5 ran the flow on a copy of the build folder at 12 threads,
from the first stage that each change touched:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - chain ends outside ``u_port_w*``; the ECO's budgets cover flat timing
     - stopped in the ECO, once the pads were seen to go after the taps
   * - T2
     - pads ahead of the taps
     - the ECO's snapshot of the cells was overwritten by a loop variable,
       every cell was taken as new, and the router stopped with 94,183
       violations
   * - T3
     - the loop mended
     - sign-off slack passes (+10.0 ps setup, +10.2 ps hold); clocks fail on
       ``u_dispatch.cmd_ready`` 54.2 ps before the mean at SS; flat timing
       in ``func`` passes at TT and FF and fails at SS on W7's request gate,
       105.6 ps before the walker's ``rq_valid`` flop
   * - T4
     - pads before bank gates that lead by more than 85 ps
     - stopped for T5
   * - T5
     - pads before the command and result stages' taps where their earliest
       register lies more than 30 ps before the mean at SS, in the timer's
       derated arrivals
     - sign-off slack (+10.9 ps setup at SS, +9.5 ps hold at FF) and clocks
       pass; flat timing passes in ``func`` and ``shift`` at SS, TT and FF
       (setup +12.2 ps, hold +11.9 ps, skew 85.1 ps)

In T5 the ECO measured the offsets on the routed layout (inputs -20.0 ps of
setup and +17.3 ps of hold, outputs -10.6 ps of setup and -39.3 ps of hold),
the flat mean moving 30.5 ps at SS and 16.9 ps at FF with the pads, and
tightened the inputs' setup by 50.6 ps and the outputs' hold by 56.8 ps. It
put nine pads ahead of walker taps (three on W1 and W5, two on W4, one on
W2), one ahead of each of the request gates of W5 and W7, and one ahead of
the command stage's tap. The walkers' port flops then spread over 29 ps at
SS in the flow's final report, against 64 in closing run C. The flow's
finish stage read the command inputs' hold -1.2 ps at FF where sign-off read
+9.5 ps, since each picks its own register nearest the mean as the budgets'
reference.

Closing run D
~~~~~~~~~~~~~

A clean clone of ff7c543, with an empty build folder and an empty ``HOME``,
ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. The walker is the
layout of closing runs A to C. The top's ECO took the same steps as trial
T5 (nine walker pads, two gate pads, one pad before ``ctap_cmd``; inputs'
setup tightened by 50.6 ps and outputs' hold by 56.2 ps) and ended with the
routed repair:

::

    eco: command stage from -52.5 to -25.3 ps against the mean at SS, 1 pads before ctap_cmd
    eco: 0 slew violations, setup 0.3 ps at SS, hold 4.5 ps at FF after the routed repair

Both levels signed off (``runs/signoff_2_0_closing_d.txt``):

::

    SIGNOFF PASS rse_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top in closing runs C and D
   :header-rows: 1

   * - Figure
     - Closing run C
     - Closing run D
   * - sign-off setup at SS
     - -1.3 ps
     - +10.9 ps
   * - sign-off hold at FF
     - +7.3 ps
     - +9.5 ps
   * - port registers against the mean, SS / TT / FF
     - 66.6 / 64.0 / 61.0 ps
     - 26.5 / 19.0 / 18.1 ps
   * - flat setup at SS, func
     - -49.6 ps
     - +12.2 ps
   * - flat hold, func (worst corner)
     - -25.3 ps (FF)
     - +11.9 ps (FF)
   * - flat port-register skew across the hierarchy
     - 121.4 ps (SS)
     - 85.1 ps (SS)
   * - power, workload
     - 275.2 mW
     - 275.4 mW
   * - IR drop, top, VDD / VSS
     - 1.461% / 1.404%
     - 1.431% / 1.365%
   * - hold cells in the top
     - not counted
     - 7,811 (526 from the ECO)
   * - SLVT, top / whole tile
     - not run
     - 21.56% / 5.46%

Every own check passed after it (``make -k own-checks``): the four-state
and scan shift checks of both levels, SLVT, the floorplan checks, the
channels, the IR sum (1.655% and 1.611%) and flat timing in both modes at
SS, TT and FF. Flat timing's goals: port registers within 40 ps of the mean
met (28.4 ps at SS), hold of +10 ps met (+11.9 ps at FF), port-register
skew under 100 ps met (85.1 ps); group arrivals within 10 ps of their
designed offsets missed (bank_w5 +65.8 ps at SS, the link stages -53.5 ps
at TT). ``make hold-classes`` counts 7,811 hold cells in the top: 3,635 on
the AXI inputs, 1,727 on the command inputs, 316 between walkers and banks,
1,564 elsewhere from repair and 526 before output ports from the ECO. The
record commit is 570a92e, and ``runs/rse_tile_route_2_0.png`` is this run's
routed top with the trunk drawn. At 570a92e, on the same build folder,
``make handoff`` passed (pins and budgets; the walker's budget file now holds
the 1.0 ns budgets, committed at c43e7a4), and at c43e7a4 ``signoff run
--release`` passed on ``rse_walker`` (29 checks) and ``rse_tile`` (30
checks).

What failed or was not run after closing run D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Flat timing's goal on group arrivals is missed, as in release 1.3.
- The flow's finish stage reads the command inputs' hold at -1.2 ps at FF
  where sign-off reads +9.5 ps, since each picks its own register nearest
  the mean as the budgets' reference; the flow's figure is not a check.
- The settings keep the command stage's offset at -20 ps, against the
  plan's 0 ps (design review, D20); the ECO's pad takes it towards the mean.
- The ECO's flat offsets are measured on 24 ports of each direction and
  moved by an estimate of the pads' shift; closing run D's flat setup at SS
  came out 12 ps above the ECO's own +0.3 ps.
