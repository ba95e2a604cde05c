.. ============================================================================
.. clean2.rst
.. make signoff from a clean checkout
.. ============================================================================

=====================================
Run clean2: make signoff from a clone
=====================================

1 Setup
=======

``make signoff NUM_CORES=8`` ran in a fresh clone with an empty ``build``
folder. The clone was made at commit a307a4c, and synthesis, floorplan and
placement ran from it. The run was then stopped during global routing and
the clone brought to eb632a2, whose route stage and sign-off configuration
had changed after the sign-off of cts1. The same command then rebuilt the
clock tree (its stamp had changed) and everything after it, and the clone
was brought to 99760f3 during that clock tree, before the ECO stage. The
content stamps show which stages each commit ran.

========================  ==========  =========================
Stage                     Commit      Time
========================  ==========  =========================
Synthesis to placement    a307a4c     about 30 minutes
Clock tree                eb632a2     10 minutes
Global route              eb632a2     58 minutes
Detailed route            eb632a2     50 minutes, 0 violations
ECO, final, GDS, views    99760f3     about 20 minutes
signoff run               99760f3     13.5 minutes
Own checks                99760f3     a few minutes
========================  ==========  =========================

2 Result
========

The command ended with::

    SIGNOFF FAIL csa (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
    crossings, placement, macros, grid, antenna, power, ir, corners, slack, sdc, constrained,
    exceptions; open: routing, drc, lvs, parasitics, clocks, electrical, record

Every check in the "failed" list failed only because its pending row had
nothing left to hold, so these checks passed on this layout. The figures
of the run are given below.

================================  ===================  ==================
Figure                            Limit                clean2
================================  ===================  ==================
Setup slack, worst mode/corner    0                    +1.3 ps (func SS)
Hold slack, worst mode/corner     0                    +2.3 ps (func FF)
Static IR drop                    3%                   2.50%
Clock slew at the clock pins, TT  60 ps                52.3 ps
Port register skew, clk_core SS   55.6 ps              67.2 ps
Router violations                 0                    27,403
DRC markers beyond a stock block  0                    18,104
Open nets                         0                    149
Cell area                         n/a                  7,409.6 um2
Utilization of the core           n/a                  58.1%
Power on the workload             n/a                  117.5 mW
================================  ===================  ==================

The own checks gave the figures below, on the final database with the
flow's extracted parasitics.

==========================  ===========  ===============================
Own check                   Limit        clean2
==========================  ===========  ===============================
Skew with D, clk_core       80 ps        154.5 ps slow, 110.9 ps fast
Insertion, clk_core         350 ps       428.0 ps slow, 270.4 ps fast
Insertion, clk_fabric       350 ps       340.4 ps slow, 191.5 ps fast
Macro paths with D          0            -87.2 ps setup slow, hold missed
SLVT share                  32%          13.0%
Hold-buffer area            10%          7.52%
Utilization at floorplan    53%          53.1%
Scan shift, 16 chains       all pass     all pass
Four-state reset, netlist   no unknown   0 unknown samples
Four-state reset, RTL       no unknown   cannot run (Icarus)
==========================  ===========  ===============================

3 Diagnosis
===========

* The 149 open nets, and the nets without parasitics, are the nets of the
  50 cells that the ECO swapped. The global router, set up for the swaps,
  dropped their detailed wires. The ECO stage now plans the swaps in one
  run and makes them with odb in a second one (commit e648c0f).
* The route stage split five slow clock leaves after the tree had been
  balanced, which made them up to 30 ps later than the rest and raised
  skew and insertion. The split now comes before the balance (commit
  5d8b13a). The extracted skew is also far above the placement estimate of
  the tree (58.8 ps), so the estimate with M5 wires is too optimistic for
  the balance.
* The port skew miss is ``u_ingress.ev_ready`` on one of the split leaves.
* The RTL four-state simulation stopped in Icarus on a packed
  two-dimensional array in the close merge, which was rewritten (commit
  8c7ca3e).
* The router and DRC markers are spread over the whole die and come from
  the ECO session as well: ``signoff run --only routing`` on the detailed
  route before the ECO (5_2_route.odb of this run) passed all 5 items.
