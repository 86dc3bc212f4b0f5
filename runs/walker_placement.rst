Walker: floorplan and placement
===============================

The walker's core is sized for 52% utilization from the synthesized cell area
with scan flops counted. The line buffer and key store stand on the east side
in R0 with their pins facing the logic, and the two parent stacks on the west
side mirrored (MY). All 813 signal pins are on M5 on the north edge, ``rs_`` in
the middle. The die is 131.976 x 132.030 um.

After global placement the flops were stitched by location into four chains of
at most 1,962 flops, and placement was repaired at SS with the derates of the
constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (taps aside)
     - 22,850
   * - flops
     - 7,848
   * - utilization
     - 53.1%
   * - WNS / TNS (ideal clock)
     - +0.068 ns / 0
   * - hold (ideal clock)
     - +0.024 ns
   * - Vt share (LVT / RVT / SLVT)
     - 39.5% / 59.6% / 0.9%

The worst path runs from the upper-bound compare of stage 5 through a chain of
AND-OR gates into ``s6_above_upper``. The placed netlist was proved equal to
the RTL with ``scan_en`` held at 0. Congestion was not measured on this run;
an earlier trial placement of the same floorplan showed three overflowing
global-route edges.
