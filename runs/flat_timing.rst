Flat timing across both levels, first pass
==========================================

The routed tile was timed flat: the tile's final netlist with the walker's
final netlist linked under each of the eight instances, the tile's SPEF and
one walker SPEF read with ``-path`` for each instance, in one session for each
mode and corner (``make flat-timing``, script ``scripts/flat_timing.tcl``).
The walker views were those of its passing sign-off, and the tile layout was
the first routed one, with 28 um channels (see :doc:`tile_first_pass`).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst port-register skew (ps)
   * - func, SS
     - +27.5
     - +9.8
     - -125.8 (``u_walker_7/res_valid``)
   * - func, FF
     - +250.4
     - +3.1
     - -95.0
   * - shift, SS
     - +385.2
     - +25.0
     - -125.8
   * - shift, FF
     - +763.5
     - +9.9
     - -95.0

Setup and hold are met across the hierarchy in both modes at both corners. The
worst hold path at FF runs from ``scan_in[41]`` into a channel bank of
walker 2, and inside the walkers hold is +9.4 ps, as in the walker alone.

Two checks of the script fail. First, 14 walker pins at SS have a
port-register skew over 100 ps. The top's channel flops are clocked about
600 ps after the clock pin, the walkers' port flops about 500 ps, so the
top's tree lands its channel flops some 100 ps late instead of within the
20 ps that the plan asks for. The tile's clock stage balances its own sinks
but does not yet take the walker's insertion delay from its view as a target.
Setup gains from the late capture on walker outputs and hold on walker inputs
is still met, so nothing fails on slack, but the skew target is missed.

Second, the script could pair only 1,276 of the 6,424 walker pins at SS with a
timed path through them, and calls the other 5,140 pins untimed. Every walker
input is registered at its pin, so these paths should exist, and the likely fault
is the script's pairing, which follows at most four paths to each endpoint, but
this has not been checked yet. Until it is, the skew figure above covers a
fifth of the pins, and the check stays failed.

Port groups for the hand-off
----------------------------

For the hand-off, each mode and corner run of ``make flat-timing`` now also
reports the worst setup and hold path through each walker port group (``rs_``,
``rq_``, ``cmd_``, ``res_``, ``sts_``, ``rst_n`` and ``scan_``) of each of the
eight walkers, with the group's worst port-register skew from the skew table.
The run writes ``MODE_CORNER.ports.tsv`` (one row per walker and group) and
``MODE_CORNER.ports.rpt`` (the full paths) beside its skew table and path
reports, in the folder that ``FLAT_DIR`` names (``build/checks/flat_timing``
by default, ``build/handoff/flat_timing`` for the hand-off). These reports
take no part in the verdict.

It ran on the layouts of run K (tile) and run G (walker), with the
repository at commit 7ca7711 and this change to the script not yet committed.
The walker was rebuilt in ``build/rse_walker`` while the first attempt was
running, so that attempt mixed two walkers and was thrown away. The run
recorded here read copies of the final netlists and SPEF files whose SHA-256
sums begin as follows: walker netlist 42491543, walker SPEF 71a1f92a, tile
netlist 6022d4a9, tile SPEF 9448de1b (the same file at SS and FF). The
walker's two match the hand-off manifest's record of run G. The verdicts are
those of run L.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst port-register skew (ps)
     - Verdict
   * - func, SS
     - +27.5
     - +25.0
     - -78.9 (``u_walker_4/rq_valid``)
     - pass
   * - func, FF
     - +248.5
     - +9.4
     - -46.7 (``u_walker_4/res_valid``)
     - pass
   * - shift, SS
     - +489.7
     - +25.0
     - -78.9
     - pass
   * - shift, FF
     - +807.6
     - +9.9
     - -46.7
     - pass

In func mode, the worst slack through each group is set by setup at SS and
hold at FF. Each cell below gives the setup slack at SS, then the hold slack
at FF, in ps.

.. list-table:: Worst slack through each port group, func mode (setup SS / hold FF, ps)
   :header-rows: 1

   * - Walker
     - ``rs_``
     - ``rq_``
     - ``cmd_``
     - ``res_``
     - ``sts_``
     - ``rst_n``
     - ``scan_``
   * - W0 (R0)
     - 318.7 / 54.8
     - 461.8 / 72.0
     - 436.2 / 74.0
     - 657.0 / 55.3
     - 736.0 / 88.1
     - 159.5 / 96.8
     - 308.3 / 137.7
   * - W1 (R0)
     - 298.5 / 35.0
     - 655.1 / 52.0
     - 429.3 / 35.3
     - 617.0 / 35.2
     - 705.3 / 72.1
     - 208.0 / 70.5
     - 381.5 / 102.4
   * - W2 (R0)
     - 355.1 / 34.3
     - 652.7 / 57.1
     - 473.2 / 42.5
     - 535.7 / 62.9
     - 580.2 / 148.4
     - 227.4 / 65.1
     - 447.8 / 25.5
   * - W3 (R0)
     - 322.1 / 43.6
     - 420.3 / 45.3
     - 314.1 / 39.5
     - 609.1 / 37.4
     - 743.5 / 66.2
     - 147.0 / 103.9
     - 260.6 / 150.4
   * - W4 (R0)
     - 264.7 / 25.0
     - 598.4 / 51.6
     - 335.4 / 27.4
     - 613.4 / 47.4
     - 709.7 / 73.1
     - 106.6 / 89.9
     - 312.8 / 128.0
   * - W5 (R0)
     - 239.2 / 32.5
     - 664.9 / 46.6
     - 430.4 / 53.7
     - 563.8 / 51.1
     - 721.6 / 86.0
     - 212.3 / 62.9
     - 278.5 / 135.1
   * - W6 (MX)
     - 306.4 / 38.6
     - 485.3 / 54.4
     - 446.8 / 41.2
     - 646.9 / 38.7
     - 742.5 / 71.0
     - 216.2 / 70.0
     - 274.1 / 166.1
   * - W7 (MX)
     - 171.0 / 36.3
     - 605.7 / 55.9
     - 314.6 / 39.4
     - 529.9 / 43.5
     - 699.0 / 75.1
     - 124.5 / 96.4
     - 313.5 / 126.1

Every port path has at least 106 ps of setup slack and 25 ps of hold slack,
so the worst paths of both levels (+27.5 and +9.4 ps) lie elsewhere. The
tightest setup paths run from a channel flop through ``rst_n`` (W4, 106.6 ps)
and through ``rs_valid`` into the line data registers (W7, 171.0 ps). The
tightest hold paths are the hop from W4's channel flop through ``rs_ctx[4]``
(25.0 ps) and the path from the tile's ``scan_in[9]`` through ``scan_in[1]``
of W2 (25.5 ps). The two mirrored walkers show nothing that the others do not.

In shift mode the worst setup slack through any group is 6,212 ps at SS
(``scan_`` of W6), and the worst hold slack is 79.3 ps at SS and 25.0 ps at FF
(``rs_`` of W4, the same path as in func mode). The script still notes
6,296 walker pins on no timed path in shift mode, yet the group reports find
setup paths there that end at the port registers' data pins (for example
``rs_valid`` of W7 into ``rs_data_q[53]``, 9,060 ps at SS). The pairing looks
for paths through the leaf pins inside the walker, and the group reports
through the walker's own pins. Why the two disagree in shift mode has not
been traced. It does not change a verdict, since only func mode has to pair
every pin.
