.. ============================================================================
.. eco2.rst
.. ECO 2 as a metal-only change on spare cells
.. ============================================================================

==============================================
ECO 2: metal-only change on the base's spares
==============================================

1 Change
========

A ``TRIM_FACTOR`` of zero turns the trim close's forced decrease off
(Timberline-CSA Interface, section 5). In the RTL the rate engine's cycle-16
select of ``factor``, ``step`` and ``factor_decrease`` takes the trim only
with a non-zero ``TRIM_FACTOR`` (``eco/eco2_rtl.patch``). The model and
bench patches add a directed case to the bench run ``hot_context``: three
trim closes of fresh contexts, at ``TRIM_FACTOR`` 0 with marks, at 0
without marks and at 0x0C0. All 15 bench runs pass on the patched copy, and
``make change-bench-base CHANGE_NAME=eco2`` fails on the base RTL as it
should::

    BENCH ERROR at core edge 2007: trim close of ctx 3 at TRIM_FACTOR 0, F = 204, input rate 100000: rate update 207ccc000100, expected rate 0e7000, decrease 1 and trim close
    patched bench on the release RTL: fails as expected

The change is made on the base's routed database by ``eco/eco2.tcl``, which
adds, removes, moves and resizes no cell.

2 Edits by query
================

The script finds the 34 D pins of ``factor[8:0]``, ``step[23:0]`` and
``factor_decrease`` by name, and the trim register of cycle 16. It follows
the trim's nets through buffers and inverters with their polarity, and
takes every load whose logic reaches only those 34 endpoints. On the base
that is 12 loads: 9 on the register's inverted output (eight OAI22 of the
factor select and one NAND2 of the step select) and 3 on the true net. The
pipeline's own ``g_stage[17].trim`` and the scan path keep the trim. The
select logic and the 34 registers stand in the north-west corner beside
the register block, around (24.6, 92.2) um, and not in the east, since the
placement pulls them to the configuration registers that feed them.

The new logic is built from the inverted ``TRIM_FACTOR`` bits, which the
registers' QN drive::

    any_01 = NAND2(!f0, !f1)   ...   any_67 = NAND2(!f6, !f7)
    none_03 = NOR2(any_01, any_23),  none_47 = NOR2(any_45, any_67)
    any_07 = NAND2(none_03, none_47),  factor_8 = INV(!f8)
    forced_n = OAI21(any_07, factor_8, trim),  forced = INV(forced_n)

The three true-net loads move to ``forced`` and the nine others to
``forced_n``. Each bit is tapped on the net of its register's buffer tree
nearest to the loads whose wire stays on M2 to M4. The gates take the
nearest free spares, those nearest the loads first. On the base they used
ten spares of islands 3 (west, 90.2 um), 2 (west, 65.1 um) and 5 (band,
59.9 um), and changed the connections of 24 nets: the ten new nets, the
nine tapped bit nets, the trim's two nets and the three islands' tie nets.

The equivalence check of the sign-off compared the ECO netlist with the
synthesis of the patched RTL. On release 1.3's netlist with the islands
added, the same edits passed it (6 of 6 items) and the unedited netlist
failed it, which also shows that the register outputs have the polarity
that the script assumes.

3 Route
=======

3.1 Trial
---------

``make spare-trial`` on base1 rewired the A input of the free NAND2 nearest
to the trim register (``spare_3_1`` of island 3) to the register's output
(``_04295_``).
Its output stays free, so the function is unchanged and two nets change
their connections. The held route (section 3.2) rerouted exactly those two
nets in 73 s::

    PASS  def_compare: 2 nets changed, 0 clock nets, layers M1 V1 M2 V2 M3 V3 M4
    PASS  frozen       16 of 16 items passed, 70 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The trial thus asks for no allowance over the changed nets.

3.2 Method
----------

The route follows the method of the sign-off notes for holding wires
(``mk/held_route.mk``, runs/eco2_trial0.rst). A scratch session reads the
patched DEF, removes the changed nets' wires, turns every other wired net
into a special net with its segments and vias as special boxes, and routes
the changed nets on M2 to M4. Their wires are spliced into the patched DEF
and copied into the patched database, which keeps everything else as it
was. ``eco/def_compare.py`` then compares the start and ECO DEF files and
fails on a changed clock net, a change on M5 to M9 or V4 to V8, or a net
outside the routed list.

3.3 Routes on base1
-------------------

ECO 2's first routes on base1 did not finish. The table lists them.

======  =================================  =====  ===================================================
Try     Edits                              Top    Last violation
======  =================================  =====  ===================================================
1       AO22 as AND2 (B pair tied)         M4     1 after 39 passes; 4 shorts at islands 2 and 3 after 8
2       AO22 as AND2 (B pair tied)         M7     ``none_47`` against ``spare_2_tie_low`` at the AO22
3       every input used, OAI21            M4     ``any_07`` against held ``net13956`` at the OAI21's A1
4       as 3                               M7     the same
5       as 3, ``net13956`` released        M4     0
6       as 3, bit taps on M2 to M4 only    M4     ``any_07`` against ``trim`` at the OAI21
7       as 6, six nets released            M4     0, but ``_20245_`` ran on M5: V4 and M5 changed
8       as 6, five nets released           M4     0; comparison passed, M1 to M4 only
======  =================================  =====  ===================================================

Tries 1 and 2 left the AO22's B pair on the tie net beside a signal pin,
and the two nets could not both reach their pins. The edits therefore use
every input of each spare that they take. Tries 3 and 4 showed a held M2
wire over the only access of a spare's pin, which no pass can move. The
route now names the held signal nets in its last violations, and runs again
with them released, up to three nets (``CHANGE_RELEASE_LIMIT``); a clock or
supply net is never released. Try 5 ended with no violation (and then
stopped on a procedure that the change of the script had dropped). Its tapped
net ``net13760`` ran on M5 and M6, though, so its new route would have
changed those masks, and the script now taps each bit on a net that stays
on M2 to M4. Try 6 stopped at two changed nets at the OAI21, which names no
held net. The held signal nets within 0.2 um of such a violation are now
released. In try 7 that took six nets, ``_01104_``, ``_20245_``,
``_20330_``, ``net11093``, ``net13956`` and ``net846``. The route ended
with no violation, but ``_20245_`` had run on M5 in the base, so the
comparison failed as it should::

    FAIL  def_compare: held layers changed: V4 M5 (30 nets changed, 0 clock nets, layers M1 V1 M2 V2 M3 V3 M4 V4 M5)

A net held on a layer above the route's is therefore never released. Try 8
released the other five and passed::

    [INFO FLW-0810] 29 nets routed with every pin connected and no violation.
    PASS  def_compare: 29 nets changed, 0 clock nets, layers M1 V1 M2 V2 M3 V3 M4
    ECO TESTS PASS: 6 of 6

The release limit was raised to 8 nets, and ``csa_eco2``'s goal allows 24
changed and 8 released nets (32). Both were set after ECO 2's routes on
base1, not from the trial alone, which needed no release. Each pass of the
router took about 40 s among the held wires of the register block, so the
first run stops after 20 passes and the second routes the released nets
too; the two take about 25 minutes.

3.4 Rules at held wires
-----------------------

The sign-off of try 8's database (``signoff run signoff/csa_eco2.toml
--record`` on base1) failed three checks. ``electrical`` found the OAI21's
output at 338.6 ps of slew at SS on the nine inverted select loads (limit
320 ps), so the island's BUFx4f now drives them. ``routing`` and ``drc``
found rule violations between the changed nets and held wires::

    fail rules/Corner_Spacing/M3: 19 in .../routing/violations.txt: _20025_ and net11093 at 19.251 90.605 um, ...
    fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt: clknet_leaf_2_clk_fabric and net13749 at 17.181 89.856 um, ...
    fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (35.16, 60.51) in csa, ...

The detailed router in the scratch session reported no violation, because
it does not hold a routed net to the corner-spacing and end-of-line rules
against special wires. Two ways out were tried on base1. A routing rule of
twice each layer's spacing on the changed nets (try 9) and of 1.25 times
(try 10) left over 1,300 violations after three passes among the held wires
of the register block, and both were stopped. The held route now works in
rounds instead. After each route the wiring is copied into the patched
database, where every net is regular again, and the router's own checker
(``drt::check_drc``) reads the rules in a box 5 um around the changed nets'
cells. A violation at a held signal net that stays on M2 to M4 releases
that net. Any other on M2 to M4 puts an obstruction of its box plus 0.05 um
on that layer for the next round. Up to four rounds are run. The checker
takes its box in database units. Given in microns, it read a box of a few
nanometres and found nothing on a database where a moved cell left nine
violations, which it finds with the box in database units.

3.5 Timing on base1
-------------------

``make change-timing`` timed the base and the ECO database in both
sign-off modes at the slow and the fast corner, one session each, with
each database's extracted parasitics. The worst slack at the 34 endpoints
is given in the following table (ps).

======================  ===========  ==========  ==========  ==========
Session                 Setup, base  Setup, ECO  Hold, base  Hold, ECO
======================  ===========  ==========  ==========  ==========
func, slow              +182.9       +57.1       +113.4      +113.4
func, fast              +614.7       +578.1      +18.7       +18.7
shift, slow             +9,071.9     +8,946.1    +113.4      +113.4
shift, fast             +9,503.7     +9,467.1    +18.7       +18.7
======================  ===========  ==========  ==========  ==========

The block's worst slack is unchanged by the ECO (func: setup +20.5 ps at
SS, hold +11.9 ps at FF). The new path runs from the ``TRIM_FACTOR``
registers through five spare gates to the select loads, all within the
north-west corner, and leaves 57.1 ps at SS, so no repair was needed.

4 Outcome
=========

On base1 the rounds asked for 2, then 12, then 18 more nets and passed the
limit of 30 in round 2. On closure20 they went from 24 to 11, 16 and 7
checker violations at the changed nets and stopped in round 3 at 31
released nets. Round 3's database changed 52 nets, no clock net and only
M1 to M4 and V1 to V3, and left 7 corner-spacing violations on M3 in the
sign-off's routing check (runs/closure20.rst). Three ways were tried to
close them: a wider spacing rule on the changed nets (twice and 1.25 times),
and rounds of release and obstruction after the router's own check. None
closed, and the item stays open in ``tb/pending``. What was not tried is
moving the change to islands outside the register block, and a route of
the changed nets with the held wires as regular nets under a router that
can freeze them.

5 Routes on twin1
=================

Two changes of the held route were tried on twin1's database (runs/twin1.rst)
with ECO 2's 25 changed nets, and neither was kept.

5.1 Routed nets kept regular
----------------------------

On the flow's gcd design the detailed router, given a routed design with
three nets' wires removed, routed those three and left every other routed
regular net as it was but three that it ripped up near its violations, a
clock net among them. a216df6 therefore held only clock nets and nets with
wires above M4 as special wires and kept the 51,099 other routed nets
regular::

    [INFO FLW-0805] Held 8884 clock nets and nets above M4 as 562751 special boxes, and kept 51099 routed nets, in 15 s.
    [INFO DRT-0199]   Number of violations = 1110.
    [INFO DRT-0199]   Number of violations = 912.
    [ERROR DRT-1231] Pin g_bank\[1\].u_slice.stage_data\[11\]$_DFF_P_/SI does not have access point

The router's checker on a box from (10, 55) to (45, 100) um, where the ECO
lies, gave the following markers:

==============================================  =======  ==================================
Session                                         Markers  Main kinds
==============================================  =======  ==================================
Base database, every net regular                35       end-of-line keep-out (20)
Patched DEF, every net regular                  113      shorts (46) and min area (32) of the edits
Patched DEF, clock and upper nets held          398      corner spacing (293), 219 of them between a kept net and a held one
As above, with the held nets' patches           443      end-of-line keep-out (278), corner spacing (89)
==============================================  =======  ==================================

The 35 markers of the base are the checker's false markers at its tiles'
edges, which the sign-off leaves out. A special wire is checked box by box,
so its inner corners and its patches read as corners and line ends of their
own. The router cannot clear such markers, and it ripped up kept nets
around them. With every net regular and the route's layers M2 to M4, the
router stopped at once on a net with an M5 wire::

    [ERROR DRT-0415] Net ahb_haddr[10] already has routes.

The held route of 71a6741 was restored at 7ff7d06.

5.2 Patches of the held nets
----------------------------

The walk over a wire's paths that turns a net into special boxes
(``dbWirePathItr``) returns its segments and vias but not its patches (DEF
``RECT``), which the detailed router adds to fill notches and lengthen line
ends. twin1's patched DEF holds 107,824 patches on 40,493 nets, so every
held route so far ran against line ends that were shorter than on the
masks. That is a likely cause of the corner-spacing and end-of-line
violations that sign-off found at held wires on base1 and closure20
(section 3.4), but it was not shown.

A script read the patches from the DEF and added them to the held nets'
special boxes. The first round then stopped with 17 violations after 18
passes, 9 of them shorts between changed nets and held nets beside the pins
of islands 2 and 3, near x = 14 um, and one at a held VDD shape, which the
route does not release::

    [ERROR FLW-0812] The route left 17 violations, one at the held power net VDD.

Two of the remaining markers lie between two held nets (``net10104`` and
``net15149``), which no round can clear. The patch reading was not kept.

5.3 Every net regular on closure22
----------------------------------

A scratch session on closure22's patched DEF kept every net regular,
removed the 25 changed nets' wires, global-routed them on M2 to M4 and
detail-routed with the signal layers M2 to M7, so that nets with M5 wires
are accepted (3 threads, 6 passes, outside the flow)::

    [INFO GRT-0014] Routed nets: 25
    [INFO DRT-0199]   Number of violations = 233.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 6.
    RESULT moved 3: clk_fabric clk_fabric_delay_510672 clock_pin_core_net10666

The router moved only three of the 59,983 routed nets, all clock nets,
which the ECO must not change. The six markers left are shorts at the
input pins of the NAND2 and NOR2 spares of islands 2 and 3 (``spare_2_0``,
``spare_2_1``, ``spare_3_1``, ``spare_3_2``), where neighbouring wires,
one of them ``clknet_leaf_11_clk_core_regs``, pass over the pins. The
closure22 held route stopped on the same pins. So the spares of the two
west islands beside the register block are where ECO 2's route fails,
whatever holds the other wires.

With islands 2 and 3 left out (a trial setting of the spare search, not
kept), ECO 2 took spares of islands 5, 1 and 4, in the band and the west
region south of the register block, and the held route on closure22 went
from 627 markers to 37 in 20 passes and stopped again, one of them at a
held clock net::

    [ERROR FLW-0812] The route left 37 violations, one at the held clock net clknet_leaf_9_clk_core_regs.

Not tried: islands chosen by the routing congestion at their pins, and a
route with every net regular and the clock nets held.

6 Regular nets on closure23
===========================

The three clock nets that the regular route of section 5.3 moved lost only
the ``TAPER`` keyword on their M1 and M2 segments. The root rule
``clock_root_spacing`` has the default width on M1 to M3, so their shapes
were unchanged. ``eco/def_compare.py`` still counts such a net as changed.

A route with every net regular was tried again on closure23's patched DEF
in scratch sessions outside the flow (8 threads). The detailed router
stopped in its first pass in each of the following setups:

* every net regular;
* as above, with the fill cells removed, which gave the base's 63,245
  instances and its pin-access figures;
* as above, with pin access found while every wire was detached, and
  ``detailed_route -no_pin_access``;
* only the 10,934 nets within 10 um of the changed nets' cells regular, and
  the other 48,776 held as special wires.

::

    [ERROR DRT-1231] Pin g_bank\[0\].u_slice.forward_high\[44\]$_DFF_P_/SE does not have access point

The same pin failed every time, 10 um east of island 2, and the cause was
not found. A checker run on the same DEF read 388 markers over the whole
die. 83 of them are the edits' own shorts and minimum areas at the
islands, and most of the rest are end-of-line and corner markers at the
checker's tile edges (x = 17.9 and 53.9 um among others), so the router
likely reworks regions across the die in its first pass. The route of
every net as a regular net was
therefore not taken into the flow, and ECO 2 keeps the held route of
section 3.

When the held route's rounds end without a clean check, the last spliced
round is now kept as the ECO database (``mk/held_route.mk``), with its
check's violations in ``route_open.txt``. ``csa_eco2`` is then signed off on
that database, and ``tb/pending`` names the routing and DRC items that fail
in place of every check failing on a missing database.
