.. ============================================================================
.. cts4.rst
.. Tree-stage leaf split and two-run ECO, to GDS and sign-off
.. ============================================================================

==========================================================
Run cts4: leaf split in the tree stage, two-run ECO, GDS
==========================================================

1 Setup
=======

cts4 starts from the placement of clean2 (synthesis to placement of commit
a307a4c, whose stamps equal those of the later commits). ``make all
FLOW_DIR=build/cts4run`` of commit 5d8b13a built the clock tree, with the
spread leaves split ahead of the balance, the global route with a 15 ps hold
margin, and the detailed route. The ECO, final and GDS steps then ran as
the ORFS targets of the ``eco``, ``final`` and ``gds`` recipes of commit
e648c0f, because the RTL change of 8c7ca3e changes the synthesis stamp and
``make`` would have started again from synthesis. The layout was checked
with the full ``signoff run`` on a copy of signoff/csa.toml that names its
files, and with the own checks (``make own-checks FLOW_DIR=build/cts4run``).
The hand-off views of this layout were not built.

2 Result
========

The flow reported these lines::

    [INFO FLW-0981] 5 clock leaves over 55 ps, 16 tile buffers added, core tree 672 leaves, 216.6 to 358.2 ps.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0993] Planned 38 swaps: setup 0.3 ps, hold -8.5 ps.
    [INFO FLW-0992] Swapped 38 cells: setup 0.3 ps, hold -8.5 ps (parasitics of the routed database before the swaps).

The sign-off command ended with::

    SIGNOFF FAIL csa (not signed off): 21 passed; failed: parasitics, slack, clocks;
    open: routing, drc, lvs, electrical, record

parasitics and clocks failed only because their pending rows, written for
clean2, had nothing left to hold. The figures against clean2 are given
below.

=================================  ==========  ================  ================
Figure                             Limit       clean2            cts4
=================================  ==========  ================  ================
Setup slack (func, SS)             0           +1.3 ps           +0.3 ps
Hold slack (func, FF)              0           +2.3 ps           -8.5 ps
Open nets                          0           149               0
Port register skew, clk_core SS    55.6 ps     67.2 ps           37.8 ps
Clock pin slew, TT                 60 ps       52.3 ps           46.1 ps
Pins over the slew limit, SS       0           33                42
Router markers                     0           27,403            27,347
IR drop                            3%          2.50%             2.49%
Skew with D, slow / fast (own)     80 ps       154.5 / 110.9 ps  76.1 / 75.4 ps
Insertion clk_core, slow (own)     350 ps      428.0 ps          379.9 ps
Hold-buffer area (own)             10%         7.52%             5.73%
Macro paths with D, worst (own)    0           -87.2 ps          -90.8 ps
=================================  ==========  ================  ================

3 Diagnosis
===========

* Skew with D now meets 80 ps at both corners on the extracted layout, and
  port skew meets its limit. Insertion at the slow corner still misses by
  30 ps.
* The two hold misses are scan inputs of ``u_ingress.sweep_active`` and
  ``u_ingress.rst_n``, fed from flops in the bank slices. The global route
  stage left them at -9.0 ps (RSZ-0064), and the ECO only swaps
  thresholds, so it cannot add the delay.
* The router markers were not caused by the ECO's router: this layout
  made its swaps with odb alone and showed as many as clean2. The detailed
  route with filler cells passed ``signoff run --only routing``, and the
  same database after ``extract_parasitics`` failed it with the same 27,347
  markers. The ECO's apply run extracted before writing its database.

4 Apply run without extraction (cts4b)
======================================

The apply run now only makes the swaps (commit fd685d6). It was run again
on cts4's route with the same 38 planned swaps, followed by the final and
GDS steps and a full ``signoff run``::

    SIGNOFF FAIL csa (not signed off): 21 passed; failed: routing, drc, lvs, parasitics,
    slack, clocks; open: electrical, record

routing, drc, lvs, parasitics and clocks failed only on their pending rows:
the router and DRC markers, the ten wires missing from the GDS and the
nets without parasitics are all gone (router violations 0, DRC markers
beyond a stock block 0). What remains is the hold miss of 8.5 ps on the
two scan inputs, 42 slew pins at SS and the record. The pending list was
rewritten from this run.
