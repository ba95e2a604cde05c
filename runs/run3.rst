.. ============================================================================
.. run3.rst
.. Trial netlist placed with scan chains
.. ============================================================================

=======================================
Run run3: trial netlist, chains stitched
=======================================

1 Setup
=======

The retimed RTL was synthesised flat with LVT, RVT and SLVT cells, the
flops were swapped for scan flops, and the chains were stitched after global
placement. Synthesis gave 46,291 cells (6,490 flops, 82 clock gates).

2 Result
========

The flow reported these lines::

    [INFO GPL-0042] Number of overflowed tiles: 1085 (1.60%)
    [INFO FLW-0912] Stitched 6490 scan flops into 16 chains of 405 to 406, with 1 lockup latch.
    [INFO FLW-0960] 3_3_place_gp at the slow corner: wns max -11.4 tns max -69.8
    Design area 11111 um^2 54% utilization.

The die is 207.684 by 106.110 um and the core 203.364 by 101.790 um.
Utilization is 52.9% at the floorplan and 54.8% after placement. SLVT
cells are 12.5% of all cells. The CI checks of the placed database
(check-flow, check-floorplan) and the early sign-off run pass on it.

The worst path starts at a record low macro's read data (240 ps with the
10% derate of its typical-only view), runs through a 12-stage MAJ carry
chain of the saturating window sum and a select with a fanout of 24, and
ends at the same macro's write data, 11.4 ps short. It is within the 5%
of the period that the trial netlist allows (-56 ps), before any setup
repair.

3 Open
======

No clock tree has been built, so hold, skew, insertion delay and routed
figures are not measured. The slice's carry chain is the first candidate
for a carry-select adder if repair after the tree does not close it.
