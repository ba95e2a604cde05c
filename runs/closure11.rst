.. ============================================================================
.. closure11.rst
.. Clean build of 8670e37: register tree rebuilt, twins above the gates
.. ============================================================================

=====================================================================
Run closure11: clean build of 8670e37, register tree rebuilt
=====================================================================

1 Setup
=======

closure11 is ``make signoff NUM_CORES=12`` from a clean clone of commit
8670e37, which adds the register tree rebuild and the twin step of the
floorplan document, section 8.1, steps 5 and 6 (trials in
runs/tree2.rst). No stage was resumed. The whole command took 125 min.

2 Flow
======

Synthesis, floorplan and placement equal closure9's, and the tree stage's
database is byte-equal to that of trial tree2 (sha1 151672f1). The stages
gave these lines::

    [INFO FLW-0959] Register tree below clkbuf_regs_0_clk_core: 24 leaf buffers, 3 buffers and 1 dummy loads out, 25 buffers in; worst input edge 27.9 ps at clktop_0/A; core tree 692 leaves, 234.5 to 341.7 ps.
    [INFO FLW-0953] 2 tree nets over 55 ps took a twin; their loads now read 32.0 ps at most; core tree 692 leaves, 234.5 to 340.0 ps.
    [INFO FLW-0989] Setup pass: setup -2.2 ps, hold 6.9 ps, 27 slew pins.
    [INFO FLW-0986] Slew pass after setup and hold: setup 9.9 ps, hold 20.0 ps, 0 slew pins before, 0 after.
    [INFO FLW-0990] Routed database: setup -62.9 ps, hold 2.5 ps.
    [INFO FLW-0993] Planned 10 swaps: setup 0.5 ps, hold 2.5 ps with the size changes.

The flow's setup figure is set by ``scan_en`` to the clock gates' test
enables, which neither sign-off mode times at the core period.

3 Sign-off
==========

``signoff run signoff/csa.toml`` ended in ``SIGNOFF PASS csa: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``.

==============================  ==========  ===========  ===========
Figure                          Limit       closure9     closure11
==============================  ==========  ===========  ===========
Setup, func SS                  0           +12.8 ps     +9.1 ps
Hold, func and shift, SS        0           +17.8 ps     +29.8 ps
Hold, func and shift, TT        0           +14.9 ps     +20.3 ps
Hold, func and shift, FF        0           +9.1 ps      +11.0 ps
Clock pin slew at TT            60 ps       41.4 ps      52.3 ps
Port register skew              55.6 ps     32.3 ps      39.2 ps
Static IR drop                  3%          2.22%        2.22%
Cells placed                    not limited 58,206       58,257
==============================  ==========  ===========  ===========

4 Own checks
============

=================================  ==========  ===========  ===========
Own check                          Limit       closure9     closure11
=================================  ==========  ===========  ===========
Insertion, clk_core slow           350 ps      341.8 ps     347.0 ps
Skew with D, clk_core slow         80 ps       50.5 ps      66.0 ps
Clock-tree slew, slow              75 ps       164.1 ps     81.0 ps
Hold buffer share                  10%         6.71%        6.84%
SLVT share                         32%         13.59%       13.79%
=================================  ==========  ===========  ===========

``clock_slew`` failed on two pins, both on nets above the leaves:
``macro_column_0/A`` at 81.0 ps (78.0 ps at TT and FF), on the macro
trunk, which runs from the root at x = 107.7 um to four column buffers
from x = 44.6 to 148.7 um, and ``clktwin_1/A`` at 78.6 ps, the twin on
``clknet_1_0_0_clk_core``, 78 um from its driver at its group's centre. The
register tree's pins all passed. Of the trunk's 30.7 fF in the extracted
parasitics, 20.1 fF was coupling to neighbouring wires and 10.6 fF to
ground. Every other own check passed.

5 Decision
==========

The double-spacing rule of the root nets now goes on every clock net above
the leaves (ee259bd), to keep neighbouring wires a track away from them.
closure13, a clean build of that commit, was started as the release build.
closure11 is not a release, since it misses the clock-path limit.
