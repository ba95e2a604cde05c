.. ============================================================================
.. base1.rst
.. First base of release 1.4, with spare islands
.. ============================================================================

=====================================================
Run base1: spare islands in the base, clock tree miss
=====================================================

1 Setup
=======

base1 is one ``make signoff NUM_CORES=6`` from a clean clone of commit
0823477. It builds release 1.3's RTL with the spare islands of the floorplan
document, section 11, and keeps release 1.3's flow otherwise. The run made
the base database and signed it off. The ECO part of ``make signoff`` came
later and was run on this database by hand (runs/eco2.rst).

2 Islands and placement
=======================

The floorplan step placed 22 islands of 15 cells, 36.57 um2 in all::

    [INFO FLW-0965] Placed 22 spare islands of 15 cells, 36.57 um2 in all.
    [INFO FLW-0951] Stitched 6713 scan flops into 16 chains of 419 to 420, with 1 lockup latch.

The 44 spare flops joined the chains (6,669 flops in release 1.3). CI's
checks of the placed database passed, with the utilization at 54.7% of the
core after global placement (54.89% at the floorplan, 22.8 um2 below the
55.0% bound), and so did ``signoff run --early`` on it.

3 Sign-off and own checks
=========================

The sign-off passed::

    SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two own checks failed, both on the clock tree::

    FAIL  clock_insertion: ... {'clk_core/slow': 361.2, ...} (limit 350.0)
    FAIL  clock_slew: clock-tree slew (ps) = {'func/slow': 82.2, ...} (limit 75.0)

The slowest tree pins were the inputs of ``clkbuf_leaf_12_clk_core`` (82.2
ps), ``clkbuf_leaf_11_clk_core`` (82.1 ps) and ``clkbuf_leaf_34_clk_core``
(79.0 ps). All three hang on ``clknet_2_1__leaf_clk_core``, which one
BUFx12 at (41.4, 59.7) um drives to seven tree cells between y = 15.7 and
98.0 um, over 140 um of M5 and M6. The latest register,
``g_bank[0].u_slice.close_row[5]``, is clocked through
``clkbuf_leaf_34_clk_core``, whose slow input made it a 53.3 ps stage.

4 Cause and fix
===============

On the placement estimate of the tree step, the net read 58.0 ps at its
worst load, against 82.2 ps after routing, a ratio of 0.71. The twin step
of the tree (floorplan document, section 8.1, step 6) splits such a net,
but only above 70 ps. Run rcfit2 had measured the estimate's slew against
the extraction for clock nets of 100 um and more: median 0.805, 10th
percentile 0.72 with the platform's values. A net of the core tree above
75 x 0.72 = 54 ps on the estimate can therefore pass 75 ps once routed, so
``CLOCK_TWIN_SLEW`` went from 70 to 54 ps (e9272c4). On base1's tree that
threshold takes exactly this net (58.0 ps). The next one reads 53.9 ps.

The spare flops are not the cause. They hang on the register tree and on
balance buffers, and the net above holds only leaf buffers of gated
branches. Release 1.3's layout had the same driver spanning y = 9.2 to
99.4 um, and read 72.1 ps elsewhere.

5 Figures
=========

The figures of base1 are given against release 1.3's release build in the
following table.

============================================  ============  ==============
Figure                                        closure19     base1
============================================  ============  ==============
Setup at SS, func                             +14.5 ps      +20.5 ps
Hold at FF                                    +5.4 ps       +11.9 ps
Hold at SS                                    +35.0 ps      +29.1 ps
Port register skew                            23.3 ps       49.6 ps
Queue drain select before the swaps (SS)      +0.5 ps       +8.0 ps
Queue drain select after the swaps (SS)       +14.5 ps      +20.5 ps
Worst path before the swaps (SS)              queue drain   -25.9 ps, clock
                                                            gate enable of
                                                            the rate engine
Insertion delay, clk_core, slow               344.1 ps      361.2 ps
Clock-tree slew, slow                         72.1 ps       82.2 ps
Clock skew, clk_core, slow                    64.3 ps       73.4 ps
SLVT share                                    19.54%        19.41%
Hold buffer share                             6.88%         6.85%
Utilization at the floorplan                  54.7%         54.9%
Power at TT                                   41.6 mW       41.6 mW
============================================  ============  ==============

The drain select figures are the slack at ``u_queue.g_drain[*].pending`` on
the sign-off views with extracted parasitics, before the threshold swaps on
``5_2_route.odb`` with the swap step's ``5_3_eco.spef`` and after them on
the final database (``eco/timing.tcl``). closure19's figure before the
swaps is candC's on the flow's views. The macro what-if of base1 found no
macro path below zero in either mode at either corner.
