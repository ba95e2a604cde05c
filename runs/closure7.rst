.. ============================================================================
.. closure7.rst
.. Clean build of 0a1636c to sign-off, hand-off and release
.. ============================================================================

===========================================================
Run closure7: clean build of 0a1636c to sign-off (release 1.0)
===========================================================

1 Setup
=======

closure7 is ``make signoff NUM_CORES=12`` from a clean clone of commit
0a1636c: closure6's design and scripts with the wide slew pass and the
leaf join of 2a4789e, the second leaf check of a6cda5e, and an empty
pending list. No stage was resumed or run by hand. ``runs/signoff.csv``
is still the record written on closure5's build of ba02587. From its 42nd
minute until it passed, a second clean build (closure8, section 5) ran
beside it on four threads. The whole run took 3 h 04 min (peak 12.2 GB). Commit 0a1636c is
release 1.0.

2 Flow
======

The stages gave these lines::

    [INFO FLW-0912] Core 205.740 x 100.710 um, die 210.060 x 105.030 um (22062.6 um2, 2.0000:1), utilization 54.0%.
    [INFO FLW-0951] Stitched 6669 scan flops into 16 chains of 416 to 417, with 1 lockup latch.
    [INFO FLW-0987] Clock pin buffer: macro clock pins 170.7 to 183.1 ps, core tree 692 leaves, 274.8 to 314.8 ps.
    [INFO FLW-0960] 4_1_cts at the slow corner: wns max 0.0 tns max 0.0
    [INFO FLW-0988] Slew pass after timing repair: 7 pins over the slew limit before, 0 after.
    [INFO FLW-0968] 1 registers of clock leaf clknet_leaf_16_clk_core_regs joined leaf clknet_leaf_17_clk_core_regs, whose driver is 18.3 um from them; it reads 78.5 ps.
    [INFO FLW-0965] Clock leaf clknet_leaf_16_clk_core_regs split in 1: 65.2 ps before, 17.6 ps after.
    [INFO FLW-0965] Clock leaf clknet_leaf_17_clk_core_regs split in 4: 78.5 ps before, 20.3, 13.7, 13.1, 14.3 ps after.
    [INFO FLW-0989] Setup pass: setup 19.5 ps, hold 6.2 ps, 0 slew pins.
    [INFO FLW-0969] Wide slew pass: setup 19.5 ps, hold -4.5 ps, 0 slew pins.
    [INFO FLW-0986] Slew pass after setup and hold: setup 19.5 ps, hold 20.0 ps, 0 slew pins before, 0 after.
    [INFO FLW-0990] Routed database: setup 12.2 ps, hold 9.1 ps.
    [INFO FLW-0993] Planned 0 swaps: setup 12.2 ps, hold 9.1 ps with the size changes.
    [INFO FLW-0980] 6_final: tns max 0.0 tns min 0.0  slew 0, capacitance 0, fanout 0 violations

Every line up to the tree equals closure6's, so closure7 routed closure6's
tree database. The first leaf check moved bank 2's ``stage_valid`` onto
the leaf of bank 3's ``same_row_next`` 18.3 um away, which then read
78.5 ps, and the second check split that leaf in four. The latest clock
pins on the global route were the queue registers at 351.4 ps (read on
the stage's database; closure6: 371.8 ps). The global route had no
overflow, and the detailed route ended with 0 violations (54.4 min).
Extraction read setup at +12.2 ps, so the ECO had nothing to swap.

3 Sign-off
==========

``signoff run signoff/csa.toml`` ended in ``SIGNOFF PASS csa: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``. The five
checks that did not apply: the configuration freezes nothing, the kit has
no antenna rules, no rebuilt view and no fault is listed, and no macro is
a hardened block. ``record`` passed 21 of 21 items against closure5's
figures. ``signoff run signoff/csa.toml --release`` on the same build
(its own output folder) is recorded in section 6.

==============================  =====================  ========================
Figure                          Limit                  closure7
==============================  =====================  ========================
Setup, func (SS, TT, FF)        0                      +12.8, +154.6, +238.9 ps
Hold, func (SS, TT, FF)         0                      +17.8, +14.9, +9.1 ps
Setup, shift (SS)               0                      +4,180.9 ps
Hold, shift (FF)                0                      +9.1 ps
Clock pin slew at TT            60 ps                  41.4 ps
Slew at SS                      320 ps                 291.2 ps (worst pin)
Port register skew              55.6 ps                31.1 ps (func), 32.3 ps (shift)
Static IR drop (VDD, VSS)       3%                     1.94%, 2.22%
Router violations, DRC, LVS     0                      0, pass, pass
Cells at synthesis, placed      about 50,000           48,154, 58,206
Standard-cell area              not limited            7,756.3 um2
Wire length                     not limited            513,472 um
Power, workload at TT           not limited            41.8 mW
Mutants (all, control)          85%, 70%               96.7%, 95.0%
Coverage (lines, branches)      90%                    100%, 99.6%
==============================  =====================  ========================

Against closure6 the failing data pin is gone: the worst slew at SS is
291.2 ps at ``_77846_/A3``, and ``u_rate_engine.g_stage[17].rate[10]``
is no longer among the pins near the limit. Setup at SS went from +9.8 to
+12.8 ps and hold at FF from +9.9 to +9.1 ps. The shift mode's port
register skew went from 52.9 to 32.3 ps, since its latest port register,
the queue's ``entry_valid[3]``, now stands at 320.6 ps instead of bank 2's
``stage_valid``. Cell area grew by 0.4% and the wire by 0.2% (the 30%
slew pass's buffers).

4 Hand-off and own checks
=========================

``make handoff`` wrote every view. Each mode's constraints read back on
the final netlist and SPEF within 0.048 ps of the sign-off's slack at
every corner where both give a figure. The hand-off Liberty, timed in a
top against the flat netlist's port slack, read up to 43.9 ps more slack
at the slow corner (input setup at ``ahb_haddr[3]``), since
``write_timing_model`` leaves the derates out. ``make signoff`` ended
with exit status 0.

==================================  ===========  ============================
Own check                           Limit        closure7
==================================  ===========  ============================
Insertion, clk_core (slow, fast)    350 ps       341.8 ps, 237.4 ps
Insertion, clk_fabric (slow, fast)  350 ps       283.0 ps, 165.6 ps
Skew with D, clk_core (slow, fast)  80 ps        50.5 ps, 48.6 ps
Hold buffer share of cell area      10%          6.71%
SLVT share of cells                 32%          13.59%
Utilization at the floorplan        53% +/- 2    54.2%
Scan shift, four-state reset        no failure   pass, pass
Clock arrival table                 every macro  32 pins, widest offset 28.4 ps
Clock-path slew limit               none set     not measured (see below)
==================================  ===========  ============================

The latest clock pin is the queue's ``entry_valid[3]`` at 341.8 ps at the
slow corner (fast: 237.4 ps), 8.2 ps under the limit and 9.6 ps under its
global-route figure. The earliest is ``u_rate_engine.gain_upper[4]`` at
291.3 ps, so the skew with D fell from 71.5 to 50.5 ps. The own
``clock_slew`` script prints PASS with no figure, because no constraint
file sets ``set_max_transition -clock_path``; there is no such limit to
measure, and the clock pin slew is judged by the sign-off's ``clocks``
check (41.4 ps at TT against 60 ps).

5 Balance trim trial (closure8, stopped)
========================================

On the global route the padded clk_core leaves stand after the latest
unpadded leaf, since the upper nets of the register tree read slower than
the placement estimate on which the tree stage padded them. In closure6
the leaves under ``clkbuf_1_1_0_clk_core_regs`` (eleven leaf buffers,
59 fF, 120 ps of slew at their inputs) routed at 340 to 346 ps while the
latest unpadded leaf, of bank 2's ``hold_clk``, routed at 329 ps. A route
stage step that takes balance buffers off such chains (a script
``route_trim.tcl`` on the branch ``balance-trim``, commit 5f824c7) was
tried on the route stage of 2a4789e on closure6's tree database::

    [INFO FLW-0963] Balance trim: latest unpadded leaf 332.2 ps, 6 chains over it by 5 ps (latest 351.4 ps), 6 buffers taken from 6 chains (estimated latest 328.8 ps); latest clock pin 336.7 ps.

and the passes after it ended at setup +39.7 ps and hold +20.0 ps, as
without it. closure8, a clean build of 5f824c7 on four threads, gave the
same line and ended its route stage at setup +24.9 ps and hold +19.8 ps
(closure7: +19.5 and +20.0 ps). It was stopped in the detailed route when
closure7 passed, and the step is not part of release 1.0: closure7 meets
the insertion limit by 8.2 ps without it.

6 Release run
=============

``signoff run signoff/csa.toml --release -j 12 --out
build/signoff_release`` ran on closure7's build, in the clean clone of
0a1636c, with the release bars (no open item allowed). It took 14 min 23 s
and ended::

    SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report holds ``"release": true`` and nothing in ``not_run``. Of its
106 figures, all but the RTL simulation's run time (1.37 s against
1.43 s) equal the plain run's. Commit 0a1636c is therefore release 1.0,
tagged ``release-1.0``.
