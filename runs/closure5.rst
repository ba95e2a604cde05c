.. ============================================================================
.. closure5.rst
.. Clean build of ba02587 to sign-off and hand-off
.. ============================================================================

===========================================================
Run closure5: clean build of ba02587 to sign-off
===========================================================

1 Setup
=======

closure5 is ``make signoff NUM_CORES=12`` from a clean clone of commit
ba02587: the layout of closure4 (commit 743ec77) with the route-stage
changes of runs/route5.rst (the leaf check on the global route, the setup
pass at a 40 ps margin ahead of the hold pass) and the fanout limit of 32
in the flow constraints. No stage was resumed or run by hand. A dry run of
the CI steps ran beside it on three cores for its first 50 minutes.

2 Flow
======

The stages gave these lines::

    [INFO FLW-0912] Core 205.740 x 100.710 um, die 210.060 x 105.030 um (22062.6 um2, 2.0000:1), utilization 54.0%.
    [INFO FLW-0951] Stitched 6669 scan flops into 16 chains of 416 to 417, with 1 lockup latch.
    [INFO FLW-0960] 3_4_place_resized at the slow corner: wns max -50.7 tns max -335.8
    [INFO FLW-0987] Clock pin buffer: macro clock pins 170.7 to 183.1 ps, core tree 692 leaves, 274.8 to 314.8 ps.
    [INFO FLW-0960] 4_1_cts at the slow corner: wns max 0.0 tns max 0.0
    [INFO FLW-0988] Slew pass after timing repair: 7 pins over the slew limit before, 0 after.
    [INFO FLW-0965] Clock leaf clknet_leaf_16_clk_core_regs split: 65.2 ps before, 14.4 and 84.3 ps after.
    [INFO FLW-0989] Setup pass: setup 35.9 ps, hold 6.2 ps, 0 slew pins.
    [INFO FLW-0980] 5_1_grt: tns max 0.0 tns min 0.0  slew 0, capacitance 0, fanout 0 violations
    [INFO FLW-0990] Routed database: setup 10.6 ps, hold 9.7 ps.
    [INFO FLW-0993] Planned 0 swaps: setup 10.6 ps, hold 9.7 ps with the size changes.
    [INFO FLW-0980] 6_final: tns max 0.0 tns min 0.0  slew 1, capacitance 0, fanout 0 violations

The fanout limit split 311 nets at placement (RSZ-0035). The global route
had no overflow. The stage's own repair again took 2,100 s, most of it in
its hold repair on one scan input; the hook's passes took 470 s, and the
hold pass took hold from +6.2 to +20.0 ps with 44 buffers. The leaf check
found one leaf at 65.2 ps: twelve queue registers and one register of bank
2, 40 um east of them. The split in halves put the far register on the
half that read 84.3 ps (a fault of the split, fixed after this build in
3dbf143: tiles first, then halves). The detailed route ended with 0
violations after 10 iterations (63 min). Extraction read setup at +10.6 ps,
so the ECO had nothing to swap.

3 Sign-off
==========

``signoff run signoff/csa.toml`` ended in SIGNOFF FAIL: 25 checks passed,
``slack`` and ``clocks`` failed only because their pending rows of closure4
found nothing to hold (``nothing fails under the pending row``), and
``electrical`` and ``record`` were open::

    fail slew/func/SS: 1 pins over; worst u_rate_engine.g_stage[17].rate[10]$_DFF_P_/D 0.3291 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row csa:slack: remove the row
    fail pending/*: nothing fails under the pending row csa:clocks: remove the row

With those two rows removed, the same figures give SIGNOFF OPEN on
``electrical`` and ``record``. The slew pin is the D input of a rate
register of the engine's stage 17, 9.1 ps over at SS, which the flow's own
final report also shows; the route stage repairs slew ahead of its setup
and hold passes, and nothing repairs it after them.

==============================  =====================  ========================
Figure                          Limit                  closure5
==============================  =====================  ========================
Setup, func (SS, TT, FF)        0                      +10.6, +186.9, +265.1 ps
Hold, func (SS, TT, FF)         0                      +20.3, +16.8, +9.7 ps
Setup, shift (SS)               0                      +4,179.8 ps
Hold, shift (FF)                0                      +9.7 ps
Clock pin slew at TT            60 ps                  49.1 ps
Slew at SS                      320 ps                 329.1 ps (1 pin)
Port register skew              55.6 ps                47.7 ps
Static IR drop (worst rail)     3%                     2.22%
Router violations, DRC, LVS     0                      0, pass, pass
Cells at synthesis, placed      about 50,000           48,154, 58,034
Standard-cell area              not limited            7,723.8 um2
Power, workload at TT           not limited            41.8 mW
Mutants (all, control)          85%, 70%               96.7%, 95.0%
Coverage (lines, branches)      90%                    100%, 99.6%
==============================  =====================  ========================

Against closure4, setup at SS went from -28.9 to +10.6 ps, the clock pin
slew from 66.8 to 49.1 ps, and the five scan-enable pins at FF are gone;
one data pin at SS is new.

4 Hand-off and own checks
=========================

``make handoff`` wrote every view, and each mode's constraints read back
on the final netlist and SPEF within 0.006 ps of the sign-off's slack at
every corner where both give a figure. The own checks are listed in the
following table; the insertion delay of clk_core missed, and ``make
signoff`` stopped there with exit status 2 after 3 h 19 min (peak 12.0 GB).

==================================  ===========  ============================
Own check                           Limit        closure5
==================================  ===========  ============================
Insertion, clk_core (slow, fast)    350 ps       357.4 ps (missed), 249.7 ps
Insertion, clk_fabric (slow, fast)  350 ps       282.7 ps, 165.5 ps
Skew with D, clk_core (slow, fast)  80 ps        66.6 ps, 61.6 ps
Hold buffer share of cell area      10%          6.72%
SLVT share of cells                 32%          13.59%
Utilization at the floorplan        53% +/- 2    54.2%
Scan shift, four-state reset        no failure   pass, pass
==================================  ===========  ============================

The latest clock pin at the slow corner is ``g_bank[2].u_slice.stage_valid``
at 357.4 ps, the far register of the leaf that the route stage split in
halves (section 2). The split by tile of commit 3dbf143, on closure5's
global-route database, gives that register a buffer of its own and reads
14.4 and 13.0 ps on the two leaves in place of 84.3 ps; it has not been
built clean.
