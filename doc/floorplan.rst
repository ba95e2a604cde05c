.. ============================================================================
.. floorplan.rst
.. Timberline-CSA floorplan, power grid and clock trees
.. ============================================================================

============================================
Timberline-CSA Floorplan, Power and Clocking
============================================

1 Design
========

The block ``csa`` is one flat ASAP7 layout in which the event path runs from
west to east. Events enter at the west edge, pass through the four bank
slices in a middle band between two rows of macros, and leave as rate
updates and weight vectors at the east edge. The 16 ``fakeregfile_128x64``
macros stand in four bank columns, bank 0 west. The record macros of each
bank sit against the north core edge and its history macros against the
south edge.

Figures marked as estimates were made before synthesis or looked up in the
Liberty, and are replaced by the measured figure once the run named with
them exists.
The macro Liberty is a typical-only model, so any figure that rests on it
is an estimate.

2 Outline
=========

The core is a 2:1 rectangle, long side east-west, sized for a starting
utilization of 53% of macros plus cells over the core. Each macro is 8.36 by
33.6 um in the kit LEF, so the macros take A_macro = 16 x 8.36 x 33.6 =
4,494 um2. With A_cell the cell area reported by the first synthesis run,
the core height H and width W are::

   H = sqrt((A_macro + A_cell) / (2 x 0.53))
   W = 2 x H

The estimate made before synthesis, A_cell = 7,000 um2, gave H =
sqrt(11,494 / 1.06) = 104.1 um and W = 208.3 um. At the RTL freeze the
outline was fixed from the frozen netlist, whose cell area of 6,462 um2 at
53% gave a die of 22,037 um2 with the margin below. A 2:1 die of that area
is 209.9 by 105.0 um. The core is snapped to whole sites and rows (sites of
0.054 by 0.270 um) inside a margin of 8 rows (2.16 um), which gives the
outline in the table below.

==========  ============================  ==========
Outline     Size (um)                     Area (um2)
==========  ============================  ==========
Core        205.740 x 100.710             20,720.1
Die         210.060 x 105.030 (2.000:1)   22,062.6
==========  ============================  ==========

The flow takes these as DIE_AREA and CORE_AREA. The floorplan script
checks that the bank columns and the macro rows fit and reports the
utilization that results, 54.0% for the netlist of the freeze at 2ba54ad
(closure7).

After the macros and their halos are taken out, about 15,500 um2 of rows
remain (estimate), so 7,000 um2 of cells fill about 45% of them.

3 Macro placement
=================

The banks share the core width between the west region and the east
region, which the script narrows from their nominal 30 and 50 um in
proportion when the core is short of width. On the fixed core the bank
pitch is 34.72 um, with a west band of 25.07 um and an east band of
41.79 um (FLW-0934). A macro pair with its channel is 8.36 + 14 + 8.36 =
30.72 um wide and is centred in its column. The backs of neighbouring pairs
are therefore 4.0 um apart, which their two 2 um halos fill, so no cell rows
form there.

In the macro's frame all pins lie on its west edge on M4. Read data
occupies the bottom (0 to 9.1 um), write data, addresses and write masks lie
above it, and the enables and clocks are at the top (31.4 to 31.8 um). The
west macro of each pair is mirrored (MY), so both pin edges of a pair face
the north-south channel between them. The south macros are also flipped in Y
(MX), so their read data lies nearest the middle band and their clocks
nearest the south core edge. No macro is rotated.

The floorplan script finds the macros by their master name and computes
their positions from the core size. The resulting lower-left corners (um,
core coordinates) and orientations are listed below.

====  ==================  ==================  ==================  ==================
Bank  Record low          Record high         History mark        History RTT
====  ==================  ==================  ==================  ==================
0     (27.1, 67.1) MY     (49.4, 67.1) R0     (27.1, 0.0) R180    (49.4, 0.0) MX
1     (61.8, 67.1) MY     (84.1, 67.1) R0     (61.8, 0.0) R180    (84.1, 0.0) MX
2     (96.5, 67.1) MY     (118.9, 67.1) R0    (96.5, 0.0) R180    (118.9, 0.0) MX
3     (131.2, 67.1) MY    (153.6, 67.1) R0    (131.2, 0.0) R180   (153.6, 0.0) MX
====  ==================  ==================  ==================  ==================

4 Logic regions
===============

4.1 Middle band and channels
----------------------------

The middle band is 100.71 - 2 x 33.6 = 33.5 um tall (124 rows). Each
bank slice is placed in the band between its north and south pairs, so the
read data of all four macros of a bank arrives at the band edges within a
few micrometres of the slice.

Each channel is 14 um wide between the pin edges of its pair. The two 2 um
halos leave 10 um of rows, which take the logic and the hold buffers of the
macro pins. One soft placement blockage covers the whole channel between
the two halos (10 um), over the full height of the macro pair. Global
placement keeps logic out of it, while the legalizer and the repair steps
can still place the buffers that the macro pins need at the pin mouths.

4.2 Taps
--------

The stock tap script places no tap in row segments shorter than 14 um, so
the 10 um channel rows get none. A cell beside the write enable of a north
macro would then be about 33 um from the nearest tap in the band, beyond the
30 um tap rule. The floorplan script therefore places a tap in each channel
row segment, which keeps all channel cells within 10 um of a tap.

4.3 Regions
-----------

The units are assigned to regions as follows. Extents are in core
coordinates.

==================  =======================  ==================================
Region              Extent (um)              Contents
==================  =======================  ==================================
West                x 0 to 30                event ingress (centred on the
                                             band), register block and core
                                             shadow registers (north-west
                                             corner)
Banks               x 30 to 160              16 macros, four bank slices in
                                             the band, macro pin logic in the
                                             channels
East                x 160 to 210             close merge (west side), rate
                                             engine, weight lanes beside the
                                             output pins
==================  =======================  ==================================

5 Pins
======

Pins are placed by script at 0.192 um (four M4 or M5 tracks) on the edges
given in the interface document (Timberline-CSA Interface, section 1). The
positions follow the units that use them.

=====  =====  =====  =========================================================
Edge   Pins   Layer  Position
=====  =====  =====  =========================================================
West   66     M4     event link, 12.7 um span centred on the band (y = 52.5 um)
East   132    M4     rate update north of weight vector, 25.3 um span centred
                     on the band
North  86     M5     AHB-Lite, 16.5 um span over the register block (x 0 to
                     30 um)
North  4      M5     ``clk_core`` and ``rst_core_n`` at the die centre (x = 105
                     um), ``clk_fabric`` and ``rst_fabric_n`` beside the AHB
                     pins
South  33     M5     ``scan_in[i]`` and ``scan_out[i]`` below the strip of
                     chain i (section 10), ``scan_en`` at the centre
=====  =====  =====  =========================================================

6 Routing layers
================

The layers are used as listed below.

=========  ========================================================
Layers     Use
=========  ========================================================
M1, M2     cell pins and follow-pin rails, signals on M2 outside cells
M3 to M7   signals, over the macros only M5 to M7 (the macro blocks
           M1 to M4)
M5 to M7   clock wires, with double spacing at the root
M5, M6     power straps
M8, M9     power mesh only
=========  ========================================================

7 Power grid
============

The grid is built as follows:

* M1 and M2 follow-pin rails on every row.
* M5 (vertical) and M6 (horizontal) straps tie the rails together and land
  on the macros' M4 supply pins, which alternate VSS and VDD every 0.384 um
  across the full macro width. With a VDD and VSS pair every 2.16 um, three
  or four pairs cross every 8.36 um macro.
* M8 (horizontal) and M9 (vertical) straps form the mesh over the whole
  block, 2.0 um wide with VDD and VSS 1.0 um apart and a pair every 7.2 um.
  2.0 um is the widest strap that the kit allows on M8 and M9, and the pitch
  puts 28% of each layer under each rail. Power rises from M6 to M8 through
  via stacks with a short M7 landing.
* Each rail is fed by the chip's bumps on its M9 straps. Until the chip's
  bump map is given, the static IR analysis assumes a 50 um bump grid, VDD
  from (25, 25) um and VSS from (50, 25) um, which gives eight bumps per rail.
  Each bump feeds one point, on the M9 strap of its net nearest the bump, at
  the bump's height. The points are listed below.

Via arrays use the cut pitches given in the kit notes, 0.34 by 0.08 um from
M6 to M7 and 0.114 um from M8 to M9.

The feed points of the IR analysis are given in the table below (um, on M9).

======  ==============================================================
Rail    Points (x, y)
======  ==============================================================
VDD     x = 23.16, 73.56, 123.96, 174.36 at y = 25.0 and y = 75.0
VSS     x = 48.96, 99.36, 149.76, 200.16 at y = 25.0 and y = 75.0
======  ==============================================================

Static IR drop must stay within 3% of the supply on VDD and on VSS at the
slow corner (0.63 V, 100 C), which is 18.9 mV. The analysis runs at that
corner and takes the cell power from the activity of the sustained workload
and 1.5 mW for each macro (24 mW for the 16), as the requirements fix. The kit's macro view carries placeholder
internal power of about 6.5 mW a macro at the workload, so the macro timing
views that the project builds leave it out, and the 1.5 mW stands alone.

The first grid had 1.6 um straps every 21.6 um on M8 and M9. On the cts4b
layout at the typical corner, fed at the eight points of each rail, it
dropped 7.8% on VDD and 12.6% on VSS, with 6.5 mW of placeholder power in
each macro on top of the 1.5 mW. Fed along every M9 strap it had dropped
2.5%. The present grid drops 2.27% on VDD and 2.61% on VSS at the slow
corner (closure24).

8 Clock trees
=============

8.1 Trees
---------

Both clock pins enter at the north edge. The core tree is built from the
die centre. ``clk_core`` drives one BUFx12 at its pin, whose net runs about
75 um south to the root and the macro trunk on M5 to M7 under the
non-default rule, and the tree then serves all core flops and
the 32 macro clock pins. Each macro pin is clocked D earlier than the flops,
so that its internal clock lines up with them.

The tree is built in the following steps:

1. The macro clock pins are taken off the clock net. Left to itself, the
   tree builder balances the macros as a tree of their own and pads the
   register branch with delay buffers to its own latency estimate, which put
   150 ps of buffers ahead of every register in the first tree (run cts1).
2. A clock gate whose registers spread over more than one 50 um tile gets a
   clone for each tile that holds its registers, at the centre of those
   registers, with the same clock and enables. The gates of the rate
   engine's last stages serve registers across the whole die.
3. The tree builder builds the register tree through the gates, with sink
   clusters of at most 12 registers within 25 um.
4. The builder's delay buffers are removed. A leaf whose registers see a
   clock edge slower than 55 ps at the slow corner gets a buffer for each
   25 um tile of its registers, and its dummy loads are removed. Registers
   that the builder hung on a net that also feeds tree buffers or clock
   gates get a leaf buffer of their own, so that the balance below never
   delays a whole branch for them (closure2, runs/cts6.rst).
5. The register tree between its root buffer and its leaf buffers is built
   again. The builder stops dividing a tree at 15 sinks a region, so it hung
   the register tree's 24 leaf buffers from two buffers over up to 120 um of
   wire each, and on closure9 their far leaf buffers read 164.1 ps after
   routing. The leaf buffers are now split into two groups around two
   centres, which move to their groups' centres until no leaf buffer changes
   group, so that a spread group splits at its widest gap. The split repeats
   until a group holds at most 4 leaf buffers within 40 um of half perimeter
   together with its driver. Each group gets a BUFx12 at its centre, and a
   buffer more than 30 um from its driver is fed through repeaters on the
   line between them.
6. A net of the core tree that drives only tree cells and reads over 54 ps
   on the placement estimate gets a twin of its buffer on the same input
   net. Its loads fall into two groups as in step 5, and each of the two
   buffers moves to the centre of its group, so the twin adds no stage.
   The threshold is the 75 ps limit times 0.72, the 10th percentile of the
   estimate's slew over the extracted slew for clock nets of 100 um and
   more (rcfit2, section 5). The first base of release 1.4 (base1) showed
   why: ``clknet_2_1__leaf_clk_core`` drives seven tree cells over 140 um
   of M5 and M6, read 58.0 ps on the estimate and 82.2 ps after routing,
   and the latest register, below it, came at 361.2 ps. With the twin at
   its group's centre (closure20) that net read 74.5 ps after routing, but
   the nets above it took 24 ps more, and the latest register came at
   365.4 ps. Both buffers left where the buffer stood gave 332.7 ps on the
   estimate against 341.7 ps, and after routing 353.2 ps of insertion and
   54.6 ps of tree slew, but the balance of step 7 then delayed fewer
   leaves, the skew rose to 86.2 ps (twin1), and on closure22 a scan input
   missed hold at the fast corner by 4.4 ps. The twin therefore stays at
   the centres.
7. Every leaf net earlier than 40 ps below the latest register gets BUFx12
   buffers in series at its driver, first for a whole gated branch at the
   gate's output, then for each leaf.
8. The macros get a trunk of their own: a BUFx24 on the port net midway
   between the outer bank columns, one buffer for each bank column at the
   core's middle height and one at each macro's clock pins. Beside the root
   buffer, where it stood up to closure11, the trunk drove the west column
   over 63 um of wire, whose buffer input read 81.0 ps after routing. Each
   macro is then delayed in steps of one buffer up to the register mean
   less D.
9. A BUFx12 at the ``clk_core`` pin takes the load of the port net off the
   BUFx2 that the specification assumes at the chip, which made the whole
   tree 42 ps earlier on closure2's placement.
10. Before global routing the root nets get a rule of double spacing at the
   default width.

The balance uses the slow corner and the placement wire estimate with the
clock wires on M5. The deck allows no wire width of an even multiple of the
minimum on M4 to M7 and no bend, so the root rule widens no wire.

Every clock pin, tree buffer, clock gate and macro clock pin is held to a
clock-path slew of 75 ps at every corner, set with ``set_max_transition
-clock_path`` in the constraints of both modes and of the flow. The tree
is built to 55 ps at the slow corner on the placement estimate, at the
registers (step 4) and in the register tree (step 5), a net above the clock
gates that reads over 54 ps takes a twin (step 6), and the
route stage splits any leaf that the global route reads over 55 ps. The
limit adds 20 ps to that target for the detailed route, the same margin
that the route stage keeps for data slew. At the typical corner the tree
pins read about 10 ps less than at the slow corner (72.1 and 62.6 ps on
closure19), so the limit is held at every corner. The sign-off's 60 ps at
the typical corner applies to register clock pins, which read 38.7 ps
there on closure19.

The tree first met the limit at the registers only. On closure9 the far
leaf buffers of the register tree's two halves read up to 164.1 ps at the
slow corner. A step that buffered only the far groups of such nets
(closure10) took those pins to 92.6 ps at most, but the longer nets that it
left routed over the limit, and the latest register moved to 359.9 ps, over
the insertion limit (runs/closure10.rst). Step 5 replaces that step. On
closure9's placement it put 25 buffers into the register tree in place of
3, whose inputs then read 27.9 ps at most on the placement estimate against
147.5 ps before (runs/tree2.rst). closure11, the first build with it and
with twins on every net over 55 ps, met the limit everywhere but at two
inputs above the clock gates: the west column buffer of the macro trunk
(81.0 ps) and a twin 78 um from its driver (78.6 ps), and its latest
register came at 347.0 ps (runs/closure11.rst). Steps 6 and 8 took their
present form from that run. After routing, the upper tree nets read up to
1.5 times the slew of their placement estimate on closure11 (the twin's
input: 52.4 ps estimated, 78.6 ps routed), and the global route takes some
of them well off the straight line (runs/tree2.rst, section 5). On
closure14, the release build of release 1.1, every tree pin reads 70.1 ps
at most at the slow corner, at the macro trunk's east column buffer, and
the insertion delay is 338.9 ps (runs/closure14.rst). The own clock slew
check holds every tree pin of the final layout to the limit.

The clock tree must meet the following limits at the slow and fast corners.

==========================================  ==========  ==============================
Figure                                      Limit       Measured
==========================================  ==========  ==============================
Insertion delay, both clocks                350 ps      338.9 ps (closure14)
Skew over flops and macro pins, D included  80 ps       50.7 ps (closure14)
Clock-path slew, every tree pin             75 ps       70.1 ps (closure14)
==========================================  ==========  ==============================

Both figures are clk_core's at the slow corner; at the fast corner they
read 225.7 and 38.1 ps, and clk_fabric reads 286.0 ps at most. The latest
flop, at 338.7 ps in a timing session of the same layout, is bank 2's
``close_acked[7]``, below a clone of its hold gate. The route stage splits a clock leaf that the global route reads over 55 ps of
slew by tile, and a far tile joins the nearest register leaf of its tree
within 25 um instead of taking a buffer at the end of a long input wire,
which had put one register of bank 2 at 362.0 ps in closure6
(runs/closure7.rst). A tile that holds a clock gate joins no other leaf,
since a gate moved onto a register leaf of closure12 put its registers at
390.2 ps (runs/closure12.rst).

A clock gate passes its edge on to every register behind it, so the route
stage also splits a leaf whose gates read over 35 ps on the global route,
and a gate whose own net reads over 35 ps there takes the ICGx4 of its
threshold. On closure23 the 163 registers over the insertion limit were all
bank 0's, behind its hold gate. That gate stood 39 um from its leaf buffer
``clkbuf_leaf_34_clk_core`` and 17 um from the root buffer of its gated
tree, and it read 50.0 ps at its clock pin and 39.5 ps on its net on the
global route, where every other gate read 30.3 and 14.4 ps at most. On the
latest register, ``g_bank[0].u_slice.close_row[5]``, that leaf's wire, the
gate and the buffer behind it took 84.3 ps routed against 62.3 ps on the
placement estimate. The gate's own leaf buffer now stands at the gate, and
the register reads 349.8 ps on the final layout of the same tree. Its
buffer's input net, ``clknet_2_1__leaf_clk_core``, now reaches the gate and
reads 12.1 ps of wire once routed, against 3.1 ps to the old leaf buffer, so the
margin is 0.2 ps. Another 17.0 ps of the growth from the estimate lies
above every gated branch: the global route takes ``clknet_0_clk_core``,
70.7 um between its loads, over 161.5 um across the north macro row.

The fabric tree serves the register block only. Every path between the
clocks is timed at one core period, so the fabric tree is balanced to the
mean clock arrival of the core registers at the other end of those paths.
The tree script finds them in the timing graph, as the core registers in
the fan-out of a fabric register's output or in the fan-in of its data
input. On the cts4b layout these were 365 registers of ``u_counters``,
``u_rate_engine`` and ``u_ingress``, nearly all within 25 um of the west
edge, with core arrivals from 197 to 355 ps at the slow corner.

8.2 Macro clock delay
---------------------

D is estimated as two clock buffer stages inside the macro that drive its
word-line clock along the 33.6 um height. The delays below were looked up in
the kit's INVBUF RVT library at the slow corner (0.63 V, 100 C) with
OpenSTA, at a 40 ps input slew. The wire uses the kit's M4 figures of
20.3 ohm/um and 0.189 fF/um.

==========================================================  ===========
Stage                                                       Delay (ps)
==========================================================  ===========
BUFx4 driving the BUFx12 input and 8 um of wire (2.6 fF)    52
BUFx12 driving 128 word-line gate inputs (128 x 0.46 fF     71
of NAND2xp5) and 33.6 um of M4 (6.4 fF), 65 fF in all
Distributed RC of the line, 0.38 x 0.68 kohm x 65 fF        17
Total, D at the slow corner                                 140
==========================================================  ===========

The same chain gives 103 ps at the typical corner and 81 ps at the fast
corner. An inverter pair (INVx4, INVx13) in place of the buffers still
gives about 91 ps at the slow corner. The specification takes these
values (Timberline-CSA Specification, section 14). With D = 140 ps the macro pins arrive about 140 ps before the flops around them,
which the 350 ps insertion limit allows. D tracks the tree's buffers
across corners, so a tree balanced at the slow corner stays close to
balance at the fast corner.

8.3 Macro arcs at the slow and fast corners
-------------------------------------------

The kit gives the register file's arcs at the typical corner only. For a
what-if timing of the macro paths (``make macro-whatif``), they are scaled
to the slow and fast corners by the kit's own ratio of a clocked storage
cell's delay at that corner to its typical delay. The macro's
clock-to-output, setup and hold are those of a clocked storage array, so
the kit's DFFHQNx1 flop stands for them at two thresholds, RVT like the
cells around the macro and the kit's SRAM threshold. Each delay is the mean
of the rising and falling CLK to QN arcs in the kit's SEQ libraries at a
40 ps clock slew and a 2.88 fF load, which is about one gate input and a
few micrometres of wire at a macro output. The corners are slow (SS,
0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).

===============================  =====  =======  =====  ==========  ==========
Cell                             Slow   Typical  Fast   Slow ratio  Fast ratio
                                 (ps)   (ps)     (ps)
===============================  =====  =======  =====  ==========  ==========
DFFHQNx1_ASAP7_75t_R             102.0  69.8     50.1   1.460       0.717
DFFHQNx1_ASAP7_75t_SRAM          138.9  91.4     63.9   1.520       0.699
Clock chain of D (section 8.2)   140    103      81     1.359       0.786
===============================  =====  =======  =====  ==========  ==========

The ratio of each corner is the wider of the two flops, 1.520 at the slow
corner and 0.699 at the fast corner. Between 10 and 80 ps of clock slew and
0.72 and 5.76 fF of load the flops' ratios stay within 1.43 to 1.60 and
0.68 to 0.73. The flops spread more across corners than the buffer chain of
D does. Their own setup and hold lie between -9 and 21 ps at the typical
corner, too small to give a stable ratio, so the macro's setup and hold
take the clock-to-output ratio as well.

Each what-if view multiplies every timing table of the kit's typical view
(clock-to-output, output transition, setup and hold) by the ratio of its
corner, and then adds D as the sign-off views of ``make macro-libs`` do.
The what-if views carry corner data, so the analysis gives the macro's
arcs the 5% derate of the kit's cells in place of the 10% that the mode
constraints set for a typical-only view. Setup and hold take no derate, as
for the kit's flops. The kit view's 218 ps clock-to-output and 50 ps setup
and hold then give the figures below (ps).

=====================================  ==============  ==============
Figure                                 Slow            Fast
=====================================  ==============  ==============
Clock-to-output, what-if view          471.4           233.4
Clock-to-output, sign-off view         358.0           299.0
Timed clock-to-output, what-if         494.9 (late)    221.7 (early)
Timed clock-to-output, sign-off        393.8 (late)    269.1 (early)
Setup, what-if and sign-off views      -64.0 and -90   -46.1 and -31
Hold, what-if and sign-off views       216.0 and 190   116.0 and 131
=====================================  ==============  ==============

The what-if thus times the read data 101.1 ps later than sign-off at the
slow corner and 47.4 ps earlier at the fast corner, and the write setup
26 ps longer at the slow corner. It is an analysis of the exposure and not
a sign-off, since the ratio is the kit flop's and not the memory's own.
Run whatif_closure9 gives its figures on the closure9 layout.

9 Timing budgets
================

9.1 Slice loop
--------------

The slice loop runs from the macro's registered read data through forward
select, filter and the 24-bit add back to the macro's write data in one core
cycle. Launch and capture are the same macro, so the loop's clock path is
shared and has no clock derate. The macro has only a typical view, so its
arcs take a 10% derate, and cells and nets take 5%.

=============================================================  ==========
Item                                                           ps
=============================================================  ==========
Core period                                                    1,111
Read data clock-to-output, 218 ps with 10% derate              -240
Write data setup (macro Liberty)                               -50
Setup uncertainty                                              -35
Left for select, filter, add and wires                         786
Left after the 5% derate (786 / 1.05)                          749
=============================================================  ==========

The endpoints at the forwarding and close registers replace the 50 ps
macro setup by a flop setup of about 40 ps but add about 12 ps of clock
derate on the unshared branches (estimate), so their budget is about the
same.

Sign-off timing, the flow and the hand-off read the macro views of each
corner with D added to the macro's clock-to-output and constraint arcs
(section 8.2). The arcs themselves stay the kit's typical ones with the 10%
derate, so the macro paths rest on a typical-only model. Their exposure to
the macro's own corner behaviour is estimated in section 8.3.

9.2 Ports
---------

Port budgets count from the mean clock arrival at the port registers. The
clock derate is 5% of the 350 ps insertion limit (18 ps). Register timing
is taken from SDFHx1 (RVT, slow corner). Inputs need a setup of 40 ps, and
outputs need a clock-to-output of 68 ps plus a BUFx2 port buffer into the
5 fF load (46 ps). The budgets are listed below (ps).

==============  ======  ========  ===========  =======  ========  =====  ======
Port group      Period  External  Uncertainty  Clock    Register  Left   Left
                                               derate                    / 1.05
==============  ======  ========  ===========  =======  ========  =====  ======
Events in       1,111   445       35           18       40        573    546
``ev_ready``    1,111   445       35           18       114       499    475
Rate out        1,111   500       35           18       114       444    423
Weights out     1,111   555       35           18       114       389    370
AHB-Lite in     2,222   1,110     35           18       40        1,019  970
AHB-Lite out    2,222   1,110     35           18       114       945    900
==============  ======  ========  ===========  =======  ========  =====  ======

The ingress register lies within 30 um of the event pins and the output
registers beside their pins, so these paths hold little more than a flop,
a port buffer and a short wire.

10 Scan
=======

Every flop is a scan flop in one of 16 chains, balanced to within one flop.
The chain length is the flop count of the synthesis run divided by 16,
rounded up, 416 to 417 flops on the closure7 netlist. The scan script
divides the placed flops into
16 strips of equal flop count from west to east and orders each strip by
placement, starting at its ``scan_in`` pin on the south edge.

Where a chain passes between ``clk_fabric`` and ``clk_core`` flops, a
lockup latch (DLLx1) is inserted, clocked by the clock of the segment that
the chain leaves. The fabric flops lie only in the register block, so they
form one segment of the chain through the north-west corner, and that chain
holds at most two lockup latches.

11 Spare cells
==============

11.1 Islands
------------

The base layers carry spare cells, so that a later functional fix can be
made in metal and vias alone. The cells stand in islands, which the
floorplan script places at fixed sites after the taps and before global
placement, so that placement, the clock tree and the route are built around
them.

The islands lie on a grid in each of the three logic regions of section
4.3. The script finds the regions from the macro placement: west and east
of the bank columns over the full core height, and the middle band between
the north and south macro rows. Halos and the pin channels between the
macro pairs are left out. Each region takes the smallest grid whose pitch is
at most 30 um in both directions, and each island stands at the centre of
its grid cell. Any logic in a region then lies within 15 um in x and 15 um
in y of an island. The band always takes two rows of islands, at a quarter and three
quarters of its height, because its middle line carries the macro clock
trunk (section 8.1, step 8). An island centre within 6 um of the
``clk_core`` pin's x position moves 6 um away from it, which keeps the trunk
from the pin clear.

The resulting grids are listed below.

======  ===================  ======  ===========
Region  Extent (um)          Grid    Islands
======  ===================  ======  ===========
West    25.1 x 100.7         1 x 4   4
Band    138.9 x 29.5         5 x 2   10
East    41.8 x 100.7         2 x 4   8
Total                                22
======  ===================  ======  ===========

11.2 Island contents
--------------------

Each island holds the cells below in two adjacent rows, about 3.2 um long.
The mix builds small logic without new cells: any two-input function from
NAND, NOR and inverters, an AND or OR through AOI21 and OAI21, a parity
term, a mux or an AND2 from AO22 (its second pair tied low), a buffer for a
long wire, two scan flops and the island's own tie cells. The cells are
LVT, the threshold of the block's flops, so that a change can be timed
without a threshold swap, which would change the base layers.

============  =====  ==========  ==========================================
Cell          Count  Area (um2)  Connection in the base
============  =====  ==========  ==========================================
NAND2xp5      2      0.117       inputs on the island's TIELO net
NOR2xp33      2      0.117       inputs on the island's TIELO net
INVx1         2      0.087       input on the island's TIELO net
AOI21xp5      1      0.073       inputs on the island's TIELO net
OAI21xp5      1      0.073       inputs on the island's TIELO net
XNOR2xp5      1      0.131       inputs on the island's TIELO net
AO22x1        1      0.131       inputs on the island's TIELO net
BUFx4f        1      0.117       input on the island's TIELO net
SDFHx1        2      0.729       D on TIELO, SE on ``scan_en``, CLK on
                                 ``clk_core``, SI and QN in a scan chain
TIEHIx1       1      0.044       output free
TIELOx1       1      0.044       drives the island's inputs
Total         15     1.662
============  =====  ==========  ==========================================

The 22 islands take 36.6 um2, or 0.18% of the core. The floorplan check
counts them as cells. Without them, release 1.3 read 54.71% of the core at
the floorplan and 54.55% after global placement, against the 55.0% at which
the check fails, so 59.4 um2 were left at the floorplan.

The outputs of the spare logic cells drive no net, and every input is tied,
so none of them switches. The spare flops are full scan flops. Each hangs
ungated on a ``clk_core`` leaf of the tree and shifts in its chain, which
the stitch step of section 10 builds through them by placement like any
other flop. Only their D input is tied. A change that uses a spare flop
therefore keeps full scan and leaves the clock tree as it is, and its shift
hops are timed and repaired with the rest of the chains.
