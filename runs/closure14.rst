.. ============================================================================
.. closure14.rst
.. Release build of release 1.1: clean build of 0f488c7
.. ============================================================================

=====================================================================
Run closure14: clean build of 0f488c7, release 1.1
=====================================================================

1 Setup
=======

closure14 is ``make signoff NUM_CORES=12`` from a clean clone of commit
0f488c7, with no stage resumed. It took 117 min for the flow, the
sign-off, the hand-off and the own checks. The commit builds the register
tree again above its leaves, gives a twin to a net above the clock gates
over 70 ps, places the macro trunk midway between the outer bank columns
and keeps the route stage from moving a clock gate onto another leaf
(floorplan document, section 8.1; runs/tree2.rst, runs/closure11.rst,
runs/closure12.rst). ``signoff run signoff/csa.toml --release -j 12``
then ran on the same build (section 5).

2 Flow
======

Synthesis, floorplan and placement equal closure9's and closure11's. The
tree stage's lines equal those of trial tree3::

    [INFO FLW-0959] Register tree below clkbuf_regs_0_clk_core: 24 leaf buffers, 3 buffers and 1 dummy loads out, 25 buffers in; worst input edge 27.9 ps at clktop_0/A; core tree 692 leaves, 234.5 to 341.7 ps.
    [INFO FLW-0954] Tree net clknet_2_3__leaf_clk_core read 74.4 ps at 12 tree cells; twin clktwin_0 takes 7 of them.
    [INFO FLW-0953] 1 tree nets over 70 ps took a twin; their loads now read 30.3 ps at most; core tree 692 leaves, 234.5 to 341.7 ps.
    [INFO FLW-0987] Clock pin buffer: macro clock pins 175.4 to 181.6 ps, core tree 692 leaves, 277.3 to 317.2 ps.
    [INFO FLW-0960] 4_1_cts at the slow corner: wns max 0.0 tns max 0.0
    [INFO FLW-0966] 0 clock leaves over 55 ps on the global route, 0 split.
    [INFO FLW-0986] Slew pass after setup and hold: setup 1.0 ps, hold 19.7 ps, 1 slew pins before, 0 after.
    [INFO FLW-0990] Routed database: setup -18.0 ps, hold 10.9 ps.
    [INFO FLW-0993] Planned 2 swaps: setup 3.7 ps, hold 10.9 ps with the size changes.

The flow's setup figures are those of its own constraints, in which
``scan_en`` to the clock gates' test enables sets the worst path; neither
sign-off mode times those paths at the core period. On the placement
estimate of the tree stage the worst tree pin read 64.4 ps
(``clkbuf_leaf_33_clk_core/A``), and the column buffers of the macro
trunk read under 44 ps.

3 Sign-off
==========

``signoff run signoff/csa.toml`` ended in ``SIGNOFF PASS csa: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``. The record
check passed with 21 of 21 figures within 2% of runs/signoff.csv.

==============================  ==========  ===========  ===========
Figure                          Limit       closure9     closure14
==============================  ==========  ===========  ===========
Setup, func SS                  0           +12.8 ps     +11.0 ps
Setup, func TT and FF           0           +154.6,      +167.7,
                                            +238.9 ps    +243.1 ps
Setup, shift SS                 0           +4,180.9 ps  +4,184.5 ps
Hold, func and shift, SS        0           +17.8 ps     +28.6 ps
Hold, func and shift, TT        0           +14.9 ps     +19.7 ps
Hold, func and shift, FF        0           +9.1 ps      +7.5 ps
Clock pin slew at TT            60 ps       41.4 ps      49.2 ps
Port register skew, func SS     55.6 ps     31.1 ps      19.8 ps
Port register skew, shift SS    500 ps      32.3 ps      26.2 ps
Worst data slew, SS             320 ps      291.2 ps     280.1 ps
Static IR drop, VDD and VSS     3%          1.94, 2.22%  1.94, 2.22%
Cells placed                    not limited 58,206       58,161
Cell area                       not limited 7,756 um2    7,738 um2
Power, workload at TT           not limited 41.8 mW      41.3 mW
==============================  ==========  ===========  ===========

The worst hold path at FF, +7.5 ps, runs from ``scan_in[8]`` to
``g_bank[3].u_slice.close_mark[51]/SI`` in both modes.

4 Own checks and hand-off
=========================

=================================  ==========  ===========  ===========
Own check                          Limit       closure9     closure14
=================================  ==========  ===========  ===========
Insertion, clk_core slow / fast    350 ps      341.8 /      338.9 /
                                               237.4 ps     225.7 ps
Insertion, clk_fabric slow         350 ps      283.0 ps     286.0 ps
Skew with D, clk_core slow / fast  80 ps       50.5 /       50.7 /
                                               48.6 ps      38.1 ps
Skew, clk_fabric slow / fast       80 ps       13.0 /       12.5 /
                                               8.0 ps       8.2 ps
Clock-tree slew, slow              75 ps       164.1 ps     70.1 ps
Clock-tree slew, typical / fast    75 ps       not read /   66.1 /
                                               163.6 ps     65.6 ps
Hold buffer share                  10%         6.71%        6.77%
SLVT share                         32%         13.59%       13.66%
Utilization at the floorplan       53 +/- 2%   54.2%        54.2%
=================================  ==========  ===========  ===========

Every own check passed, among them the four-state reset of the RTL and of
the netlist, the scan shift and the clock arrival table. ``clock_slew``
read 9,935 tree pins in each mode and corner; the worst is the east column
buffer of the macro trunk, ``macro_column_3/A``, at 70.1 ps at the slow
corner, 4.9 ps under the limit. The hand-off's view check passed at every
corner in both modes, with no port more than 0.001 ps optimistic, and the
read-back of its constraints came within 0.033 ps of the sign-off.

5 Release run
=============

``signoff run signoff/csa.toml --release -j 12 --out
build/signoff_release`` on the same build, in the clean clone of 0f488c7,
ran in 9 min 27 s beside the macro what-if (runs/whatif_closure14.rst) and
ended in ``SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with exit status 0 and ``release`` true in its
report. Its figures equal those of section 3 (setup 0.010992 ns, hold
0.007484 ns, 21 of 21 within 2% of runs/signoff.csv), so no new record was
written. The clone's pending list then still held release 1.0's
``clock_slew`` row, a row of the project's own that the sign-off does not
judge; the commits after 0f488c7 empty it.

6 Decision
==========

closure14 is the release build of release 1.1, commit 0f488c7.
