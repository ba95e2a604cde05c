.. ============================================================================
.. loop1.rst
.. Where the slice loop's cycle goes, and why
.. ============================================================================

=====================================================
Run loop1: time of cycle 3 on the macro paths
=====================================================

1 Setup
=======

The macro paths of release 1.2 were read on its final layout, the ECO
database of closure16 (``6_final.odb`` of the flow variant ``eco1``, with
its extracted ``6_final.spef``), in one OpenSTA session at the slow corner
with the functional mode's constraints, propagated clocks and the sign-off
view of the register file (typical arcs with D of 140 ps). The what-if view
scales the macro's own arcs by 1.520 and otherwise times the same paths, so
each stage below is the same on both views except the macro's
clock-to-output and setup. The worst path of each kind was reported with
every cell, its fanout and its slew: the loop from a macro back to a macro
of its slice, the read data into flops, and flops into a macro input.

The folded netlist of release 1.3 (run fold1, commit cd19407, release 1.2's
RTL with ECO 1 applied) was synthesized and floorplanned before any
restructuring. The following table gives its figures beside release 1.2's.

===============================  ===============  ==================
Figure                           fold1            Release 1.2 (ECO)
===============================  ===============  ==================
Cells at synthesis               48,786           48,770
Cell area at synthesis           10,690.9 um2     not recorded
Utilization, flow's floorplan    54.4%            54.0% (base)
Utilization, own check           54.5%            54.2% (base)
===============================  ===============  ==================

The own check fails at 55.0%, so about 0.5 point (about 100 um2 of cell
area) is left for any change.

2 Where the cycle goes
======================

The worst loop path runs from bank 0's record-low ``rdata_out[0]``
(``cum_ack`` bit 0) to its record-high ``wdata_in[57]`` (``trim_done``),
with +13.8 ps on the sign-off view and -115.0 ps on the what-if view. Its
stages are given in the following table (times in ps at SS).

===========================================  ========  ====================
Stage                                        Time      Cells
===========================================  ========  ====================
Clock to the macro's read clock              189.7     tree
Macro clock-to-output, D included            393.8     register file
Wire to the slice                            3.8
``behind`` compare of ``seq`` and cum_ack    362.5     OA21, AND2, 7 MAJ
                                                       (4 of them RVT),
                                                       AO221
Sign of the compare                          48.8      XNOR2
Duplicate test and ``counted``               91.3      OA21, OR2, NAND2,
                                                       OA21 (fanout 7)
Close and write choice of bit 57             233.0     OR3, OA211, AO21,
                                                       AND2 (slew 90 ps)
Wire to ``wdata_in[57]``                     9.0
Data arrival                                 1,333.9
===========================================  ========  ====================

Of the 750 ps of logic between the macro pins, the compare takes 411 ps.
The RTL writes it as a four-level prefix tree (``less_than`` in the slice),
but the netlist holds it as a ripple chain of seven majority cells, 45 ps
each in RVT. The filter and the close decision do not sit in series: the
close decision (``close_due``) leaves the filter out and only the write
choice waits for ``counted``, as the RTL intends.

The other kinds of path show the same pattern, as the following table
gives for the worst path of each group.

======================================  =======  ===============================================
Path (bank)                             Slack    Main stages
======================================  =======  ===============================================
cum_ack to low ``wdata_in[10]`` (1)     +29.2    compare as 3 MAJ and AO21/AO221 chain (300 ps),
                                                 in-order and jump decision (126 ps), advance
                                                 select, last gate driving 26.6 fF at 160 ps slew
win_pkts to low ``wdata_in[55]`` (1)    +29.7    window length compare as AND chains, close
                                                 decision, sum select
win_acked to low ``wdata_in[44]`` (2)   +31.6    24-bit sum as a ripple of 9 MAJ cells (311 ps),
                                                 saturation and close select
win_acked to ``forward_low[34]`` (2)    +46.0    the same sum into the forward register
``stage_forward`` to mark               +17.1    one flop (SDFHx1, 98 ps) drives the select of
``wdata_in[22]`` (2)                             all 256 forward muxes through four buffer
                                                 levels (200 ps), then the lane sum as a MAJ
                                                 ripple
======================================  =======  ===============================================

3 Cause
=======

The sums and compares are ripple chains because of how synthesis maps
them. The flow maps the flattened block in one run of ABC with the clock
period as its target. ABC sees every macro output and flop as an input
arriving at time zero, so it cannot see that the read data arrives about
580 ps into the cycle. Its area recovery relaxes every path up to the
block's deepest one, and the slice loop, short in ABC's view, is recovered
into ripple chains. The sign-off then sees those chains behind 394 ps of
clock-to-output. The forward select is a fanout problem of the RTL, not of
synthesis: ``stage_forward`` is one register for 256 mux selects.

4 Restructuring
===============

Three changes followed from the record. Each was judged first on the
synthesized netlist (OpenSTA at SS, ideal clocks, no wires, the sign-off
and the what-if view of the macro), then at placement (``make
macro-paths``).

A. Each bank slice is mapped in an ABC run of its own
(``flow/scripts/synth.tcl``, ``SYNTH_MAP_APART``), so that the slice loop
is the deepest path of its run and keeps its prefix structure. The netlist
is flattened after mapping, with the same instance and register names.

B. ``stage_forward`` registered in sixteen copies, each selecting 16 bits.
This change failed. Synthesis merges equal bits of one register (opt_dff),
and ``keep`` on the wire does not stop it, so the netlist held one register
per slice, as before, and 60 buffers without loads on the kept wires. The
review reading of the change found this (design review, section 6). The
gains that B's netlist showed came from ABC taking another course on the
changed source, not from the copies, and B was taken out. The flops into
macro inputs, which B was aimed at, read +226.3 ps at placement with A
alone, so no other form of B was tried.

C. The flow repairs at the slow corner against the macro view scaled like
the kit's flops (the what-if view of ``make macro-whatif``, built by ``make
macro-libs``), in place of the sign-off view. Its repairs then work on the
macro paths until they meet that view, with the flow's 10% derate on the
macro on top. Sign-off, the hand-off and the own checks keep the sign-off
views.

The synthesized netlists compare as follows (worst setup slack in ps at SS,
ideal clocks, no wires).

=============================  ============  ============  ===============
Path kind, view                fold1         A             B as written
=============================  ============  ============  ===============
Loop, sign-off                 +101.5        +299.7        +317.7
Loop, what-if                  -50.3         +147.2        +166.0
Read data to flops, sign-off   +9.2          +215.4        +229.0
Read data to flops, what-if    -116.6        +89.2         +103.3
Cell area                      10,690.9 um2  10,724.3 um2  10,750.4 um2
Cells                          48,786        49,221        49,565
Utilization, own check         54.5%         54.7%         54.8%
=============================  ============  ============  ===============

A stays below the 55.0% at which the floorplan check fails, so no area was
paid back. The flops into macro inputs are not compared at synthesis,
because there the slice's ``read_valid`` register drives its loads without
buffers.

5 Placement
===========

Each candidate was placed by ``make place`` and read by ``make
macro-paths`` (placement parasitics, ideal clocks, slow corner). closure16's
own placement (release 1.1's netlist) is the reference. Ideal clocks leave
out the tree's early macro clock, so the figures are lower than after the
tree on paths from macros to flops and higher on paths from flops to
macros. The following table gives the worst setup slack in ps.

============================  =========  =========  ===============
Path kind, view               closure16  A          B as written
============================  =========  =========  ===============
Loop, sign-off                -28.8      +73.1      +104.8
Loop, what-if                 -182.4     -79.7      -48.1
Read data to flops, sign-off  -123.9     -47.5      -4.2
Read data to flops, what-if   -250.8     -174.3     -131.6
Flops to macros, sign-off     +174.4     +252.3     +267.9
Flops to macros, what-if      +148.4     +226.3     +241.9
============================  =========  =========  ===============

From closure16's placement to its final layout the what-if figures moved
by +67 ps on the loop, +193 ps from read data to flops and -157 ps from
flops to macros (whatif_eco1, which also holds ECO 1's cells). Added to A's
placement, these give about -12, +19 and +69 ps on the final layout. The
loop would still miss, so A went on to a full build alone (candA) and with
C (candC). C changes nothing before the tree, so its placement is A's.

6 Full builds
=============

Two full builds were made from the placement on. candC is A with C and the
platform's layer RC (``make final NUM_CORES=6`` in a clone). closure18 is
the first clean build of commit bbccbde, which holds A, C and the layer RC
fitted to closure16's extraction (rcfit2), by ``make signoff
NUM_CORES=12``. The fitted values make the placement estimate's wire delay
about twice the platform's (58.5 against 32.3 ohm/um on signal nets), so
placement figures from before and after the fit do not compare. The
following table gives the flow's figures at the slow corner. The flow times
the macro with the scaled view there (C), so its setup figure is the what-if
view's with the flow's 10% derate on the macro.

================================  ===============  ===============
Figure                            candC            closure18
================================  ===============  ===============
Setup after the tree              0.0              -56.6
Setup after the global route      +20.6            -42.1
Setup, routed and extracted       +0.5             -44.7
Worst endpoint, routed            queue drain      queue drain
                                  ``pending``      ``pending``
================================  ===============  ===============

Both builds' worst path runs from a slice's ``read_valid`` or
``slice_data`` register through the write-back queue's drain select, not
through a macro. The fitted RC predicted closure18's routed slack within
2.6 ps at the global route, but the repairs made under it did not close the
path, while those made under the platform's values left it at +0.5 ps. So
the release flow keeps the platform's values, and the fit stays a record
(design review, X4). closure18 was stopped after its final report.

The queue path became critical through A. At synthesis it reads +302.5 ps
on the flat netlist of release 1.2 and -53.9 ps with the slices mapped
apart, because ABC now maps the slice's outputs towards the queue and the
queue's drain select as paths of separate runs, each relaxed to its own
run's deepest path. Mapping the queue apart as well gave +202.3 ps, but
added 120 um2 of cells and would take the floorplan to about 55.3%, over
the 55.0% at which its check fails. An area script for the rest of the
block added 300 um2, and a delay target on ABC's mapping of the queue
changed nothing. Neither was kept.

candC's routed setup of +0.5 ps at SS left no room for the 1.2 ps spread
between machines. The threshold swaps after the route were therefore given
a setup margin of 20 ps (``ROUTED_SETUP_MARGIN``), which changes nothing
before the repair after routing. On candC's routed database they planned 36
swaps (3 at a margin of 0) and took setup from -5.6 to +14.5 ps on the
flow's views, with hold unchanged at +5.4 ps.

The release build closure19 (commit e9f87f4, runs/closure19.rst) rebuilt
candC's layout with these settings. Its what-if has no macro path below
zero (runs/whatif_closure19.rst).
