.. ============================================================================
.. slew1.rst
.. Slew pass after the route stage's timing repair, tried on closure1
.. ============================================================================

======================================================
Run slew1: slew pass after the route stage's repair
======================================================

1 Setup
=======

slew1 ran the route stage's closing hook of commit 4dd6a6f
(``flow/scripts/route_timing.tcl``) on the global-route database of
closure1 (``5_1_grt.odb``, commit 86ec6d5), through the flow's ``run``
target at 4 threads. Its figures are the flow's own, on global-route
parasitics, at the slow corner for setup and slew and the fast corner for
hold.

2 Cause
=======

closure1 signed off with 14 pins over the 320 ps slew limit at SS. The
flow's own count at the end of its global-route stage was already 26, the
worst on the same pin as at sign-off::

    closure1  [INFO FLW-0980] 5_1_grt: tns max -2151.2 tns min 0.0  slew 26, capacitance 0, fanout 0 violations
    closure1  place9001/A  320.0  376.6  -56.6 (VIOLATED)

The stage's repair_design had buffered 84 nets (RSZ-0038, 147 buffers)
before its setup repair, which then removed 12 buffers (RSZ-0059) and
resized 227 cells, and the hold repair added 131 buffers. The worst net,
``net9001``, runs 100 um from a BUFx6f in the east band (146, 53) to four
loads in the west (40 to 65, 53 to 61): 37.4 fF of wire, with 122.1 ps of
wire delay and the slew rising from 36.9 ps at the driver to 365.4 ps at
the load (sign-off session on closure1's SS parasitics). Nothing in the
stage looked at slew after the timing repair.

3 Fix and result
================

The hook now runs one more ``repair_design`` at the stage's margins (20%)
on the global-route parasitics, legalizes, and routes the changed nets
incrementally::

    slew1  [INFO RSZ-0034] Found 18 slew violations.
    slew1  [INFO RSZ-0038] Inserted 26 buffers in 18 nets.
    slew1  [INFO FLW-0979] Slew pass after timing repair: 26 pins over the slew limit before, 0 after.
    slew1  [INFO FLW-0980] 5_1_grt: tns max -872.6 tns min 0.0  slew 0, capacitance 0, fanout 0 violations

=================  ==========  ==========
Global route       closure1    slew1
=================  ==========  ==========
Setup WNS (ps)     -104.0      -73.0
Setup TNS (ps)     -2,151      -873
Hold WNS (ps)      +15.5       +15.5
Slew violations    26          0
=================  ==========  ==========

The buffered wires were also on the setup-critical rate_ctx path, so
setup gained 31 ps. slew1 was not routed in detail; the figure at sign-off
comes from the next clean build.
