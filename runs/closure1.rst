.. ============================================================================
.. closure1.rst
.. Closure run of the layout fixes from a clean clone
.. ============================================================================

=========================================================
Run closure1: layout fixes from a clean clone to sign-off
=========================================================

1 Setup
=======

closure1 is ``make signoff NUM_CORES=8`` from a clean clone of commit
86ec6d5, with ``build/`` empty. It carries the layout fixes of the review
of cts4b: the macro views with D in the flow and the sign-off (C1), the
fixed 2:1 outline (C3), the SLVT tree and the macro trunk (C4), ``scan_en``
free in the shift mode (C6), the bump-fed IR analysis with the denser M8
and M9 mesh (C7), the fabric tree balanced by query (C8), the resolved
hand-off constraints (H1) and the four-level ``behind`` compare. It does
not carry the close claim and replay change (C2, 2ba54ad), which came
later, so its netlist is that of edd0e2e.

The ECO plan run stopped in its filler placement (DPL-0033, four overlaps),
because the threshold-swap sequence of repair_timing had also sized five
cells up. The plan was changed to keep threshold swaps only (fc586b1). The
same ``eco.tcl`` was committed in the clone on top of 86ec6d5 (fb24000),
and ``make signoff`` went on from the ECO stage; every earlier stage kept
its results. closure1 is therefore not one commit of the main line from a
clean clone, and C5 stays open.

2 Flow
======

The stages reported these lines::

    [INFO FLW-0912] Core 205.740 x 100.710 um, die 210.060 x 105.030 um (22062.6 um2, 2.0000:1), utilization 53.2%.
    [INFO FLW-0976] Macro clock pins 140.6 to 151.6 ps against 110.8 ps, register mean 250.8 ps, core tree 655 leaves, 242.1 to 282.0 ps.
    [INFO FLW-0972] Fabric tree 150.8 to 252.6 ps by 4 buffers, core 249.1 ps over 365 registers.
    [INFO FLW-0960] 4_1_cts at the slow corner: wns max -0.0 tns max -0.0
    [INFO FLW-0980] 5_1_grt: tns max -2151.2 tns min 0.0  slew 26, capacitance 0, fanout 0 violations
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0990] Routed database: setup -95.3 ps, hold 11.2 ps.
    [INFO FLW-0997] Left 4 size changes out of the plan.
    [INFO FLW-0993] Planned 160 swaps: setup -15.7 ps, hold 11.2 ps with the size changes.
    [INFO FLW-0980] 6_final: tns max -909.0 tns min 0.0  slew 14, capacitance 0, fanout 0 violations

Global routing had no overflow. Stage times at 8 threads: synthesis 3 min,
global placement 5 min, clock tree 10 min, global route 48 min (hold repair
of 4,614 endpoints), detailed route 61 min.

The worst setup path at global route (-104.0 ps) and at sign-off runs from
the rate engine's result context through the compare of that context
against the 24 queue entries into ``u_queue.queue_count``. The driver of the
broadcast (``place8999``, BUFx12f) took 169 ps on a wire across the die,
because the queue was placed at the centre and the engine at the east edge,
and the capturing register's clock came 36 ps before the launching one. The
ECO plan could reach -15.7 ps only with five size changes that the apply
run cannot make on a routed database. 2ba54ad computes that compare a cycle
early from the engine's last stage and registers it, so the path now ends
at a register; it has not been laid out yet.

3 Sign-off
==========

The sign-off command gave ``SIGNOFF FAIL csa: 25 passed; failed: sdc; open:
slack, electrical, record``. Its lines for the checks that did not pass::

    OPEN  slack  fail setup/func/SS: -0.064878 ns (at least 0), u_rate_engine.rate_ctx[2]$_DFF_P_/QN to
                 u_queue.queue_count[4]$_SDFF_PN0_/D; 31 of 14668 endpoints miss, by 0.909 ns in all
    OPEN  electrical  fail slew/func/SS: 14 pins over; worst place9001/A 0.3751 ns (at most 0.32)
    FAIL  sdc    fail driver/func: clk_core, clk_fabric: driven by BUFx12_ASAP7_75t_SL, and the
                 specification has BUFx2_ASAP7_75t_R

The clock drivers came from 86ec6d5 and were taken back in a4054b5, since
the specification's port limits name BUFx2 for every port. The table
below compares the figures with those of cts4b.

=============================  ======================  ======================
Figure                         cts4b                   closure1
=============================  ======================  ======================
Setup, func SS                 +0.3 ps (kit view)      -64.9 ps (views with D)
Setup, shift SS                scan_en not timed       +4,133 ps
Hold, FF                       -8.5 ps                 +11.5 ps
Slew over 320 ps at SS         42 pins, worst 504 ps   14 pins, worst 375 ps
Static IR drop, bump-fed       7.8% VDD, 12.6% VSS     1.93% VDD, 2.21% VSS
Clock pin slew, TT             46.1 ps                 38.4 ps
Port register skew, SS         37.8 ps                 31.5 ps
Die                            207.684 x 106.110 um    210.060 x 105.030 um
Cell area (standard cells)     7,287 um2               7,485 um2
Mutants (control)              86.7% (90.0%)           86.7% (95.0%)
Coverage lines, branches       100%, 99.5%             100%, 99.5%
=============================  ======================  ======================

Routing (0 opens, 0 shorts, 0 rule violations), DRC (258 rules of the
deck, nothing beyond a stock block), LVS, equivalence, rtl, gatesim,
crossings, power (41.5 mW, 24 mW of it the macros at 1.5 mW each),
corners, parasitics, clocks, constrained, exceptions and the goals (die
area 22,062.6 um2, aspect 2.000, throughput and latency) passed.

4 Hand-off and own checks
=========================

``make handoff`` built every view and read each back. The constraints that
it wrote per mode and corner, read back in a fresh session against the
final netlist and SPEF, gave the sign-off's slack within 0.03 ps (func slow
setup -64.878 ps in both, fast hold +11.532 ps in both, shift slow setup
+4,133.393 ps in both). The hand-off Liberty reads up to 48.7 ps more input
setup slack than the netlist at the slow corner, because write_timing_model
leaves the derates out.

The own checks gave the figures below, from 6_final.odb with 6_final.spef.

=========================  ===========================================  ==========
Check                      Figure                                       Limit
=========================  ===========================================  ==========
clock_skew                 clk_core 53.8 ps slow, 41.3 ps fast          80 ps
clock_insertion            clk_core 294.3 ps slow, 200.5 ps fast;       350 ps
                           clk_fabric 263.0 ps slow
slvt_share                 15.69%                                       32%
hold_buffer_area           7.13%                                        10%
utilization_floorplan      53.3%                                        53 +/- 2%
four_state_reset           0 unknown samples, RTL and netlist           0
scan_shift                 16 chains shift                              0 failing
clock_arrival_table        32 macro clock pins tabulated                all
=========================  ===========================================  ==========

clock_slew had no limit to measure, since no constraint file sets a clock
path transition.

5 Not checked
=============

closure1 carries neither C2 nor the registered queue match, so it says
nothing about their timing or area.
