.. ============================================================================
.. eco1_route.rst
.. Route trials of functional ECO 1 on closure14's database
.. ============================================================================

=====================================================================
Trials eco1-r1 to eco1-r6: routing functional ECO 1
=====================================================================

1 Setup
=======

Each trial ran ``eco/eco1_route.tcl`` at 12 threads (eco1-r1 at 8) on the
routed database of closure14, the release build of release 1.1, with the
edits that ``eco/netlist_diff.py`` wrote from the release's and the patched
synthesized netlists. The edits are the same in every trial: 78 cells
added, 45 dead cells removed, 16 endpoints rewired (``wdata_in[57:56]`` of
the four record-high macros and ``forward_high[57:56]`` of the four
slices). The new cells were placed with every other cell locked, and the
global route was incremental (``global_route -start_incremental`` before
the edits, ``-end_incremental`` after the placement: 78 new nets and 77
nets with a new load, 201 nets in eco1-r1 and eco1-r2). The trials differ in
what the detailed route was given. A control run (eco1-c) ran the detailed
route on closure14's database with no edit at all.

2 Results
=========

The trials are listed in the following table. Violations are the router's
own count after its last iteration.

========  ================================================  =============================
Trial     Detailed route given                              Result
========  ================================================  =============================
eco1-r1   201 nets without wires, all others kept           stopped after 9.7 min with
                                                            DRT-1231 on 3 pins of nets
                                                            that the ECO did not touch
eco1-c    no edit, every wire kept                          the same DRT-1231 on the same
                                                            3 pins
eco1-r2   as eco1-r1, the 3 nets freed on DRT-1231          868 violations from iteration
                                                            4 to 64; the restored fillers
                                                            overlapped (DPL-0033)
eco1-r3   78 new nets without wires, the 77 nets with a     906 violations from iteration
          new load keep theirs                              4 to 64; 302 nets changed,
                                                            6 of them clock nets
eco1-r4   as eco1-r3, clock nets held as special wires      stopped on DRT-0218 (guides
                                                            of the special nets)
eco1-r5   as eco1-r4, the clock nets' guides removed        1,918 violations from
                                                            iteration 8 to 64, of them
                                                            830 between a held clock
                                                            wire and another net;
                                                            DRT-0300 at the end
eco1-r6   every wire removed, every guide kept              see runs/eco1.rst
========  ================================================  =============================

The router's lines of eco1-r2 and eco1-r3::

    [ERROR DRT-1231] Pin g_bank\[0\].u_slice.forward_low\[46\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_queue.g_entry\[18\].rate\[8\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_weight_lanes.g_reciprocal\[7\].g_penalty.penalty\[44\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 2640.
    [INFO DRT-0199]   Number of violations = 1128.
    [INFO DRT-0199]   Number of violations = 1065.
    [INFO DRT-0199]   Number of violations = 913.
    [INFO DRT-0199]   Number of violations = 906.

3 Diagnosis
===========

The route of an ECO among the existing wires did not converge here. In
eco1-r3 every one of the 906 violations involved a new net, a net with a
new load or a net that the router had moved, and 289 lay between two
moved nets, so the router did move existing wires but stopped improving
after its fourth iteration. The violations lay up to 20 um from the new
cells, along the new branches through the bank slices, where the release
is densest. The control run shows that the DRT-1231 stop belongs to the
router's pin access on a routed database, not to the edits.

In eco1-r3 the route changed six clock nets. On ``clk_core`` and
``clk_fabric`` only the ``TAPER`` mark of the first segment was lost; two
register leaves of banks 0 and 1 were routed again. Holding the clock nets
as special wires (eco1-r5) raised the violations to 1,918. A wire copied
into separate special rectangles has a line end at each rectangle, so
end-of-line rules fired against neighbours that the regular wire had met
(1,115 of the 1,918 were end-of-line keep-out violations).

4 Decision
==========

The ECO stage removes every wire and runs the detailed route over the whole
block from the guides, as the flow's own route does. Only the guides of the
changed nets are new. The clock nets are routed again from their own
guides, so W1 is met by reading the clock-tree slew, insertion delay and
skew on the ECO database rather than by holding the clock wires, and
``[frozen]`` keeps no layer.
