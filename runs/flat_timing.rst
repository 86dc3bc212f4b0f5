Flat timing across both levels, first pass
==========================================

We timed the routed tile flat: the tile's final netlist with the walker's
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
input is registered at its pin, so we expect these paths to exist and suspect
the script's pairing, which follows at most four paths to each endpoint, but
this has not been checked yet. Until it is, the skew figure above covers a
fifth of the pins, and the check stays failed.
