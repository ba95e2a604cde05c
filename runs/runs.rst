.. ============================================================================
.. runs.rst
.. Table of the flow runs that decided something
.. ============================================================================

===================
Timberline-CSA Runs
===================

1 Run table
===========

Every run below was made at 1.111 ns on ``clk_core`` and 2.222 ns on
``clk_fabric`` with the full RTL. Setup is at the slow corner. Up to
placement the clocks are ideal and hold is not measured. From the clock
tree on, clocks are propagated, hold is the worst of both corners and the
parasitics are estimated from placement (clock tree) or from the global
route. The table lists the stage reached and the main figures of each run.

==========  ============  ========  ===========  ======  ==============  ======  ============  =========================
Run         Stage         WNS (ps)  TNS (ps)     Hold    Overflow        DRC     Cell area     Decision
==========  ============  ========  ===========  ======  ==============  ======  ============  =========================
place1      placement     -174.6    -92,886      n/a     1.40% tiles     n/a     6,043 um2     queue select rewritten
place2      placement     -231.8    -142,125     n/a     not recorded    n/a     not recorded  slice and engine retimed
place3      placement     -29.6     -2,753       n/a     not recorded    n/a     not recorded  SLVT added to the Vt list
hier1       placement     -16.7     -50.4        n/a     1.64% tiles     n/a     7,066 um2     rejected
run3        placement     -11.4     -69.8        n/a     1.60% tiles     n/a     6,617 um2     taken as the trial netlist
cts1        clock tree    -1.8      -8.3         +6.6    n/a             n/a     7,225 um2     skew and insertion missed
cts1        global route  -22.0     -938.9       -0.5    0               n/a     7,354 um2     detailed route started
cts1        final         -32.2     -1,428       -1.1    0               12      7,354 um2     root rule and leaves fixed
eco1        ECO on cts1   -10.9     -17.0        -1.1    0               12      7,354 um2     ECO kept to Vt swaps
cts2        clock tree    -0.5      -1.1         n/a     n/a             n/a     not recorded  macro taps buffered
cts3        clock tree    n/a       n/a          n/a     n/a             n/a     not recorded  gates cloned
clean2      global route  -65.6     -933.1       +10.5   0               n/a     not recorded  route-stage split late
clean2      sign-off      +1.3      0            +2.3    0               27,403  7,410 um2     ECO rebuilt in two runs
cts4        sign-off      +0.3      0            -8.5    0               27,347  7,287 um2     extraction left out of apply
cts4b       sign-off      +0.3      0            -8.5    0               0       7,287 um2     review C1 to C8, H1
cts5        clock tree    n/a       n/a          n/a     n/a             n/a     not recorded  SLVT tree, taps late
cts5b       clock tree    -0.0      -0.0         n/a     n/a             n/a     not recorded  macro trunk kept
dev5        clock tree    -0.0      -0.0         n/a     n/a             n/a     not recorded  clock driver tried
closure1    global route  -104.0    -2,151       +15.5   0               n/a     7,601 um2     queue match registered
closure1    sign-off      -64.9     -909         +11.5   0               0       7,485 um2     C2 RTL laid out
slew1       global route  -73.0     -873         +15.5   n/a             n/a     not recorded  slew pass kept
closure2    clock tree    -6.8      -38.7        n/a     n/a             n/a     not recorded  stopped, tree 170 ps wide
cts6c       clock tree    -1.5      -1.5         n/a     n/a             n/a     not recorded  leaf lift, pin buffer kept
closure3    global route  -33.6     -632         -10.8   0               n/a     not recorded  hold pass added
closure4    global route  -33.6     -632         +16.3   0               n/a     not recorded  detailed route started
closure4    sign-off      -28.9     -94          +7.0    0               0       7,721 um2     replaced by closure5
grt5        global route  +3.3      n/a          -16.3   0               n/a     not recorded  stopped in hold, stage kept
route5      global route  +35.7     0            +9.4    n/a             n/a     not recorded  setup pass at 40 ps kept
closure5    global route  +35.9     0            +20.0   0               n/a     not recorded  detailed route started
closure5    sign-off      +10.6     0            +9.7    0               0       7,724 um2     insertion missed, split fixed
closure6    global route  +24.0     0            +18.6   0               n/a     not recorded  detailed route started
closure6    sign-off      +9.8      0            +9.9    0               0       7,726 um2     slew and insertion missed
route6      global route  +21.7     0            +20.0   n/a             n/a     not recorded  wide slew pass, leaf join
route6      detail route  +15.3     0            +10.7   n/a             0       not recorded  slew pin 114.4 ps
route6      global route  +30.9     0            +20.0   0               n/a     not recorded  joined leaf 78.5 ps
closure7    global route  +19.5     0            +20.0   0               n/a     not recorded  detailed route started
closure7    sign-off      +12.8     0            +9.1    0               0       7,756 um2     SIGNOFF PASS, release 1.0
closure8    global route  +24.9     0            +19.8   0               n/a     not recorded  stopped, trim not released
closure9    global route  +19.5     0            +20.0   0               n/a     not recorded  detailed route started
closure9    sign-off      +12.8     0            +9.1    0               0       7,756 um2     clock-tree slew 164.1 ps
ctsup5      clock tree    0.0       0            n/a     n/a             n/a     not recorded  far buffers too far out
ctsup6      clock tree    0.0       0            n/a     n/a             n/a     not recorded  upper tree step kept
repeat9     final         +12.2     0            +9.1    0               0       not recorded  same layout as closure9
closure10   global route  -10.6     -17.9        +3.8    0               n/a     not recorded  detailed route started
closure10   sign-off      +29.5     0            -1.4    0               0       7,779 um2     insertion 359.9 ps, taken out
closure10e  sign-off      +29.5     0            +0.5    0               0       7,779 um2     ECO guard kept
tree1       clock tree    0.0       0            n/a     n/a             n/a     not recorded  register tree rebuilt
tree1       global route  +10.5     0            +1.9    0               n/a     not recorded  stopped, twins added
tree2       clock tree    -1.0      -1.0         n/a     n/a             n/a     not recorded  closure11 started
closure11   global route  +9.9      0            +20.0   0               n/a     not recorded  detailed route started
closure11   sign-off      +9.1      0            +11.0   0               0       7,742 um2     clock-tree slew 81.0 ps
closure12   global route  -5.0      -5.0         -12.8   0               n/a     not recorded  detailed route started
closure12   sign-off      +12.7     0            -6.1    0               0       7,742 um2     gate moved, 390.2 ps
closure13   global route  n/a       n/a          n/a     not finished    n/a     not recorded  stopped after 50 min
tree3       clock tree    n/a       n/a          n/a     n/a             n/a     not recorded  closure14 started
tree4       clock tree    n/a       n/a          n/a     n/a             n/a     not recorded  pin BUFx24 not kept
closure14   global route  +1.0      0            +19.7   0               n/a     not recorded  detailed route started
closure14   sign-off      +11.0     0            +7.5    0               0       7,738 um2     SIGNOFF PASS, release 1.1
eco1-r2     detail route  n/a       n/a          n/a     0               868     not recorded  incremental route stuck
eco1-r3     detail route  n/a       n/a          n/a     0               906     not recorded  incremental route stuck
eco1-r5     detail route  n/a       n/a          n/a     0               1,918   not recorded  clock wires not held
eco1-r6     ECO timing    -62.2     n/a          +6.9    0               0       not recorded  pin placement, repair
eco1-r7     ECO timing    -7.3      n/a          +6.1    0               0       7,742 um2     swaps after the route
closure15   sign-off      +11.0     0            +7.5    0               0       7,738 um2     release 1.1's database
closure15   ECO sign-off  +13.8     0            +8.3    0               0       7,742 um2     SIGNOFF PASS, development
closure16   sign-off      +11.0     0            +7.5    0               0       7,738 um2     release 1.1's database
closure16   ECO sign-off  +13.8     0            +8.3    0               0       7,742 um2     SIGNOFF PASS, release 1.2
closure17   ECO sign-off  +13.8     0            +8.3    0               0       7,742 um2     8232b29, new bench cases
fold1       floorplan     n/a       n/a          n/a     n/a             n/a     6,196.6 um2   ECO 1 folded, 54.5%
candA       placement     -40.9     -430.9       n/a     not recorded    n/a     not recorded  slices mapped apart
candA       global route  +22.4     0            +20.0   0               n/a     not recorded  stopped for closure18
candB       placement     -89.5     -2,194.5     n/a     not recorded    n/a     not recorded  copies merged, taken out
candC       global route  +20.6     0            +20.0   0               n/a     not recorded  scaled view repaired
candC       final         +0.5      0            +5.4    0               0       not recorded  swap margin raised
candC       sign-off      +14.5     0            +5.4    0               0       7,784 um2     SIGNOFF PASS, record
closure18   global route  -42.1     -312.4       +18.6   0               n/a     not recorded  fitted layer RC
closure18   final         -44.7     -336.0       n/a     0               n/a     not recorded  fitted RC not kept
closure19   sign-off      +14.5     0            +5.4    0               0       7,784 um2     SIGNOFF PASS, release 1.3
eco2-t0     held route    n/a       n/a          n/a     0               0       7,784 um2     2 nets rerouted, rest held
eco2-t1     held route    n/a       n/a          n/a     0               0       7,784 um2     40 nets rerouted, rest held
base1       sign-off      +20.5     0            +11.9   0               0       7,828 um2     twin step from 54 ps
base1-e2    ECO 2         +20.5     0            +11.9   0               35      7,828 um2     check and release rounds
closure20   sign-off      +23.1     0            +14.0   0               0       7,831 um2     insertion 365.4 ps open
closure20   ECO 2         +23.0     0            +14.3   0               7       7,831 um2     routing rules open
twin1       final         +22.8     n/a          n/a     n/a             n/a     not recorded  twin choice: skew 86.2 ps
twin1-e2    held route    n/a       n/a          n/a     n/a             1,110   not recorded  held geometry lacks patches
closure22   sign-off      +22.8     0            -4.4    0               0       7,834 um2     twin choice taken out
closure22   ECO 2         n/a       n/a          n/a     n/a             9       7,834 um2     first round stopped
closure23   sign-off      +23.1     0            +14.0   0               0       7,831 um2     IR 2.61% at SS, insertion open
closure23   ECO 2         n/a       n/a          n/a     n/a             7       7,831 um2     release limit, no database
ins1        final         +20.2     0            +11.6   0               0       7,836 um2     gate leaf split, 349.8 ps
closure24   sign-off      +20.2     0            +11.6   0               0       7,836 um2     SIGNOFF PASS, own checks
closure24   ECO 2         +20.2     0            +11.6   0               30      7,836 um2     last round kept, open
==========  ============  ========  ===========  ======  ==============  ======  ============  =========================

Cell area is the standard-cell area without the 16 macros (4,494 um2),
after the stage for hier1, run3 and cts1 and at synthesis for place1. The
DRC count of cts1 and eco1 is the detailed router's, that of clean2 the
sign-off router check's, and the figures of the clean2 sign-off row are
the sign-off command's, as are those of the cts4b, closure1 and closure4 sign-off
rows, and of the closure5, closure6 and closure7 sign-off rows. The closure5 and
closure6 global-route setup is the setup pass's; their hold is the hold
pass's. route6 is the 30% slew trial on closure6's global-route database,
and its detail-route row is that database routed and extracted, with no
ECO or sign-off. Its last row is the route stage of 2a4789e on closure6's
tree database. The closure7 rows are those of the release build, its
global-route setup the setup pass's and its hold the last pass's.
closure8, a clean build of the balance trim (5f824c7) on four threads,
was stopped in its detailed route once closure7 passed. closure9 is the
clean build of 918576f, whose rows equal closure7's. ctsup5 and ctsup6 ran
the tree stage of the upper tree step on closure9's placement; their WNS
is the flow's after the tree. repeat9 rebuilt closure9's stages, and its
row gives the routed database's figures (FLW-0990). closure10 is the clean
build of 2bb8f5c with the upper tree step; its global-route setup is the
flow constraints' figure, set by scan_en paths that neither sign-off mode
times. closure10e reran the ECO stage of 1f8a486 and every step after it
on closure10's routed database. tree1 to tree4 are the tree trials of
runs/tree2.rst on closure9's placement; tree1's global route ran the route
stage's hooks on its tree (with no twins), tree3 and tree4 were read at the
tree step's log lines only. closure11 and closure12 are the clean builds
of 8670e37 and f318924 (runs/closure11.rst, runs/closure12.rst); their
global-route rows are the last pass's, with the flow constraints. closure13,
the clean build of ee259bd with the spacing rule on 647 clock nets, was
stopped in the global route's overflow iterations. closure14 is the
release build of release 1.1, the clean build of 0f488c7
(runs/closure14.rst); its global-route row is the last pass's, with the
flow constraints. eco1-r2 to eco1-r7 are the route trials of functional
ECO 1 on closure14's routed database (runs/eco1_route.rst); the DRC count
of their detail-route rows is the router's own, and their ECO timing rows
are the stage's own sessions in the functional mode, with extraction,
before the threshold swaps. closure15 is the build on which the ECO
stage was developed (runs/closure15.rst, runs/eco1.rst), and closure16 the
release build of release 1.2, one clean-clone ``make signoff`` of a5c6acc
that rebuilt closure15's databases byte for byte (runs/closure16.rst).
closure17 brought a copy of closure16's build to 8232b29 (runs/closure16.rst,
section 5). Their ECO sign-off rows are ``signoff/csa_eco1.toml``'s. cts2 and cts3 were clock tree trials on run3's placement, cts3
without timing repair, and their hold was not read. cts5, cts5b and dev5
were tree trials whose hold was not read; their WNS is the flow's after the
tree, at the slow corner. slew1 reran the route stage's closing hook on
closure1's global-route database. grt5 ran the route stage on closure4's
tree database with the stage's repair replaced by the hook's own, and was
stopped in its hold pass; its figures are those before that pass. route5
is a setup repair at a 40 ps margin on closure4's global-route database.
eco2-t0 is the held route of a two-net pin swap on closure19's database,
and eco2-t1 that of a 40-net swap (runs/eco2_trial0.rst), with the
scratch router's own violation count. twin1 ran the tree, route and
finishing stages of a216df6 on closure21's placement (b2265e5), and its
row is the flow's report after finishing. twin1-e2's DRC count is the
scratch router's markers after its first pass with the routed nets kept
regular, and closure22's ECO 2 row gives those left when its first round stopped.

2 Records
=========

The records of the deciding runs are in the same folder:

* ``place1.rst``: first placement, queue select as a ripple chain
* ``place2.rst``: record lookup and clamp rows behind the write data
* ``hier1.rst``: hierarchical synthesis, rejected
* ``run3.rst``: trial netlist with scan chains stitched
* ``cts1.rst``: first clock tree and global route
* ``cts2.rst``: clock tree rebalanced by arrival, with gate clones (cts2, cts3)
* ``signoff_cts1.rst``: sign-off of the first routed layout and the ECO trial
* ``clean2.rst``: ``make signoff`` from a clean clone
* ``cts5.rst``: SLVT tree and macro trunk trials (cts5, cts5b, dev5)
* ``closure1.rst``: the layout fixes from a clean clone to sign-off
* ``rtl_c2.rst``: RTL changes after the freeze (behind compare, replay units)
* ``cts4.rst``: leaf split ahead of the balance, two-run ECO (cts4, cts4b)
* ``slew1.rst``: slew pass after the route stage's timing repair, on closure1
* ``cts6.rst``: registers on upper tree nets and the clock pin buffer (closure2, cts6)
* ``closure3.rst``: clean build of 0634070, hold short at global route
* ``closure4.rst``: clean build of 743ec77 to sign-off, hand-off and own checks
* ``route5.rst``: route-stage trials on closure4's databases (grt5, route5)
* ``closure5.rst``: clean build of ba02587 to sign-off, hand-off and own checks
* ``closure6.rst``: clean build of f4662b5 to sign-off, hand-off and own checks
* ``route6.rst``: slew and clock leaf trials on closure6's databases
* ``closure7.rst``: clean build of 0a1636c to sign-off, hand-off and release (release 1.0)
* ``closure9.rst``: clean build of 918576f, the clock-path slew limit and the upper tree step
* ``repeat9.rst``: the stages of closure9 built a second time, and the spread between builds
* ``whatif_closure9.rst``: macro what-if timing on closure9's layout
* ``closure10.rst``: clean build of 2bb8f5c with the upper tree step, and the ECO guard on its routed database (closure10e)
* ``tree2.rst``: trials of the register tree rebuild, the twin step and the macro trunk (tree1 to tree4)
* ``closure11.rst``, ``closure12.rst``, ``closure13.rst``, ``closure14.rst``: clean builds for release 1.1
* ``whatif_closure14.rst``: macro what-if timing on closure14's layout
* ``eco1.rst``, ``eco1_route.rst``, ``whatif_eco1.rst``: functional ECO 1, its route trials and its macro what-if
* ``closure15.rst``: build on which ECO 1 was developed
* ``closure16.rst``: clean build of a5c6acc, release 1.2
* ``loop1.rst``: where the slice loop's cycle goes, the restructuring of release 1.3 and its builds (fold1, candA to candC, closure18)
* ``rcfit1.rst``, ``rcfit2.rst``: layer RC of the estimates fitted to closure16's extraction
* ``proof1.rst``: equivalence proof of the bank slice
* ``closure19.rst``, ``whatif_closure19.rst``: clean build of e9f87f4, release 1.3, and its macro what-if
* ``eco2_trial0.rst``: metal-only routes of pin swaps with every other wire held (eco2-t0, eco2-t1)
* ``base1.rst``: first base of release 1.4, with spare islands
* ``eco2.rst``: ECO 2 on spares, its trial, routes and rounds on base1
* ``closure20.rst``: base of release 1.4 with the twin at 54 ps and ECO 2 on it, a development build
* ``twin1.rst``: the twin placed on the estimate's latest leaf, with ECO 2's held-route trials on it (eco2.rst, section 5)
* ``closure22.rst``: base with the twin choice and the first sign-off at the slow power corner
* ``closure23.rst``: clean ``make signoff`` of e92f9a0, base signed off with IR drop at the slow corner
* ``closure24.rst``: base with the gate-leaf split at the route stage (ins1) and ECO 2 signed off on its last held-route round

3 RTL freeze
============

The RTL was first frozen at commit 8c7ca3e and is frozen again at 2ba54ad,
after the two changes recorded in rtl_c2.rst (the four-level behind compare
and the close claim with replay units). The outline was fixed at the
freeze from the netlist of 8c7ca3e, whose 53% starting utilization gave a
die of 22,037.3 um2, and made 2:1. The fixed outline is listed below.

=============  ==========  ===========  ==========
Outline        Width (um)  Height (um)  Area (um2)
=============  ==========  ===========  ==========
Die            210.060     105.030      22,062.6
Core           205.740     100.710      20,720.1
=============  ==========  ===========  ==========

Later RTL changes need a reason from a report, a review or a failing test.
