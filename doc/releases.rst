.. ============================================================================
.. releases.rst
.. Releases of the csa block and their builds
.. ============================================================================

=======================
Timberline-CSA Releases
=======================

1 Releases
==========

A release of ``csa`` is a commit whose build by one ``make signoff`` from a
clean clone passed the sign-off, also with ``--release``, and every own
check. Releases are named by their commit, and the repository holds no
release tag. Each release stays buildable at its commit. Release 1.0 laid
out the fixes of the review of the first layout, release 1.1 carries the
fixes of the review of release 1.0, and release 1.2 is functional ECO 1 on
release 1.1's routed database. Release 1.3 folds ECO 1 into the source
and builds the block anew, so that the slice loops meet a register file
that scales like the kit's flops (section 5).

The builds made for each release are listed in the following table.

=======  =========  =======  =================================================
Release  Build      Commit   Outcome
=======  =========  =======  =================================================
1.0      closure7   0a1636c  release build
1.1      closure10  2bb8f5c  SIGNOFF FAIL, shift hold -1.4 ps at FF; own
                             insertion and clock-tree slew missed
1.1      closure11  8670e37  SIGNOFF PASS; own clock-tree slew 81.0 ps at two
                             pins above the clock gates
1.1      closure12  f318924  SIGNOFF FAIL, hold -6.1 ps at FF and port skew;
                             a clock gate moved onto a register leaf
1.1      closure13  ee259bd  stopped in the global route
1.1      closure14  0f488c7  release build
1.2      closure15  51d8020  SIGNOFF PASS for both configurations and with
                             ``--release``, but ``make signoff`` was started
                             seven times while the ECO stage was fixed
1.2      closure16  a5c6acc  release build
1.2      closure17  8232b29  copy of closure16's build, brought to 8232b29
1.3      candC      fc05b44  development build in a clone (candC's own
                             commit), SIGNOFF PASS with ``--record``
1.3      closure18  bbccbde  setup -44.7 ps with the fitted layer RC, stopped
1.3      closure19  e9f87f4  release build
1.4      base1      0823477  SIGNOFF PASS for csa; own clock-tree slew 82.2
                             ps and insertion 361.2 ps missed
1.4      closure20  0e9d3d2  development build, not uninterrupted; SIGNOFF
                             PASS for csa with insertion 365.4 ps missed;
                             csa_eco2 SIGNOFF FAIL on routing and drc
=======  =========  =======  =================================================

2 Release 1.0
=============

Release 1.0 is commit 0a1636c, built by closure7 in one ``make signoff
NUM_CORES=12`` of 3 h 04 min. It carries the fixes of the review of the
first layout (design review, section 2) and signed off with setup +12.8 ps
at SS and hold +9.1 ps at FF. No constraint then set a clock-path slew
limit. closure9, a clean build of the same layout with the limit of 75 ps,
read 164.1 ps on the register tree's two upper nets.

3 Release 1.1
=============

Release 1.1 is commit 0f488c7, built by closure14 in 117 min for the flow,
the sign-off, the hand-off and the own checks. It carries the fixes of the
review of release 1.0 (design review, section 4):

* The hand-off Liberty carries the flat timing's OCV in a late and an early
  view per corner and covers both modes.
* The hand-off cannot drop the macro clock delay D.
* The constraints set a clock-path slew limit of 75 ps, which the own
  ``clock_slew`` check measures at every tree pin.
* The macro paths' exposure to the memory's own corners is stated
  (integration notes, section 11).

To meet the slew limit, the register tree is built again above its leaves
with short nets, a net above the clock gates near the limit takes a twin of
its buffer, and the macro trunk stands midway between the bank columns
(floorplan document, section 8.1, steps 5, 6 and 8). On closure14 every
tree pin reads 70.1 ps at most at the slow corner, and the insertion delay
is 338.9 ps. closure11's tree stage gave the same database as trial tree2
at 4 threads.

Four builds for release 1.1 were not releases (section 1). closure12's
placement came from other flow constraints, and on it the route stage moved
a clock gate onto a register leaf, so the tree missed its limits. The route
stage now moves no tile that holds a clock gate onto another leaf. closure13
carried a spacing rule on 647 clock nets and was stopped in the global
route's overflow iterations.

4 Release 1.2
=============

4.1 Functional ECO 1
--------------------

Release 1.2 is functional ECO 1 on release 1.1. An indirect write of the
record high word (IND_DATA3) keeps record bits [62:56], so a stale
read-modify-write can neither take a second trim close in one window nor
count a packet again (Timberline-CSA Interface, section 6.3; design review,
C2.2). The change was made on release 1.1's routed database. Release 1.1's
RTL, scripts and database stayed as they were, the RTL, model and bench
changes were patches in ``eco/``, and a scripted stage copied the changed
logic into the routed database (record of run eco1).

The ECO's detailed route runs over the whole block from the guides. An
incremental route among the existing wires did not converge on this block
(906 violations after 64 iterations in eco1-r3, and 1,918 with the clock
wires held as special wires in eco1-r5), so the clock nets were routed again
from their own guides. On closure15 the route rerouted 33,759 of 58,858
nets on every signal layer, 938 of the 1,386 clock nets among them. The full
route moved the timing of paths far from the change by a few ps (eco1-r7,
setup -7.3 ps at SS before the threshold swaps). Five threshold swaps after
the route restored it on eco1-r7, and one of them slows the sweep register
``u_ingress.sweep_write``, the start of the changed cone's shortest hold
path.

4.2 Release build
-----------------

Release 1.2 is commit a5c6acc, built by closure16 (record of run closure16).
One ``make signoff NUM_CORES=12`` from a clean clone with an empty build
folder ran in 1 h 57 min and exited with status 0. At that commit ``make
signoff`` signs off release 1.1's database, runs ECO 1 on it, signs off the
ECO database and runs the hand-off, the own checks and the macro what-if on
the ECO database. The two sign-offs ended as follows:

.. code-block:: text

   SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``[frozen]`` table was kept against release 1.1's routed database, the
ECO netlist was proved equal to the patched RTL's synthesis, and every own
check passed on the ECO database. ``signoff run signoff/csa_eco1.toml
--release`` on the same build also ended in ``SIGNOFF PASS`` (6 min 44 s),
with ``release`` true in its report.

closure16's two final databases are byte for byte those of closure15, the
build on which the ECO stage was developed, and every sign-off, own-check
and hand-off figure equals closure15's. Later commits added bench cases to
the ECO's bench and model patches (reserved bit 63, and stale pending flags
across a deferral and a replay close, which closed B6 and B7 of the design
review) and narrowed the ECO stage's content stamp to the RTL patch. ``make
signoff`` at 8232b29 on a copy of closure16's build (closure17, 50 min) ran
the ECO again, gave the same ECO database byte for byte and passed both
sign-offs with the new bench cases.

4.3 ECO goals
-------------

The ECO's own goals in its sign-off configuration were met on closure15's
ECO database as listed in the following table.

=================================  ================================  =========================================  ==============
Goal                               Limit                             Measured                                   Source
=================================  ================================  =========================================  ==============
Setup and hold against release     no worse than the spread (1.2     +2.8 ps setup, +0.8 ps hold at FF,         sign-off goals
1.1                                ps; 3.6 ps of hold at SS)         +2.2 ps hold at SS
Cells                              86 added, 50 removed (record of   78 added, 45 removed, 10 resized, 0 moved  sign-off frozen
                                   run eco1)
Equivalence of the ECO netlist     the patched RTL's synthesis       6,670 registers, 167 outputs, 2,336 macro  sign-off equiv
                                                                     inputs proved equal
=================================  ================================  =========================================  ==============

4.4 Fixes of the review of release 1.1
--------------------------------------

Release 1.2 carries the fixes of the review of release 1.1 (design review,
section 5), all made in the ECO stage:

* W1: the ECO stage keeps the clock tree's cells, places and sinks
  (``[frozen]`` ``clock_tree``), counts the rerouted nets and the clock nets
  among them, and the own checks read the clock-tree slew, insertion and
  skew on the ECO database.
* W2: it times and repairs with the two sign-off modes' constraints rather
  than the flow's.
* W3: it reads the slack at every changed endpoint before and after, and
  runs the macro what-if on the ECO database.
* W4: the hand-off comes from the ECO database.

5 Release 1.3
=============

Commit cd19407 folded ECO 1 into the source. ``eco/eco1_rtl.patch`` is
applied to ``rtl/csa_bank_slice.sv``, and the bench and model
(``tb/csa_tb.sv``, ``model/csa_model_pkg.sv``) are locked in their release
1.2 form, which includes ECO 1's bench cases. ECO 1's patches, its sign-off
configuration ``signoff/csa_eco1.toml`` with its limits, the ECO step of CI
and the ECO part of ``make signoff`` were removed. The list of open items
moved from ``signoff/pending`` to ``tb/pending``, because ``tb/`` is locked
and the sign-off takes one list.

The ECO stage's rules and scripts were kept for a later functional ECO under
new names (``mk/change.mk`` with the ``change-*`` targets, which take
``CHANGE_NAME=<name>``, and ``eco/route.tcl``, ``eco/swap.tcl`` and
``eco/timing.tcl``). They were last exercised as ECO 1 on release 1.1 and
have not run under their new names. ``make signoff`` does not run them.

``make signoff`` now builds release 1.3 alone: the flow to GDS, ``signoff
run signoff/csa.toml``, the hand-off with its read-back, the own checks and
``make macro-whatif`` on the final layout. Release 1.3 restructures cycle 3
of the bank slice for timing only, so that the slice loops no longer need a
register file faster than the kit's logic at the slow corner (design
review, X1). The macro what-if of release 1.2 (whatif_eco1) puts 13 macros
below zero at SS, worst -115.0 ps from bank 0's record-low
``rdata_out[0]`` to its record-high ``wdata_in[57]``. That miss is the only
row of ``tb/pending``.

Release 1.3 is commit e9f87f4, release build closure19. Its way there is
recorded in the loop record (loop1). The worst macro paths of release 1.2
held ripple chains where the RTL wrote prefix compares and sums, because the
flat ABC run could not see the macro's late read data and relaxed the slice
loop to the block's deepest path. Synthesis now maps each bank slice in an
ABC run of its own (change A), and the flow repairs at the slow corner
against the register-file view scaled like the kit's flops (change C). A
copy of the forward-select register (change B) was merged again by
synthesis and taken out. The threshold swaps after the route take a 20 ps
setup margin, because mapping the slices apart made the write-back queue's
drain select the block's worst path. The layer RC fitted to closure16's
extraction (rcfit1, rcfit2) was tried in closure18 and left that path at
-44.7 ps, so the release flow keeps the platform's values. The builds of
release 1.3 are listed in the following table.

==========  ===========  ==========================================================
Build       Commit       Result
==========  ===========  ==========================================================
candA       126fafc      change A alone, placed and globally routed, then stopped
                         for closure18
candC       A and C      routed in a clone at 6 threads; setup +0.5 ps, +14.5 ps
                         with the 20 ps swap margin; SIGNOFF PASS with
                         ``--record``; what-if with no macro path below zero
closure18   bbccbde      A, C and the fitted layer RC; setup -44.7 ps routed;
                         stopped after its final report
closure19   e9f87f4      release build, ``make signoff NUM_CORES=6`` from a clean
                         clone in 1 h 22 min; SIGNOFF PASS, also with
                         ``--release``; every own check passed; what-if with
                         no macro path below zero; candC's layout
==========  ===========  ==========================================================

6 Release 1.4, not made
=======================

Release 1.4 adds 22 islands of spare cells to the base layers and makes
ECO 2 (a ``TRIM_FACTOR`` of zero turns the trim's forced decrease off) as a
metal-only change on them, signed off by ``signoff/csa_eco2.toml`` with a
``[frozen]`` table that holds the base layers, the clock tree and M5 to M9.
``make signoff`` builds the base, signs off ``csa`` beside ECO 2, and then
signs off ``csa_eco2`` with its own checks, what-if and hand-off. Release
1.3 stays buildable at e9f87f4.

The base passed the sign-off in base1 and closure20. closure20 missed the
insertion limit by 15.4 ps after the twin step was lowered to 54 ps, which
mended the clock-tree slew (runs/base1.rst, runs/closure20.rst). ECO 2's
edits are proved equal to the patched RTL by the sign-off's ``equiv``, and
its frozen check, goals and record pass, but its held route leaves 7
corner-spacing violations at held wires (runs/eco2.rst). The held geometry
lacks the router's patches, which is a likely cause (runs/eco2.rst, section
5.2). A twin step that chose its place on the estimate (twin1, closure22)
took the insertion delay to 353.2 ps but raised the skew to 86.2 ps and
opened a hold miss at a scan input, and was taken out. Power and static IR
drop are signed off at the slow corner from b2265e5 on. No release build
was made.

7 RTL freeze
============

The RTL was first frozen at 8c7ca3e and frozen again at 2ba54ad, after the
four-level ``behind`` compare of the filter and the close claim with replay
units, each with its reason in the record of the RTL changes after the
freeze. Release 1.2 changed the RTL only by ``eco/eco1_rtl.patch``, which
the ECO stage applied to a copy, and cd19407 applied that patch to the
source. The restructure of cycle 3 for release 1.3 is the next change, with
X1 of the design review as its reason.

The outline is fixed at a die of 210.060 x 105.030 um (22,062.6 um2,
2.000:1) with a core of 205.740 x 100.710 um, derived in the floorplan
document. It was fixed at the first freeze for a starting utilization of
53%, which the netlist of 8c7ca3e gave (53.1%, clean2). The close claim with
replay units added 0.9 point, so the netlist of 2ba54ad fills the core to
54.0% in the flow's floorplan line and 54.2% in the own check, which leaves
taps, end caps, fill and decaps out. Both lie within the target's 2 points.
