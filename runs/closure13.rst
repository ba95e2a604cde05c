.. ============================================================================
.. closure13.rst
.. Clean build of ee259bd: spacing rule on every clock net above the leaves
.. ============================================================================

=====================================================================
Run closure13: clean build of ee259bd, spacing rule above the leaves
=====================================================================

1 Setup
=======

closure13 is ``make signoff NUM_CORES=12`` from a clean clone of commit
ee259bd: closure11's commit with the double-spacing root rule on every
clock net above the leaves. Its stages up to the tree equal closure11's.

2 Result
========

The route stage put the rule on 647 nets::

    [INFO FLW-0970] Root rule clock_root_spacing on 647 clock nets above the leaves, clk_core, clock_pin_core_net13228, macro_trunk_net, clk_core_regs first.

closure11's global route took 2 min 20 s with 10 overflow iterations.
closure13's was still in its overflow iterations, on a second round of
30, after 50 min, and the build was stopped there. Two trials of the
global route alone on closure11's tree database, with the flow's layer
settings and constraints and one thread, compared the rule on no net and on
the 45 nets above the leaves that span 40 um or more: the first ended in
163 s after 12 overflow iterations, the second had run 19 iterations in 4
min when it was stopped. The rule on many clock nets thus leaves overflow
that the global route does not clear, and it went back to the root nets
only (0f488c7).
