Design review
=============

The plan was reviewed before any design work, apart from its writing. Each
finding below came with a worked failing case, and the plan was
corrected for all of them. A second review of the plan added four cases
(R2.1 to R2.4). The last column names the bench run or layout run that covers
each one. Bench runs are named as in ``design.json`` (tile) and
``designs/rse_walker.json`` (walker).

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 26 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four R beats in a row to one walker. The walker takes a line every two
       cycles, so the fourth beat's first write lands in cycle 6.
     - blocks the 5-cycle bound
     - The arbiter never grants one walker twice running. The router holds a
       beat for at most one cycle, and ``axi_rready`` drops in the cycle after
       a held beat.
     - Tile run ``beats`` (reordering memory, four in a row). The router and
       walker assertions check the bound on every line of every run.
   * - 2
     - ``axi_arready`` low for three cycles with six grants in flight, so a
       later request waits 5 cycles.
     - blocks the 4-cycle bound as first written
     - The bound is 4 cycles plus the stall cycles since the grant. The AR
       queue holds every grant in flight.
     - Tile run ``arstall`` (random ``axi_arready``). The arbiter's assertion
       checks the bound in that form on every request.
   * - 3
     - One domain's reset alone while an AHB access crosses. A toggle
       handshake lost writes or made phantom ones.
     - blocks the reset rules
     - Four-phase request and acknowledge, idle at reset, each domain's reset
       crossing to the other, ERROR while either is in reset.
     - Tile runs ``rst``, ``hrst`` and ``bothrst``: the reset lands in every
       phase of an access, then an access in the first cycle after it.
   * - 4
     - A scan with no record in range never freed its ID, so ``cmd_ready``
       stayed low after 256 more commands.
     - blocks the requirements
     - Every scan ends with exactly one status record carrying done and the
       end reason. Limit 0 is defined.
     - Tile and walker runs ``edges`` (empty ranges, limit 0, read errors,
       bad nodes) and tile run ``idwrap`` (600 commands).
   * - 5
     - ``rst_n`` while a context waits for a line behind a closed clock gate
       left stale state that later issued reads.
     - blocks the reset rules
     - Every clock gate is opened by its domain's reset too.
     - Tile runs ``rst`` and ``bothrst`` and walker run ``reset``: reset in
       mid-traffic, then full rounds of scans checked record by record.
   * - 6
     - A line requested before ``rst_n`` returns after it and is taken by a
       new scan.
     - blocks the requirements
     - ``rst_n`` resets the AXI side, and the memory controller must be reset
       with it (integration notes).
     - Tile run ``rst``, with the bench's memory model reset alongside.
   * - 7
     - ``res_ready`` falls while results stream and up to three records are
       overwritten; ``cmd_ready`` lags the queue.
     - blocks the requirements
     - Credits on every valid and ready pair across registered stages, a
       result FIFO at the pins, ``cmd_ready`` counting commands in flight.
     - Tile run ``backpressure`` (random ``res_ready``, command bursts against
       a full queue).
   * - 8
     - Channel B between W3 and W6 filled to 65 to 86% before clock and hold
       cells.
     - blocks the floorplan as drawn
     - Commands along channel B, results along channel A, shared line banks
       for facing walkers, no segment denser than 60%.
     - First tile placement: densest segment 56.8% in 11.88 um channels.
       Routing then showed that 12 um channels cannot be wired, so the tile is
       built with 28 um channels and the width target is open (see the
       floorplan document and the pending list).
   * - 9
     - Hold across a walker port at FF with 100 ps of port-register skew needs
       about 26,000 delay cells.
     - costs margin
     - The top's tree lands the channel flops within about 20 ps of the
       walkers' port flops.
     - Flat timing of the routed tile (``make flat-timing``, run records
       "Flat timing across both levels" and "Tile: second pass"). The first
       layout read 126 ps of skew; with delay buffers before the walkers'
       ``clk`` pins the second reads at most 79 ps over all 6,416 paired
       walker pins, and hold at FF is +9.4 ps.
   * - 10
     - The cell estimates were too small for about 5,000 walker flops and
       12,000 top flops.
     - costs margin
     - Walker about 0.135 um2 a cell and 125 um square, top about 20,000
       cells, four walker chains.
     - First synthesis of both levels, counts in runs/; ``NCTX`` set from
       them.
   * - R2.1
     - A final record did not show whether it carried a key. A data record
       marked done needed to know that no key followed.
     - blocks the requirements
     - Data records are sent at once with done 0, and every scan ends with a
       separate status record that has done set.
     - Every run: each scan must end with exactly one status record, after
       its data records.
   * - R2.2
     - A third line for the walker whose second line was held collided with
       it, because the hold rule looked only at the previous beat on the pins.
     - blocks the 5-cycle bound
     - The rule compares each beat with the cycle in which the walker was
       actually sent a line, holding included.
     - Tile run ``beats``. The router's assertion that two lines to one walker
       never leave in consecutive cycles.
   * - R2.3
     - An AHB write just after ``hrst_n`` rose met the slave still in reset
       and was answered OKAY.
     - blocks the reset rules
     - A responder outside the ``hclk`` reset answers ERROR to an address
       phase during the reset. The tile bench then found that a data phase
       cut short by the reset also ended OKAY; the responder now ends it with
       ERROR too.
     - Tile runs ``hrst`` and ``bothrst``.
   * - R2.4
     - The tile's IR-drop check had no load for the eight walkers.
     - could hide a real drop
     - Each walker's own power, SRAMs included, is applied at its supply pins
       in the tile's analysis (the sign-off command's default for a hardened
       block).
     - The tile's whole sign-off runs (``ir``): run H read 4.44% and 5.32%
       at the walkers with that load, and the mesh was reworked for it (run
       record "Tile: second pass").

Review of the hub copies
------------------------

Run I showed that a 12 um channel between two walkers cannot hold both
walkers' port flops, their shared line bank and the repeaters of the buses
that pass it. The third structure therefore moves the six line banks and
the eight command banks into the hub as two copies of each, one for walkers
0 to 2 (side A) and one for walkers 3 to 7 (side B), which drive the
walkers' ``cmd_data``, ``rs_ctx``, ``rs_err`` and ``rs_data`` pins straight
across the tile. The strobes, the result banks and the request banks stay in
the channels. This change was reviewed against the specification before its
RTL was written, apart from its design. Every cycle count
stays as it was, since each copy takes the place of the channel stage.

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 26 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The first budget of 700 ps for the four hub-fed walker inputs is not
       backed by a layout. In run K the hub already reached the banks of W0,
       W1 and W3/W6 793 to 803 ps after their port flops' clock.
     - blocks the clock target
     - The budget is set from both sides. The walker's slow view accepts data
       up to about 840 ps after its mean register arrival, so the budget is
       800 ps.
     - The walker's whole sign-off at that budget, and the tile's placement,
       route and sign-off timing with the walker's view.
   * - H2
     - The clock stage balanced each walker's clock against its channel flops
       only, while 646 of its 651 input pins now start at a copy.
     - could hide a skew miss
     - The clock stage's port arrivals and skew report take the side's copies
       with the channel flops.
     - The clock and finish stages' port-skew reports, and flat timing over
       every paired walker pin.
   * - H3
     - The walker bench holds ``cmd_data`` and ``rs_*`` steady between beats,
       so it never shows a walker another walker's beat.
     - could hide a bug
     - The interface states that these pins are sampled only with their
       valid. The walker bench now drives random values on ``cmd_data`` and
       ``rs_*`` in every cycle whose valid is low, in every run.
     - Every walker run, in both simulators at several seeds. A walker copy
       that loads ``rs_data`` without ``rs_valid`` fails all six runs with the
       noise and passes them without it. In the tile, the runs that send
       lines to W3 and W4 in turn show W6 and W7 each other's lines, and
       pass.
   * - H4
     - Lines for two walkers of one side in consecutive cycles.
     - none, works
     - The router sends one line a cycle, so each copy has one writer.
     - Tile run ``beats``, and an assertion that a walker's valid always
       finds its side's copy loaded for that walker.
   * - H5
     - A copy loaded for the wrong side, or on every send, looks right at the
       walker that samples it. Only power would show it.
     - could hide a power bug
     - An assertion that a copy changes only in the cycle after a line or beat
       for its side.
     - Every tile run.
   * - H6
     - A line now toggles its side's whole net, with the other walkers' pins
       on it.
     - cost only
     - None. The pins add 1 to 9% to each net, and a line no longer toggles
       the other side's tree. The tile has about 2,850 fewer flops.
     - The tile's power at sign-off, before and after.
   * - H7
     - The W4/W7 stretch loses 780 of its 1,094 flops but still carries the
       repeaters of side B's nets.
     - blocks the channel target until shown
     - A global route at 12 um judges the change before the rest of the flow.
     - The wire-demand estimate per segment, and runs N to S at 12 um (record
       "Tile: third pass"). Detailed routing still failed in channel B between
       W4 and W7, and the tile is built with 28 um channels.
   * - H8
     - The budget's minimum assumed a long route at every walker, but W5's
       pins lie about 30 um from the hub.
     - cost only
     - The minimum stays 0, which the walker's view holds, and the derivation
       says so. An input slew at the top's limit was tried, but sign-off wants
       a driving cell on every input, so the four keep the channel flop's
       drive and their slew is left to the walker's views.
     - The walker's hold at FF at sign-off.
   * - H9
     - Resets with lines and commands in flight.
     - none, works
     - The copies have no reset and are read only with a valid, which resets.
       The specification now says that data registers read only with their
       valid have no reset.
     - Tile runs ``rst`` and ``bothrst``, and the four-state check.
   * - H10
     - Scan and clock gating of the copies.
     - none, works
     - Each copy is a clock-gated register like the banks it replaces.
     - The scan shift check of the routed tile, and equivalence.
   * - H11
     - The documents said that every top-side end of a walker port is a flop
       in the channel.
     - wording
     - The interface, floorplan and wire-demand documents describe the
       copies.
     - This document set.
   * - H12
     - The R and AR bounds, throughput, the router's holding register and the
       rule against two lines to one walker in consecutive cycles.
     - none, unchanged
     - None.
     - The bench's assertions in every run, and the workload figure (1.96
       cycles a visit with the copies).

Review of the release 1.1 floorplan
-----------------------------------

Release 1.1 changes the tile's floorplan and nothing else. All eight walkers
are placed R0, so that each horizontal channel faces exactly one pin row, and
row 2 gets a channel C of its own along the die's north edge. From west to
east the gaps are 6.048, 5.400, 11.880 and 1.080 um, and from south to north
6.210 um and three channels of 11.880 um, which gives a die of 420.336 x
437.940 um (184,082 um2 against the goal of 186,800 um2). Each port bank
stays in the channel that its pins face, the command pins and the command
input register move to the west edge beside W6, and each channel gets one
named M8 pair. The walker, the RTL and the testbench stay as released. A
first review of the change gave F1 to F5, and the architecture plan was
corrected for them. The change was then reviewed once more against the
specification and the interface, before its RTL or scripts were written, by
working each case through the new geometry with numbers (G1 to G15). Track
counts follow "Wire demand at the inner corner" (an 11.88 um channel has 696
tracks along it, a walker side 1,915 on M6 and a walker edge 1,990 on M7),
and stage delays its section "Repeater spacing". No layout was run for this
review, so every figure below is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 26 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - V1 at 5.184 um (12 steps of 0.432 um) after a walker 305.5 steps wide
       puts W1, W2, W4, W5 and W7 half a step off, and their 4,065 pins lie
       0.024 um off the top's M5 tracks.
     - blocks a requirement
     - Every gap between two walkers is an odd number of half steps. V1 is
       5.400 um and the die 420.336 x 437.940 um.
     - Tile floorplan check in CI: every walker origin on the site and M5
       grid.
   * - F2
     - Both 12 um grids of release 1.0 failed. The grid builder's own pair
       in channel B gave 29,000 tracks of overflow, and without a pair the
       channel rows dropped by up to 260 mV. Two pairs of 2 um straps do not
       fit 11.88 um under M8.S.8, and the wire-demand count had no stacks in
       the channels.
     - blocks a requirement
     - One named pair (2.0 um straps, 1.0 um apart) is centred in each of
       channels A, B and C, with stacks of five rows of cuts at 0.078 um to
       every M3 strap under it. V1, V2 and the margins get M3 straps, fed by
       the M8 straps that cross them. The count includes the tracks that the
       grid closes, and the drop is analysed on a placed 12 um floorplan
       before routing.
     - Wire-demand table with the grid's tracks. Placed drop record in
       runs/, which also shows the drop of the channel rows. Sign-off grid
       and IR checks at the closing run.
   * - F3
     - A third copy in the hub for W6 and W7 (646 flops and drivers, about
       405 um2) takes the hub from 57% to about 62%, against 60%.
     - blocks a requirement
     - No third copy. Copy B's nets branch to W6 and W7, with repeaters at
       planned sites (the route is revised by G1).
     - Cells and density per hub and channel segment at placement, recorded
       in runs/.
   * - F4
     - The east margin of 1.080 um moves the die's east edge off the VSS
       bump column at x = 428 um, and the east 41 um of W2 and W5 hang on
       M8 for VSS (about 1.95% against the tile's 2%).
     - costs margin
     - The bump map of the integration notes is restated for the new die
       after the drop analysis of the placed floorplan.
     - Placed drop record in runs/. Sign-off IR and the IR sum at the
       closing run.
   * - F5
     - The command link along channel B (or C) meets W4's and W3's wires at
       the hub end of the segment beside W4, 157 + 157 + 340 = 654 nets for
       about 696 tracks, where the violations of release 1.0 stood.
     - costs margin, and likely blocks routing
     - The command pins move to the west edge at the height of row 2 and the
       input register into the west margin beside W6. The link of about 340
       nets runs on M6 straight east over W6 and W7 into the hub's vertical
       band, with repeaters in V1 at row 2's height.
     - Wire-demand table per segment. Global-route overflow map and
       detailed-route markers by segment in runs/.
   * - G1
     - The change routes the copies by channel. Copy A runs along channel A,
       reached through V2, and copy B west along channel B and up the hub's
       band into channel C. A copy is 646 nets, and a channel has about 667
       tracks along it once its M8 pair has closed its share (G13). At the
       hub end of channel B, copy B and the own wires of W3 and W4 come to
       960 nets, and at the hub end of channel C, with those of W6 and W7,
       also 960. Copy A down V2 beside W4 and W5 meets the own wires of W0
       and W1 and the result bus, 1,170 nets for 736 tracks. In runs N to S
       channel A routed clean because copy A ran over the walkers.
     - blocks a requirement
     - The copies keep the routes of the hub broadcast. Copy A comes down on
       M7 over W5 and runs west on M6 over W4 and W3, dropping over their
       south edges into channel A. Copy B feeds W5 straight from the band
       and runs one trunk west on M6 over W7 and W6. The trunk drops over
       their south edges into channel B for W4 and W3 and over their north
       edges into channel C for W7 and W6, since a walker's pin lies at the
       same x as that of the walker below it. M6 over row 2 then carries 986
       of 1,915 tracks with the link, and each walker edge of row 2 has 646
       drops of 1,990. Only the walkers' own wires and the result bus run
       along the channels, 314 nets at the hub ends of B and C.
     - Wire-demand table per segment for release 1.1, with every bus's route
       and repeater sites, before the scripts. Global-route overflow map and
       detailed-route markers by segment in runs/.
   * - G2
     - The west margin has rows on 4.70 of its 6.048 um (core inset 1.08 um
       and walker halo 0.27 um), room for three scan flops of 1.35 um a row
       at most. The command input register (333 flops with its valid, ready
       and credit flops) takes 450 um of row, and its clock leaf and hold
       share, the 322 port buffers and a driver for each of the link's nets
       bring it to about 770 um. Beside W6 the margin has 2,190 um of row
       between end caps, so the cells fit at 35% but need about 78 um of
       height at 60%, 2.6 times the 30 um stretch of the pins. The channel
       check divides by the gap's box, so 60% there is 77% of the rows. The
       flops are also among the last sinks of the clock tree, about 640 um
       from the clock pins, and any hold buffers on the command inputs
       (minimum input delay 0 at the mean arrival) go there too.
     - costs margin
     - The command pins are spread over about 80 um of the west edge beside
       W6, so that each input flop stands beside its pin. Otherwise the west
       margin grows, for which the outline has 2,718 um2 to spare (11.664 um
       gives 425.952 x 437.940 um = 186,542 um2). The channel check measures
       a gap's density against its rows.
     - Channel check on the placed DEF, extended to the margins, and again
       at sign-off after repair. Cells per segment at placement in runs/.
   * - G3
     - With the pins centred on row 2's middle, the link's 340 M6 tracks
       (21.8 um) lie across the walkers' group of four M8 straps, whose
       stacks close about 37 M6 tracks at that height (147 per walker side
       over 16 straps) and also reach V1's M3 straps there. V1 has rows on
       4.86 um. The link's 340 repeaters (0.176 um2 on average for stages of
       this length in run K) take about 60 um2, 10% of V1 beside row 2
       (about 610 um2) but about 52% of the 25 um of V1 that the link
       crosses. Copy B's trunk (G1) adds 646 repeaters if they stand in V1
       too.
     - costs margin
     - The link's tracks, and the command pins with them (G2), are spread
       over row 2's height clear of the group. The repeater sites of the
       link and of copy B are planned in the wire-demand table. Both sets in
       V1 take about 174 um2, 28% of V1 beside row 2.
     - Wire-demand table. Channel check of V1 on the placed DEF.
   * - G4
     - The result bus still runs along channel A. At the hub end of the
       segment beside W1 it meets the own wires of W0 and W1, 524 nets for
       about 667 tracks (79%). Runs N to S routed the same 524 nets clean
       with no pair in the channel (75% of 696).
     - costs margin
     - None if the count holds. Otherwise the result bus joins copy A on M6
       over row 1 (856 of 1,915 tracks) and drops over W3's south edge into
       the west end of channel A.
     - Wire-demand table, and global-route overflow by segment in runs/.
   * - G5
     - The VSS bump row at y = 450 um falls outside the shorter die as well.
       Row 2 and channel C then lie up to 38 um north of the last VSS row
       (y = 400 um), against 14 um in release 1.0. VDD had a gap like that
       at the north edge of release 1.0 (39 um) and read its worst drop
       there, at W7. With the east column gone too (F4), VSS has both gaps.
     - costs margin
     - The restated bump map (F4) covers the north edge as well as the east.
     - Placed drop record in runs/. Sign-off IR and the IR sum at the
       closing run.
   * - G6
     - An east margin of 2.376 um keeps the VSS column at x = 428 um only in
       the architecture plan's second outline (V1 11.880 um, south margin
       4.050 um, 428.112 x 435.780 um), and even there the column lies only
       0.112 um inside the edge, with half of its 16 um pad outside. With V1
       at 5.400 um the same margin gives a die 421.632 um wide, and the
       column stays 6.4 um outside.
     - costs margin
     - The fallback for F4 is the second outline, whose south margin leaves
       2.70 um of rows and a narrower edge pair, or a bump map restated for
       the die.
     - Placed drop record in runs/, which decides whether a fallback is
       needed.
   * - G7
     - W6's ``clk`` pin (at the west end of its north edge) and its port bank
       in channel C lie about 700 um from the clock pins at the foot of V2,
       against about 630 um for the farthest walker pins of release 1.0, so
       the tree grows there. The clock stage balances each walker's port
       flops against its own channel flops, and both ends of W6's and W7's
       ports lie in channel C, but the 5% derates act on every part of their
       branches that they do not share. Run U read at most 78.2 ps against
       100 ps, and +8.5 ps of hold at FF.
     - costs margin
     - None beyond the clock stage's delay buffers for walkers and port-bank
       gates. If the port-skew report at placement reads more than run U,
       the tree gets one branch up V2 into channel C for W6's and W7's
       ``clk`` pins and banks.
     - Port-skew reports of the clock and finish stages. Flat timing in func
       and shift at SS and FF at the closing run, skew and hold.
   * - G8
     - Copy B drives W6's far ``rs_*`` and ``cmd_data`` pins, about 430 um
       away, in one cycle. With planned stages of about 144 um (60 to 96 ps
       each at SS) and the copy flop and its driver, that is roughly 0.3 to
       0.45 ns against the hub-input budget of 800 ps. Copy A reached W0
       over a longer route in release 1.0.
     - none, works
     - None.
     - Flat timing in func at SS over every hub-fed pin of W6 and W7 at the
       closing run.
   * - G9
     - The command link runs about 290 um each way in one cycle: the command
       from the input register to the queue in the hub's band, and back
       ``next_id``, the live bit of the next ID, the queue's pop and
       ``CTRL.enable`` to the ``cmd_ready`` and credit flops. With one
       repeater in V1 that is a stage of about 135 um from the flop and one
       of about 150 um.
     - none, works
     - None.
     - Timing at placement. Flat timing in func and shift at SS and FF at
       the closing run.
   * - G10
     - The R and AR bounds are cycle counts of the unchanged RTL, and the
       layout must keep each one-cycle hop. They still bind at W0. The R
       pins are 487 um from W0's far ``rs_`` pin by Manhattan distance
       (about 519 um as routed), and the copy A hop to it is about 400 um.
       W0's request bank lies about 370 um from the AR pins. W6 is about
       415 um from the R pins and its request bank about 310 um from the
       arbiter, W7 less.
     - none, works
     - None.
     - Tile runs ``beats`` and ``arstall`` with the router's and the
       arbiter's assertions. Flat timing at the closing run.
   * - G11
     - W6's and W7's result banks in channel C feed their slots in the merge
       in the hub in one cycle, about 300 um for W6, whose ``res_`` pins lie
       at the east end of its north edge. The slot's credit returns the same
       way. The merged record then reaches the result FIFO at the west end
       of channel A in one cycle over about 440 um, against about 500 um in
       release 1.0, where run K met that path with 383 ps to spare.
     - none, works
     - None.
     - Tile run ``backpressure``. Flat timing in func at SS at the closing
       run.
   * - G12
     - Two layers on every second track give 18.2 pins per um. The 525 R
       pins need 28.8 um of the 106.4 um of horizontal notch edge between
       the 1 um keep-outs, and the 71 AR pins 3.9 um of the vertical edge's
       117.1 um. The 322 command pins need 17.7 um and the 202 result pins
       11.1 um of their 30 um stretches. The south groups keep theirs.
     - none, works
     - None.
     - Tile floorplan check in CI (pin sides and stretches), and the
       floorplan stage's count of notch slots.
   * - G13
     - One pair takes 5.0 um of an 11.88 um channel and leaves 3.44 um on
       each side. The nearest M8 strap over a walker lies 11 um inside its
       edge, so M8.S.8 holds. The pair's stacks of five rows close
       about 17 M4 and 12 M6 tracks along the channel (half of the figure
       for two pairs in the wire-demand document) and leave about 667 of
       696.
     - none, works
     - None beyond F2.
     - Sign-off DRC. Wire-demand table with the grid's tracks.
   * - G14
     - Resets and scan at the new placements. The walker's ``rst_n`` takes
       its second flop in channel C for W6 and W7, one cycle of about 400 um
       from the reset block in the hub (about 500 um for W0 in release 1.0),
       and no reset length depends on distance. The walkers' scan wires to
       W6 and W7 run about 700 um from the south pins, against about 630 um
       in release 1.0, and repair buffers them for slew. The flops in the
       west margin and in channel C join the top's chains in the order of
       the clock tree.
     - none, works
     - None.
     - Tile runs ``rst``, ``hrst`` and ``bothrst`` and the four-state check.
       Sign-off slew and capacitance checks, the scan shift check of the
       routed tile and flat timing in shift at SS and FF at the closing run.
   * - G15
     - The documents describe release 1.0 (row 2 placed MX, command pins
       centred on channel B, 28 um channels). The change gives the notch as
       about 108 x 119 um from about (312.3, 319.1), while the grids put
       its corner at (311.904, 318.870) and its size at 108.432 x 119.070 um.
     - wording
     - The floorplan, integration and wire-demand documents are brought to
       release 1.1 with the snapped figures, and the integration notes give
       the memory controller its new notch.
     - This document set, and the tile floorplan check, which derives the
       notch from the settings.

G1, G2, G3 and G6 change the plan of the release beyond the change as first
written: the routes and repeater sites of both copies, the stretch of the
command pins or the width of the west margin, the height of the command link
and the fallback for the bump column. The wire-demand table of release 1.1
carries them, and the placement and global route of the new outline judge
them (the tile's release 1.1 record in runs/).

What the runs showed for each row (run W at bab5113, or the development
build of the same layout where named):

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - #
     - Result
   * - F1
     - The tile floorplan check passes: every walker R0, on the 0.432 um site
       and M5 grid and the 0.27 um row grid. Its self-test fails on V1 at
       5.616 um (an even number of half steps).
   * - F2
     - One pair per channel. The placed floorplan's own drop estimate read
       3.62% VDD and 3.42% VSS (a guide), sign-off's ``grid`` passed, and
       sign-off's drop read 1.328% VDD and 1.267% VSS against 2%.
   * - F3
     - No third copy. Densities at placement: hub about 59%, V2 beside W7
       57.0%, every channel segment at most 36.0%.
   * - F4, G5, G6
     - The release 1.0 bump map was kept and restated for the new die in the
       integration notes. VSS's worst drop is at W2 (1.267%), within 2%, so
       no fallback outline was needed.
   * - F5, G2, G3
     - Command pins over 96 um beside W6, link over row 2. Global route had
       no overflow and detailed routing left no violation. The west margin
       beside W6 is 33.9% dense. Flat timing's worst setup path is the command
       input (+2.4 ps), the thinnest margin of the release.
   * - G1, G4
     - The copies and the result bus routed as planned, with no overflow. The
       wire-demand estimate still counts six items over their tracks where
       channel A's traffic climbs V2; the router found room on M2 to M4.
   * - G7
     - Port-register skew 86.2 ps at SS (W5's ``rq_valid``) and 50.9 ps at
       FF, against 100 ps; no extra tree branch was needed.
   * - G8 to G11, G14
     - Flat timing passes in func and shift at SS and FF with every walker
       port paired, and both benches' bound assertions held in every run.
   * - G12, G13, G15
     - Pin counts fit (floorplan check), sign-off DRC passed on 379 of 1,892
       windows, and the documents carry the snapped notch.

Review of the release 1.2 fairness change
-----------------------------------------

Release 1.2 bounds how often a walker lets other contexts overtake a record
that was refused a result credit (the tile specification, "Result fairness").
It is a functional ECO on the routed walker of release 1.1, and no walker port,
pin, pin order, LEF or budget changes. A new claim block beside stage 6 keeps
a refused mark for every context, a registered flag that any mark is set, and
a claim made of a valid bit and a 5-bit context number, and (after K15 below)
the claim's own round-robin mask, 71 flops in all. A
context is marked when its record-making step is refused in stage 6 (no
credit, the second beat ahead, or another context's claim) and unmarked when
one of its steps gets through stage 6. While a mark is set, a record-making
step in stage 6 may take a credit only if its context holds the claim, and
this term is ORed into the existing stage-6 kill. The claim goes to the lowest
marked context above the last holder, or else to the lowest marked context,
and is released when the holder's step gets through. Marked contexts other
than the holder are masked out of the pick's requests by a mask taken from
these registers. Reset clears the marks and the claim and sets the claim
number to 0.

A first review of the plan found E1 to E5, and the plan was corrected for
them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 26 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A credit reserved for a context at the pick gives no bound, because
       the pick order is what let one context be passed over again and again.
     - blocks a requirement
     - The credit is claimed in stage 6, in the claim's own round-robin over
       the marked contexts. The pick stays the one-cycle round-robin of
       release 1.1, with marked contexts other than the holder masked out.
     - The directed case ``fair`` at ``CTX_LIMIT`` 6, 16 and 32, and the bound
       monitor in every walker and tile run.
   * - E2
     - The bound must be ``CTX_LIMIT`` - 1, testable up to 32 contexts, and
       shown in a mixed run with line writes, command starts and reset.
     - blocks a requirement
     - The specification states the bound in the cycles of refusal and
       credit, one record of each other context, which is ``CTX_LIMIT`` - 1
       with the limit unchanged. K12 below adds the case of a lowered limit.
     - ``fair`` at ``CTX_LIMIT`` 6, 16 and 32, the mixed run ``claims``, and
       the bound monitor in every walker and tile run.
   * - E3
     - The new flops must join the scan chains and the clock tree in the ECO.
     - blocks a requirement
     - The 71 flops are placed beside stage 6, stitched into two of the
       walker's four chains and clocked from leaves of the existing tree.
     - The scan shift runs of the walker and the tile after the ECO, and
       sign-off of the ECO configurations.
   * - E4
     - The netlist change must stay small, one refusal term ORed into the
       stage-6 kill, and must not copy fan-in cones.
     - blocks the ECO
     - The claim block is new logic that reads the existing stage-6 nets and
       drives one term into the kill. The pick mask adds one gate to each
       request (K16).
     - Equivalence of the netlist after the ECO with a fresh synthesis of the
       patched RTL, and sign-off of the ECO configurations.
   * - E5
     - The pick-order mutant survives unless the pick's own round-robin
       property is asserted.
     - could hide a bug
     - A monitor on the masked requests and the grant checks that a context
       whose request stays up is picked before any other context is picked
       twice.
     - The pick-property monitor in every walker and tile run, and the
       mutants of the ECO configurations' sign-off.

The mechanism as designed was then reviewed against the specification and the
walker port rules, by working each case below through the pipeline by reading.
Nothing was simulated, built or timed for this review, so the last column
names the runs that still have to show each row. A step picked in cycle ``p``
reaches stage 6 in cycle ``p+6``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 26 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - A marked context must come back with the same record-making step, or
       the claim could sit on a context that has nothing to send.
     - none, works
     - None needed. A dropped step writes nothing back, a waiting context has
       no line outstanding, and command beats write only free contexts. Its
       line, key words and record are therefore unchanged, and its next step
       is the same leaf or status record. An assertion in the claim block
       checks that the claim is always on a marked context.
     - The bound monitor in every walker and tile run, and ``claims``.
   * - K2
     - ``CTX_LIMIT`` 32 with every context marked.
     - none, works
     - None needed. The claim moves strictly upward from the last holder and
       wraps once, and the waiting context stays marked, so the claim reaches
       it before it can reach any other context twice. The worst case is a
       context that held the claim last and is refused again at once. It waits
       for 31 records, which is ``CTX_LIMIT`` - 1.
     - ``fair`` at ``CTX_LIMIT`` 32, and the bound monitor.
   * - K3
     - A context refused while the claim passes. The holder gets through in
       cycle ``t``, and the next holder, taken from the marks of ``t`` less
       the holder's own, holds from ``t+1``.
     - none, works
     - None needed. A step refused in ``t`` is marked from ``t+1`` and joins
       the round at its own place. If no other mark was set in ``t``, the
       claim is free in ``t+1`` and taken from the marks of ``t+1``. While the
       flag is set and no claim is held, no context can take a credit.
     - ``fair`` at ``CTX_LIMIT`` 6, 16 and 32, and the bound monitor.
   * - K4
     - A context that becomes active after the holder starts waiting, also
       one whose number was already served in the current round and was then
       released and given a new scan.
     - none, works
     - None needed. A command takes the lowest free context, below
       ``CTX_LIMIT``. Its first record-making step meets the flag, is refused
       and is marked. A number already served lies at or below the claim
       number, so it is served after the waiting context, and the bound counts
       context numbers, not scans.
     - ``claims`` and ``fair``, with the bound monitor.
   * - K5
     - Two credits after reset, and a refusal for the second beat ahead while
       a credit is free.
     - none, works
     - None needed. The step refused in cycle ``t`` is marked like any
       other. Its context is masked from ``t+1`` until it holds the claim,
       which is ``t+2`` at the earliest, so the retried step reaches stage 6
       no earlier than ``t+8``. The holder is never refused for the second
       beat, because while a mark is set only the holder can get a record
       through and it has one step in flight. A holder whose leaf step finds
       no credit is refused again, keeps its mark and the claim, and runs
       again.
     - ``fair``, the record-heavy run, and the bound monitor.
   * - K6
     - A holder whose leaf step needs ``fit_node``. It requests only in cycles
       with no node step in stages 1 to 3 and no line or command arriving, so
       unmarked contexts' child, pop and node steps can be picked around it
       and the pick pointer can pass it several times.
     - none, works
     - None needed. An unmarked context cannot send a record past the holder,
       because its record-making step is refused and marked. Every unmarked
       context in the end either waits for a line or reaches a record-making
       step and is marked, and lines come at most every second cycle, so the
       holder is picked. Only its latency grows. The mask comes from
       registers and keeps the pick to one cycle.
     - ``claims``, the record-heavy run and the pick-property monitor.
   * - K7
     - A holder whose step is a status record needs a credit in hand to be
       picked at all.
     - none, works
     - None needed. Under back-pressure it is not picked until a credit comes
       back, and no other context can take that credit. The top returns
       credits as its slots drain, whatever the walker does.
     - ``fair`` at ``CTX_LIMIT`` 6, 16 and 32.
   * - K8
     - The holder's step is dropped for a line write or a command key write.
     - none, works
     - None needed. A leaf step can be dropped only in stages 1 and 2, since
       stage 4 drops inner nodes alone. A drop before stage 6 neither refuses
       nor lets through, so the mark and the claim stay, and the holder is not
       masked and is picked again. Lines come only for reads already
       outstanding, at most one a context, so such drops end.
     - ``claims`` (line writes against held claims).
   * - K9
     - The holder's step is dropped in stage 6 because a command is about to
       start.
     - none, works
     - None needed. That drop is neither a refusal nor a pass, so the mark and
       the claim stay. While the claim is held only the holder can get a
       record through, so no context is released and at most as many commands
       arrive as there are free contexts, one every three cycles at most.
     - ``claims`` (command starts against held claims).
   * - K10
     - The holder's scan ends, and the context is released and given a new
       scan.
     - none, works
     - None needed. The refused step is then the status record, and getting
       through stage 6 clears its mark and releases the claim in the same
       cycle, before ``cmd_free`` pulses and before the scheduler frees the
       context. No mark or claim outlives a scan, and the new scan starts
       unmarked.
     - ``fair`` (scans of limit 0), ``claims``, and the claim block's
       assertion.
   * - K11
     - Reset while a claim is held.
     - none, works
     - None needed. The walker's ``rst_n`` clears the marks, the flag and the
       claim, sets the claim number to 0, and restores two credits and idle
       contexts in the same cycles. ``hrst_n`` does not reach the walker.
     - ``claims`` (resets with claims held), the walker run ``reset``, and the
       tile runs ``rst`` and ``bothrst``.
   * - K12
     - ``CTX_LIMIT`` lowered below the walker's live scans. No live scan is
       stopped, so with 32 live scans and ``CTX_LIMIT`` written to 6 a record
       can wait for 31 others, against ``CTX_LIMIT`` - 1 = 5.
     - blocks the bound as first written
     - The specification states the bound per context, one record of each
       other context, which is ``CTX_LIMIT`` - 1 only while the limit is
       unchanged. The bound monitor counts records per context and checks the
       total against the contexts that hold a scan during the wait, not
       against the register. ``claims`` should lower the limit once with
       scans live.
     - The bound monitor in the tile runs ``rst``, ``hrst`` and ``bothrst``,
       whose passes lower ``CTX_LIMIT`` in mid-traffic, and in ``claims``.
   * - K13
     - A record-making step dropped in stage 6 only by command starts is never
       marked, and the pick pointer moves past it as in release 1.1.
     - outside the bound
     - None needed for the bound as specified, which counts refusals only.
       Each such drop needs a command at that walker in the very cycle the
       step is in stage 6. If it should count, marking a record-making step
       dropped for a command start is safe, because such a drop is never a
       pass.
     - ``claims`` (command starts against record-making steps).
   * - K14
     - Throughput while a mark is set. After a holder gets through in cycle
       ``t``, the next holder's step reaches stage 6 in ``t+8`` at the
       earliest, so records leave at most one every eight cycles, against one
       every two without marks. Every other record-making step that reaches
       stage 6 in the meantime is refused and runs again, so a leaf visit can
       use its four-cycle node slot twice. One refusal for the second beat is
       enough to start this with credits free.
     - costs margin
     - The next claim is taken in the cycle of the pass, from the marks
       less the holder's, which saves one cycle of the eight. Release 1.1
       gave 8.32 cycles a visit against 16 for the walker and 1.96 against
       2.0 for the tile.
     - The walker's and the tile's workload runs and the record-heavy run.
   * - K15
     - Timing of the new terms. The kill gains a compare of the 5-bit claim
       number with stage 6's context, and the kill fans out to the pick's
       in-flight flags, the credit counter and stage 7. The mask decodes the
       claim number ahead of the one-cycle pick, and the flag is the OR of the
       32 next marks behind the stage-6 outcome. The walker closed with
       +0.050 ns of setup at SS in run W.
     - costs margin
     - The search for the next holder keeps its round-robin mask in
       registers, as the pick does, since a first ECO with the mask decoded
       from the claim number missed setup by 0.36 ns at placement. Each
       request still sees a single gate.
     - Sign-off of the ECO configurations.
   * - K16
     - E4 allows one term ORed into the stage-6 kill, but the mask also puts
       one gate in each of the 32 pick requests, and the block adds 71 flops
       (marks, flag, claim and the round-robin mask of K15), two 32-bit
       first-one finders and a 32-bit OR.
     - cost only
     - None needed, because none of it copies an existing cone. The block
       reads the stage-6 context, the record flag, the credit count, the
       second beat and the command start as they are. The change is 33
       inserted gates and the new block, not one term.
     - Equivalence of the netlist after the ECO with a fresh synthesis of the
       patched RTL, and sign-off of the ECO configurations.

No case was found in which the bound or progress fails for the mechanism as
designed. K12 changes how the bound is stated and checked, and K13 is left
outside it by the plan's definition of a refusal. K14 and K15 can only be
settled by the record-heavy run and by sign-off of the ECO configurations.

Results of the release 1.2 review
---------------------------------

Each row's test or run, as the runs of release 1.2 left it (run records
"Walker: release 1.2, fair record credits as an ECO" and "Releases",
section "Release 1.2"; closing run Z at the commit that the README's
release table names).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Result
   * - E1
     - ``fair`` fails on release 1.1 at 6, 16 and 32 contexts (60, 94 and 116
       later scans overtook one scan) and passes on release 1.2 (5, 8 and
       24, limits 10, 30 and 62). The bound monitor reads at most 5, 15 and
       31 records of other contexts while one waited, against 64, 107 and
       143 on release 1.1. The tile's ``fair`` run reads at most 4 overtaking
       scans on every walker, against 21 to 51 on release 1.1.
   * - E2
     - The bound is stated per context, ``CTX_LIMIT`` - 1 with the limit
       unchanged. ``claims`` passes with refused records meeting 37 command
       starts, 1,835 line writes and 2 resets, and the monitor reads 31 at
       most.
   * - E3
     - The 71 new flops are scan flops on leaves of the frozen tree, six a
       leaf at most, stitched into chains 1 and 2 (one inverter keeps chain
       1's polarity). The scan shift runs pass through all 4 chains of the
       ECO'd walker (1,962 to 1,998 flops) and all 48 of the tile. Sign-off's
       frozen clock tree lists the 71 flops as the only change.
   * - E4
     - The ECO adds the claim logic (554 cells as synthesis wrote it alone),
       one inverter and 17 scan-link buffers, and rewires 77 pins: one input
       of the stage-6 kill and 76 request inputs. Nothing is removed, resized
       or moved, and sign-off's equivalence with the resynthesized patched
       RTL passes.
   * - E5
     - The pick-order mutant is not equivalent: it breaks the pick's round
       robin, which the specification defines. The pick-order monitor
       catches a hand-built copy in 8 of 11 walker runs, and since sign-off's
       mutant copies run no monitor, the walker's ``batches`` run catches it
       at the ports. Walker mutants of the patched RTL: 29 of 30 and 20 of 20,
       the survivor the ``next_push`` mutant of release 1.1.
   * - K1 to K11
     - Worked by reading; the runs named in each row pass (``fair``,
       ``claims``, the bound and pick-order monitors, the reset runs of both
       benches, the tile's ``rst``, ``hrst`` and ``bothrst``).
   * - K12
     - The specification states the bound per context, and the bound
       monitor counts the contexts that hold a scan during the wait. The
       tile's reset runs, which lower ``CTX_LIMIT`` in mid-traffic, pass with
       the monitor loaded.
   * - K13
     - Left outside the bound, as the plan defines a refusal. The monitor
       counted 10 to 32 such drops in each ``fair`` run, and the bound held.
   * - K14
     - The record-heavy run takes 13.65 cycles a visit against 10.57 (limit
       16), the walker's workload run 8.67 against 8.32, and the tile's
       workload run 1.96 in both releases (limit 2.0).
   * - K15
     - With the registered mask and the claim logic synthesized for 650 ps,
       the ECO'd walker's setup slack is +0.056 ns at SS and its hold +0.006
       ns at FF. Flat timing of the tile with the ECO'd walker passes.
   * - K16
     - As E4.

Review of the release 1.3 clock distribution
--------------------------------------------

Release 1.3 lays the top out again with a clock distribution designed from
the floorplan and the data flow ("Floorplan and clocking", section
"Clocking"). The walker is release 1.2's, and the top's RTL, constraints and
pins do not change. ``clk`` runs as one common feed from its pin west along
the south margin and up V1 to a balance point at channel B. Three branches
of matched routed length go from there to ten taps, and the hub's tap has a
driver of its own at the balance point. Every register group is padded below
its tap to the walkers' insertion depth, and ``hclk`` keeps its own tree. The
plan was reviewed and corrected for R1 to R4, and B1 to B9 were found while
the trunk was built. A first structure, whose feed ran up V2 to channel B,
did not route and was replaced by the present one (B9).

Run names are those of the record "Release 1.3: the top's clock trunk". Run
T2 is the trunk alone, routed and extracted, run D2 the clock stage (estimate
at placement), and runs R1 to R4, X1 to X5 and E1 are the routed trials. Note that
runs R1 to R4 are not the rows R1 to R4. Runs E1 to E18 route the whole top,
and closing run 3 signs off release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 26 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Two taps padded to the same depth still part where their branches
       leave the trunk, so a one-cycle path between them, such as the line
       copies in the hub to a walker's line bank, carries the derates on most
       of the trunk and on both local trees (about 54 ps where 30 ps were
       counted).
     - blocks the goals
     - Taps are grouped by the data flow: W0 to W2 and the result stage on
       branch A, W4 and W5 on branch H, W3, W6, W7 and the command input
       stage on branch C. The padding that all units of a tap need goes on
       the tap's chain, ahead of their split. The trunk is built for low
       delay (BUFx16f, double width and spacing on M6 and M7). The hub parts
       from W4 and W5 at the balance point rather than at one last stage
       (B1).
     - Flat timing at SS and FF with clock paths expanded
       (``scripts/flat_timing.tcl``): R input to W0's line bank (setup) and
       R input to W5's line bank (hold), both from the line copies, in
       ``named.rpt``, and the common delay of every tap pair that exchanges
       data in ``taps.tsv``.
   * - R2
     - A walker's port flops land one walker insertion delay below its tap,
       so groups with a shallow local tree under matched taps land up to
       that much early, which costs the command inputs setup and the result
       outputs hold, and the link stages belonged to no tap.
     - blocks the goals
     - A walker's tap drives its ``clk`` pin and its bank's gates directly.
       Every unit below a tap (its ungated registers, each clock gate) is
       padded with BUFx4 until its mean arrival is its tap's arrival plus
       the walkers' depth below their taps, about 245 ps at SS. The link
       stages hang on the hub's tap as a group of their own. The delay
       buffers of releases 1.0 to 1.2 before the walker pins and the port
       banks' gates are gone.
     - Arrival per register group at SS and FF (``groups.tsv`` of flat
       timing), and in ``named.rpt`` ``cmd_valid`` into the command input
       stage (setup, SS), the result outputs (hold, FF) and W0's request
       bank to the AR queue (setup, SS).
   * - R3
     - Equal stage counts to taps between 216 and 700 um from the clock pin
       make the far stages over three times longer than the near ones, and
       their wire moves them against the near taps from SS to FF.
     - blocks the tap goal
     - A common feed of three stages, along the south margin and up V1
       through channel A, branches of about 147 um and a tap stage of about
       199 um, set by W3 and W6. The branch nets and the tap-stage nets are
       each routed to the length of their level's longest within 1 um, on
       M6 and M7. Every trunk cell is a BUFx16f, six to a walker's tap. No
       dummy load is added, and branch H drives two cells where A and C
       drive four (about 4.5 fF less).
     - The trunk built alone on the empty floorplan and extracted, with
       each tap's arrival at SS and FF (``make trunk-rse_tile``). The
       routed length of every trunk net by level on the routed layout.
   * - R4
     - ``hclk`` climbs V2 beside the ``clk`` trunk to the AHB slave, and an
       asynchronous neighbour couples onto a trunk that every tap shares, at
       any phase.
     - costs margin
     - ``hclk`` keeps its own tree to its 63 registers in the hub band south
       of the notch. The trunk's feed no longer runs up V2, so by the plan's
       geometry ``hclk``'s path up V2 meets the trunk only at the pins and
       where W5's tap stage and the hub's stage cross V2 in channel B. No
       rule keeps ``hclk`` away from the trunk or a stated spacing from it.
     - ``hclk``'s route and its extracted coupling to the trunk
       (``scripts/clock_coupling.py``).
   * - B1
     - The hub's local tree (7,643 registers, 48 clock gates) is the
       deepest. As a sibling of W4 and W5 under branch H in run D1 it landed
       140 to 170 ps after the walkers' port flops before any padding.
     - costs margin
     - A deviation from R1's fix. The hub's tap has its own driver
       ``ctrunk_bal_hub`` at the balance point, a stage of 175 um that is
       matched to no level. The hub and W4 or W5 now part at the balance
       point, so on the paths between them the derates also cover one
       branch stage on each side.
     - The hub's common delay with W4 and with W5 in ``taps.tsv``, and R
       input to W5's line bank (hold, FF) in ``named.rpt``.
   * - B2
     - Padding that counted each unit from its own tap put the hub 47 ps
       early, because the hub's tap has no matched stage.
     - costs margin
     - Units below a tap outside the matched level aim at the latest
       matched tap.
     - Arrival per register group (``groups.tsv``).
   * - B3
     - The padding buffers first went in at 14 ps each and overshot the
       banks by 40 to 110 ps, because a BUFx4 takes about 24 ps at SS at
       the gates' clock pins.
     - blocks the goals
     - Padding counts 24 ps a buffer (``trunk_pad_delay_ps``).
     - The clock stage's group arrivals after padding and after repair.
   * - B4
     - The trunk's wide-wire rule was set after the padding, so every
       matched tap moved 70 ps earlier once repair estimated the wires
       again.
     - blocks the goals
     - The rule is set as soon as the trunk stands, before the first
       estimate.
     - The clock stage's group arrivals after padding and after repair.
   * - B5
     - A padding buffer is about 24 ps at SS, so a unit lands only within
       about 12 ps of its aim by the estimate, more than the 10 ps allowed
       for a group mean.
     - costs margin
     - None yet. Each unit takes the nearest whole number of buffers, and a
       group's mean averages the errors of its units.
     - Arrival per register group at SS and FF (``groups.tsv``).
   * - B6
     - The tree builder builds each clock gate's net on its own, so it does
       not balance the hub's gated branches against the hub's ungated
       registers.
     - costs margin
     - Every gate, and the chain of a tap's ungated registers, is a unit of
       its own and is padded to the same aim.
     - Lowest and highest arrival per group in ``groups.tsv``, and hold
       inside the hub in flat timing at FF.
   * - B7
     - Routing each level to one length puts detours on M6 and M7 at double
       width and spacing into the near taps' stages and into branches H and
       C.
     - being judged
     - None beyond the present structure.
     - Routed length per level and router violations on the routed layout.
   * - B8
     - A chain of BUFx4 shrinks more from SS to FF than the walker's own
       tree, so every padded group lands early at FF.
     - blocks the goals
     - None yet.
     - Arrival per register group at FF (``groups.tsv``).
   * - B9
     - The router does not converge on the new top. In the first structure
       run R1 left 1,817 violations, 1,027 of them in the 20 um square at the
       crossing of V2 and channel B, and runs R2 (no length matching) and R3
       (no wide-wire rule) left 1,232 and 720 after ten rounds. The present
       structure left 1,115 after ten rounds in run R4, and runs X1 (no
       trunk routing rule), X2 (layers only) and X3 (no padding) did not
       route clean either. Global routing misses setup at SS on hub paths in
       every trial. Release 1.2's own flow and stock tree with release 1.2's
       walker views fail the same way (runs X4 and X5), so the cause lies
       with the top's sensitivity to the walker views, which differ by at
       most 12 ps at the ports, and not with the trunk.
     - blocks the release
     - The feed runs along the south margin and up V1, so that no trunk cell
       stands at the crossing of V2 and channel B. The worst path in every
       trial was the dispatcher's look-ahead of the next ID's live bit, whose
       select ``held`` stood at the west edge; it stays in the hub now.
     - Run E1: no router violation after eight rounds, +24.5 ps at
       placement. The sign-off command has not run on it.

   * - B10
     - Each trunk cell and its output net had one name, and sign-off's
       timer read the net's inner nodes in the parasitics file as pins of
       the cell and dropped them: the trunk's wires went unannotated, and
       sign-off timed run E3 with a nearly ideal trunk (setup -42.9 ps, hold
       -16.7 ps at FF, where the flow read -73.0 and +4.5 ps).
     - blocked sign-off
     - Trunk and padding nets take the suffix ``_net`` (``trunk_net_name``).
     - Run E5 onwards: sign-off's parasitics check passes, no such warning,
       and its slack equals the flow's within 6 ps.
   * - B11
     - The group vote put ``cmd_ready``'s five-input gate beside the hub,
       whose flags are its other inputs, so ``cmd_valid`` ran 270 um out and
       back within its cycle (-73 ps at SS in E3's top-level view).
     - blocked sign-off
     - The gates within three levels of ``cmd_valid`` join the command
       stage's group (``port_cone_groups``).
     - Run E5: +109 ps at placement; ``cmd_valid`` into the input stage's
       gate +19.8 ps at SS in E8.
   * - B12
     - The result stage stood at the walkers' depth, about 60 ps before the
       mean arrival of the top's registers that its budgets count from, and
       ``res_ready`` missed the result output gate by 39 ps at SS (E3).
     - blocked sign-off
     - The result stage's tap is padded to the mean arrival of the top's
       registers (``port_stage_taps``).
     - Run E7: +33 ps.
   * - B13
     - Flat timing counts the port budgets from the mean arrival of every
       register, the walkers' own included, which lies earlier than the
       top's own mean. The data inputs read a uniform 24.9 to 39.3 ps less
       hold at FF flat than in the top's view, and the outputs about 42 ps
       less setup at SS; the top's view alone cannot see either.
     - blocked flat timing
     - The clock stage repairs the inputs' hold with 30 ps more; the ECO
       takes each port's slack from flat timing of the routed database
       (``flat-ports-rse_tile``) and adds input buffers or raises output
       budgets while it repairs.
     - Run E8: flat setup +37.9 ps and hold +6.5 ps, both modes and
       corners.
   * - B14
     - The ECO's new cells crowd the hub and the notch, and the router
       detours some of their nets to 4 to 8 times their span, past the slew
       limit (E8: 10 pins up to 482 ps at SS against 320).
     - blocked sign-off
     - The ECO repairs slew again on the extracted wires, with a wider
       margin each round, until none is left (at most four rounds).
     - Runs E9 (three rounds, no slew miss left) and the closing run.

   * - B15
     - The command input stage is padded to the walkers' depth while the
       hub, most of the top's registers, lands about 55 ps later, so the
       stage's registers lie up to 94.5 ps from the mean arrival at SS;
       sign-off's ``clocks`` check allows 5% of the period (55.55 ps) for
       registers on port paths. The flat check's own port-register measure
       (walker pins, limit 100 ps) did not show it.
     - blocks the release
     - The command stage's tap is padded to 20 ps before the mean arrival
       of the top's registers (``port_stage_taps``); the clock stage repairs
       its inputs' hold with 45 ps more and keeps those buffers (B16).
     - Closing run 2 (fails, 321 of 1,136 port registers over at SS and
       TT); run E12 (at the mean) did not route; run E15: sign-off's
       ``clocks`` check passes, the command stage's worst register 46.7 ps
       from the mean at SS.
   * - B16
     - The route stage's setup repair resized the hold buffers that the
       clock stage had put on the command inputs, from BUFx4 at 16 ps to
       BUFx2 SLVT at 8.5 ps at FF, so that up to 64 ps of an input's hold
       went before routing; more hold margin at the clock stage bought
       nothing (run E13: 65 ps more, and flat hold still -5 ps on average).
     - blocked flat timing
     - The clock stage marks the command inputs' hold buffers to be kept
       (``input_hold_kept``), and the ECO releases them after its trim.
     - Run E15: the route stage left them as sized; flat hold on the
       command inputs +23.5 ps at FF at worst after the ECO, which added no
       input buffer (E13: 530).
   * - B17
     - An output that the design holds constant leaves through a port
       buffer fed by a tie cell. The flow's timer reads that buffer as a
       constant with no slew, and sign-off times its slew all the same.
       Where the tie also feeds inner logic, placement drew five such
       buffers 134 to 154 um from their pins, and ``axi_arlen[5]``'s read
       335 ps at SS against 320 (run E15); closing run 2 passed on the same
       distances.
     - blocks the release
     - The ECO gives each such port whose buffer stands more than 20 um
       from its pin a new buffer and a new tie beside the pin
       (``eco_constant_outputs``).
     - Run E16: five ports rebuilt; sign-off's electrical check passes on
       E17 and closing run 3.
   * - B18
     - The ECO's rounds stopped once setup read 0 ps or more in the flow,
       and sign-off's extraction read setup up to 4.5 ps lower (E15: +13.3
       in the flow, +8.8 ps in sign-off); in E16 the rounds ended at
       +4.1 ps on the line copy into W0.
     - risks the release
     - The rounds repair setup until 10 ps are left at SS
       (``eco_round_setup_min``).
     - Run E17 and closing run 3: +21.8 ps in the flow, +27.5 ps in
       sign-off.
   * - B19
     - The ECO pads a walker's tap counting 24 ps a pad, but the first pad
       takes over the tap's whole load and adds 34 to 68 ps at SS, each
       later one about 25. W1, W4 and W5, 62 to 68 ps early after routing,
       took three pads each and landed 41 to 58 ps late; the walkers' port
       flops spread over 72 ps at SS in closing run 3.
     - misses a goal (group arrivals)
     - Run E18 timed each pad as it went in and kept it only if it brought
       the walker nearer the latest; the walkers then spread over 21.5 ps
       at SS, but the worst group at FF, the flat skew at SS and flat setup
       read worse. Not taken.
     - Closing run 3 (the miss), run E18 (the trial).

Status of the release 1.3 review
--------------------------------

Each row as the development runs of release 1.3 left it.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Status
   * - R1
     - Run E1, flat with the ECO'd walkers: R input to W0's line bank
       +116.2 ps (setup, SS) and to W5's line bank +92.7 ps (hold, FF), both
       with clock paths expanded (``named.rpt``); 30 tap pairs with their
       common delays (``taps.tsv``), the command input stage and the hub for
       example parting at ``ctrunk_feed_2`` after 133.4 ps at SS.
   * - R2
     - Estimate only, run D2 after repair. Against the mean of the walkers'
       port flops, each walker's port flops lie within -9.9 to +10.9 ps at
       SS and -7.2 to +7.8 ps at FF. The banks lie -3.0 to +17.9 ps (SS) and
       -18.3 to -8.2 ps (FF) from their own walkers. The hub reads +56.7 and
       +2.1 ps, the link stages +64.5 and +3.8 ps, the command input stage
       -3.7 and -24.6 ps and the result stage +0.9 and -23.2 ps.
       Run E1, flat: the walkers' port flops spread from -36.9 to +25.4 ps
       against the mean of all groups, the banks -47.5 to +26.1 ps and the
       command input stage +85.8 ps (SS), so the goal of 10 ps is missed; the
       router lengthened only some matched stages (B9). The three named
       paths meet +20 ps: ``cmd_valid`` +34.7 ps (setup, SS), the result
       outputs +27.5 ps (hold, FF) and W0's request bank to the AR queue
       +119.7 ps (setup, SS). In E1 and E2 a bank's gate, the register that
       captures its walker's valid strobe, led the walker's port flops by up
       to 143.7 ps; run E3 pads each bank gate so that it and its registers
       straddle the walkers' depth, and the worst port-register skew falls
       to 98.1 ps (SS) and 56.6 ps (FF), but ``cmd_valid`` then misses setup
       by 12.1 ps and the command inputs hold at FF by 12.0 ps.
       Closing run 3, flat: the groups lie -60.2 to +58.3 ps from the mean
       of all groups at SS and -25.2 to +28.5 ps at FF, the port-register
       skew is 75.1 ps at SS and 47.0 ps at FF, and the named paths pass;
       the 10 ps goal stays missed (B19, and the banks and hub late at SS).
   * - R3
     - Run T2, done. The trunk alone routed with no violation left, the feed
       to 141.9, 142.4 and 147.3 um, the branches to 146.3 to 147.4 um and
       the tap stages to 198.9 to 199.8 um. The ten matched taps land at
       272.7 to 295.3 ps at SS and 192.1 to 207.4 ps at FF (no derate, 20 fF
       on each tap without a walker), and branch H's two taps about 10 ps
       before the others. The hub's tap lands at 227.0 and 157.2 ps. The
       In the whole top (run E1) six matched stages stayed short, the
       shortest ``ctrunk_a_w1`` at 11.3 um.
   * - R4
     - Run E1: ``hclk`` routes 379 um (306 um on M7) and couples to none of
       the 28 trunk nets (``scripts/clock_coupling.py``); only the geometry
       keeps it so, no rule does. Closing run 3: 380.0 um (274.8 um on M7),
       0.000 fF to the trunk.
   * - B1
     - Run D2 (estimate): the hub still lands late at SS, +56.7 ps (+2.1 ps
       at FF), because its deepest unit already lands later than the
       walkers' depth and padding can only add delay. The common delay with W4 and
       W5 is not measured.
   * - B2
     - Fixed in the clock stage. The hub no longer lands early in run D2
       (B1).
   * - B3
     - Fixed in the clock stage. In run D2 the banks lie -3.0 to +17.9 ps
       from their walkers at SS.
   * - B4
     - Fixed in the clock stage. In run D2 the group means barely move
       from padding to repair.
   * - B5
     - Open, and not measured on a routed layout.
   * - B6
     - Open. Flat timing is not run.
   * - B7
     - Run T2 routed every detour alone with no violation left. On the whole
       top the router does not converge (B9).
   * - B8
     - Open. In run D2 the command input stage lands 24.6 ps and the result
       stage 23.2 ps early at FF, and the banks 8.2 to 18.3 ps before their
       walkers.
   * - B9
     - Open. Global routing reads setup 419 ps short at SS in run R4 on a
       hub path (``next_id_stepped`` to ``next_id_live``, whose data alone
       takes 1,460 ps through long inverter chains), and 232 and 262 ps
       short in X1 and X2 on the same kind of path, so the miss is not the
       trunk's wires. No routed top is clean, and the sign-off command has
       not run on release 1.3.
   * - B10
     - Fixed (run E5 onwards).
   * - B11
     - Fixed (run E5 onwards).
   * - B12
     - Fixed (run E7 onwards).
   * - B13
     - Fixed by the ECO (run E8 onwards); the flat hold goal of +20 ps is
       not reached (+6.5 ps in E8).
   * - B14
     - Fixed in run E9 (three rounds, sign-off's electrical check passes);
       see the run record for the closing run.
   * - B15
     - Fixed: sign-off's ``clocks`` check passes in run E15 (46.7 ps at SS
       against 55.55) and in closing run 3 (47.2 ps).
   * - B16
     - Fixed in run E15; closing run 3 adds no ECO input buffer.
   * - B17
     - Fixed: sign-off's electrical check passes in E17 and closing run 3.
   * - B18
     - Fixed: closing run 3 signs off at +27.5 ps of setup.
   * - B19
     - Open in release 1.3: the walkers' port flops spread over 72 ps at SS
       in closing run 3; the trial fix (E18) was not taken. Fixed in release
       2.0: the ECO's pads stand ahead of the taps, and the walkers' port
       flops spread over 29 ps at SS in the flow's final report of closing
       run D (64 ps in closing run C).

Review of release 2.0, the 1.0 GHz grade
----------------------------------------

Release 2.0 closes the same design at ``clk`` = 1.0 ns in the same outline,
with the same pins and the same cycle counts, and puts spare cells into both
levels (specification, "Clocks"). The walker is synthesized and laid out again
from ``rtl/`` with release 1.2's claim logic folded in, and the top is laid
out again with release 1.3's trunk. The review read the requirements and the
whole plan and worked the move from 1.111 ns to 1.0 ns through the budgets,
the limits and the mode changes. The plan was corrected for D1 to D5. D6 to D9
were found while the floorplan document's budgets were derived from closing
run 3 ("Floorplan and clocking", section "Release 2.0 at 1.0 GHz"), and D10
to D12 in the runs of the release (run record "Release 2.0: the tile at
1.0 GHz"). D13 to D16 were found in the RTL and the walker's floorplan check
after the release's first closing run, and D17 to D20 in the reports of
closing run C and the trials after it (run record, section "Port registers
and flat timing of the top").

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 26 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The plan took every handshake input into a flop first, the result and
       AR ports included, where the tile is the sender. Record A is shown with
       ``res_valid`` at 1 and taken at edge t, but the outputs for t+1 were
       set without ``res_ready(t)``. A is then shown again and taken twice
       when ``res_ready`` stays 1, or the next record replaces A while
       ``res_ready(t)`` was 0, and the testbench fails on an extra or a
       changed record. On AR one ``ARID`` goes out twice, where at most one
       read is outstanding for each ``ARID``.
     - high, blocks the interface rules
     - ``res_ready`` and ``axi_arready`` drive only their own two-entry
       output stage beside the pins (the pin register, one register beside
       it, their enables and the valid flop). The result FIFO, the AR queue,
       the credits and the taken flags see the transfer from a flop a cycle
       later.
     - Locked tile bench runs ``backpressure`` and ``arstall`` (random
       ready) on RTL and netlists; flat setup of ``res_ready`` and
       ``axi_arready`` into their output stages at SS.
   * - D2
     - ``axi_rvalid`` and ``axi_rid`` registered first: beats b0, b1 and b2
       for W3 arrive in cycles 0, 1 and 2, and ``axi_rready(2)`` is decided
       without b1, so b2 is accepted. b1 leaves in cycle 3 and b2 in cycle 5,
       written in cycle 8 against the bound of 5, or b2 overwrites the
       waiting b1. Dropping ``axi_rready`` after every beat halves the line
       rate (about 3.9 cycles a visit against 2.0). A skid buffer on the
       command port would break the rule that ``cmd_ready`` is 0 in the two
       cycles after each accepted command.
     - high, blocks the R bound or the throughput
     - ``axi_rready`` and the router's wait decision stay computed from the
       pins (about four gates). The R input register loads whenever the
       internal wait flop is 0, so no pin drives its enable. ``cmd_valid``
       feeds only the next state of ``cmd_ready`` and one valid flop, the
       command register's enable comes from flops, and there is no skid
       buffer.
     - Locked tile bench runs ``beats`` and ``workload`` (the R bound
       asserted on every transfer, 1.96 cycles a visit); flat setup of
       ``axi_rvalid`` and ``axi_rid`` into ``axi_rready`` and of
       ``cmd_valid`` into ``cmd_ready`` at SS.
   * - D3
     - Sign-off's bar on registers on port paths falls from 55.55 to 50 ps,
       and release 1.3's ``u_dispatch.u_input.q[116]`` already lies 47.2 ps
       from the mean at SS. A designed offset of -20 ps with 10 ps of
       tolerance allows that register at 57.2 ps, and registering the
       command inputs would pull the stage earlier still for their hold at
       FF.
     - medium, blocks sign-off's ``clocks``
     - Offsets and the spread inside each group keep every port register
       within 40 ps of the mean at SS, TT and FF. The command bits' hold is
       repaired with buffers, not with offset, and no group is listed with
       sign-off as a timing offset. The command stage was to sit at 0 ps,
       but run T3 put it there with 65 ps of extra input hold and read the
       command inputs at -81.7 ps after the tree at SS, since the hold
       buffers grow about two and a half times from FF to SS. It stays at
       -20 ps with 45 ps of extra hold, as in release 1.3, and the 40 ps goal
       rests on the spread inside the stage.
     - Sign-off's ``clocks`` at SS, TT and FF; the per-group arrivals of
       flat timing (``groups.tsv``) at SS and FF against the designed
       offsets.
   * - D4
     - The walker's outline and chains are nearly full. Four chains of at
       most 2,000 flops hold 7,919 flops, so one pipeline stage of about 270
       bits breaks the chain check. Release 1.1's 53.1% at placement with the
       claim logic (+0.42 points) and the spares (+0.14) already passes the
       check's 53.5% before any sizing.
     - medium, blocks the walker's floorplan check
     - The floorplan document states the flop budget (81 flops) and the
       walker's placed utilization step by step. Long paths are split with a
       few registered flags, not whole stages, and Vt comes before upsizing.
       The rebuilt walker with its spares placed at 53.74%, so its logic maps
       with the kit's small cells, which the platform bars only against
       congestion, and it places at 52.76% within the check's band of 1.5
       points. A chain limit or a utilization figure moves only with its
       derivation.
     - CI floorplan check of the walker (utilization, chains); scan shift
       simulation through all four chains.
   * - D5
     - Spare scan flops with every input tied, the clock included, are
       unclocked registers with unconstrained D, scan-in and scan-enable,
       which fails sign-off's constraint check at both levels. The project's
       chain check faults a scan flop on no chain, and equivalence finds no
       partner for them in the synthesized netlist.
     - medium, blocks sign-off
     - Spare flops take the nearest leaf's clock with D, scan-in and
       scan-enable tied, and their load counts in the tree. The chain check
       skips the spare prefix, with its reason. One spare set goes through
       equivalence, the RTL match, the structure, constraint and scan checks
       before the base layers are built, and is instantiated behind a
       wrapper in the RTL if the netlist checks need it.
     - Trial sign-off (``--only equiv,rtl,structure,constrained``) on a
       placed walker with one spare set; CI floorplan and scan checks.
   * - D6
     - The plan's margins at 1.0 ns on the R and AR named paths (+5.2 and
       +8.7 ps) come from run E1. On closing run 3, the layout that signed
       off, copy A into W0's ``rs_data_q`` reads +35.3 ps and W0's request
       bank into the AR queue +106.5 ps at 1.111 ns, so -75.7 and -4.5 ps at
       1.0 ns. W1's bank into the AR output register (+36.5), W2's into the
       queue (+36.9), ``res_ready`` into the merge (+34.7) and a path inside
       every walker (+37.9) fall to between -73.1 and -76.3 ps. Most of the R
       hop's loss is clock: the copy was clocked 83.9 ps after W0's port
       flops at SS, with 47.8 ps of derates on top.
     - high, blocks setup at 1.0 ns
     - The floorplan document budgets every hop from closing run 3. Every
       pad is timed at SS and FF as it goes in, so that each register group
       lands at its aim and the copies at the walkers' depth (run T7: groups
       within -24.7 and +33.6 ps of the walkers' port flops at SS, where
       counting 24 ps a pad left the banks up to 123 ps late in run T6).
       Copies beside each walker (runs T3 to T7) and at the V1 crossings
       (run T2) were tried and dropped, and the copies stay in the hub.
     - Flat setup at SS of the named paths, with W1's and W2's request
       banks into the arbiter among them; per-group arrivals at SS and FF.
   * - D7
     - The request paths of W0 to W2 carry 114 to 143 ps of hold buffers
       after the gates where the banks' bits merge, and every path through
       them keeps at least 75.3 ps of hold at FF. The ECO's trim counts an
       endpoint's own hold slack, which the AR queue's path into
       ``u_arbiter.u_out.q[18]`` sets at 26.1 ps, so it cannot take them off.
       At 1.0 ns they cost W1's and W2's hops their whole margin.
     - medium, costs setup on the AR bound
     - The trim counts the hold slack through each buffer, the worst
       minimum path through its output, less what the buffers taken off
       before it on the path gave.
     - Flat setup of W0's to W2's request banks into the arbiter at SS and
       flat hold of W4's and W5's at FF; hold cells by class before and
       after.
   * - D8
     - The spare set names a MUX2, and ASAP7's standard-cell library has no
       multiplexer cell, so a spare-cell script that asks for one finds no
       master.
     - low, blocks the spare set as written
     - The set's multiplexer is an AO22x1 with an INVx1 on its select.
     - The spare-cell script's report of the built layout at both levels;
       the trial sign-off of one spare set (D5).
   * - D9
     - The plan puts a command input at about 300 ps inside the tile, a
       result input at 360 ps and an AXI input at 540 ps. On a port path the
       timer reads the reference register's clock late and the capture
       register's early over the whole tree, with no common path credited
       back, and closing run 3's ``cmd_upper[104]`` shows that as 30.9 and
       28.9 ps. The inside times at 1.0 ns are about 280, 335 and 500 ps.
     - costs margin
     - The floorplan document's port budgets use these figures. Handshake
       pins drive only their own stages (D1, D2), and every output leaves a
       flop beside its pin.
     - Flat setup of every port at SS in ``func`` (``io.tsv``), the command
       inputs with the stage at 0 ps.
   * - D10
     - The two-entry output stage loaded its pin register through a clock
       gate, so ``res_ready`` reached the gate's enable. The gate's clock
       runs ahead of the registers' by the tree below it (200 ps in run T5)
       and its enable wants 60.6 ps of setup at SS, and ``res_ready`` missed
       by 106.7 ps after the tree.
     - high, blocks setup at 1.0 ns
     - The pin register takes its load as a select, and no pin reaches a
       clock gate's enable.
     - Flat setup of ``res_ready`` into its output stage at SS; the locked
       tile bench.
   * - D11
     - The scan restitch follows each chain's tail back from its output
       through buffers and inverters. Repair sized the chain's own inverter
       to a clock inverter (CKINVDCx16 on ``scan_out[47]``, behind a repair
       inverter shared with ``ahb_hrdata[5]``), which the search took for
       logic, and the clock stage stopped in runs X6 and X7 with "the path
       to scan_out[47] does not start at a flop".
     - medium, stops the flow on some placements
     - The tail search takes clock inverters as inverters.
     - The clock stage of every tile run; the scan shift check of the tile.
   * - D12
     - At 1.0 ns the top's repairs leave the corners of V2 with channels A
       and B fuller than in release 1.3 (12% more wire, 4,330 repair buffers
       after global routing against 2,633), and the detailed router leaves
       thousands of violations there on M6 and M7, on the repeaters of the
       copies' lines and command beats (run T9: 3,006 after 30 minutes).
       Global routing sees at most one overfull gcell and cannot spread
       further: a 25% cut of M6 and M7 overflowed 13,409 gcells.
     - high, blocks the top's layout at 1.0 ns
     - Two causes were found. The vote put the next-state gates of hub
       registers, such as the dispatcher's live flags, into far banks, so
       their loops ran 300 um out and back and repair buffered them through
       the corners. And the placer packed the copies at the hub's exit to
       95% of the rows. A gate whose every load lies in one group now joins
       that group, and a 60% placement blockage over the hub's exit spreads
       the global placement (floorplan document, "Placement").
     - Detailed routing of the top with no violation left (run record
       "Release 2.0: the tile at 1.0 GHz", closing runs A to C).
   * - D13
     - With ``clk`` stopped, an ``hrst_n`` that cut a register access left
       the register file's acknowledge high, and the next access ended OKAY
       at once with the cut access's data, or a write ended OKAY and was
       lost. A request that the reset withdrew after the ``clk`` side had
       caught it could be carried out when ``clk`` ran again, with the next
       access's address. ``clk`` far slower than ``hclk`` did the same.
     - high, breaks the register interface's rules
     - The request is raised only while the request and the synchronized
       acknowledge are both low, and falls only on its acknowledge or in a
       core reset, so ``hrst_n`` never cuts the handshake. An access that
       finds it busy waits in wait states (specification, "Resets").
     - ``rse_tile_crossing_tb``: ``hrst_stopped_read``,
       ``hrst_stopped_write``, ``hrst_stopped_early``, ``hrst_slow_clk``.
   * - D14
     - The register file's read data register opened its clock gate in
       reset, so a read met by ``rst_n`` could end OKAY with the register's
       reset value, captured by ``hclk`` while it changed. The slave's own
       read data register loaded in every cycle of an ``hclk`` reset.
     - high, an unsynchronized capture
     - The three registers that carry data across the crossing load only on
       their handshake, and their gates do not open in reset.
     - ``rse_tile_crossing_tb``: ``rst_read``. The slave's read data register
       in an ``hclk`` reset shows no fault at the pins in RTL simulation, so
       only its RTL covers it.
   * - D15
     - The hub copies' checks took only the load enables as loads, while the
       core reset opens the copies' gates too, so new ``cmd_*`` or
       ``axi_rdata`` in a reset stopped the simulation.
     - medium, a false alarm of the checks
     - The checks count the core reset as a load.
     - ``rse_tile_crossing_tb``: ``copies_reset`` with ``+noise=command``
       and ``+noise=line``.
   * - D16
     - The walker at 1.0 ns placed at 53.74% with its spare cells, against
       the specification's 52% within 1.5 points, and the floorplan check's
       band had been widened to 2 points.
     - medium, a target missed
     - The band is 1.5 points again. The walker's logic may use the kit's
       smallest cell sizes (x1p, xp5 to xp75), which the platform bars only
       against congestion that the walker does not have (floorplan document,
       "Walker flops and area").
     - The walker's floorplan check in CI and in ``make signoff``.
   * - D17
     - Three chains of the top began or ended in the request banks of W0 and
       W6, which stand at the walkers' depth. A chain's ends lie on port
       paths, and sign-off's clocks check read them 51.4 to 66.6 ps from the
       top's mean at SS, against 50 (closing run C).
     - high, fails sign-off
     - The tree-order stitch moves a flop from outside the walkers' port
       stages to either end of every chain (floorplan document, "Scan").
     - Sign-off's clocks check (``port_skew``) in closing run D.
   * - D18
     - Flat timing counts the port budgets from the mean arrival of all
       registers, of which the walkers hold 85%, and reads every ``clk``
       input's setup 20 to 27 ps lower and every output's hold 39 to 41 ps
       lower than the top's view on the routed layout, more once the ECO's
       pads move the walkers. The ECO repaired the top's view alone, and
       closing run C's final layout failed flat timing (inputs -49.6 ps of
       setup at SS, outputs -25.3 ps of hold at FF). It was not seen, since
       ``make signoff`` stops at the top's failed sign-off.
     - high, fails flat timing across both levels
     - The ECO measures the offsets on the routed layout, moves them by the
       walkers' share of its pads' shift, and tightens the ``clk`` ports'
       budgets by them while it repairs (floorplan document, "Timing").
     - Flat timing in both modes at SS, TT and FF in closing run D.
   * - D19
     - A bank's gate leads its walker's port flops, as it straddles the
       walkers' depth with its registers; W7's request gate led by 105.6 ps
       at SS in flat timing (trial T3), against the 100 ps that flat timing
       holds on every walker pin.
     - medium, fails flat timing
     - The ECO pads a gate that leads its walker's port flops by more than
       85 ps at SS.
     - Flat timing's port-register skew in closing run D.
   * - D20
     - The plan set the command stage's offset to 0 ps (D3), but the
       settings kept release 1.3's -20 ps, and the routed stage's
       ``cmd_ready`` lay 54.2 ps before the mean at SS in sign-off (trial
       T3).
     - high, fails sign-off
     - Not carried into the settings in this release. The ECO pads a port
       stage's tap where its earliest register lies more than 30 ps before
       the top's mean at SS in the flow's derated arrivals.
     - Sign-off's clocks check in closing run D.

The review also found sound the channel and scan budgets, which do not
depend on the period, IR drop scaled with power (about 1.84% summed), the
power goals scaled from release 1.3 (298.6 and 35.6 mW), the reset lengths
against the ``hclk`` crossing, and hold and shift timing. It took the R and AR
margins from run E1, which D6 corrects, and the inside times of the ports
before derates, which D9 completes.
