.. ============================================================================
.. tree2.rst
.. Trials of the register tree rebuild, the twin step and the macro trunk
.. on closure9's placement
.. ============================================================================

==============================================================
Runs tree1 to tree4: register tree rebuilt, twins above gates
==============================================================

1 Setup
=======

Both runs are the clock tree stage alone (``make cts NUM_CORES=4``), in a
copy of closure9's build with its synthesis, floorplan and placement
(918576f), whose stages equal those of the current commit. tree1 adds the
register tree rebuild of the floorplan document, section 8.1, step 5;
tree2 adds the twin step, step 6, on top of it. tree2's scripts are those
of commit 8670e37. The clock tree pins were read on the placement
estimate at the slow corner in the func constraints, with the clock wires
on M5, as the tree stage reads them.

2 Cause
=======

The builder divides a tree until a region holds at most 15 sinks
(CTS-0032). The register tree had 24 leaf buffers after clustering, so it
stopped at one level: two BUFx12, at (74.4, 31.1) and (133.3, 40.2) um,
drove 14 and 11 loads spread from x = 13 to 86 um and from 86 to 203 um.
On closure9's routed layout their far loads read 164.1 ps at
``clkbuf_leaf_23_clk_core_regs/A`` and the near ones under 70 ps, while
the driver's own output edge was 45.8 ps: the far end's slew came from the
net's 30.2 fF of wire on M4 to M6, at 19.3 ohm/um on M5. On the placement
estimate of closure9's tree stage the same pin read 147.5 ps.

3 Results
=========

The tree stage gave these lines::

    tree1  [INFO FLW-0959] Register tree below clkbuf_regs_0_clk_core: 24 leaf buffers, 3 buffers and 1 dummy loads out, 25 buffers in; worst input edge 27.9 ps at clktop_0/A; core tree 692 leaves, 234.5 to 341.7 ps.
    tree2  [INFO FLW-0954] Tree net clknet_2_3__leaf_clk_core read 74.4 ps at 12 tree cells; twin clktwin_0 takes 7 of them.
    tree2  [INFO FLW-0954] Tree net clknet_2_1__leaf_clk_core read 64.4 ps at 8 tree cells; twin clktwin_1 takes 4 of them.
    tree2  [INFO FLW-0953] 2 tree nets over 55 ps took a twin; their loads now read 32.0 ps at most; core tree 692 leaves, 234.5 to 340.0 ps.
    tree2  [INFO FLW-0987] Clock pin buffer: macro clock pins 170.7 to 183.1 ps, core tree 692 leaves, 273.0 to 313.0 ps.

=====================================  ============  ============  ============
Figure, placement estimate, slow       closure9      tree1         tree2
=====================================  ============  ============  ============
Worst tree pin                         147.5 ps      74.6 ps       54.6 ps
Worst register tree pin                147.5 ps      27.9 ps       27.9 ps
Worst pin above the clock gates        74.6 ps       74.6 ps       52.4 ps
Register tree buffers                  3             25            25
Balance buffers                        336           277           229
Latest leaf at the tree stage          314.8 ps      314.8 ps      313.0 ps
Setup after the stage's repair         0.0 ps        0.0 ps        -1.0 ps
=====================================  ============  ============  ============

tree2's worst pin, 54.6 ps, is at the level-4 buffers of bank 0's
``hold_clk`` tree, below its clock gate, which the steps did not change.
Its worst pin above the clock gates is the twin on ``clknet_1_0_0_clk_core``
(52.4 ps), whose net took the twin's extra branch. The latest leaves stay
on the gated trees of the banks' ``hold_clk``, so the register tree's
extra stages cost no insertion delay: its earliest leaf moved from 209.5
to 234.5 ps before the balance, which then needed fewer buffers.

4 Decision
==========

Both steps were kept (8670e37), and closure11, a clean build of that
commit, was started as the release build of release 1.1. It missed the
clock-path limit at two inputs above the clock gates (runs/closure11.rst),
which led to the trials of section 6.

5 The gated tree's root net on closure10
=========================================

closure10 routed ``clknet_0_clk_core`` at 103.3 ps, against 56.3 ps on
closure9, with the same placement of its three pins, all at y = 57 um and
70 um apart. Its routed wire was 199 um long on closure10 (58 um of M5,
67 um of M6, 70 um of M7) and 127 um on closure9, as the databases' wires
read. The global route's guides show the cause: closure10's route of the
net climbs to y = 105 um, and closure9's runs down to y = 33 um, both far
off the straight line, so the detour was the global route's, not the
detailed route's. Why the global route leaves the straight line was not
measured. Every clock net takes M5 to M7, where the root nets, the macro
trunk at the core's middle height and the leaf nets share the tracks, and
that may fill the middle band's M6. No step keeps the upper tree nets off
such detours; the own clock slew check catches one on the final layout.

6 Trials tree3 and tree4 after closure11
========================================

Both are the tree stage alone in the same copy of closure9's build, on
three threads, read from the stage's log lines. tree3 is commit 0f488c7:
a twin only on a net over 70 ps, and the macro trunk midway between the
outer bank columns in place of beside the root buffer. tree4 adds a BUFx24
in place of the BUFx12 at the ``clk_core`` pin::

    tree3  [INFO FLW-0953] 1 tree nets over 70 ps took a twin; their loads now read 30.3 ps at most; core tree 692 leaves, 234.5 to 341.7 ps.
    tree3  [INFO FLW-0976] Macro clock pins 219.0 to 225.1 ps against 174.9 ps, register mean 314.9 ps, core tree 692 leaves, 320.6 to 360.6 ps.
    tree3  [INFO FLW-0987] Clock pin buffer: macro clock pins 175.4 to 181.6 ps, core tree 692 leaves, 277.3 to 317.2 ps.
    tree4  [INFO FLW-0987] Clock pin buffer: macro clock pins 178.7 to 185.0 ps, core tree 692 leaves, 280.7 to 320.6 ps.

Only ``clknet_2_3__leaf_clk_core`` (74.4 ps) took a twin. The trunk's new
place lengthens the port net, and the latest leaf at the tree stage came
4.2 ps later than tree2's (317.2 ps against 313.0 ps); the macro clock pins
spread over 6.2 ps in place of 12.4 ps. On the placement estimate of
closure11's tree the west column buffer's input read 47.7 ps, and the same
pin read 51.9 ps on closure9's routed layout and 81.0 ps on closure11's.
tree4's larger pin buffer loaded the port's BUFx2 driver and made the tree
3.4 ps later still, so it was not kept. closure14, a clean build of
0f488c7, was started from tree3's scripts. Neither trial's database was
kept past its log lines, and their hold was not read.
