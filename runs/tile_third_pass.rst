Tile: third pass, channels of 12 um
===================================

Run I showed that a 12 um channel segment between two facing walkers could
not hold both walkers' port flops, their shared 512-bit line bank and the
repeaters of the buses passing it. This pass changed the bus structure, not
the width or the repair settings, and judged each structure at global route
and then at detailed route. All runs below used the walker of run M (supply
pins 0.408 um wide, pins on every third M5 track), except run N, which used
the walker of run G. The die of every 12 um run was 432.000 x 432.270 um,
186,737 um2 as a bounding box.

Walker, run M
-------------

The walker was rebuilt with its M5 supply straps, which are its supply pins,
widened from 0.12 to 0.408 um at the same 5.4 um pitch, so that each pin's
resistance falls by 3.4 times where the tile draws the walker's current. Its
signal pins moved from every second to every third M5 track, so they now
cover 4.3 to 128.3 um of the north edge instead of 17.8 to 102.8 um. With
three tracks a pin the groups west of ``rs_`` no longer fitted, so ``rq_``
now stands east of it. The four hub-fed inputs got their own budget (800 ps),
and the port buffers are held against timing repair, which had removed 23 of
them once the budget left slack. Its whole sign-off figures are in the run
table.

Structures
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Placed WNS (ns)
     - First global route
     - Detailed route
   * - N
     - line and command copies in the hub (attempt 1), walker of run G
     - +0.074
     - 30 gcells, 2 tracks over, 152% peak demand
     - not run
   * - O
     - attempt 1, walker of run M
     - +0.135
     - 38 gcells, 2 over; second 28 gcells, 1 over; 157% peak, 13.6% of the
       die over 100%
     - 7,993 violations after 9 iterations (29 min)
   * - P
     - attempt 1 with the dispatcher and command copies in the vertical
       channel beside channel B's west half (attempt 2)
     - +0.105
     - 50 gcells, 2 over, 150% peak, 14.0% over 100%
     - stopped: no gain at global route
   * - Q
     - attempt 2 with side B's line copy in the vertical channel beside W7
     - +0.092
     - 1,528 gcells, 20 over, 600% at the inner corner
     - stopped
   * - R
     - attempt 1 with every walker's port flops in the hub or beside it, no
       flop left in the channels (attempt 3)
     - +0.120
     - 2 gcells, 1 over; second 18 gcells, 1 over; 145% peak, 12.3% over
       100%
     - 5,083 violations after 9 iterations
   * - S
     - attempt 3 with the dispatcher beside channel B's west half
     - +0.115
     - 3 gcells, 1 over; second 9 gcells, 1 over; 140% peak, 11.9% over
       100%
     - 4,789 violations after 9 iterations

"Peak demand" is the global router's own estimate of what detailed routing
can fill in its tightest 2 um window. Run K, which routed clean at 28 um,
read 124% there, with 8.1% of the die over 100%.

Attempt 1 took 4,144 flops out of the channels for 1,292 in the hub, and
removed run I's overflow at once: the first global route of run N was 30
gcells over by at most 2 tracks, where run I had 16,873 tracks over. The
placed tile had 37,342 cells and 10,762 flops, against 45,083 and 13,614 in
run K. But detailed routing of run O stopped at 7,993 violations, and the
marker map shows where (counts of sampled markers in 24 um squares, x east,
y north):

::

     y \ x   144  168  192  216  240  264  288  312
      288     66  132  321  280  406 2132 1363    .
      264      8  113  245  184  261 1315  738   22

Every marker lies in channel B between W4 and W7 and on the M6 and M7 tracks
over the walkers' edges beside it, most of them at the segment's east end
where W4's and W7's result and request pins face each other and the
segment meets the hub. Channel B between W3 and W6, with the same pins and
flops but no traffic passing through, was clean, and so was channel A.

Attempt 2 took the 330-bit link from the command input stage to the
dispatcher's queue out of that segment. The global router's estimate did
not move (run P), and moving side B's line copy beside W7 only crowded the
inner corner (run Q). The traffic that passes the segment was therefore not
its first problem.

Attempt 3 left no flop in the channels: every walker port runs from its pin
straight to a flop in the hub, or beside it for walkers 0 to 2. The channels
then hold only repeaters. Detailed routing of run R ended at 5,083
violations, spread along the whole segment on M7 (1,933 of the 6,033 sampled
at iteration 8) and M6 over W4 and W7:

::

     y \ x   144  168  192  216  240  264  288  312
      288    123  745  535  504  267  714  368    .
      264     46  312  378  327   76   96  463    .

A review of attempt 3 against the specification then found that the walker
as built cannot take its strobes from the hub: ``rst_n``, ``rs_valid`` and
``cmd_valid`` fan out to hundreds of flops inside it and accept data only up
to 324 to 456 ps after its mean register clock, against the 800 ps such a
wire needs, and ``rq_addr`` leaves 93 ps too late for a 700 ps output budget.
Run S added attempt 2's move to attempt 3 and ended at 4,789 violations,
in the same place. So attempt 3 would also need a walker with registers for those ports at its
pins and a clock gate per valid, and its global route of run R read -0.256
ns.

Result
------

None of the three structures routed at 12 um. What they share is the segment
of channel B between W4 and W7. It is the only segment that faces two
walkers' 813 pins each and also carries everything that runs between the
hub and W3 and W6, and it ends at the hub's one entrance from channel B.
With every flop gone from it (run R) the wiring alone still overflows there,
on M6 and M7 over the walkers' edges, where every wire that leaves the
channel must climb. The next attempt would have to change that geometry, for
example with W6 and W7 placed with their pins north so that channel B faces
one walker row only, which the die-area goal leaves no room for, or with
walkers whose strobes and result buses take fewer wires.

The tile is therefore built with 28 um channels and the hub copies of
attempt 1, and with the walker of run M (run T). It routed clean, and its
whole sign-off is in the run table. The channel width and the die-area goal
stay in the pending list, with run S's 4,789 detailed-routing violations as
the best figure at 12 um.

Cells of the routed top
-----------------------

The top grew from 28,179 synthesized cells to 53,395 routed cells in run K.
Counted by the names that the layout tool gives its cells, the routed tops
hold:

.. list-table::
   :header-rows: 1

   * - Cells
     - Run K
     - Run T
   * - synthesis and scan
     - 27,431
     - 21,674
   * - timing repair (``rebuffer``)
     - 15,865
     - 13,463
   * - hold
     - 4,593
     - 5,233
   * - slew, load and length
     - 2,822
     - 3,272
   * - clock tree and walker clock delay
     - 1,274
     - 1,101
   * - port buffers
     - 1,218
     - 1,249
   * - remapped and cloned
     - 192
     - 183
   * - all, without taps and fillers
     - 53,395
     - 46,175

The copies removed 2,852 flops with their gates and clock gates, and 2,400
repair cells of the paths from the hub to the six line banks and eight
command banks went with them. The timing repair cells are mostly on the
long broadcast nets from the hub, which repair buffers in stages of about 73
um on M6 and 97 um on M7 (see the wire-demand document). Hold cells rose by
640, on the walker ports nearest the hub.
