Closing run
===========

Run T left three things open besides the channel width: the tile's DRC
failed inside the walker copies, flat timing read 122.7 ps of port-register
skew against 100 ps, and the walker bench never showed a walker noise on its
data pins (design review H3). Each was fixed at its cause, and run U then
built and signed off both levels with ``make signoff`` from a clean checkout
of 175d9c7 on an empty build folder, started at 16:21 UTC on 2026-12-23, and
ran ``make handoff`` after it. Both were run once. The layouts of run U are
byte for byte those of the working build, at 12 threads there against 8 and
10 here.

Walker via pads
---------------

Run T's tile DRC failed on two rules, every marker inside a walker copy:

.. code-block:: text

   fail M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width   (2,599 markers)
   fail M4.S.2 : Min. horizontal spacing between M4 : 40nm                                    (20 markers)

The walker's grid joins its M5 straps to the SRAMs' M4 supply bars, which
are 0.096 um tall. The grid generator drew each of those vias with an M4 pad
as large as the crossing, 0.408 x 0.096 um under the widened straps of run
M. The SRAMs are black boxes, so in the GDS each pad stands alone and its
0.096 um sides break M4.W.3. Where a strap crosses the end of a bar
(x = 17.564 um, at the west SRAMs' east edge) the pad ran to the bar's end,
0.024 um from the SRAM's pin stubs, which breaks M4.S.2. The walker's own
sign-off had passed, because its DRC ran on 40 of its 196 windows and drew
none with an SRAM via in it.

The floorplan stage now replaces each such via by a copy whose M4 pad spans
its cuts, 0.024 um tall, with the 0.011 um enclosure in x of the kit's
default via (2,234 vias of two kinds). The pad still lies on the bar.

.. list-table::
   :header-rows: 1

   * - Check
     - Run T (walker of run M)
     - Run U
   * - M4 rules of the kit's deck on the walker's whole GDS (M4.W.1, W.3, S.2)
     - 4 M4.W.3 (in the two via cells), 64 M4.S.2
     - none
   * - walker sign-off DRC, 40 of 196 windows
     - pass
     - pass
   * - tile sign-off DRC, 442 of 2,209 windows
     - fail: M4.W.3 2,599, M4.S.2 20
     - pass, 258 rules

The whole-GDS figures come from a KLayout script that holds only those three
rules of the deck, run by hand on the walker's GDS before and after; it is
not part of the project. The walker's DRC was also run with two other
window draws (``--seed 2`` and ``--seed 3``), see the table at the end.

Port-register skew
------------------

Run T's flat timing, slow corner, both modes:

.. code-block:: text

   u_walker_5/rq_valid  u_port_w5.u_rq_bank.u_gate.u_icg/ENA   launch 650.6  capture 527.9  skew -122.7
   u_walker_0/res_valid u_port_w0.u_res_bank.u_gate.u_icg/ENA  launch 649.6  capture 549.1  skew -100.5

A walker's ``res_valid`` and ``rq_valid`` enable the clock gate of their
port bank, so that gate is the register that captures them. It sits one
gate and its gated branch ahead of the bank's flops, and the tree builder had
put W5's request gate 97 ps ahead of its own flops (at 527.9 ps, against
624.7 ps for the flops and 650.6 ps at the walker's port flops). The clock
stage balanced each walker only against the mean of its channel flops, which
do not include the gates.

The clock stage now puts a delay buffer before a port bank's gate, one a
round, while the gate leads its walker's port flops by more than 65 ps by
the placement estimate. In run U it added 12 buffers in two rounds and left
the largest lead at 64.4 ps; flat timing on the routed parasitics read 14 ps
more than that estimate. The gated flops move with their gate and stay
behind the walker's port flops.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Run T
     - Run U
   * - worst port-register skew, SS (func and shift)
     - 122.7 ps (W5 ``rq_valid``), and 100.5 ps (W0 ``res_valid``)
     - 78.2 ps (W0 ``rq_valid``)
   * - worst port-register skew, FF
     - 73.3 ps
     - 47.5 ps (W2 ``res_valid``)
   * - setup, func SS
     - +32.3 ps
     - +29.9 ps
   * - hold, FF
     - +4.1 ps
     - +8.5 ps
   * - tile sign-off setup, SS
     - +0.052 ns
     - +0.041 ns

Walker bench noise
------------------

The walker bench now drives random values on ``cmd_data``, ``rs_ctx``,
``rs_err`` and ``rs_data`` in every cycle whose valid is low, in every run
(``+no_noise`` turns it off). A walker copy that loads ``rs_data`` without
``rs_valid`` fails all six walker runs with the noise and passes them
without it. The walker passes every run in both simulators at several seeds.
The walker's sign-off power rose from 30.13 mW (run M) to 30.42 mW. Sign-off
takes its activity from the bench, which now toggles those pins, so that is
the likely cause, but the two causes (noise and the new layout) were not
separated.

Run U
-----

.. code-block:: text

   SIGNOFF PASS rse_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rse_tile (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail die_area_um2: 2.1534e+05 (at most 1.868e+05)

.. list-table::
   :header-rows: 1

   * - Own check (run U)
     - Result
   * - four-state, both levels, with self-tests
     - pass
   * - scan shift, walker 4 chains and tile 48 chains, with self-tests
     - pass, every chain after exactly its length
   * - SLVT share (at most 32%)
     - walker 1.72%, top 12.26%, whole tile 3.49%
   * - walker floorplan
     - pass
   * - tile floorplan
     - pass (run on run U's build right after it, since the check was added
       to the own checks later)
   * - channels (at most 12 um)
     - fail, 27.810 to 27.864 um on all 12 segments (pending)
   * - IR sum (at most 3%)
     - VDD 1.319%, VSS 1.648%
   * - flat timing, func and shift at SS and FF
     - pass, setup +29.9 ps, hold +8.5 ps, skew at most 78.2 ps

``make signoff`` ended with exit status 2 because ``check-channels`` failed.
The lock check is N/A in a clean checkout, since the lock lies outside the
repository; ``signoff lock`` in the working tree printed LOCK PASS. The
hand-off's manifests name commit 175d9c7 as dirty, because the run's
``--record`` had rewritten ``runs/signoff.csv`` before ``make handoff`` ran.

Sign-off samples its DRC windows: the walker on 40 of 196, the tile on 442
of 2,209. The walker's extra draws:

.. list-table::
   :header-rows: 1

   * - Walker DRC draw
     - Result
   * - run U's (default)
     - pass
   * - ``--seed 2``
     - pass, another draw of 40 windows
   * - ``--seed 3``
     - pass, another draw of 40 windows

Together the three draws cover at most 120 of the walker's 196 windows, and
the whole-GDS check above covers only the M4 rules. The rest of the deck was
not run on the whole walker.
