.. ============================================================================
.. closure6.rst
.. Clean build of f4662b5 to sign-off and hand-off
.. ============================================================================

===========================================================
Run closure6: clean build of f4662b5 to sign-off
===========================================================

1 Setup
=======

closure6 is ``make signoff NUM_CORES=12`` from a clean clone of commit
f4662b5: the layout of closure5 with the leaf split by tile (3dbf143), a
last slew pass after the route stage's setup and hold passes (11a4f27),
the hook procedures of caa4aa2, which give the same log on closure5's
global route, and ``runs/signoff.csv`` as recorded from closure5's build.
No stage was resumed or run by hand. A dry run of the CI steps ran beside
it on three cores for its first 35 minutes and passed (6 of 6).

``runs/signoff.csv`` was written by ``signoff run signoff/csa.toml
--record`` on closure5's build of ba02587 (19 figures). That run is a
sign-off run like any other, and its verdict was SIGNOFF FAIL on the
pending rows of ba02587 and on ``electrical``; the file holds its figures
only.

2 Flow
======

The stages gave these lines::

    [INFO FLW-0912] Core 205.740 x 100.710 um, die 210.060 x 105.030 um (22062.6 um2, 2.0000:1), utilization 54.0%.
    [INFO FLW-0951] Stitched 6669 scan flops into 16 chains of 416 to 417, with 1 lockup latch.
    [INFO FLW-0987] Clock pin buffer: macro clock pins 170.7 to 183.1 ps, core tree 692 leaves, 274.8 to 314.8 ps.
    [INFO FLW-0960] 4_1_cts at the slow corner: wns max 0.0 tns max 0.0
    [INFO FLW-0988] Slew pass after timing repair: 7 pins over the slew limit before, 0 after.
    [INFO FLW-0965] Clock leaf clknet_leaf_16_clk_core_regs split in 2: 65.2 ps before, 18.2, 15.9 ps after.
    [INFO FLW-0989] Setup pass: setup 24.0 ps, hold 6.2 ps, 0 slew pins.
    [INFO FLW-0986] Slew pass after setup and hold: setup 24.0 ps, hold 18.6 ps, 0 slew pins before, 0 after.
    [INFO FLW-0990] Routed database: setup 9.8 ps, hold 9.9 ps.
    [INFO FLW-0993] Planned 0 swaps: setup 9.8 ps, hold 9.9 ps with the size changes.
    [INFO FLW-0980] 6_final: tns max 0.0 tns min 0.0  slew 1, capacitance 0, fanout 0 violations

Up to the tree the figures equal closure5's. The tile split gave bank 2's
``stage_valid`` register, 40 um east of the leaf's twelve queue registers,
a buffer of its own, and both leaves stayed under the 55 ps leaf target.
The setup pass ended at +24.0 ps against closure5's +35.9 ps. The last
slew pass found nothing to repair. The global route had no overflow, and
the detailed route ended with 0 violations (50.6 min). Extraction read
setup at +9.8 ps, so the ECO had nothing to swap. The whole run took
3 h 02 min (peak 12.0 GB).

3 Sign-off
==========

``signoff run signoff/csa.toml`` ended in SIGNOFF FAIL with 28 checks
passed, ``record`` among them (21 of 21 items within 2% of closure5's
figures). ``electrical`` failed on one pin, the same one as in closure5::

    fail slew/func/SS: 1 pins over; worst u_rate_engine.g_stage[17].rate[10]$_DFF_P_/D 0.334 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst u_rate_engine.g_stage[17].rate[10]$_DFF_P_/D 0.334 ns (at most 0.32)

The pin is driven by ``place10053`` (BUFx3, LVT) over 124 um, from the
rate engine in the east band to the register at x = 13 um, which sits
beside the NAND2 in the west that its output feeds. Its global route
runs on M2 to M4 through the middle band. The global route read that
wire at 27.9 fF and the pin at 241.3 ps, inside the route stage's 20%
margin (256 ps), while extraction reads 33.6 fF and 334.0 ps. Over all
140,165 input pins the extracted slew read up to 1.48 times the global
route's, and 1.16 to 1.38 times on the 25 slowest pins. So the route
stage's margin did not cover the estimate's error on long wires. A swap of
the driver to SLVT, which keeps the route, reads 322.0 ps on the extracted
wire. Only a larger driver (BUFx6f, 296.0 ps) or a buffer on the wire
meets the limit, and both change the routing.

==============================  =====================  ========================
Figure                          Limit                  closure6
==============================  =====================  ========================
Setup, func (SS, TT, FF)        0                      +9.8, +176.4, +259.5 ps
Hold, func (SS, TT, FF)         0                      +20.1, +16.5, +9.9 ps
Setup, shift (SS)               0                      +4,179.5 ps
Hold, shift (FF)                0                      +9.9 ps
Clock pin slew at TT            60 ps                  38.8 ps
Slew at SS                      320 ps                 334.0 ps (1 pin)
Port register skew              55.6 ps                33.0 ps (func), 52.9 ps (shift)
Static IR drop (VDD, VSS)       3%                     1.94%, 2.22%
Router violations, DRC, LVS     0                      0, pass, pass
Cells at synthesis, placed      about 50,000           48,154, 58,045
Standard-cell area              not limited            7,726.1 um2
Power, workload at TT           not limited            41.7 mW
Mutants (all, control)          85%, 70%               96.7%, 95.0%
Coverage (lines, branches)      90%                    100%, 99.6%
==============================  =====================  ========================

Against closure5 the clock pin slew went from 49.1 to 38.8 ps and the
slew pin from 329.1 to 334.0 ps. The other figures moved by less than
1 ps or 0.1%.

4 Hand-off and own checks
=========================

``make handoff`` wrote every view, and each mode's constraints read back
on the final netlist and SPEF within 0.044 ps of the sign-off's slack at
every corner where both give a figure. The own checks are listed in the
following table. The insertion delay of clk_core missed again, and
``make signoff`` ended with exit status 2.

==================================  ===========  ============================
Own check                           Limit        closure6
==================================  ===========  ============================
Insertion, clk_core (slow, fast)    350 ps       362.0 ps (missed), 253.1 ps
Insertion, clk_fabric (slow, fast)  350 ps       282.8 ps, 165.5 ps
Skew with D, clk_core (slow, fast)  80 ps        71.5 ps, 64.4 ps
Hold buffer share of cell area      10%          6.72%
SLVT share of cells                 32%          13.59%
Utilization at the floorplan        53% +/- 2    54.2%
Scan shift, four-state reset        no failure   pass, pass
==================================  ===========  ============================

The latest clock pin is still ``g_bank[2].u_slice.stage_valid``, now at
362.0 ps on its own twin buffer. The twin hangs on the leaf's input net,
whose wire runs 40 um east to it (55.7 ps of slew and 16.5 ps of wire at
the twin's input), so the register came 15.6 ps after the leaf's queue
registers (346.4 ps), which are the next latest pins of the block. The
tile split thus fixed the slew of the leaf but not its far register's
arrival. Trials of the fixes on closure6's databases are recorded in
route6.rst.
