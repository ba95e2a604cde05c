.. ============================================================================
.. closure20.rst
.. Base of release 1.4 and ECO 2 on it
.. ============================================================================

==============================================
Run closure20: base of release 1.4 with ECO 2
==============================================

1 Setup
=======

closure20 was started as one ``make signoff NUM_CORES=6`` from a clean
clone of da8f6a5 at 06:06. It was not one uninterrupted run. While its base
stages ran, the clone was fast-forwarded several times to take fixes of the
ECO route and the record rows of ``csa_eco2`` (last to 0e9d3d2, at 07:34).
None of those commits touched an input of the base stages, whose content
stamps stayed as they were. At 07:34 the run was stopped while the ECO's
synthesis ran, and the remaining steps were run by hand in the same clone:
``signoff run signoff/csa.toml``, ``make own-checks`` and ``make
macro-whatif`` on the base, ``make change-all CHANGE_NAME=eco2``, and after
its route had stopped, the ECO's finishing, comparison and timing from the
best round and ``signoff run signoff/csa_eco2.toml``. The ECO's hand-off,
own checks and what-if were not run. So closure20 is a development build,
and release 1.4 has no release build.

2 Base
======

The base is release 1.3's RTL with the 22 spare islands and the twin step
at 54 ps (runs/base1.rst)::

    [INFO FLW-0965] Placed 22 spare islands of 15 cells, 36.57 um2 in all.
    [INFO FLW-0954] Tree net clknet_2_1__leaf_clk_core read 58.0 ps at 6 tree cells; twin clktwin_1 takes 3 of them.
    SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

One own check failed::

    FAIL  clock_insertion: ... {'clk_core/slow': 365.4, ...} (limit 350.0)
    PASS  clock_slew: clock-tree slew (ps) = {'func/slow': 74.5, ...} (limit 75.0)

The twin mended the slew, but not the insertion. The latest register is
still ``g_bank[0].u_slice.close_row[5]``. Its leaf buffer now takes 29.4 ps
in place of 53.3 ps, but the twin's input lengthened the nets above it:
``clkbuf_1_0_0_clk_core`` took 45.3 ps (40.0 on base1) and
``clkbuf_2_1__f_clk_core`` 49.1 ps (30.4), so the register is clocked at
319.4 ps from the edge, against 314.6 ps on base1. This is the trade-off
that the floorplan document, section 8.1, step 6, records for closure11.
The insertion stays open (``tb/pending``).

The figures are given against base1 and release 1.3 in the following
table.

============================================  ============  ==========  ==========
Figure                                        closure19     base1       closure20
============================================  ============  ==========  ==========
Setup at SS, func                             +14.5 ps      +20.5 ps    +23.1 ps
Setup at TT, FF                               +176.3,       n/a         +202.9,
                                              +255.5 ps                 +267.7 ps
Hold at FF, TT, SS                            +5.4, +21.2,  +11.9,      +14.0,
                                              +35.0 ps      +18.2,      +25.9,
                                                            +29.1 ps    +42.6 ps
Port register skew                            23.3 ps       49.6 ps     45.8 ps
Queue drain select before the swaps (SS)      +0.5 ps       +8.0 ps     +26.2 ps
Queue drain select after the swaps (SS)       +14.5 ps      +20.5 ps    +26.2 ps
Worst path before the swaps (SS)              queue drain   -25.9 ps    -6.8 ps
Insertion delay, clk_core, slow               344.1 ps      361.2 ps    365.4 ps
Clock-tree slew, slow                         72.1 ps       82.2 ps     74.5 ps
Clock skew, clk_core, slow                    64.3 ps       73.4 ps     71.8 ps
SLVT share                                    19.54%        19.41%      19.58%
Hold buffer share                             6.88%         6.85%       6.59%
Utilization at the floorplan                  54.7%         54.9%       54.9%
IR drop, worst rail                           2.24%         2.24%       2.26%
Power at TT                                   41.6 mW       41.6 mW     41.9 mW
Cells at synthesis, placed                    49,205,       49,205,     49,205,
                                              59,035        59,431      59,267
Macro what-if, paths below zero               0             0           0
============================================  ============  ==========  ==========

The worst path before the swaps is the rate engine's clock gate enables
on base1 and closure20, which the swaps mend. The drain select figures are
the slack at ``u_queue.g_drain[*].pending`` on the sign-off views, as in
runs/base1.rst.

3 ECO 2
=======

The ECO's edits took 11 spares and changed 25 nets. Its held route ran in
rounds (runs/eco2.rst, section 3.4) and stopped after four, since the
released nets would have passed the limit of 30:

=====  ==============  =================  =====================  ============
Round  Nets routed     Router violations  Checker, at changed    Asked for
                                          nets (elsewhere)
=====  ==============  =================  =====================  ============
0      25              0                  24 (62)                9 nets, 15
                                                                 obstructions
1      34              0                  11 (63)                8 nets, 3
2      42              0                  16 (89)                11 nets, 5
3      53              0                  7 (89)                 3 nets, 4;
                                                                 31 in all
=====  ==============  =================  =====================  ============

The violations that the checker finds elsewhere in the box are between
held nets, or of one net alone, and stand in the base too, whose sign-off
routing check passes. Each round mended the violations that it was asked
to, but the released nets' new wires broke rules at other held wires, so
the count did not fall to zero.

Round 3's database, the best, was finished as the ECO database. Its
comparison with the base passed: 52 nets changed, no clock net, layers M1
to M4 and V1 to V3, and the fault cases of the comparison (6 of 6). Timing
of the 34 endpoints in both modes at both corners is given below (ps).

======================  ==========  ==========  ==========  ==========
Session                 Setup, base Setup, ECO  Hold, base  Hold, ECO
======================  ==========  ==========  ==========  ==========
func, slow              +206.6      +209.4      +100.5      +100.6
func, fast              +626.7      +627.9      +19.6       +19.8
shift, slow             +9,095.6    +9,098.4    +100.5      +100.6
shift, fast             +9,515.7    +9,516.9    +19.6       +19.8
======================  ==========  ==========  ==========  ==========

The block's worst slack after the ECO is +23.0 ps at SS and +14.3 ps of
hold at FF. The sign-off of the ECO database is given in section 4.

4 Sign-off of ECO 2
===================

``signoff run signoff/csa_eco2.toml`` on round 3's database failed two
checks::

    FAIL  routing      4 of 5 items passed, 518 s
            fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _20057_ and net13719 at 12.195 90.857 um, ...
    FAIL  drc          3 of 4 items passed, 689 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (40.06, 63.11) in csa, (19.61, 68.11) in csa
    PASS  frozen       16 of 16 items passed, 109 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL csa_eco2 (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults

Every other check passed, equivalence with the patched synthesis and the
bench on the netlists among them. ``--release`` was not run, and neither
were the ECO's hand-off, own checks and what-if. Both failures are listed
in ``tb/pending``, with the base's insertion delay.
