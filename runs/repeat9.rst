.. ============================================================================
.. repeat9.rst
.. Repeat of the stages of closure9 at 12 threads
.. ============================================================================

=================================================
Run repeat9: stages of closure9 built a second time
=================================================

1 Setup
=======

A repeat of the release 1.0 run from a clean clone of e7a4d0b on another
machine of the same kind (``make signoff NUM_CORES=12``, 2 h 11 min) gave
the same verdict and the same flow lines through the global route, but a
different routed database (``FLW-0990 Routed database: setup 12.8 ps,
hold 10.3 ps`` against closure7's 12.2 and 9.1 ps). Its databases were
not kept, so the stages of closure9 (commit 918576f, which differs from
release 1.0 by a constraint line that changed no flow line) were built a
second time on the machine of closure9 and compared.

* closure9e: ``make cts NUM_CORES=12`` from a clean clone of 918576f,
  synthesis to the clock tree.
* closure9r: ``make final NUM_CORES=12`` from a copy of closure9's
  results up to ``4_cts.odb``, global route to the final database, in
  about 85 min.

Both ran beside other work, closure9r at a lower priority for its last
40 min, so their run times say little.

Each stage's database was compared with closure9's by the SHA-1 that the
flow prints for it. Where these differ, the databases were written out as
DEF and their global-route guides listed, and both were compared.

2 Result
========

The table gives the first 20 hex digits of each database's SHA-1.

==================  ====================  ====================  ===============
Stage               closure9              repeat                Equal
==================  ====================  ====================  ===============
1_synth             92c9d0eedeff5685a90a  92c9d0eedeff5685a90a  yes
2_4_floorplan_pdn   e75d7c6454c1340c9555  e75d7c6454c1340c9555  yes
3_3_place_gp        4e349a5fa884cc20f52a  4e349a5fa884cc20f52a  yes
3_5_place_dp        4914c95d8e5d503df457  4914c95d8e5d503df457  yes
4_1_cts             3d144ea302ec415ee153  3d144ea302ec415ee153  yes
5_1_grt             bb09396d403b8f0a1970  21cb9b1cb8d5489c0c67  DEF and guides
5_2_route           9fc4db22f549f2e433c5  9fc4db22f549f2e433c5  yes
5_3_fillcell        b55426d09457f7f86f55  b55426d09457f7f86f55  yes
6_final             fa06cc0de23e31ad6212  fa06cc0de23e31ad6212  yes
==================  ====================  ====================  ===============

The global-route databases differ in their bytes, but their DEF (cells,
placement, nets, supply wires) and their 607,747 route guides are equal,
and so is every flow line of the stage. The routed database, the final
database and the final netlist are equal, and the final SPEF differs only
in its ``*DATE`` line. closure9 itself printed the same flow lines and the
same sign-off figures as closure7, which was built on the machine before
this one. Three builds of the same flow inputs at 12 threads on two
machines therefore gave one layout.

3 Spread
========

No stage of one commit differs between two builds on one machine at one
thread count. The first stage at which the repeat on another machine
differed was the detailed route, since its global-route lines were
closure7's and its routed database was not. What made that machine's
detailed route differ is not known, and it was not reproduced here. The
spread of the main figures between closure7 and that repeat is listed
below, with the margin that each figure leaves.

===================================  ==========  ==========  ======  ==========
Figure                               closure7    repeat      Spread  Margin
===================================  ==========  ==========  ======  ==========
Setup, func SS                       +12.8 ps    +14.0 ps    1.2 ps  12.8 ps
Hold, FF                             +9.1 ps     +10.3 ps    1.2 ps  9.1 ps
Hold, SS                             +17.8 ps    +21.4 ps    3.6 ps  17.8 ps
Port register skew                   31.1 ps     34.1 ps     3.0 ps  21.5 ps
clk_core insertion, slow             341.8 ps    342.4 ps    0.6 ps  7.6 ps
clk_core skew with D, slow           50.5 ps     52.3 ps     1.8 ps  27.7 ps
===================================  ==========  ==========  ======  ==========

The margin is counted from the worse of the two. The insertion delay
keeps 7.6 ps, over twelve times its spread, and hold at FF keeps 9.1 ps,
over seven times its spread. The widest spread, 3.6 ps of hold at SS,
lies on a figure with 17.8 ps of margin. The route-stage balance trim,
which would have widened the insertion margin, was therefore not brought
into release 1.1.
