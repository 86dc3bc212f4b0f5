Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. Each finding below came with a worked failing case, and the plan was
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
RTL was written, by a reviewer who had not designed it. Every cycle count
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
