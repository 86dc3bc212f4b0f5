Tile: second pass and its whole sign-off
========================================

The build folder did not survive a change of machine, so both levels were
rebuilt from the committed files with ``make``. The walker came back byte for
byte: its second whole sign-off (run G) gave SIGNOFF PASS with the figures of
run D (setup +0.0395 ns at SS, hold +0.0092 ns at FF, 30.03 mW). A second
rebuild in a fresh folder with the later flow library gave the same final
DEF, netlist, SPEF, abstract and views.

The tile was rebuilt with 28 um channels and five rows of cuts in the power
stacks, and its second whole sign-off (run H) read:

.. list-table:: Run H, checks that failed
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -14.8 ps (func, SS), 22 endpoints
     - ``cmd_upper[4]`` into the command input register, with six hold
       buffers, the register clocked 67 ps before the mean arrival
   * - ir
     - VDD 4.44%, VSS 5.32% (limit 2%)
     - the walkers' supply pins; the top's own cells read at most 1.6%
   * - mutants
     - 25 of 30
     - the bench had no check of the merge order yet

DRC, parasitics, power, gatesim, structure and crossings now passed, and their
rows left the pending list. The five rows of stack cuts cleared M4.W.2 and
M6.W.2.

Causes and fixes
----------------

Drop. Sign-off draws each walker's current at the middle of each of its 24
M5 supply pins, which are 0.12 um wide (about 3.9 ohm a um). The nearest M8
strap stood 3.7 um from that point, so 1.8 mA a pin lost some 25 mV on M5
alone. Doubling the M8 and M9 straps first moved the figures only to 3.98%
and 4.71%. The grid now lays a group of four straps across each walker's
middle, so each rail has a strap within 1.6 um of it, with 2 um straps on
both layers and every bump pad over two straps of its rail (see the floorplan
document).

Edge bands. The denser M8 pattern left the rows along the south and north
edges under no pair, and the grid builder laid pairs of its own there, 0.52
um apart. M8.S.8 wants 1 um beside any edge of 1 um or more. The router's
report showed them. The layout of run H already had such pairs, 0.56 um
apart, and its DRC passed only because the deck runs on a sample of windows
(442 of 2,209) that missed them. Each edge band now gets a pair of the grid's
own.

Port-register skew. The channel flops sit behind clock gates and were
clocked 20 to 70 ps after the walkers' port flops. The clock stage now puts
delay buffers before each walker's ``clk`` pin (11 in two rounds).

Scan. The new scan check of the routed tile found 8 of the top's 16 chains
inverted. Repair had shared a chain's last inverter with the logic that the
last flop drives, and the clock stage's restitching reconnected the chain
behind that inverter. The restitching now counts the inverters left behind
and puts in one where their number is odd (8 inverters). All 48 chains then
shifted through.

Last misses. An ECO stage between routing and the finish stage repairs setup
and hold against the routed layout's own extraction, with a 4 ps hold margin,
moves only the new and resized cells, and routes their nets again (333
cells, 534 nets).

Channels of 12 um
-----------------

Run I put the same flow at 12 um channels and stopped at global route:
16,873 tracks of overflow, 17% of the die over what detailed routing can
fill, nearly all in channel B between W4 and W7 (x 150 to 282 um) and at its
hub end. The overflow is mostly vertical and lies in bands up to 18 um deep
inside both walkers' edges, where M7 is the only vertical layer: wires jog
from the channel to the free M6 tracks over the walkers. That stretch of the
channel held 583 port flops and 510 line-bank flops, but also 2,817
``rebuffer`` cells of timing repair, 358 ``load_slew`` and 172 ``remap``
cells, the buffer trees of the broadcast R beat and the repeaters of the
buses to W3 and W6, and every such cell brings its wires down into the
channel.

Eleven further runs at 12 um, in a separate checkout and not landed, kept
those buffers out. Fences for the channel groups through repair, global
placement without buffering of its own, a lower placement density, rounds
that remove the bus repeaters and buffer again with the fences up, logic
gates regrouped with the registers of their cones (545 moved to the hub),
placement blockages over the hub crossing and two rows of stack cuts in the
channels brought the first global route down to 2 gcells of overflow with
placed WNS +0.079 ns, and the stretch between W4 and W7 then held 30 repair
buffers instead of 3,451. But the bus nets took long detours, with 2.5 times
the wire capacitance that placement assumes: setup at global route read
-0.61 to -1.05 ns with 1,898 slew misses, the route stage's repair added
12,212 buffers for slew and load and 9,455 for hold, and the second global
route overflowed by 29,285. A 16 um run behaved the same way (second global
route 1,160). No width below 28 um is known to route with this flow; the long
bus paths themselves, not the channel alone, need work, and the width stays
in the pending list.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H (first layout)
     - Run K (second layout)
   * - verdict
     - FAIL, 21 passed
     - FAIL on the stale ``record`` row only, 28 passed, ``ir`` open
   * - setup, func SS
     - -0.0148 ns
     - +0.0518 ns
   * - hold, worst (FF)
     - met
     - +0.0103 ns
   * - static drop, VDD / VSS
     - 4.44% / 5.32%
     - 2.41% / 2.85% (limit 2%)
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - cell area (um2)
     - 8,586
     - 8,268
   * - wire length (um)
     - 1,781,500
     - 1,756,900
   * - power
     - 251.6 mW
     - 251.3 mW
   * - flow timing of the final layout (SS setup, FF hold)
     - +0.003 ns, -0.0008 ns (before the ECO stage)
     - +0.039 ns, +0.011 ns

The drop is still over the tile's 2%. Every point over 2% is a walker node:
the top's own cells read at most 0.84% (VDD) and 1.08% (VSS), the eight
walkers 1.94 to 2.41% and 2.19 to 2.85%. With a strap of each rail 1.6 um
from each pin's middle, about 11 mV of the 17 to 20 mV is still lost on the
0.12 um M5 pins and the rest in the stacks and the mesh. A strap right over
the pins' middles, wider supply pins in the walker or stacks with more cuts
are the next steps, and the row stays in the pending list.

Flat timing
-----------

``make flat-timing`` on run K's layout (both final netlists, the tile's SPEF
and one walker SPEF a walker instance) passed in both modes at both corners.
The script now pairs each walker pin through the leaf pins on its net inside
the walker and reads skew as the difference of the two registers' late clock
arrivals; the setup check's own figure, with early capture and late launch,
stands beside it in the table and reads some 60 ps lower. In shift mode the
port registers take their scan inputs, so 6,296 pins lie on no timed path
there and only func mode has to pair them all.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst port-register skew (ps)
   * - func, SS
     - +27.5
     - +25.0
     - -78.9 (``u_walker_4/rq_valid``)
   * - func, FF
     - +248.5
     - +9.4
     - -46.7
   * - shift, SS
     - +489.7
     - +25.0
     - -78.9
   * - shift, FF
     - +807.6
     - +9.9
     - -46.7

All 6,416 walker pins of the port budgets were paired in func mode. On the
layout of run H, before the delay buffers, the script read the setup check's
figure only, and its worst was -163.8 ps at ``u_walker_6/rs_ctx[4]``, with
3,862 pins over 100 ps.

Run K is the tile's whole sign-off of this layout, with ``--record``.
