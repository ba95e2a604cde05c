.. ============================================================================
.. closure10.rst
.. Clean build of 2bb8f5c with the upper tree step
.. ============================================================================

=====================================================
Run closure10: clean build of 2bb8f5c, upper tree step
=====================================================

1 Setup
=======

closure10 is ``make signoff NUM_CORES=12`` from a clean clone of commit
2bb8f5c, which adds the upper tree step of runs/closure9.rst, section 4,
and the hand-off, own-check and what-if changes of the review of release
1.0. No stage was resumed. The flow took 1 h 52 min, and the sign-off,
hand-off and own checks about 20 min more. It was meant to be the release
build of release 1.1.

2 Flow
======

The stages gave these lines::

    [INFO FLW-0962] Upper tree net clknet_1_1_0_clk_core_regs reads 83.4 ps at 10 tree cells, 5 buffers.
    [INFO FLW-0962] Upper tree net clknet_1_0_0_clk_core_regs reads 144.1 ps at 14 tree cells, 5 buffers.
    [INFO FLW-0961] 2 upper tree nets over 75 ps, 10 buffers added, core tree 692 leaves, 204.8 to 341.7 ps.
    [INFO FLW-0987] Clock pin buffer: macro clock pins 170.7 to 183.1 ps, core tree 692 leaves, 274.8 to 314.8 ps.
    [INFO FLW-0989] Setup pass: setup 32.1 ps, hold -1.2 ps, 12 slew pins.
    [INFO FLW-0969] Wide slew pass: setup -74.1 ps, hold -1.2 ps, 4 slew pins.
    [INFO FLW-0986] Slew pass after setup and hold: setup -10.6 ps, hold 3.8 ps, 4 slew pins before, 0 after.
    [INFO FLW-0990] Routed database: setup -22.7 ps, hold 0.7 ps.
    [INFO FLW-0993] Planned 3 swaps: setup 10.1 ps, hold -1.3 ps with the size changes.

The tree stage ended as closure9's. On the global route the setup pass
left 12 slew pins (closure9: none), the wide slew pass then buffered 84
nets and left setup at -74.1 ps, and the hold pass, which keeps setup
above zero, stopped at +3.8 ps short of its 20 ps margin (RSZ-0064). The
flow constraints time ``scan_en`` at the core period, and its paths to the
clock gates' test enables (``u_rate_engine.g_stage[16].u_gate.u_icg/SE``)
set the flow's setup figure, which neither sign-off mode times. The ECO
met them with three threshold swaps on the ``scan_en`` buffers, which took
hold from +0.7 to -1.3 ps.

3 Sign-off
==========

``signoff run signoff/csa.toml`` ended in ``SIGNOFF FAIL csa (not signed
off): 28 passed; failed: slack``::

    fail hold/shift/FF: -0.001445 ns (at least 0), scan_en to g_bank[2].u_slice.close_mark[0]$_DFF_P_/SE; 1 of 21833 endpoints miss

==============================  ==========  ===========  ===========
Figure                          Limit       closure9     closure10
==============================  ==========  ===========  ===========
Setup, func SS                  0           +12.8 ps     +29.5 ps
Hold, func FF                   0           +9.1 ps      +11.4 ps
Hold, shift (SS, TT, FF)        0           +17.8, +14.9, +0.6, +0.2,
                                            +9.1 ps      -1.4 ps
Clock pin slew at TT            60 ps       41.4 ps      54.4 ps
Port register skew              55.6 ps     32.3 ps      33.2 ps
Static IR drop (VSS)            3%          2.22%        2.24%
Cells placed                    not limited 58,206       58,544
==============================  ==========  ===========  ===========

Every other check passed. The hand-off passed, with every view check
within 1 ps in both modes at every corner and the read-back within
0.043 ps of the sign-off.

4 Own checks
============

=================================  ==========  ===========  ===========
Own check                          Limit       closure9     closure10
=================================  ==========  ===========  ===========
Insertion, clk_core slow           350 ps      341.8 ps     359.9 ps
Skew with D, clk_core slow         80 ps       50.5 ps      67.6 ps
Clock-tree slew, slow              75 ps       164.1 ps     103.3 ps
Hold buffer share                  10%         6.71%        6.98%
SLVT share                         32%         13.59%       13.52%
=================================  ==========  ===========  ===========

The far groups' buffers routed at up to 92.6 ps (``clkup_513005/A``), well
over their 58.2 ps on the placement estimate. The root net of the gated
tree (``clknet_0_clk_core``) routed at 103.3 ps at ``clkbuf_1_1_0_clk_core/A``
and 87.5 ps at ``clkbuf_1_0_0_clk_core/A``, while closure9 read both under
62 ps; the cause was not found. The latest register, bank 0's
``close_mark[8]``, came at 359.9 ps at the slow corner, 9.9 ps over the
insertion limit.

5 Decision
==========

The upper tree step traded the clock-tree slew for the insertion limit,
which closure9 met, so it was taken out again (eed57fb) and the tree is
release 1.0's. The miss of the clock-path limit stays in the pending list
with closure9's figure. The ECO stage now drops a swap plan that takes
hold below zero (1f8a486). That commit was run once more from closure10's
routed database (section 6). No release was made from closure10.

6 ECO guard, resumed from closure10's route
===========================================

closure10e is ``make signoff NUM_CORES=12`` of 1f8a486 in a copy of
closure10's build, which reran the ECO stage and every step after it. The
stages before it had the inputs of closure10 and were not run. It is a
trial of the guard, not a release build::

    [INFO FLW-0958] Plan of 3 swaps dropped: it takes hold from 0.7 to -1.3 ps.

The sign-off ended in ``SIGNOFF PASS csa: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with func setup +29.5 ps at SS
and shift hold +6.1, +3.3 and +0.5 ps at SS, TT and FF. The shift hold at
the scan-enable pins thus passes with little margin. The tree is
closure10's, so the own insertion and clock-tree slew checks miss as in
section 4, and the run is not a release.
