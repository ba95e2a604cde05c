.. ============================================================================
.. signoff_cts1.rst
.. Sign-off of the first routed layout and the ECO trial on it
.. ============================================================================

=======================================================
Runs signoff_cts1 and eco1: first routed layout checked
=======================================================

1 Setup
=======

cts1 was routed in detail (81 minutes, 64 iterations on 8 threads), taken
to GDS, and checked with ``signoff run signoff/csa.toml --only`` on every
check group but the bench, mutants and coverage, which CI runs. This layout
has the first clock tree, so its clock figures were known to miss.

2 Result
========

Detailed routing ended with 12 violations, all Rect Only on M5 of the root
nets::

    [INFO DRT-0199]   Number of violations = 12.

The sign-off lines that failed on the layout itself were these::

    fail rules/Rect_Only/M5: 12 in routing/violations.txt: clk_core at 102.966 106.076 um, ...
    fail rule/M5.W.3: 3 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
    fail rule/M5.AUX.3: 2 of 'M5 may not bend'
    fail slew/func/TT: 152.8 ps (at most 60), u_rate_engine.bound_max[22]$_DFF_P_/CLK; 125 of 6491 pins over
    fail slew/func/SS: 70 pins over; worst u_rate_engine.g_stage[18].rate[18]$_DFF_P_/D 0.3855 ns (at most 0.32)
    fail setup/func/SS: -0.032213 ns, g_bank[3].u_slice.stage_forward$_DFF_P_/QN to
         g_bank[3].u_slice.u_history_mark.u_macro/wdata_in[62]; 162 of 14599 endpoints miss
    fail hold/func/FF: -0.005601 ns, scan_in[7] to g_bank[2].u_slice.close_rtt[53]$_DFF_P_/SI

structure also listed the lockup latch and three undecoded AHB-Lite inputs,
which were then entered under ``[[allow]]`` with their reasons.
Equivalence, RTL match, gate simulation, crossings, placement, macros,
grid, IR drop, power, LVS, parasitics, corners and the constraint checks
had nothing to report on this layout.

3 Diagnosis and fixes
=====================

* The root rule doubled the width on M5. Double width is an even multiple of
  the minimum, which the deck forbids on M4 to M7, and its joins made bends
  and non-rectangular shapes. The rule now doubles only the spacing, and is
  set in the route stage.
* The clock pins over 60 ps sit on leaves whose driver the tree builder
  left up to 120 um away, beside a dummy load, and on one leaf that joins
  registers 170 um apart. The route stage now splits such leaves by 25 um
  tile (run cts3's tree: worst register clock pin 157 ps to 51 ps at the
  slow corner, placement estimate).
* The slew misses and the hold miss come from routed wires that are slower
  than their global route. The route stage's own repair now works with a
  10% slew and capacitance margin and a 20 ps hold margin.
* The setup misses are flop-to-macro paths, which lose the macro clock
  delay D because the macros are clocked D early (design review, S2).

4 ECO trial
===========

An ECO on the routed database (eco1) first resized and added cells and then
ran an incremental detailed route. That route reported 950,138 violations
in its first pass and was stopped. The ECO stage now only swaps cells for
their faster-threshold twins, whose LEF differs only in the threshold
implant layers, so the routing stays valid. On this layout it gave::

    [INFO RSZ-0051] Resized 61 instances: 0 up, 0 up match, 0 down, 61 VT
    [INFO FLW-0992] Swapped 61 cells: setup -10.9 ps, hold -1.1 ps.

==========================  ==========  ===========
Figure (flow, extracted)    Before ECO  After ECO
==========================  ==========  ===========
Setup WNS, slow             -32.2 ps    -10.9 ps
Setup TNS, slow             -1,428 ps   -17.0 ps
Violating endpoints         164         3
==========================  ==========  ===========

The figures are the flow's own, read from the ORFS extraction. The ECO
result was not checked by the sign-off command, because the next layout
replaces this one.
