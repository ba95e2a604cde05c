.. ============================================================================
.. rtl_c2.rst
.. RTL changes after the freeze: behind compare and close claim
.. ============================================================================

==================================================
RTL changes after the freeze: compare and replay
==================================================

1 Reasons
=========

The RTL was frozen at 8c7ca3e. Two changes followed, each with its reason:

* edd0e2e rewrote the filter's ``behind`` compare as a four-level prefix
  tree. With the macro views carrying D (design review C1) the longest
  macro-to-flop path ran from the record macro of bank 2 through eleven MAJ
  stages, the ripple chain that synthesis makes of ``seq[14:0] <
  cum_ack[14:0]``; cts4b read -90.8 ps there with D in the arcs.
* 180309f and 2ba54ad changed the close claim and added the replay units
  (design review C2), because one bank's saturated write port deferred the
  closes of every bank without bound.

The RTL freeze is declared again at 2ba54ad.

2 Checks
========

Every bench run passes at 2ba54ad. The table below gives the figures of the
runs that the change concerns.

==============  =========================================================
Run             Result
==============  =========================================================
workload        1.000 events and 1.000 closes per cycle, 19 cycles from
                acknowledgment to rate update, no deferral
contention      0.970 events per cycle, deferred closes answered by a+25
                into an empty list and by exactly a+56+32j behind j, no
                close of banks 1 to 3 deferred
overflow        overflow flag set, unlisted closes answered by a+4,100
                (bound a+4,376), no bank-1 close deferred
walk            578 units, worst answer a+15,656 (bound a+16,664), core
                reset with 47 closes pending
one_bank        0.939 events per cycle, 163 units
==============  =========================================================

The specification's pipeline model (make model) reaches 961,537 states
without an error in 169 s. The change adds 179 flop bits (6,524 to 6,703 in
Yosys before mapping): 80 in the list of deferred contexts, 32 in the
pending counts, 25 in the walk pointer, replay context and spacing, 25 in
the result match that the queue now registers a cycle early, 16 in the
slices and 1 in the ingress.

3 Not checked
=============

The layout has not been rebuilt with 2ba54ad. The closure run (closure1)
was made at 86ec6d5, before the change, so its figures, the outline's
utilization and its timing do not include the replay logic or the
registered result match. The four-lane build is linted only.
