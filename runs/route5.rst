.. ============================================================================
.. route5.rst
.. Route-stage trials on the databases of closure4
.. ============================================================================

======================================================
Run route5: route-stage trials on closure4's databases
======================================================

1 Setup
=======

closure4 (commit 743ec77) signed off with three misses: setup -28.9 ps at
SS, five scan-enable pins 0.9 to 1.3 ps over the 320 ps slew limit at FF,
and three clock pins of one leaf at 66.8 ps against 60 ps at TT. The trials
below read closure4's own databases (``4_cts.odb``, ``5_1_grt.odb`` and
``6_final.odb`` with its SPEF) through the flow's ``run`` target, with
closure4's libraries and constraints, at 3 to 8 threads. Figures are the
flow's own, at the slow corner for setup and at both corners for hold and
slew, unless a corner is named.

2 Causes
========

Setup. The stage's repair in closure4 ended setup at 0.0 ps. Its hold
repair then spent 5,150 iterations on one macro data pin that could not
reach the 20 ps margin (RSZ-0064, 2,142 s for the whole repair), and the
slew and hold passes of the hook followed, with no setup repair after them.
The stage ended at -33.6 ps and the extraction after the detailed route
read -54.3 ps, 20.7 ps worse. The sign-off path starts at bank 2's
``stage_replay``, an SDFHx1 LVT flop driving 11.9 fF with 114.9 ps from
clock to output, and runs through 25 cells to a drain select of the queue.

Scan-enable slew. The worst pin hangs on ``net11497``: a BUFx10 drives 61
scan-enable pins (48.8 to 64.2 fF of pins, 15.7 fF of wire). The buffer's
edge is 78.2 ps, but the routed wire adds 100.9 ps of delay and gives the
far pins 306.2 ps at SS and 321.3 ps at FF. The global route had read
252.4 ps at the slow corner, with more wire capacitance (22 fF) than the
routed net: the miss comes from the resistance of the lower metals on a
net of many pins. At 260 ps, 48 nets of the final layout stand over, with
fanouts from 2 to 89.

Clock pins. Of the 767 nets that drive register clock pins, one stands
apart at every step after the tree:

=================================================  =========  ============  ======
Leaf                                               Placement  Global route  Routed
=================================================  =========  ============  ======
``clknet_2_3__leaf_u_queue.g_entry[1].entry_clk``  19.2 ps       89.3 ps       70.9 ps
next worst (queue entry 17, clone 1)               27.2 ps    46.0 ps       45.7 ps
=================================================  =========  ============  ======

Its seven registers lie within 16 x 11 um, but its routed wire is 119 um
long (M2 11.9 um, M3 47.5 um, M4 10.5 um, M5 49.0 um, with 45 vias). The
global route read the detour, and agreed with the routed figure within a
few picoseconds on the other leaves; the placement estimate did not.

3 Trials
========

=====================================================  =============  ==========  ======  =====
Trial (database)                                       Setup (ps)     Hold (ps)   Slew    Time
=====================================================  =============  ==========  ======  =====
closure4 stage database, as written                    -33.6          +16.1       0       n/a
setup repair, margin 0, scan flops barred              +0.3           +16.1       0       45 s
setup repair, margin 0, scan flops free                +0.3           +16.1       0       51 s
setup repair, margin 25 ps                             +12.8          +13.1       0       161 s
setup repair, margin 40 ps                             +35.7          +9.4        0       257 s
leaf split (route_clock.tcl)                           n/a            +16.1       n/a     75 s
=====================================================  =============  ==========  ======  =====

With the scan flops free of the dont-use list, the repair changed one
flop and reached the same +0.3 ps, so the list was left as it is. The
leaf split took the slow leaf from 89.3 ps to 16.7 and 15.3 ps on the
global route.

A third trial (grt5) ran the whole route stage on closure4's tree database
with the stage's repair skipped and the hook's own in its place (design
rules, leaf check, setup at 25 ps, hold at 20 ps with 1,000 iterations).
The global route read -101.2 ps and 74 slew pins; the design-rule pass left
0 slew pins, the leaf check found no leaf over 55 ps, and the setup pass
reached +3.3 ps. The hold pass then ran for over 30 min on one thread with
no end in sight and was stopped. The stage's own repair was kept.

4 Leaf split and the setup pass
===============================

Run after the leaf split, the setup pass stopped at its first step::

    [INFO FLW-0976] Clock leaf clknet_2_3__leaf_u_queue.g_entry\[1\].entry_clk split: 89.3 ps before, 16.7 and 15.3 ps after.
    [ERROR EST-0104] inconsistent parasitics state

The split edits the database directly, and the estimator keeps no state for
the new net. With one estimate from placement and one from the global route
after the split, the same setup pass ran through (54 buffers, 645 cells
resized). The hook now makes both estimates after a split. (The message
numbers above are those of the trial; the hook now uses FLW-0964 to 0966.)

5 Decision
==========

Commit ba02587 keeps the stage's repair and its slew and hold passes, and
adds to the hook a leaf check on the global route that splits a slow leaf
(``flow/scripts/route_clock.tcl``), then a setup pass at a 40 ps margin
(``ROUTE_SETUP_MARGIN``), then the hold pass, which keeps setup slack above
zero. The flow constraints set a fanout limit of 32, so that the repair
splits nets like ``net11497`` before any route. closure5 is the clean build
of that commit.
