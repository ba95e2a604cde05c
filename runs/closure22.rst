.. ============================================================================
.. closure22.rst
.. Base with the twin choice, sign-off at the slow power corner
.. ============================================================================

==========================================================
Run closure22: twin choice, hold miss at a scan input
==========================================================

1 Setup
=======

closure22 is one ``make signoff NUM_CORES=8`` from a clean clone of
a216df6, started at 19:49. While the base stages ran, the clone was
fast-forwarded twice, to 7ff7d06 (the held route of 71a6741 back, before
the ECO stage began) and to f062687 (the power record at the slow corner,
before the sign-off read it). No input of a base stage changed. Its base is
twin1's tree (runs/twin1.rst) routed at 8 threads, and its sign-off is the
first to measure power and static IR drop at the slow corner.

2 Sign-off
==========

::

    PASS  ir           2 of 2 items passed, 514 s
    FAIL  slack        32 of 36 items passed, 128 s
            fail hold/func/FF: -0.00437 ns (at least 0), scan_in[7] to g_bank[2].u_slice.close_rtt[21]$_DFF_P_/SI; 1 of 15066 endpoints miss, by 0.00437 ns in all
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL csa (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The same endpoint misses hold at TT by 0.9 ps, in both modes. The input
port's external delay starts at the clock pin of the register that the
sign-off times ``scan_in`` against, ``u_weight_lanes.g_divide[4].sum[8]``
at 166.4 ps at FF, on the branch of ``clknet_2_3__leaf_clk_core``, the
twelve-load net that took a twin. The capturing register is clocked at
190.8 ps, so one hold buffer (21.9 ps) is not enough. Why the flow's hold
pass left this endpoint was not examined.

The static IR drop at the slow corner reads 2.25% on VDD (14.2 mV) and
2.59% on VSS (16.3 mV), both at ``clktap_14`` near the north edge, against
3% (18.9 mV). Power at SS is 40.33 mW, of which 26.11 mW are the macros.

3 Own checks
============

::

    FAIL  clock_skew: clock skew with macro delay (ps) = {'clk_core/slow': 86.2, ...} (limit 80.0)
    FAIL  clock_insertion: clock insertion delay with macro delay (ps) = {'clk_core/slow': 353.2, ...} (limit 350.0)
    PASS  clock_slew: clock-tree slew (ps) = {'func/slow': 54.6, 'func/typical': 50.4, 'func/fast': 49.2, ...} (limit 75.0)

The clock figures equal twin1's. SLVT share 19.37%, hold buffers 6.92%,
utilization at the floorplan 54.9%, scan shift and both four-state checks
passed.

4 ECO 2
=======

The held route of 71a6741 stopped in its first round, with 9 shorts left
among the pins of islands 2 and 3, one of them between the held clock net
``clknet_leaf_11_clk_core_regs`` and ``net11667``::

    [ERROR FLW-0812] The route left 9 violations, one at the held clock net clknet_leaf_11_clk_core_regs.

No ECO database was made, so csa_eco2 was not signed off on closure22.

5 Outcome
=========

The twin choice took the insertion delay from 365.4 to 353.2 ps and the
tree slew from 74.5 to 54.6 ps, but it raised the skew over its limit and
opened a hold miss at a scan input. It was taken out at e92f9a0, and
closure23 builds the base again with the twin at its group's centre.

============================================  ==============  ==================
Figure                                        closure20       closure22
============================================  ==============  ==================
Sign-off, csa                                 PASS, 29        FAIL, 28 (slack)
Setup at SS, func                             +23.1 ps        +22.8 ps
Hold at FF                                    +14.0 ps        -4.4 ps
Insertion delay, clk_core, slow               365.4 ps        353.2 ps
Clock skew, clk_core, slow                    71.8 ps         86.2 ps
Clock-tree slew, slow                         74.5 ps         54.6 ps
Static IR drop, worst rail                    2.26% (TT)      2.59% (SS)
Power                                         41.9 mW (TT)    40.33 mW (SS)
SLVT share, hold buffers                      19.58%, 6.59%   19.37%, 6.92%
Placed cells                                  59,267          59,540
============================================  ==============  ==================
