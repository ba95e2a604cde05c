.. ============================================================================
.. closure4.rst
.. Clean build of 743ec77 to sign-off and hand-off
.. ============================================================================

===========================================================
Run closure4: clean build of 743ec77 to sign-off
===========================================================

1 Setup
=======

closure4 is ``make signoff NUM_CORES=12`` from a clean clone of commit
743ec77, run alone on the machine: the RTL of the freeze at 2ba54ad
(close claim and replay units), the fixed outline, the macro views with D,
the tree of runs/cts6.rst, and the route stage's slew and hold passes. No
stage was resumed or run by hand. The flow took 2 h 34 min from synthesis
to the routed picture, the sign-off 15 min, the hand-off 9 min and the own
checks 6 min: 3 h 6 min in all, with a peak of 12.2 GB.

2 Flow
======

The stages gave these lines::

    [INFO FLW-0912] Core 205.740 x 100.710 um, die 210.060 x 105.030 um (22062.6 um2, 2.0000:1), utilization 54.0%.
    [INFO FLW-0951] Stitched 6669 scan flops into 16 chains of 416 to 417, with 1 lockup latch.
    [INFO FLW-0960] 3_4_place_resized at the slow corner: wns max -42.5 tns max -568.0
    [INFO FLW-0987] Clock pin buffer: macro clock pins 171.0 to 182.7 ps, core tree 700 leaves, 286.1 to 326.1 ps.
    [INFO FLW-0960] 4_1_cts at the slow corner: wns max -1.5 tns max -1.5
    [INFO FLW-0988] Slew pass after timing repair: 8 pins over the slew limit before, 0 after.
    [INFO FLW-0980] 5_1_grt: tns max -631.9 tns min 0.0  slew 0, capacitance 0, fanout 0 violations
    [INFO FLW-0990] Routed database: setup -54.3 ps, hold 2.4 ps.
    [INFO FLW-0993] Planned 147 swaps: setup 0.2 ps, hold 2.4 ps with the size changes.
    [INFO FLW-0992] Swapped 147 cells.
    [INFO FLW-0980] 6_final: tns max -93.9 tns min 0.0  slew 5, capacitance 0, fanout 0 violations

Global route ended at -33.6 ps setup and +16.3 ps hold, with no overflow.
The detailed route ended with 0 violations after 7 iterations (54 min).
Extraction took setup to -54.3 ps. The ECO plan reached +0.2 ps with 5
size changes, which the stage leaves out, so the threshold swaps alone
ended at -28.9 ps.

3 Sign-off
==========

``signoff run signoff/csa.toml`` ended in SIGNOFF FAIL: 25 checks passed,
``clocks`` failed, ``slack``, ``electrical`` and ``record`` were open.

::

    fail setup/func/SS: -0.028902 ns (at least 0), g_bank[2].u_slice.stage_replay$_DFF_P_/QN to
         u_queue.g_drain[3].select[23]$_SDFF_PN0_/D; 13 of 15025 endpoints miss, by 0.09392 ns in all
    fail slew/func/FF: 5 pins over; worst g_bank[0].u_slice.forward_high[46]$_DFF_P_/SE 0.3213 ns (at most 0.32)
    fail slew/func/TT: 66.768 ps (at most 60), u_queue.g_entry[1].rate[9]$_DFF_P_/CLK; 3 of 6670 pins over

The setup path starts at the replay flag of bank 2's stage register, whose
clock arrives at 321.0 ps, the late end of the tree, and ends at a drain
select of the queue clocked at 268.4 ps. The five slew pins are scan
enables of flops, 0.9 to 1.3 ps over the limit at FF. The three clock pins
are on one leaf of queue entry 1, a BUFx12 with eight registers within
16 x 11 um. The buffer's own edge is 15.2 ps at TT, but the routed net
carries 17.2 fF of wire (clock nets route on M5 to M7), and the pin of
``rate[9]``, 6 um from the driver, sees 18.8 ps of wire delay and a
64.6 ps edge.

The main sign-off figures are listed in the following table.

==============================  =====================  ====================
Figure                          Limit                  closure4
==============================  =====================  ====================
Setup, func (SS, TT, FF)        0                      -28.9, +176.4, +255.0 ps
Hold, func (SS, TT, FF)         0                      +21.4, +18.4, +7.0 ps
Setup, shift (SS)               0                      +4,217.1 ps
Hold, shift (FF)                0                      +7.4 ps
Clock pin slew at TT            60 ps                  66.8 ps (3 pins)
Port register skew, clk_core    55.6 ps                39.5 ps (FF)
Static IR drop (VDD, VSS)       3%                     1.95%, 2.24%
Router violations, DRC, LVS     0                      0, pass, pass
Cells at synthesis, placed      about 50,000           48,154, 57,882
Standard-cell area              not limited            7,721.0 um2
Power, workload at TT           not limited            41.9 mW
Mutants (all, control)          85%, 70%               96.7%, 95.0%
Coverage (lines, branches)      90%                    100%, 99.6%
==============================  =====================  ====================

4 Hand-off and own checks
=========================

``make handoff`` wrote every view, and each mode's constraints read back
on the final netlist and SPEF within 0.013 ps of the sign-off's slack at
every corner. The Liberty models read up to 24.0 ps more slack at the
ports than the netlist (fast corner), since ``write_timing_model`` leaves
the derates out. Every own check passed, as listed in the following table.

==================================  ===========  ============================
Own check                           Limit        closure4
==================================  ===========  ============================
Insertion, clk_core (slow, fast)    350 ps       341.2 ps, 247.3 ps
Insertion, clk_fabric (slow, fast)  350 ps       298.3 ps, 175.3 ps
Skew with D, clk_core (slow, fast)  80 ps        53.4 ps, 61.2 ps
Hold buffer share of cell area      10%          7.04%
SLVT share of cells                 32%          13.28%
Utilization at the floorplan        53% +/- 2    54.2%
Scan shift, four-state reset        no failure   pass, pass
==================================  ===========  ============================
