Release 1.3: the top's clock trunk
==================================

Release 1.3 replaces the top's stock clock tree with a trunk designed from
the floorplan (floorplan document, "Clocking"). This record covers the
development runs of 2026-12-24 and 2026-12-25 on main, all with release
1.2's walker views, up to closing run 3, which signed off release 1.3 (its
section near the end compares it with release 1.2). Figures named
"estimate" come from the clock stage's placement parasitics; the trunk built
alone is routed and extracted.

The first structure
-------------------

The plan's feed runs up V2 from the clock pin to channel B and west to the
balance point at V1. In run D1 the hub's tap hung under the H branch beside
W4 and W5, as the plan's fix for R1 asks. With its 7,643 registers and 48
clock gates it landed 140 to 170 ps after the walkers' port flops before any
padding, so its tap moved up to the feed at V2 and channel B. Padding that
counted each unit from its own tap put the hub 47 ps early, because the
hub's tap no longer has a matched stage. Units outside the matched level now
aim at the latest matched tap. The padding buffers first went in with a
delay of 14 ps each, which overshot the banks by 40 to 110 ps, and the
BUFx4's delay at the gates' clock pins is about 24 ps at SS. A last fault
was in the order of the stage: the trunk's wide-wire rule was set after the
padding, so every matched tap moved 70 ps earlier once repair re-estimated.

Run R1 routed that structure and stopped with 1,817 router violations left,
1,027 of them in the 20 um square at the crossing of V2 and channel B, where
the feed, the H branch, the hub's stage and the near taps' detours all meet
the hub's own wires. Runs R2 (no length matching) and R3 (no wide-wire rule)
stopped at 1,232 and 720 violations after ten rounds, so neither rule alone
was the cause.

The second structure
--------------------

The feed now runs west along the south margin and up V1, so that no trunk
cell stands at the crossing of V2 and channel B. The hub's driver stands at
the balance point, and the H branch ends between W4 and W5.

.. list-table:: Run T2: the trunk alone on the empty floorplan, routed and extracted (no derate; taps without a walker loaded with 20 fF)
   :header-rows: 1

   * - Taps
     - SS (ps)
     - FF (ps)
     - Tap stage (um)
   * - W0, W1, W2, results (branch A)
     - 281.5 to 291.3
     - 198.4 to 203.6
     - 198.9 to 199.0
   * - W4, W5 (branch H)
     - 272.7, 276.3
     - 192.1, 195.7
     - 198.9
   * - W3, W6, W7, commands (branch C)
     - 286.3 to 295.3
     - 203.1 to 207.4
     - 198.9 to 199.8
   * - hub (own driver at the balance point)
     - 227.0
     - 157.2
     - 175.3, not matched

The three branch stages routed to 146.3 to 147.4 um, the shortest (C) from
72 um direct, and no router violation was left. Branch H, with two drivers
at its end against four on A and C, lands about 10 ps early; no dummy load
evens it out yet.

Run D2 took the same structure through the clock stage. After repair the
estimate reads:

.. list-table:: Run D2 at the clock stage, mean arrival against the walkers' port flops (ps, estimate)
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - walkers' port flops (each against their mean)
     - -9.9 to +10.9
     - -7.2 to +7.8
   * - banks, each against its own walker
     - -3.0 to +17.9
     - -18.3 to -8.2
   * - hub
     - +56.7
     - +2.1
   * - link stages
     - +64.5
     - +3.8
   * - command input stage
     - -3.7
     - -24.6
   * - result stage
     - +0.9
     - -23.2

The hub stays late at SS because its deepest unit is already later than the
walkers' depth, and padding can only add delay. The padded groups land early
at FF, because a chain of BUFx4 shrinks more from SS to FF than the
walker's own tree does. Run R4 routed D2 and was stopped after ten rounds of
detailed routing, at 1,115 violations and not converging. Global routing
read setup 419 ps short at SS (R1: 310, R2: 206, R3: 267), on a hub path (``next_id_stepped`` to
``next_id_live``) whose data alone takes 1,460 ps through long inverter
chains. Runs X1 (no trunk routing rule at all) and X2 (layers only) read
232 and 262 ps short at global routing on the same kind of path, so the
setup miss is not the trunk's wires. They were stopped after seven rounds
of detailed routing at 892 and 798 violations, where release 1.1's top had
595 after six and none after nine. The trunk's rules make routing somewhat
harder (R4 had 1,115 after ten rounds), but most of the trouble comes with
the new top as a whole. Its clock stage put in 4,617 hold buffers (release
1.1's put in 5,566) and about 330 padding buffers, and the hub's paths miss
setup, so repair crowds the hub's end of V2 and channel B. Which of these
binds was not traced.

Run X3, the second structure with every rule but no padding, was stopped
after seven rounds at 1,946 violations (260 ps short at global routing), so
the padding is not the cause either. Run X4 built the top with release 1.2's
own flow and stock tree (32359e3), but with release 1.2's walker views, at 4
threads. Its clock stage read 198 ps short, global routing 315 ps short, and
detailed routing had 1,451 violations after six rounds, where release 1.1's
top had 595 after six and none after nine. Run X5 repeated X4 at 12
threads, as release 1.1's top was built, and gave the same figures (placement
173 ps short with ideal clocks, the clock stage 198 ps short, 38,592 and
4,741 violations in the first two rounds), so the thread count is not the
cause. The trouble comes with release 1.2's walker views, and not with the
trunk; release 1.3's flow even places them better (11 ps short). Yet the two
views differ very little: the ports' timing moved by at most 12 ps
(``rq_addr``) and ``rst_n``'s by 53 ps, and the clock insertion by 1.1 ps.
Run X6 placed release 1.1's own synthesized netlist with the new views in
release 1.3's flow and read 57 ps short. The top's placement is that
sensitive to small changes in its inputs, and release 1.1's +21 ps at
placement is one outcome of it rather than a margin. Two more placements
of run D2's netlist show the same: a density of 0.50 in place of 0.55 read
215 ps short (run P1), and placement without timing 194 ps short (run P2).
What makes the top's placement so sensitive was not traced, but in X4, R4
and D2 alike the worst path is the same loop: from the dispatcher's
``next_id_stepped`` in the hub to logic beside the command input stage at
the west edge and back to ``next_id_live``, some 540 um each way along
channel C. The loop's logic lands either near the hub or near the command
pins, and the placement decides which, so the loop is the first thing to
look at. It is the dispatcher's look-ahead of the next scan ID's live bit
(``next_id_live <= live[held ? next_id_stepped : next_id]``), whose select
``held`` is a flop of the command input stage at the west edge, while the
256 live bits and both IDs sit in the hub. In R4 the cells that repair
remapped on it (``remap*``) stand beside the command input stage. The walker views' port timing moved by at most 12 ps
(``rq_addr``), and ``rst_n``'s by 53 ps.

The loop fixed: run E1
----------------------

Run E1 took the second structure with the dispatcher's ``held`` flag in the
hub rather than in the command input stage, so that the look-ahead's select
and both IDs sit with the live bits. The top placed with +24.5 ps at SS
(ideal clocks, worst path ``cmd_valid`` into ``held``), global routing read
55 ps short and detailed routing converged (21,583, 454, 123, 14 and, after
eight rounds, no violation). The ECO and finish stages then ran to the end:
+9.5 ps of setup at SS and +5.1 ps of hold at FF in the flow's own view. In
this run the command tap still clocked ``held``, 540 um away, which the next
commit corrects (run E2).

.. list-table:: Run E1, routed and extracted, against release 1.2 (run Z)
   :header-rows: 1

   * - Measure
     - Goal
     - E1
     - Release 1.2
   * - flat setup, func at SS
     - at least +20 ps
     - +22.1 ps
     - +1.9 ps
   * - flat hold, func at FF
     - at least +20 ps
     - -1.0 ps (``cmd_root[1]`` into the command input stage), fails
     - +4.0 ps
   * - flat hold, func at SS
     - at least +20 ps
     - +25.4 ps
     -
   * - port-register skew across the hierarchy
     - at most 60 ps (limit 100)
     - 143.7 ps at SS, 81.1 ps at FF (W5's ``res_valid`` into its bank's
       gate), fails the limit at SS
     - 86.9 ps, 51.3 ps
   * - group means against the mean of all groups
     - within 10 ps at SS and FF
     - walkers' port flops -36.9 to +25.4 ps, banks -47.5 to +26.1 ps, command
       input stage +85.8 ps (SS)
     - not measured
   * - the five named paths, with their clock paths expanded
     - at least +20 ps
     - R input to W0's line bank +116.2 ps (setup, SS), R input to W5's
       line bank +92.7 ps (hold, FF), ``cmd_valid`` into the command input
       stage +34.7 ps (setup, SS), result outputs +27.5 ps (hold, FF), W0's
       request bank to the AR queue +119.7 ps (setup, SS)
     - ``cmd_valid`` +1.9 ps, result outputs +4.0 ps
   * - common delay of tap pairs that exchange data
     -
     - 30 pairs; for example the command input stage and the hub part at
       ``ctrunk_feed_2`` after 133.4 ps (SS), W7 and the command input stage
       at ``ctrunk_bal_c`` after 209.4 ps
     - no taps
   * - hold-repair cells in the top (``scripts/hold_classes.py``)
     - at most 3,700
     - 9,307: scan links 23, AXI inputs 3,497, command inputs 2,658,
       walker-to-bank 0, other 3,129
     - 7,334: 30, 4,163, 2,147, 563, 431
   * - ``hclk``'s route and its coupling to the trunk
     -
     - 379 um (306 um on M7), 52.5 fF, no coupling to the 28 trunk nets
     - 554 um, no trunk
   * - top cells
     -
     - 53,631 (22,545 from synthesis)
     - 52,351

Three things cost the goals. First, the router matched the tap and branch
stages only where it had room: in the whole top ``ctrunk_a_w1`` routed
11.3 um, ``ctrunk_a_res`` 69.9 um, ``ctrunk_a_w2`` 163.7 um, ``ctrunk_bal_h``
83.3 um and the H tap stages 74 and 79 um, where every other stage reached
its level's length (199 and 147 um). W1, W4 and W5 and their banks therefore
land 35 to 48 ps early. Second, a bank's clock gate is itself the register
that captures its walker's valid strobe, and padding the gate's registers up
to the walkers' depth left the gate's clock pin about a gate and its tree
ahead of the walker's port flops, which is the 143.7 ps of skew. Third,
``held`` was still clocked from the command tap. The flow's drop analysis at
the finish stage read 5.11% (VDD) and 4.05% (VSS), against 4.50% and 3.54%
for release 1.1's layout, whose sign-off read 1.33% and 1.27%; the sign-off
command was not run on E1.

Run E2: ``held`` clocked from the hub
--------------------------------------

Run E2 is E1 with ``held`` clocked from the hub's tap. It
routed with no violation as well and ran to the end of the flow. ``rse_tile_trunk_alone.png`` beside this record shows the trunk of run T2
alone.

.. list-table:: Runs E2 and E1, flat with the ECO'd walkers
   :header-rows: 1

   * - Measure
     - Goal
     - E2
     - E1
   * - flat setup, func at SS
     - at least +20 ps
     - -16.4 ps (``cmd_valid`` into ``cmd_ready``), fails
     - +22.1 ps
   * - flat hold, func at FF
     - at least +20 ps
     - +0.8 ps (``cmd_lower[55]`` into the command input stage)
     - -1.0 ps, fails
   * - port-register skew
     - at most 60 ps (limit 100)
     - 142.1 ps at SS (W5's ``res_valid``), 79.7 ps at FF
     - 143.7 ps, 81.1 ps
   * - group means against the mean of all groups
     - within 10 ps
     - +47.8 ps at SS (link stages), -32.8 ps at FF (W5's bank); command
       input stage -10.0 and -2.9 ps
     - +85.8 ps (command input stage, SS)
   * - named paths at their corners
     - at least +20 ps
     - 109.2, 93.7, -16.4, 32.4 and 134.2 ps
     - 116.2, 92.7, 34.7, 27.5 and 119.7 ps
   * - hold-repair cells in the top
     - at most 3,700
     - 7,927 (scan links 19, AXI inputs 3,314, command inputs 1,254,
       walker-to-bank 0, other 3,340)
     - 9,307

The command inputs pull the command input stage's clock both ways:
``cmd_valid``'s setup at SS wants it late, and the command bits' hold at FF
early. E1's stage landed 86 ps late at SS with ``held`` on its tap and met
setup but not hold; E2's lands 10 ps early and meets hold by 0.8 ps but
misses setup by 16.4 ps. The padding shrinks more from SS to FF than the
walkers' trees do, which narrows that window further.

Run E3: the bank gates straddle the walkers' depth
--------------------------------------------------

A bank's clock gate is itself the register that captures its walker's valid
strobe, and padding only its registers up to the walkers' depth left the
gate's clock pin a gate and its tree early, which was the 142 to 144 ps of
skew in E1 and E2. Run E3, main's layout, pads each bank gate by half that
difference more, so that the gate's clock pin and its registers straddle the
walkers' depth. It routed with no violation after fifteen rounds. Its routed
picture is ``rse_tile_route_e3.png`` beside this record (every net drawn,
the trunk not singled out).

.. list-table:: Run E3 against E2 and release 1.2, flat with the ECO'd walkers
   :header-rows: 1

   * - Measure
     - Goal
     - E3
     - E2
     - Release 1.2
   * - flat setup, func at SS
     - at least +20 ps
     - -12.1 ps (``cmd_valid`` into ``cmd_ready``), fails
     - -16.4 ps
     - +1.9 ps
   * - flat hold, func at FF
     - at least +20 ps
     - -12.0 ps (``cmd_upper[65]`` into the command input stage, TNS
       -68.3 ps), fails
     - +0.8 ps
     - +4.0 ps
   * - port-register skew
     - at most 60 ps (limit 100)
     - 98.1 ps at SS (W0's ``rs_data``), 56.6 ps at FF, within the limit
     - 142.1 ps, 79.7 ps
     - 86.9 ps, 51.3 ps
   * - group means against the mean of all groups, SS
     - within 10 ps
     - walkers -57.6 to +7.7 ps, banks -12.5 to +57.9 ps, command input
       stage -32.9 ps, result stage -41.3 ps, hub +21.1 ps
     - within 47.8 ps
     - not measured
   * - named paths at their corners
     - at least +20 ps
     - 141.5, 95.3, -12.1, 47.6 and 95.4 ps
     - 109.2, 93.7, -16.4, 32.4 and 134.2 ps
     - 1.9 (``cmd_valid``), 4.0 (results)
   * - hold-repair cells in the top
     - at most 3,700
     - 7,280
     - 7,927
     - 7,334

The skew limit now holds, and hold repair is below release 1.2's. What is
left at the limits lies on the command inputs alone, whose setup at SS and
hold at FF both miss by about 12 ps; the walkers' port flops still spread
over 65 ps because the router left W1's, W4's and W5's stages short.

Sign-off's view of E3, and runs E4 to E8
----------------------------------------

``signoff run --only slack,clocks`` on E3 read setup -42.9 ps (``cmd_valid``)
and hold -16.7 ps at FF (W7's result bank into the merge stage), where the
flow read -73.0 and +4.5 ps. Its timer logged 1,000 warnings of the form
"pin ctap_cmd:15 not found": each trunk cell and its output net had one name,
so the timer took the net's inner nodes in the parasitics file for pins of
the cell and dropped them, and the trunk's wires went unannotated (2 fF where
the net holds 16 fF; a trunk stage 11 ps at FF against 32 in the flow). The
nets are now named apart from their cells (``ctap_w0_net``); from run E5 on,
sign-off's parasitics check passes and its slack equals the flow's within
6 ps.

Three faults in E3's top-level view remained, each at its cause:

- ``cmd_valid`` into ``cmd_ready`` (-73 ps): the group vote put
  ``cmd_ready``'s five-input gate beside the hub, whose flags are its other
  inputs, and ``cmd_valid`` ran 270 um out and back. The gates within three
  levels of ``cmd_valid`` now join the command stage's group (placement +109
  ps in E5, the path no longer among the worst after the tree).
- ``res_ready`` into the result stage's output gate (-39 ps): the result
  stage stood at the walkers' depth, 60 ps before the mean arrival of the
  top's registers that its budgets count from. Its tap is now padded to that
  mean (E7: +33 ps).
- Flat timing counts the port budgets from the mean arrival of every
  register, the walkers' own included, which lies earlier than the top's own
  mean: the data inputs read a uniform 39.3 ps (E3) or 24.9 ps (E5) less hold
  at FF flat than in the top's view, and the outputs about 42 ps less setup
  at SS. The clock stage repairs the inputs' hold with 30 ps more (a lower
  minimum input delay while repair runs), and the ECO takes each port's slack
  from flat timing of the routed database: inputs below +8 ps of flat hold
  get buffers before their port buffer, and outputs below +10 ps of flat
  setup get their budget raised while setup is repaired.

The ECO also pads the walker taps whose stages the router left short: each
walker whose port flops land more than half a pad before the latest walker's
gets pads after its tap (E7: two on W1 and W4, three on W5).

.. list-table:: Runs E4 to E8 (the top's view is the flow's, equal to
   sign-off's from E5 on; flat with the ECO'd walkers)
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E4
     - command and result stages padded to the top's mean
     - ``cmd_valid`` still -50 ps after the tree (the long path); ECO input
       buffers placed from a wrong location, -486 ps
   * - E5
     - E4 with the gates behind ``cmd_valid`` in the command group
     - +109 ps placed, +15.8 ps after the tree; the ECO's 1,421 input
       buffers crowd the west margin and the notch (33 router violations
       left); flat skew 125.5 ps (hub 25 ps later than in E3)
   * - E6
     - command stage back at the walkers' depth, result stage at the mean,
       walker tap pads, ECO inputs from flat timing
     - +9.9 ps after the tree; 1,124 ECO input buffers, 50 router violations
       left
   * - E7
     - E6 with 30 ps more input hold at the tree stage
     - 232 ECO input buffers, routed clean; sign-off slack passed, flat setup
       -10.1 ps (``res_scan_id[1]``, 32.3 ps in the top's view), flat hold
       +6.5 ps, skew 80.9 ps; 6 pins over the slew limit
   * - E8
     - E7 with the ECO's output budgets from flat timing, a result output
       hold floor and a slew margin
     - flat timing passes in both modes at both corners (setup +37.9 ps,
       hold +6.5 ps, skew 81.5 ps); sign-off slack and parasitics pass,
       electrical fails on 10 pins (up to 482 ps), nets that the ECO's
       router detoured to 4 to 8 times their span
   * - E9
     - E8 with slew repaired again on the extracted wires until none is
       left (three rounds)
     - sign-off's slack, electrical and parasitics checks pass; flat setup
       -3.1 ps at SS on the core reset synchronizer into W0's bank, a path
       that the slew rounds' buffers lengthened (the top's view reads the
       same -3.1 ps)
   * - E10
     - E9 with setup and hold repaired in every slew round
     - the second round moved 157 cells into the crowd beside W5's tap, and
       the third stopped with 17 router violations
   * - closing 1
     - slew first and alone, setup or hold only where they miss (commit
       8262110), ``make signoff`` from a clean clone
     - the fourth ECO round (one resized cell for the -3.1 ps) stopped with
       two router shorts beside W5's tap; the router is now called again on
       the nets that its violations name
   * - closing 2
     - commit 7eed7d7, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
       from a clean clone on an empty build folder with an empty HOME
     - the fourth ECO round's router call left two shorts, the second call
       closed them; ``rse_walker`` SIGNOFF PASS (28 checks),
       ``rse_walker_eco`` SIGNOFF PASS (29), ``rse_tile`` SIGNOFF FAIL on
       ``clocks`` alone (28 passed): 321 of 1,136 registers on port paths lie
       more than 55.55 ps (5% of the period) from the mean arrival at SS and
       TT, the worst the command input stage's (94.5 ps at SS). Setup +31.1
       ps and hold +12.1 ps, power 256.0 mW, drop 1.33%, no DRC violation
       (sign-off's figures)
   * - E12
     - closing 2's flow with the command stage padded to the mean as well
       (B15's fix), not committed
     - the command stage lands at the mean (647.4 ps at SS after repair,
       the hub 644.6), but flat timing then asks for 799 input buffers in
       the ECO, whose incremental global route overflowed (227) beside the
       command stage; after three rounds setup read -437.5 ps at SS in the
       top's view, and the run was stopped. The inputs' extra hold at the
       tree stage (30 ps) has to grow with the stage's lateness, so that the
       buffers are placed before routing
   * - E13
     - the command stage padded to 20 ps before the mean, its inputs' hold
       repaired at the tree stage with 65 ps more (8 threads)
     - 530 ECO input buffers, setup -8.9 ps at SS after six rounds (the run
       stopped). The tree stage had met the 65 ps (+75.9 ps of hold at FF
       on ``cmd_lower[5]``), but the route stage's setup repair resized the
       inputs' hold buffers from BUFx4 (16.4 ps at FF) to BUFx2 SLVT
       (8.5 ps): +25.1 ps in the top's view after routing, -7.3 ps flat
   * - E14
     - the command stage at the mean, 85 ps more (7 threads)
     - 951 ECO input buffers, setup -347 ps after four rounds; stopped
   * - E15
     - E13's padding with 45 ps more, and the command inputs' hold buffers
       kept as sized until the ECO (12 threads)
     - no ECO input buffer; the ECO's trim took 778 hold buffers off,
       setup +13.3 ps at SS in the flow. Flat with the ECO'd walkers: setup
       +13.3 ps (func, SS), hold +6.5 ps (func, FF, inside W0), command
       inputs +23.5 ps of hold at FF at worst, every mode and corner passing.
       Sign-off (``--only slack,clocks,parasitics,electrical``):
       ``clocks`` passes (46.7 ps at SS, 31.9 at TT, 28.1 at FF, against
       55.55), slack passes (+8.8 ps setup, +10.3 ps hold), parasitics
       pass, electrical fails on one pin: ``axi_arlen[5]``'s constant port
       buffer, 143 um from its pin, at 335 ps against 320
   * - E16
     - E15 with a buffer and a tie of their own beside the pin of each
       constant output whose buffer stands more than 20 um away
     - routed database identical to E15's (same digests up to routing at
       12 threads); five ports rebuilt; the ECO's rounds ended at +4.1 ps
       of setup at SS (line copy A into W0's ``rs_data[234]``)
   * - E17
     - E16 with the ECO's last rounds repairing setup until 10 ps are left
       (commit ce784c4)
     - the fifth round took setup to +21.8 ps at SS in the flow. Sign-off
       (``--only slack,clocks,parasitics,electrical``): all four pass,
       setup +27.5 ps, hold +10.3 ps, ``clocks`` 46.7 ps at SS. Flat:
       setup +34.7 ps (func, SS), hold +6.5 ps (FF, inside W0)
   * - closing 3
     - commit ce784c4, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
       from a clean clone on an empty build folder with an empty HOME
     - ``rse_walker``, ``rse_walker_eco`` and ``rse_tile`` SIGNOFF PASS (28,
       29 and 29 checks), every own check passing, 62 minutes; the tile's
       figures equal to E17's. Record 37d8bf3, hand-off from it, and
       ``signoff run --release`` SIGNOFF PASS on both configurations
       (section "Closing run 3 and release 1.3")
   * - E18
     - closing 3's routed database with each walker-tap pad timed as it
       goes in and taken out again unless it brings the walker nearer the
       latest, not committed
     - one pad each on W1, W4 and W5 where closing 3 has three (the first
       pad takes over the tap's whole load and adds 34 to 68 ps at SS, each
       later one about 25, where 24 were counted). The walkers' port flops
       spread over 21.5 ps at SS against 72.0 in closing 3, but flat
       timing reads worse elsewhere: the worst group -32.9 ps at FF (W5)
       against +28.5, port-register skew 79.6 ps at SS against 75.1, setup
       +17.0 ps against +34.7. Not taken; the release keeps closing 3's
       layout

Closing run 3 and release 1.3
-----------------------------

A clean clone of ce784c4 on an empty build folder with an empty HOME ran
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in 62 minutes (exit 0):
``rse_walker`` SIGNOFF PASS (28 checks), ``rse_walker_eco`` SIGNOFF PASS
(29) and ``rse_tile`` SIGNOFF PASS (29), then every own check, flat timing
in both modes at both corners included. Its record is commit 37d8bf3; ``make
handoff`` ran from that commit and rewrote the tile's pin file (commit
6f41830, see below). ``signoff run --release`` then passed on
``rse_walker_eco`` (30 checks) and ``rse_tile`` (30) in the same checkout,
each with its record compared (excerpts in ``runs/signoff_1_3_closing3.txt``). ``runs/rse_tile_trunk_route.png`` is its
routed tile with the trunk's and taps' wires, the trunk buffers, taps and
padding buffers drawn.

.. list-table:: Closing run 3 against release 1.2 (run Z); flat figures with the ECO'd walker in all eight places
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.2 (run Z)
     - Release 1.3 (closing run 3)
   * - tile sign-off
     - SIGNOFF PASS
     - OPEN (``rse_tile_eco``: the frozen check and cell goals, ``tool:``)
     - PASS (``rse_tile``, 29 checks)
   * - tile setup and hold (sign-off)
     - at least 0 ps
     - +24.1 ps, +10.6 ps
     - +27.5 ps (``res_ready`` to the status gate), +10.3 ps (a scan link
       in the command stage)
   * - registers on port paths against the mean arrival (sign-off's
       ``clocks``)
     - at most 55.55 ps at every corner
     - 40.5 ps (SS), 22.8 (TT), 23.3 (FF)
     - 47.2 ps (SS, the command stage), 32.3 (TT), 28.4 (FF)
   * - each group's mean arrival against the mean of all groups (flat)
     - within 10 ps at SS and FF
     - not measured by group; the command input branch 68 ps early at SS
       and 64 ps late at FF
     - -60.2 to +58.3 ps at SS (W6's port flops, W1's bank), -25.2 to
       +28.5 ps at FF (W6's port flops, W7's bank); missed
   * - port-register skew across the hierarchy (flat measure)
     - at most 60 ps (limit 100)
     - 86.9 ps (SS), 51.3 ps (FF)
     - 75.1 ps (SS, W6's ``rs_ctx[4]``), 47.0 ps (FF); missed at SS
   * - flat setup, both modes and corners
     - at least +20 ps
     - +1.9 ps (``cmd_valid``, func, SS)
     - +34.7 ps (func, SS); met
   * - flat hold, both modes and corners
     - at least +20 ps
     - +4.0 ps (result outputs, FF)
     - +6.5 ps (FF), a path inside W0 (``u_sched.inflight``) that the
       walker's own sign-off reads at +5.8 ps; missed. The command inputs
       keep at least +21.5 ps
   * - walker port paths in budget, all eight placements
     - every path
     - pass
     - pass
   * - hold-repair cells in the top
     - at most 3,700
     - 7,334
     - 8,053 from repair (AXI inputs 3,554, command inputs 1,819,
       walker-to-bank 405, scan links 30, other 2,245) and 108 port hold
       buffers from the ECO; missed
   * - top power (sign-off, workload, TT)
     - at most 254.6 mW
     - 254.6 mW
     - 256.0 mW (255.98); missed
   * - die
     - 420.336 x 437.940 um (184,082 um2)
     - 184,082 um2
     - 184,082 um2
   * - gaps
     - at most 12 um
     - 1.080 to 11.880 um
     - 1.080 to 11.880 um
   * - IR drop summed over walker and top
     - at most 3%
     - 1.559% (VDD), 1.516% (VSS)
     - 1.560% (VDD), 1.516% (VSS)
   * - SLVT share
     - at most 32%
     - top 16.68%, whole tile 4.44%
     - top 19.76%, whole tile 5.15%
   * - walker pin, placement and budget files
     - equal row for row
     - release 1.1's
     - equal row for row
   * - cells of the top
     - ceiling 32,000 synthesized
     - 22,553 synthesized, 52,351 routed
     - 22,545 synthesized, 54,168 routed
   * - scan chains
     - every chain shifts
     - 48 of 48
     - 48 of 48
   * - tile mutants, all and control
     - 85% and 70%
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (survivors 10, 11, 17, 20; 94, 102)

The hand-off rewrote the tile's pin file: 536 of its 1,308 rows differ from
release 1.2's, each pin on its old edge, layer pair and stretch (the
command pins moved up to 75.6 um within their 96 um stretch, the result
pins up to 16.0 um, the AXI pins not at all). The walker's pin, placement
and budget files are equal row for row.

The goals missed, with their causes:

- Group arrivals within 10 ps: the walkers' port flops spread over 72 ps
  at SS because the ECO's walker-tap pads were counted at 24 ps each, while
  the first pad, which takes over the tap's whole load, adds 34 to 68 ps
  (run E18 timed each pad and narrowed the walkers to 21.5 ps, but lost at
  FF and on setup, see its row); and the banks, the hub and the link stages
  land 35 to 60 ps after the walkers' depth at SS and with it at FF,
  because the BUFx4 padding shrinks more from SS to FF than the walker's
  own tree does. The command stage stands 20 ps before the mean by design
  (B15). Three structures (the first and the second trunk, and the second
  with the hub's tap on the feed) and runs E1 to E18 missed it.
- Port-register skew at most 60 ps in the flat measure: 75.1 ps at SS
  between W6's port flops and the top's registers across its pins, from the
  same spread.
- Flat hold +20 ps: the worst path lies inside W0, whose own hold is
  +5.8 ps in the walker's sign-off, and the walker is frozen.
- Hold cells at most 3,700: the AXI and command inputs need hold for flat
  timing's earlier reference (B13), and the command stage's lateness adds
  to it (B15, B16).
- Power at most 254.6 mW: about 830 more hold buffers than release 1.2
  and the padding buffers of the local trees; 256.0 mW.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-classes`` (``scripts/hold_classes.py``) reads the top's final
DEF and classes every hold cell by name and by what its chain connects.
Repair's own cells (``holdN``) are classed by the driver and the loads
behind their chain, and the ECO's port hold buffers by the port they carry
in their name (``PORT_holdN`` before an output, ``PORT_in_holdN`` after an
input). A cell whose name is already in the clock or route stage's DEF is
counted there as well. On closing run 3's final DEF it finds the 8,053 cells
of repair and the 108 of the ECO that the goal row gives:

.. list-table::
   :header-rows: 1

   * - Class
     - Final
     - After the clock stage
     - After the route stage
   * - repair, AXI inputs
     - 3,554
     - 3,554
     - 3,554
   * - repair, command inputs
     - 1,819
     - 1,466
     - 1,466
   * - repair, other inputs (``res_ready``)
     - 5
     - 4
     - 4
   * - repair, scan links
     - 30
     - 21
     - 25
   * - repair, walker-to-bank
     - 405
     - 284
     - 405
   * - repair, other
     - 2,240
     - 844
     - 1,963
   * - ECO, after input ports
     - 0
     - 0
     - 0
   * - ECO, before output ports
     - 108
     - 0
     - 0
   * - all
     - 8,161
     - 6,173
     - 7,417

The input ports carry 5,378 of repair's cells. Every AXI input buffer and
1,466 of the command inputs' were put in at the clock stage, which repairs
those inputs against a lower minimum input delay for flat timing's
reference; the other 353 on the command inputs came from the ECO's repair.
The split of the old count matches: scan links 30, AXI inputs 3,554,
command inputs 1,819, walker-to-bank 405 and other 2,245 (now 2,240 and the
5 on ``res_ready``).

Of the top's 54,168 cells without taps, fillers and walkers, 21,312 come
from synthesis and scan, 16,825 from timing repair, 8,161 are hold cells,
5,083 come from slew and length repair, 1,224 are port buffers and the
constant outputs' buffers and ties, 811 belong to the clock tree, 497 are
trunk buffers, taps and pads, and 255 are remapped.

What failed or went unchecked
-----------------------------

- Runs E1 to E3 routed clean but missed the goals; sign-off ran first on E3
  (``--only``) and in full only in the closing runs.
- The hold-cell count by class (``scripts/hold_classes.py``) counted the
  cells that repair names ``hold`` in the routed netlist, and the ECO's port
  hold buffers (108 in closing run 3) apart, from their names. It now reads
  the final DEF and counts both, by class (section "Hold cells by class").
- Placement with release 1.2's walker views reads -11 ps of setup at SS with
  ideal clocks, where release 1.1's top placed at +21 ps.
- ``hclk`` has no rule that keeps it away from the trunk; in E1 it couples
  to no trunk net, which only the geometry ensures.
- The trunk's bands are recorded and checked free of the power grid, but the
  router is not held to them, and in the whole top it did not lengthen
  every matched stage (E1).
