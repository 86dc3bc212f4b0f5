Walker views against flat timing
================================

The tile times each walker through the walker's Liberty view, written from
the walker's final layout one corner a session (``make views-rse_walker``).
The view holds the setup and hold checks at the walker's inputs, the clock to
output arcs of its outputs and the delay of its own clock tree
(``max_clock_tree_path``). From that delay the tile's clock stage estimates
when the walker's port flops are clocked, and *Floorplan and clocking*
(section "Clocking") says the estimate reads about 20 ps later than flat
timing. This record checks the estimate and the view's arcs against flat
timing of the same layout.

All figures come from the tile of run K with the walker of run G, whose
views run K read, in func mode. The sessions below ran on 2026-12-23 at
commit 7ca7711 with uncommitted edits in the tree. Of the files they read,
only the walker's budgets had changed, in parts that the tile's constraints
do not use. By then ``build/rse_walker`` held a newer walker, so the
walker's files came from a rebuild of run G whose netlist, SPEF and views
match run G's byte for byte.

Clock arrival at the port flops
-------------------------------

The estimate is the arrival at the walker's ``clk`` pin plus the view's tree
delay at that pin's slew, as the finish stage of run K wrote it
(``finish_port_skew.txt``). The flat figure is the mean late arrival at the
walker flops behind its 802 paired pins in the flat check of run L
(``func_SS.skew.tsv``). Both are at SS.

.. list-table:: Port flops' clock arrival at SS (ps)
   :header-rows: 1

   * - Walker
     - Estimate from the view
     - Flat, mean
     - Difference
   * - ``u_walker_0``
     - 705.4
     - 702.6
     - +2.8
   * - ``u_walker_1``
     - 715.0
     - 711.7
     - +3.3
   * - ``u_walker_2``
     - 737.1
     - 734.1
     - +3.0
   * - ``u_walker_3``
     - 711.0
     - 708.2
     - +2.8
   * - ``u_walker_4``
     - 750.3
     - 747.5
     - +2.8
   * - ``u_walker_5``
     - 730.0
     - 726.8
     - +3.2
   * - ``u_walker_6``
     - 710.9
     - 708.1
     - +2.8
   * - ``u_walker_7``
     - 724.0
     - 721.0
     - +3.0

On this layout the estimate is 3 ps late, not 20. The flops behind one
walker spread over 12 ps in flat timing, and the estimate lies within that
spread at every walker. The flat check reads each net that crosses a walker
edge with only one half of its wire (see below), which puts its flat figure
a little early: on the path through ``u_walker_0/res_valid`` at FF the
walker flop's late clock arrival was 411.6 ps there and 413.1 ps with both
halves, so the estimate is nearer 1.5 ps late.

Port groups
-----------

The tile was timed twice in each corner, once with the walker's view and once
with the walker's netlist and SPEF under each of the eight instances, with
the same netlist, SPEF and constraints of the tile (``make
handoff-port-timing``, script ``scripts/handoff_port_timing.tcl``). For every
walker pin the script takes the worst setup and hold slack of the paths
through it, at the pin itself with the view and at the walker's cells on the
pin's net when flat. The table gives the worst of each port group over the
eight walkers, setup at SS and hold at FF.

.. list-table:: Worst slack of each port group (ps), view and flat
   :header-rows: 1

   * - Group
     - Pins
     - Setup SS, view
     - Setup SS, flat
     - Difference
     - Hold FF, view
     - Hold FF, flat
     - Difference
   * - ``rst_n``
     - 8
     - 95.3
     - 95.2
     - +0.1
     - 64.7
     - 64.8
     - -0.1
   * - ``cmd_valid``
     - 8
     - 297.4
     - 297.3
     - +0.1
     - 89.6
     - 89.7
     - -0.1
   * - ``cmd_data``
     - 1,024
     - 465.9
     - 465.8
     - +0.1
     - 27.1
     - 27.2
     - -0.1
   * - ``res_credit``
     - 8
     - 653.3
     - 653.2
     - +0.1
     - 75.6
     - 75.7
     - -0.1
   * - ``rq_grant``
     - 8
     - 609.1
     - 609.0
     - +0.1
     - 55.5
     - 55.6
     - -0.1
   * - ``rs_valid``
     - 8
     - 158.3
     - 158.2
     - +0.1
     - 77.9
     - 78.0
     - -0.1
   * - ``rs_ctx``
     - 40
     - 663.8
     - 663.7
     - +0.1
     - 26.7
     - 26.7
     - 0.0
   * - ``rs_err``
     - 8
     - 603.9
     - 603.8
     - +0.1
     - 36.1
     - 36.1
     - 0.0
   * - ``rs_data``
     - 4,096
     - 467.6
     - 467.5
     - +0.1
     - 34.0
     - 34.1
     - -0.1
   * - ``cmd_free``
     - 8
     - 469.0
     - 470.9
     - -1.9
     - 96.3
     - 96.1
     - +0.2
   * - ``res_valid``
     - 8
     - 498.5
     - 500.3
     - -1.8
     - 87.6
     - 87.4
     - +0.2
   * - ``res_data``
     - 800
     - 436.3
     - 438.4
     - -2.1
     - 52.8
     - 52.7
     - +0.1
   * - ``rq_want``
     - 8
     - 497.6
     - 498.7
     - -1.1
     - 98.5
     - 98.5
     - 0.0
   * - ``rq_valid``
     - 8
     - 384.6
     - 385.4
     - -0.8
     - 95.4
     - 95.4
     - 0.0
   * - ``rq_ctx``
     - 40
     - 523.7
     - 526.5
     - -2.8
     - 77.0
     - 76.9
     - +0.1
   * - ``rq_addr``
     - 336
     - 387.9
     - 390.1
     - -2.2
     - 65.7
     - 65.4
     - +0.3
   * - ``sts_visit``
     - 8
     - 428.6
     - 431.4
     - -2.8
     - 84.3
     - 84.2
     - +0.1

Pin by pin over all 6,424 pins, the inputs agree within 0.2 ps. At the
outputs the view's setup slack lies between 3.3 ps below and 3.4 ps above
flat timing, its hold slack between 3.2 ps below and 2.3 ps above, and the
arrival at the tile's loads between 1.6 ps early and 2.9 ps late. The worst
of each output group reads 0.8 to 2.8 ps pessimistic for setup and at most
0.3 ps optimistic for hold. The view is therefore close enough for the
tile's own runs, and the hand-off gives it as it is.

Nets across the walker edge
---------------------------

A first pass took both sessions from the timer that ``make flat-timing``
runs. There the worst slack of each input group moved by up to 17 ps, and at
the outputs the view read 31 to 145 ps less setup slack at SS and 17 to 27 ps
more hold slack at FF than flat timing. The hold path through
``u_walker_0/res_valid`` at FF shows why (load in fF, slew and delay in ps):

::

  view
    11.2   36.3  227.0  474.0 v u_walker_0/res_valid (rse_walker)
     2.2    9.7   28.8  502.8 v _42592_/Y (AND2x2_ASAP7_75t_R)
  flat, timer
     0.8    5.4   12.2  461.3 v u_walker_0/hold9652/Y (BUFx2_ASAP7_75t_R)
     2.2    9.4   14.4  475.7 v _42592_/Y (AND2x2_ASAP7_75t_R)
  flat, layout tool
    11.2   35.1   21.8  472.2 v u_walker_0/hold9652/Y (BUFx2_ASAP7_75t_R)
     2.2    9.7   30.3  502.5 v _42592_/Y (AND2x2_ASAP7_75t_R)

The tile's SPEF gives that net 10.0 fF of wire between the walker's pin and
its two loads. The timer reads each net that crosses a walker edge with only
the half on its driver's side, the walker's SPEF for an output and the
tile's for an input, so the walker's last buffer drove 0.8 fF instead of
11.2 fF and the path's hold slack read 87.2 ps instead of 114.0 ps. The
layout tool joins both halves, and the table above comes from it.

The flat check of run L ran the same way, so its paths through walker
outputs were optimistic for setup, by up to 145 ps for a group's worst, and
pessimistic for hold, by up to 27 ps. Its func-mode verdict stands: with
both halves the paths through walker pins keep at least 95 ps of setup at SS
and 26 ps of hold at FF, while its worst slacks, +27.5 and +9.4 ps, lie on
other paths. Its skew table reads the clock at the walkers' flops about
1.5 ps early.

What was not checked
--------------------

Only func mode was compared, at SS and FF. Hold at SS and setup at FF are
in the tables that the target writes but were not read here. The joined
nets were checked on two nets only, against the tile's SPEF. The tile's own
views, new in the hand-off, were not compared with flat timing.
