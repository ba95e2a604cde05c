.. ============================================================================
.. closure19.rst
.. Release build of release 1.3 from a clean clone
.. ============================================================================

=====================================================================
Run closure19: release build of release 1.3
=====================================================================

1 Setup
=======

closure19 is a clean clone of commit e9f87f4 with an empty build folder.
One ``make signoff NUM_CORES=6`` ran from 00:57:17 to 02:19:08 (1 h 22 min) and
exited with status 0. No stage was resumed. Six threads were used because
candC, on which the release flow was settled and the record rows were
written, was built at six (runs/loop1.rst, section 6). A CI dry run, a
layer RC comparison and document work ran on the machine beside it. The
stages finished at the times given in the following table (file times of
the results).

==========================================  ========
Result                                      Time
==========================================  ========
Synthesis                                   00:58:54
Placement                                   01:05:12
Clock tree                                  01:10:10
Detailed route                              01:59:11
Final database                              02:01:02
GDS                                         02:03:58
Sign-off                                    02:09:48
End, after hand-off, own checks, what-if    02:19:08
==========================================  ========

2 Results
=========

The sign-off of ``make signoff`` ended as follows.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/csa.toml --release -j 6`` on the same build, with its
own ``--out``, ran from 02:13:21 to 02:24:21 and ended as follows, with
``release`` true in its report and no check left unrun.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

closure19 rebuilds candC's layout. Its final DEF (date lines aside) and its
final netlist equal candC's, and of the sign-off report's 106 figures only
the RTL simulation time differs. The databases are not equal byte for byte
(5_2_route.odb, 5_route.odb), although their DEF is. The own checks and the
what-if gave candC's figures, which are given in the following table.

================================  ========================================  ==========
Figure                            closure19                                 Limit
================================  ========================================  ==========
Setup at SS, func                 +14.5 ps                                  0
Hold at FF, func and shift        +5.4 ps                                   0
Hold at SS                        +35.0 ps                                  0
Port register skew, func          23.3 ps                                   55.6 ps
Cells, synthesis and placed       49,205 and 59,035
IR drop, VDD and VSS              1.96% and 2.24%                           3%
Clock skew with D, clk_core       64.3 ps slow, 42.6 ps fast                80 ps
Insertion delay, clk_core         344.1 ps slow, 224.4 ps fast              350 ps
Clock-tree slew, every tree pin   72.1 ps slow, 62.6 typical, 61.1 fast     75 ps
SLVT share of cells               19.54%                                    32%
Hold buffers                      6.88% of cell area                        10%
Utilization at the floorplan      54.7%                                     53 +/- 2%
Macro what-if, setup at SS        +46.9 ps launched, +28.1 ps captured      0
Macro what-if, hold at FF         +32.1 ps                                  0
================================  ========================================  ==========

3 What was not run
==================

The release build was not repeated on another machine, and the spread of
the clock-tree slew between machines is not known. Its hold at FF, its
insertion margin and its clock-tree slew margin are less than six times
the spread that release 1.0's repeat showed (README). ``make proof``,
``make rc-compare`` and ``make model`` are not part of ``make signoff``
and did not run in this build.
