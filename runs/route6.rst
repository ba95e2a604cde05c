.. ============================================================================
.. route6.rst
.. Route-stage trials on closure6's databases
.. ============================================================================

===========================================================
Run route6: slew and leaf trials on closure6's databases
===========================================================

1 Setup
=======

closure6 (runs/closure6.rst) missed the slew limit at one data pin and the
insertion limit of clk_core at one register. The trials below ran on that
build's global-route database (``5_1_grt.odb``) and its extracted routed
database, with the scripts of the commit that follows closure6. None of
them is a clean build.

2 Slew of long wires
====================

The failing pin is ``u_rate_engine.g_stage[17].rate[10]$_DFF_P_/D``. Its
net reads as follows on the two databases::

    global route:  Wire capacitance: 27.897   GRT slew at D 241.3 ps
    extracted:     Wire capacitance: 33.567   place10053/Y 150.9 ps, D 334.0 ps

Every input pin's slew at the slow corner was read on both databases
(140,165 pins). The extracted slew was up to 1.48 times the global route's,
and 1.16 to 1.38 times on the 25 slowest extracted pins, all of them long
wires. The stage's slew passes run at a 20% margin, which covers a ratio of
1.25 only. Counted on the global route, 77 pins lie over 240 ps and 235
over 224 ps; the failing pin is the only one of either set that extraction
puts over the limit.

A swap of the driver keeps the route and can be made by the ECO, so it was
tried first, on the extracted database::

    BUFx3_ASAP7_75t_SL   slew 322.0 ps
    BUFx4_ASAP7_75t_L    slew 315.1 ps
    BUFx6f_ASAP7_75t_L   slew 296.0 ps

Only a larger cell meets the limit, and that changes the footprint and the
route, so the fix stays in the route stage. One repair on the global route
after the setup pass, followed by the hold pass and the last slew pass, gave
the following figures.

======  =================  ===============  ==============  ===============
Margin  Buffers (nets)     After the pass   After hold      After last pass
======  =================  ===============  ==============  ===============
25%     53 (33)            +24.8 / +2.8     +24.8 / +20.0   +24.8 / +20.0
30%     140 (88)           +25.0 / -4.4     +25.0 / +20.0   +21.7 / +20.0
35%     266 (161)          -45.3 / +2.6     not run         not run
======  =================  ===============  ==============  ===============

Figures are setup / hold slack in ps on the global route. The failing pin
read 87.6 ps after the 25% pass and 83.3 ps after the 30% pass. The 25%
margin catches it by 1.3 ps only, so 30% was taken, which covers a ratio of
1.43. It is ``ROUTE_WIDE_SLEW_MARGIN`` in the flow's settings.

3 Far register of a split leaf
==============================

The leaf check split ``clknet_leaf_16_clk_core_regs`` by tile, and bank
2's ``stage_valid`` got a twin buffer on the leaf's input net, 40 um from
it. The routed arrival was 362.0 ps at the slow corner, 15.6 ps after the
leaf's queue registers. The register leaves of the same tree (the ungated
register tree of clk_core) were listed around it on the global route::

    clkleaf_split_0_net             gap  0.4 um   arrival at driver 371.7 ps
    clknet_leaf_17_clk_core_regs    gap 18.3 um   arrival at driver 329.5 ps

Leaves of clock gates of that tree lie nearer (6.8 to 12.9 um) but arrive
about 100 ps earlier, since the gates' own delay follows them, so they are
no target. Moving the register's clock pin to
``clknet_leaf_17_clk_core_regs`` on the global route read::

    before: arrival 371.8 ps, slew 15.9 ps, setup +24.0 ps, hold +18.6 ps
    after:  arrival 335.2 ps, slew 30.8 ps, setup +20.6 ps, hold +18.6 ps

That leaf holds the stage_valid and close_valid registers of banks 2 and
3. The split now lets a tile join the nearest register leaf of its tree
whose driver lies within ``CLOCK_LEAF_TILE`` (25 um) of the tile's centre,
and makes a twin only where none does (FLW-0968). With the leaf target
lowered to 45 ps, to make the split act on closure6's database, one
register of a queue entry joined its sibling leaf 10 um away (37.8 ps)
and the other tiles got twins. The same trial with the scripts of
closure6 ended with the same slack (+25.6 / -41.9 ps before the setup and
hold passes), so the change moved no timing but the register's.

4 Detailed route of the slew pass
=================================

The global-route database of the 30% trial was routed by the flow's
detailed-route step on eight threads (1 h 20 min, 14 iterations) and
extracted with the kit's rules, as the ECO stage does::

    [INFO DRT-0199]   Number of violations = 0.
    RESULT pin slew 114.4 ps, setup 15.3 ps, hold 10.7 ps, slew violations 0
    TOP 297.824188 _77846_/A3

The failing pin reads 114.4 ps in place of 334.0 ps, no pin is over the
limit, and the slowest is 297.8 ps. Setup at SS reads +15.3 ps and hold
at FF +10.7 ps, against +9.8 and +9.9 ps on closure6's routed database.
The trial stops there: it has no ECO, sign-off or own checks, and its
thread count differs from the clean builds', so only a clean build gives
the figures of record. The leaf join of section 3 was not in this trial.

5 Route stage of the new scripts
================================

The route stage of commit 2a4789e (both changes) ran on closure6's tree
database, which the clean build of that commit would also produce, since
nothing ahead of the route stage changed. It ran with the flow's
``do-5_1_grt`` step at twelve threads (1 h 01 min) and gave::

    [INFO FLW-0988] Slew pass after timing repair: 7 pins over the slew limit before, 0 after.
    [INFO FLW-0968] 1 registers of clock leaf clknet_leaf_16_clk_core_regs joined leaf clknet_leaf_17_clk_core_regs, whose driver is 18.3 um from them; it reads 78.5 ps.
    [INFO FLW-0965] Clock leaf clknet_leaf_16_clk_core_regs split in 1: 65.2 ps before, 17.6 ps after.
    [INFO FLW-0989] Setup pass: setup 32.2 ps, hold 0.3 ps, 0 slew pins.
    [INFO FLW-0969] Wide slew pass: setup 30.9 ps, hold -4.5 ps, 0 slew pins.
    [INFO FLW-0986] Slew pass after setup and hold: setup 30.9 ps, hold 20.0 ps, 0 slew pins before, 0 after.

The stage ended at setup +30.9 ps and hold +20.0 ps (closure6: +24.0 and
+18.6 ps). The joined leaf did not read as in section 3, though. The
global route took its wire to 26.2 fF, and its far register, bank 3's
``same_row_next``, read 78.5 ps of slew and an arrival of 354.8 ps on the
global route, where section 3 read 33.0 ps on closure6's route of the same
leaf. ``stage_valid`` itself read 344.1 ps. The latest arrivals on the
global route compare as follows.

=====================================  ========  ======
Pin                                    closure6  route6
=====================================  ========  ======
bank 2 ``stage_valid``                 371.8     344.1
bank 3 ``same_row_next``               n/a       354.8
queue registers, latest                n/a       351.4
=====================================  ========  ======

On closure6, routing and extraction read ``stage_valid`` 9.8 ps earlier
than its global route and the queue registers at 346.4 ps, so this stage
may end near the 350 ps limit either way, and the figure is only known
from a routed build. The 78.5 ps pin lies under closure5's 84.3 ps leaf
half, whose pins routed at no more than 49.1 ps at TT (sign-off limit
60 ps). The leaf check read each leaf once, so a leaf that a join made slow was
not split again. The detailed route of this database was not run.

6 Second leaf check
===================

On that global-route database the leaf check was run once more, and then
the whole route hook with the check run twice::

    [INFO FLW-0965] Clock leaf clknet_leaf_17_clk_core_regs split in 4: 78.5 ps before, 21.6, 12.9, 12.8, 13.0 ps after.
    [INFO FLW-0966] 0 clock leaves over 55 ps on the global route, 0 split.
    [INFO FLW-0989] Setup pass: setup 39.8 ps, hold 19.5 ps, 0 slew pins.
    [INFO FLW-0986] Slew pass after setup and hold: setup 39.8 ps, hold 20.0 ps, 0 slew pins before, 0 after.

The latest clock pins are then the queue registers at 351.4 ps on the
global route, which closure6 routed at 346.4 ps, with 19.0 ps of slew.
So the route hook now runs the leaf check twice. This database already
held one round of the hook's passes, so these figures are not those of a
clean build, and the 3.6 ps that closure6's routed queue registers left
under the limit is the margin to expect.
