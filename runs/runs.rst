.. ============================================================================
.. runs.rst
.. Table of the flow runs that decided something
.. ============================================================================

==================
Timberline-CSA Runs
==================

1 Run table
===========

Every run below was made at 1.111 ns on ``clk_core`` and 2.222 ns on
``clk_fabric`` with the full RTL. Timing is at the slow corner with ideal
clocks and parasitics estimated from placement, so hold is not yet
measured. The table lists the stage reached and the main figures of each
run.

=========  ============  ========  ===========  ======  ==============  =====  ============  =========================
Run        Stage         WNS (ps)  TNS (ps)     Hold    Overflow        DRC    Cell area     Decision
=========  ============  ========  ===========  ======  ==============  =====  ============  =========================
place1     placement     -174.6    -92,886      n/a     1.40% tiles     n/a    6,043 um2     queue select rewritten
place2     placement     -231.8    -142,125     n/a     not recorded    n/a    not recorded  slice and engine retimed
place3     placement     -29.6     -2,753       n/a     not recorded    n/a    not recorded  SLVT added to the Vt list
hier1      placement     -16.7     -50.4        n/a     1.64% tiles     n/a    7,066 um2     rejected
run3       placement     -11.4     -69.8        n/a     1.60% tiles     n/a    6,617 um2     taken as the trial netlist
=========  ============  ========  ===========  ======  ==============  =====  ============  =========================

Cell area is the standard-cell area without the 16 macros (4,494 um2),
after placement for hier1 and run3 and at synthesis for place1. No run has reached the clock tree, so hold, DRC
and routed figures are not available yet.

2 Records
=========

The records of the deciding runs are in the same folder:

* ``place1.rst``: first placement, queue select as a ripple chain
* ``place2.rst``: record lookup and clamp rows behind the write data
* ``hier1.rst``: hierarchical synthesis, rejected
* ``run3.rst``: trial netlist with scan chains stitched
