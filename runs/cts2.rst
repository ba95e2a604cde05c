.. ============================================================================
.. cts2.rst
.. Clock tree rebuilt by arrival, with clock gate clones
.. ============================================================================

====================================================
Runs cts2 and cts3: clock tree rebalanced by arrival
====================================================

1 Cause
=======

cts1 missed both clock limits. Read again with the clock wires estimated on
M5, as the flow's tree stage estimates them, its core tree spans 385.3 to
500.5 ps at the slow corner (skew 115.2 ps with D, insertion 500.5 ps). The
first figures of cts1 (114.8 and 509.4 ps) had used the platform's clock
wire estimate of 51 ohm/um.

The clock paths of cts1 showed three causes:

* The tree builder balances the macro clock pins as a tree of their own
  against the registers. To match it, it put nine delay buffers (215 ps)
  ahead of the ungated registers and two to four ahead of most clock gates.
* Its leaves spread over up to 25 um wires, one of them with 56 ps of wire
  delay and a 174 ps slew at the flop.
* The gates of the rate engine's last stages (``g_stage[15]`` to
  ``g_stage[18]``) sit at the east end and serve registers from x = 2 to
  204 um, so their own trees span the die behind a gate.

2 Trials
========

Each trial below builds the tree on run3's placement and reads the register
arrivals at the slow corner with the placement estimate, before timing
repair. Only the causes above were tried.

=====  ==================================================  ================
Trial  Change                                              Registers (ps)
=====  ==================================================  ================
A      macro clock pins off the net during the build       336.7 to 449.2
B      A with sink clusters of 12 within 25 um             330.7 to 426.0
C      A with ``-balance_levels``                          336.7 to 449.2
D      B with every gate moved to its registers' centre    328.9 to 424.0
=====  ==================================================  ================

B was kept. C changed nothing and D gained 2 ps, so neither was kept.

3 Fix
=====

flow/scripts/cts_balance.tcl runs after the tree builder:

1. The builder's delay buffers on ``clk_core`` are removed (29 on B).
2. Every leaf net earlier than 60 ps below the latest register gets BUFx12
   buffers in series at its driver, first for each gated branch at the
   gate's output and then for each leaf.
3. Each macro gets a BUFx12 at its clock pins, fed by a second BUFx12
   beside the ungated tree net whose arrival leaves the pins closest below
   the register mean less D (140 ps), and is then delayed in steps up to it.

On B this gave registers of 353.8 to 413.6 ps. The latest leaves all
belonged to the spread gates, so flow/scripts/cts_pre.tcl now clones each
gate for every 50 um tile that holds its registers (39 clones over 82
gates) before the build. The first version of step 3 fed the macro
buffer straight from the tree net, and the wire to the macro slowed every
register below that net by up to 50 ps. The buffer beside the tree net
(step 3) was added for that reason.

4 Results
=========

The flow reported these lines for cts3 (clones and both buffers of
step 3)::

    [INFO FLW-0979] Placed 39 clock gate clones over 82 gates.
    [INFO FLW-0973] Removed 35 builder delay buffers, core tree 661 leaves, 216.6 to 358.2 ps.
    [INFO FLW-0975] Leaf pass 1 took 4 buffers, core tree 661 leaves, 299.4 to 358.2 ps.
    [INFO FLW-0976] Macro clock pins within 41.3 ps of 182.8 ps, register mean 322.8 ps, core tree 661 leaves, 307.7 to 366.5 ps.

The project's clock script read the figures below with D added at each
macro pin, all with the clock wires estimated on M5. cts1 and cts2 are
after timing repair, cts3 is the tree alone.

=====  =====================  =========  =========  ==============  ==============
Run    Tree                   Skew slow  Skew fast  Insertion slow  Insertion fast
=====  =====================  =========  =========  ==============  ==============
cts1   stock, D in Liberty    115.2 ps   91.0 ps    500.5 ps        310.0 ps
cts2   balanced, taps direct  71.0 ps    54.2 ps    441.5 ps        266.5 ps
cts3   clones, taps buffered  58.8 ps    57.0 ps    366.5 ps        226.9 ps
=====  =====================  =========  =========  ==============  ==============

Skew meets 80 ps on both trees. Insertion at the slow corner still misses
350 ps on cts3, by 16.5 ps before repair. The fast corner meets it.

5 Open
======

* The figures rest on the placement estimate. The routed figures with
  extracted parasitics come from the full run (runs.rst).
* The macro pins land 17 to 41 ps after their target, because the
  earliest tree nets near the macros are still too late for a buffer pair
  and its wire.
* D enters only through the macro targets, so the macro timing arcs keep
  the kit's view in the flow (own_macro_delay_timing).
