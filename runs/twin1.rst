.. ============================================================================
.. twin1.rst
.. Twin placement of the clock tree chosen on the estimate
.. ============================================================================

=====================================================
Run twin1: twin beside its buffer, insertion and skew
=====================================================

1 Setup
=======

twin1 is a development build. It took the placement of a clean build of
b2265e5 (closure21, stopped in the detailed route) and ran the clock tree,
the route and the finishing stages at 6 threads with the twin step of
a216df6. The step tries both places for a twin's two buffers, at their
groups' centres and both where the buffer stood, and keeps the one with the
earlier latest leaf on the placement estimate (floorplan document, section
8.1, step 6). Only the own clock checks were run on its final database. Its
ECO routes are given in runs/eco2.rst, section 5.

2 Tree
======

The same two nets took a twin as on closure20, and the small one now keeps
both buffers where its buffer stood::

    [INFO FLW-0954] Tree net clknet_2_3__leaf_clk_core read 137.4 ps at 12 tree cells; twin clktwin_0 takes 8 of them, at the centres (latest leaf 338.5 ps at the centres, 360.5 ps beside).
    [INFO FLW-0954] Tree net clknet_2_1__leaf_clk_core read 58.0 ps at 6 tree cells; twin clktwin_1 takes 3 of them, beside the buffer (latest leaf 341.7 ps at the centres, 332.7 ps beside).
    [INFO FLW-0975] Leaf pass 0 took 51 buffers, core tree 684 leaves, 291.5 to 332.7 ps.
    [INFO FLW-0987] Clock pin buffer: macro clock pins 170.6 to 176.8 ps, core tree 684 leaves, 272.6 to 313.2 ps.

Because the latest leaf came 9 ps earlier on the estimate, the balance
delayed fewer leaves (51 buffers in the first leaf pass against 136 on
closure21's tree), and the core tree spans 272.6 to 313.2 ps on the
estimate against 281.6 to 321.6 ps.

3 Own clock checks
==================

::

    FAIL  clock_skew: clock skew with macro delay (ps) = {'clk_core/slow': 86.2, 'clk_fabric/slow': 9.9, 'clk_core/fast': 64.2, 'clk_fabric/fast': 7.1} (limit 80.0)
    FAIL  clock_insertion: clock insertion delay with macro delay (ps) = {'clk_core/slow': 353.2, 'clk_fabric/slow': 281.5, 'clk_core/fast': 236.0, 'clk_fabric/fast': 167.2} (limit 350.0)
    PASS  clock_slew: clock-tree slew (ps) = {'func/slow': 54.6, 'func/typical': 50.4, 'func/fast': 49.2, ...} (limit 75.0)

The latest register is still ``g_bank[0].u_slice.close_row[5]``, now at
353.2 ps against 365.4 ps on closure20, and the worst tree pin is the input
of its leaf buffer ``clkbuf_leaf_34_clk_core`` at 54.6 ps against 74.5 ps.
The earliest register is ``u_rate_engine.g_stage[12].rate[15]`` at 267.0
ps, 5.6 ps earlier than the estimate's earliest leaf, while the latest came
40.0 ps later than its estimate. The balance holds the leaves within 40 ps
on the estimate, so the skew grew from 71.8 to 86.2 ps.

4 Figures
=========

The clock figures at the slow corner are given against closure20 below.

============================================  ============  ==========
Figure                                        closure20     twin1
============================================  ============  ==========
Insertion delay, clk_core                     365.4 ps      353.2 ps
Clock skew, clk_core, macro delay included    71.8 ps       86.2 ps
Clock-tree slew, every tree pin               74.5 ps       54.6 ps
Setup at SS after finishing (flow report)     n/a           +22.8 ps
============================================  ============  ==========

The twin choice takes 12.2 ps off the insertion delay and 19.9 ps off the
slew, but it leaves the skew over its limit. The branch of the latest
register grows by 40 ps from the estimate to the extraction, while the
earliest register comes 5.6 ps before its estimate, and neither the balance
window nor the twin step sees that. Not tried: a balance window that allows for it, and an estimate
of that branch's routed delay.
