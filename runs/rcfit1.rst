.. ============================================================================
.. rcfit1.rst
.. Layer RC fitted to the extraction of closure16
.. ============================================================================

=====================================================
Run rcfit1: layer RC fitted to closure16's extraction
=====================================================

The flow's layer file no longer holds these values. It holds the
effective values of Run rcfit2 (section 3), fitted to the wire that each
estimate sees.

1 Setup
=======

rcfit1 fits the layer RC of the flow's estimates to the routed layout of
closure16, the release build of release 1.2. Its inputs were read in
place and not changed:

=====================  ==================================================
Input                  File
=====================  ==================================================
Routed database        ``6_final.odb``
Extraction (OpenRCX)   ``6_final.spef``
Constraints            ``6_final.sdc``
Global route           ``5_1_grt.odb``, with its routes
Macro view             ``fakeregfile_128x64_slow.lib`` of ``make macro-libs``
Cell views             the slow corner's (``WC_NLDM_LIB_FILES``)
=====================  ==================================================

The layout files are those of closure16's results folder
(``flow/results/asap7/csa/base`` in its build).

The runs were made at commit 2942411 in a clone with its own build folder,
each OpenROAD session on 4 threads and never more than two at once.

.. code-block:: text

   make rc-compare RC_FIT_FINAL=$C16/6_final RC_FIT_GRT_ODB=$C16/5_1_grt.odb \
        RC_FIT_BEFORE=build/layer_rc_platform.tcl
   RC_FIT_TEST_FINAL=$C16/6_final make rc-fit-faults

Here ``$C16`` is closure16's results folder, and
``build/layer_rc_platform.tcl`` is the layer file of commit cd19407 (the
platform's values with M8 and M9), written by ``git show``. ``make
rc-compare`` runs ``make rc-fit`` first. The fit took 22 s for the wire
table and 6 s for the fit, the five timing sessions 23 s to 36 s each, and
the whole target 1 min 53 s. The fault tests took 14 s.

2 Method
========

``scripts/rc_wires.tcl`` decodes the routed wire of every net (``dbWire``)
into its length on each layer and its count of vias on each cut layer.
The layer totals equal the detailed router's own (for example 87,574 um on
M2 and 148,012 um on M3). ``scripts/rc_fit.py`` reads each net's total
capacitance and the sum of its resistors from the SPEF. The SPEF declares
``PIN_CAP NONE``, so its totals hold wire capacitance only, ground and
coupling, and no pin capacitance has to be taken off. The script fails if
that declaration is missing, if a net's listed capacitances do not add up
to its total, or if a routed net has no parasitics.

The fit is a least squares through the origin, for signal nets and clock
nets apart, over nets with at least 1 um of wire (34,075 signal and 1,161
clock nets):

* Capacitance of a net is the sum over layers of its length times the
  layer's value. Vias are left out, because no estimate counts via
  capacitance, so the layer values carry it.
* Resistance adds the via count of each cut layer times the via's value.
  Vias carry as much resistance as the wire, or more, on nets under 25
  um, and the global-route estimate adds its own vias, so layer values
  that took them in would count them twice there.
* Each net is weighted by the inverse of its length, since the spread of
  a net's coupling grows with its length. For a single layer this gives
  the block's extracted capacitance over its routed length. The
  unweighted fit is reported beside it and differs by at most 8% (M4).
* There is no intercept, because the estimates have no term per net, so a
  constant would fall out of every estimate.
* The columns are scaled to unit length before the condition number is
  taken, and the target fails above 100. It read 2.3 and 7.8 for signal
  nets (capacitance, resistance) and 3.8 and 15.3 for clock nets.
* A layer or cut layer that carries less than 2% of the clock nets' wire
  or vias keeps the signal value in the clock fit (M7 with 292 um, V6 with
  115 vias).

Per-net totals were used rather than SPEF segments, since OpenRCX merges
segments up to 50 ohm and a segment is not tied to one layer. The
``set_wire_rc`` values are the mix of the fitted layer values by the
length that each class routes on each layer.

3 Fitted values
===============

The fitted values of the signal nets are set in the flow's layer file for
M2 to M7 and V1 to V6. M1, V7, V8 and the M8 and M9 resistances keep the
values that they had. The following table gives them against the
platform's, with the clock nets' own values beside. Resistance is in ohm
per um, capacitance in fF per um.

=====  ========  ======  =====  ========  ======  ======
Layer  R before  R fit   R clk  C before  C fit   C clk
=====  ========  ======  =====  ========  ======  ======
M2     46.23     29.74   29.77  0.1845    0.1877  0.1918
M3     36.33     31.30   31.31  0.1540    0.1649  0.1641
M4     20.31     17.99   18.07  0.1894    0.2229  0.2407
M5     19.30     18.98   19.02  0.1716    0.1620  0.1433
M6     11.86     11.87   11.90  0.1761    0.2021  0.1992
M7     12.53     12.51   held   0.1470    0.1699  held
=====  ========  ======  =====  ========  ======  ======

The via values came out 1.6% to 4.7% above the platform's, which the
extraction itself uses (the SPEF holds resistors of exactly 17.2 ohm, one
cut of V1 to V3). The
difference is most likely the wire of the via enclosures, which the
centre-line lengths leave out. The fitted values are set as they are, in
ohm per cut, in the following table.

=====  ======  =====
Via    Before  Fit
=====  ======  =====
V1     17.20   17.48
V2     17.20   17.72
V3     17.20   17.74
V4     11.80   12.35
V5     11.80   12.16
V6     8.20    8.54
=====  ======  =====

The wire values of the placement estimate changed as follows.

================================  =================  =================
Setting                           Before             Fit
================================  =================  =================
``set_wire_rc -signal``           32.32, 0.1733      22.68, 0.1880
``set_wire_rc -clock``            51.40, 0.1445      24.07, 0.1821
Clock tree (M5 layer values)      19.30, 0.1716      18.98, 0.1620
================================  =================  =================

Resistance fits every net: the fitted over the extracted resistance is
0.999, 1.000 and 1.003 at the 10th percentile, median and 90th
percentile. Capacitance spreads with each net's neighbours (0.852, 0.994
and 1.296), since 60% of the signal nets' capacitance is coupling. M2 and
M3 are 36% and 14% less resistive than the platform says, and M4, M6 and
M7 carry 15% to 18% more capacitance.

4 Clock wire estimate
=====================

The clock tree is sized with ``set_wire_rc -clock -layer M5`` in the
clock-tree hook, which now takes the fitted M5 values. That line was kept
and only its comment changed. A second ``make rc-compare`` with
``RC_FIT_CLOCK_LAYER`` empty, with the same fit, gave the placement
estimate with the clock mix of the layer file instead. With a layer
given, the estimate also adds resistance at each pin, most likely the
vias up to that layer: clock nets under 10 um read 0.918 of the extracted
resistance with the M5 values and 0.494 with the mix. The M5 values read
the upper tree nets far better, as the following medians of estimate over
extraction show.

=================  =====  ===========  ===========  ===========  ===========
Main layer         Nets   R, M5        R, mix       Delay, M5    Delay, mix
=================  =====  ===========  ===========  ===========  ===========
M5                 167    0.954        0.617        0.915        0.807
M6                 120    0.987        0.733        0.889        0.685
All clock nets     1,161  0.536        0.498        0.474        0.470
=================  =====  ===========  ===========  ===========  ===========

The clock mix still sets the clock nets of every placement estimate
outside the clock-tree stage.

5 Estimate against extraction
=============================

Each estimate was timed in its own session at the slow corner and set
against a session with the extraction. The placement estimate
(``estimate_parasitics -placement``) ran on ``6_final.odb``, so that
every net has the same pins as in the extraction. closure16's placement
database has neither the clock tree nor the repair buffers, so it was not
used. The global-route estimate ran on ``5_1_grt.odb`` with its routes.
Both databases give the same 140,286 load pins. Wire capacitance and resistance are each net's
totals in the SPEF that the estimate writes, and load slew and wire delay
are read at every load pin. Wire delay is the arrival at the load less
the arrival at the driver, the worse edge, where the extraction reads at
least 1 ps.

The headline medians of estimate over extraction, over all nets of at
least 1 um, are given in the following table.

======  ==========  ==============  ==============  ==========  ==========
Class   Quantity    Placement, old  Placement, fit  Route, old  Route, fit
======  ==========  ==============  ==============  ==========  ==========
Signal  Wire C      0.907           0.984           1.152       1.207
Signal  Wire R      0.608           0.483           1.194       1.037
Signal  Load slew   0.953           0.966           1.013       1.020
Signal  Wire delay  0.507           0.385           0.852       0.726
Clock   Wire C      0.957           1.002           1.194       1.248
Clock   Wire R      0.699           0.536           1.258       1.112
Clock   Load slew   0.974           0.974           1.029       1.023
Clock   Wire delay  0.613           0.474           1.128       0.983
======  ==========  ==============  ==============  ==========  ==========

The long nets carry the timing, and their totals over the signal nets of
at least 25 um (5,532 nets) are given in the following table as the sum
of the estimate over the sum of the extraction.

=====================  =======  =======
Estimate               Wire C   Wire R
=====================  =======  =======
Placement, old         0.773    0.874
Placement, fit         0.839    0.630
Global route, old      0.938    1.046
Global route, fit      1.013    0.913
=====================  =======  =======

The load slew of signal nets by routed length is given in the following
table as the median with the 10th and 90th percentiles.

===============  =====  =================  =================  =================  =================
Length           Nets   Placement, old     Placement, fit     Route, old         Route, fit
===============  =====  =================  =================  =================  =================
1 to 10 um       23764  0.983 (0.92 1.02)  0.993 (0.94 1.03)  1.041 (0.98 1.10)  1.047 (0.99 1.11)
10 to 25 um      4779   0.946 (0.87 1.01)  0.961 (0.89 1.02)  1.004 (0.93 1.10)  1.013 (0.94 1.10)
25 to 50 um      2976   0.911 (0.83 0.99)  0.925 (0.84 1.01)  0.977 (0.89 1.08)  0.983 (0.91 1.08)
50 to 100 um     1865   0.842 (0.70 0.97)  0.851 (0.70 0.99)  0.928 (0.83 1.04)  0.934 (0.84 1.05)
100 um and over  691    0.764 (0.59 0.94)  0.743 (0.56 0.92)  0.860 (0.76 1.02)  0.884 (0.74 1.05)
===============  =====  =================  =================  =================  =================

The same tables by main layer and for every quantity are in the report of
section 9.

6 Worst slews
=============

The net that the placement estimate of eco1-r7 read at 207.9 ps against
328.6 ps routed belongs to the ECO's trial database, which closure16's
build does not keep. On closure16's own layout, 1,922 signal load pins read
at least 200 ps after extraction, and the placement estimate reads them
at a median of 0.80 of that before the fit and 0.81 after it. The ten
nets read furthest short are listed in section 9. The worst is ``net12351``, a
BUFx5 driving 21 loads over 126.4 um of wire. The three worst nets are
given in the following table, in ps.

============================  =========  ==============  ==============  ==========
Load pin                      Extracted  Placement, old  Placement, fit  Route, old
============================  =========  ==============  ==============  ==========
``_62536_/A1`` (net12351)     280.1      119.8           122.3           183.7
``_57864_/A1`` (net12279)     248.5      114.2           116.2           179.4
``_73197_/A1`` (net12444)     267.1      122.8           122.3           204.9
============================  =========  ==============  ==============  ==========

On ``net12351`` the extraction reads 28.4 fF and 5,850 ohm, the placement
estimate 21.8 fF and 4,362 ohm before the fit and 23.7 fF and 3,159 ohm
after it. The slew at the buffer's input also reads 90 ps against 110 ps.

7 What did not fit well
=======================

The fit is exact on the routed wire, but neither estimate sees that wire.
The placement estimate takes the Steiner tree of the pins and no vias. On
the signal nets of 25 um and more its capacitance reads 0.84 of the
extraction after the fit, about the share of the routed length that the
Steiner tree sees, and its resistance reads 0.63, since the vias add 8 to
18 ohm per um to the 18 to 23 ohm per um of their wire (fit report in
section 9). The platform's 32.3 ohm per um for signal nets had in effect
folded the vias and detours into one value, so the fit lowered the placement
estimate's resistance and wire delay (0.507 to 0.385 of the extraction)
and left the load slew of nets of 100 um and over at 0.743 (was 0.764). A
value for ``set_wire_rc -signal`` that matched the extraction's total
resistance of those nets would be near 36 ohm per um (22.68 / 0.63). It
was not set, since it would no longer be a property of the layers, and it
was not tried.

The global-route estimate reads short nets high, most likely because
their guides run from gcell centre to gcell centre. Nets under 10 um read 1.35 of the extracted
capacitance after the fit (1.30 before), while nets of 25 um and more
moved from 0.94 to 1.01. Its wire delay moved away from the extraction
(0.852 to 0.726) although its resistance came closer (1.194 to 1.037).
The most likely cause is that the extraction puts much of the vias'
resistance at the driver pin, where the whole net's capacitance is behind
it.

The placement estimate gave the signal values to 736 of the 1,386 clock
nets, among them the leaf nets of the gated clocks: their estimate was the
same with the clock mix and with the M5 values. The remaining 650 took the
clock values.

8 Not checked
=============

* No flow stage ran with the fitted values. Their effect on placement,
  tree, route and timing is known only when the next build is made.
* Only the slow corner was timed, and the extraction has one corner.
* The fit rests on one layout. closure15's databases are closure16's byte
  for byte, so no second layout was at hand to check it against.
* The capacitance listing of the estimates' SPEF leaves out some nodes,
  so the net totals are used. They equal the timer's wire capacitance on
  the two nets compared with ``report_net``. The resistors of those SPEF
  files were not compared with the timer.
* The flow's detailed placement step sources the platform's layer file
  after the stage's own, so its timing report keeps the platform's values.
  That step is part of OpenROAD-flow-scripts and was not changed.
* Coupling capacitance counts at its full value to ground, both in the
  fit and in the timer.
* The own clock checks on a placed database and CI's early sign-off read
  the flow's layer file with the M5 clock values, so their estimated
  figures move with the fit. Neither was run here, and the layer file's
  change reruns the flow from the floorplan on the next build.
* A second run of ``make rc-compare`` with the committed layer file as the
  estimate before the fit read the same ratios before and after, which
  shows that the file holds the fitted values.

9 Reports
=========

The fit's report (``build/rc_fit/fit.rst``) and the comparison
(``build/rc_fit/compare.rst``) were written by ``scripts/rc_fit.py`` and
are copied below unchanged.

::

    Layer RC fit
    ============

    Written by scripts/rc_fit.py.

    Database /var/cache/timberline-csa/closure16_build/flow/results/asap7/csa/base/6_final.odb, parasitics /var/cache/timberline-csa/closure16_build/flow/results/asap7/csa/base/6_final.spef.
    Nets of at least 1.0 um of routed wire. Least squares through the origin, each net weighted by the inverse of its length. A layer or via layer carrying less than 2% of a class's wire or vias keeps the signal value in that class.

    Signal nets
    -----------

    34075 nets, 479706 um of wire, 60% of the extracted capacitance to other nets. Held at the signal value: none. Condition number 2.3 (capacitance) and 7.8 (resistance).

    =====  =================  ==========  =====  =======  ============  ==========  ======  =======  ============
    Layer  Wire (um) or vias  R platform  R fit  R error  R unweighted  C platform  C fit   C error  C unweighted
    =====  =================  ==========  =====  =======  ============  ==========  ======  =======  ============
    M2     77353              46.23       29.74  0.003    29.72         0.1845      0.1877  0.0007   0.1875
    M3     135539             36.33       31.30  0.002    31.29         0.1540      0.1649  0.0005   0.1562
    M4     112536             20.31       17.99  0.002    18.02         0.1894      0.2229  0.0005   0.2406
    M5     67088              19.30       18.98  0.002    18.98         0.1716      0.1620  0.0006   0.1547
    M6     79241              11.86       11.87  0.002    11.88         0.1761      0.2021  0.0005   0.2007
    M7     7949               12.53       12.51  0.009    12.51         0.1470      0.1699  0.0021   0.1623
    V1     120590             17.20       17.48  0.002    17.59
    V2     282395             17.20       17.72  0.002    17.72
    V3     104460             17.20       17.74  0.003    17.71
    V4     32831              11.80       12.35  0.008    12.27
    V5     18863              11.80       12.16  0.014    12.19
    V6     3281               8.20        8.54   0.031    8.55
    =====  =================  ==========  =====  =======  ============  ==========  ======  =======  ============

    R in ohm per um (ohm per via), C in fF per um. Error is one standard error of the weighted fit.

    Fitted resistance of wire and vias per um of routed wire, by routed length of the net:

    ===============  =====  =============  =============
    Length           Nets   Wire (ohm/um)  Vias (ohm/um)
    ===============  =====  =============  =============
    1 to 10 um       23764  27.9           47.1
    10 to 25 um      4779   25.2           26.5
    25 to 50 um      2976   22.7           18.1
    50 to 100 um     1865   21.3           10.8
    100 um and over  691    18.0           7.5
    ===============  =====  =============  =============

    Length-weighted mix: 22.68 ohm/um and 0.1880 fF/um. Vias add 20.07 ohm per um of wire on top.

    Fitted over extracted, per net (10th percentile, median, 90th percentile): capacitance 0.852 0.994 1.296, resistance 0.999 1.000 1.003.

    Clock nets
    ----------

    1161 nets, 21148 um of wire, 50% of the extracted capacitance to other nets. Held at the signal value: M7, V6. Condition number 3.8 (capacitance) and 15.3 (resistance).

    =====  =================  ==========  =====  =======  ============  ==========  ======  =======  ============
    Layer  Wire (um) or vias  R platform  R fit  R error  R unweighted  C platform  C fit   C error  C unweighted
    =====  =================  ==========  =====  =======  ============  ==========  ======  =======  ============
    M2     4626               46.23       29.77  0.013    29.73         0.1845      0.1918  0.0044   0.1883
    M3     6661               36.33       31.31  0.009    31.30         0.1540      0.1641  0.0036   0.1693
    M4     3006               20.31       18.07  0.011    18.06         0.1894      0.2407  0.0039   0.2542
    M5     3763               19.30       19.02  0.008    18.99         0.1716      0.1433  0.0032   0.1410
    M6     2799               11.86       11.90  0.012    11.88         0.1761      0.1992  0.0039   0.2038
    M7     292                12.53       12.51  held     nan           0.1470      0.1699  held     nan
    V1     9356               17.20       17.41  0.012    17.44
    V2     16733              17.20       17.72  0.008    17.72
    V3     3446               17.20       17.56  0.014    17.60
    V4     1902               11.80       12.11  0.020    12.20
    V5     1560               11.80       12.16  0.027    12.15
    V6     115                8.20        8.54   held     nan
    =====  =================  ==========  =====  =======  ============  ==========  ======  =======  ============

    R in ohm per um (ohm per via), C in fF per um. Error is one standard error of the weighted fit.

    Fitted resistance of wire and vias per um of routed wire, by routed length of the net:

    ===============  ====  =============  =============
    Length           Nets  Wire (ohm/um)  Vias (ohm/um)
    ===============  ====  =============  =============
    1 to 10 um       444   26.2           52.1
    10 to 25 um      486   27.6           37.1
    25 to 50 um      149   23.2           18.2
    50 to 100 um     72    20.2           13.5
    100 um and over  10    16.8           6.3
    ===============  ====  =============  =============

    Length-weighted mix: 24.07 ohm/um and 0.1821 fF/um. Vias add 26.62 ohm per um of wire on top.

    Fitted over extracted, per net (10th percentile, median, 90th percentile): capacitance 0.849 0.993 1.249, resistance 0.999 1.000 1.002.

    Estimate against extraction
    ===========================

    Written by scripts/rc_fit.py.

    Extraction /var/cache/timberline-csa/closure16_build/flow/results/asap7/csa/base/6_final.spef, routed wire of build/rc_fit/work/wires.tsv. Each cell is the median ratio of estimate over extraction with the 10th and 90th percentiles. Wire C and wire R are ratios per net, load slew and wire delay per load pin (wire delay where the extraction reads at least 1 ps). Nets are binned by their routed length and by the layer that carries most of their wire.

    Signal nets, wire capacitance
    -----------------------------

    ===============  =====  =================  =================  ===================  ==================
    Bin              Nets   placement before   placement after    global route before  global route after
    ===============  =====  =================  =================  ===================  ==================
    All nets         34075  0.907 (0.71 1.23)  0.984 (0.77 1.34)  1.152 (0.85 1.88)    1.207 (0.91 1.96)
    1 to 10 um       23764  0.943 (0.74 1.28)  1.023 (0.80 1.39)  1.297 (0.92 2.01)    1.347 (0.97 2.10)
    10 to 25 um      4779   0.862 (0.70 1.12)  0.935 (0.76 1.21)  0.954 (0.81 1.29)    1.024 (0.87 1.36)
    25 to 50 um      2976   0.840 (0.69 1.11)  0.911 (0.75 1.21)  0.931 (0.81 1.22)    1.004 (0.87 1.29)
    50 to 100 um     1865   0.753 (0.46 1.05)  0.817 (0.50 1.14)  0.931 (0.79 1.18)    0.994 (0.85 1.25)
    100 um and over  691    0.709 (0.60 0.92)  0.769 (0.65 1.00)  0.882 (0.78 1.14)    0.972 (0.86 1.24)
    M2               10145  0.919 (0.72 1.24)  0.997 (0.78 1.34)  1.313 (0.91 2.02)    1.347 (0.94 2.08)
    M3               14673  0.934 (0.75 1.22)  1.013 (0.81 1.32)  1.164 (0.87 1.88)    1.219 (0.92 1.96)
    M4               6336   0.833 (0.69 1.30)  0.904 (0.75 1.41)  1.024 (0.82 1.75)    1.112 (0.91 1.93)
    M5               1264   0.851 (0.46 1.28)  0.923 (0.50 1.39)  0.996 (0.81 1.34)    1.013 (0.83 1.35)
    M6               1578   0.787 (0.63 1.13)  0.854 (0.68 1.23)  0.912 (0.77 1.22)    1.007 (0.86 1.33)
    M7               79     0.826 (0.49 1.09)  0.896 (0.53 1.18)  0.901 (0.75 1.04)    1.012 (0.82 1.16)
    ===============  =====  =================  =================  ===================  ==================

    Signal nets, wire resistance
    ----------------------------

    ===============  =====  =================  =================  ===================  ==================
    Bin              Nets   placement before   placement after    global route before  global route after
    ===============  =====  =================  =================  ===================  ==================
    All nets         34075  0.608 (0.45 1.05)  0.483 (0.37 0.77)  1.194 (0.96 1.65)    1.037 (0.81 1.45)
    1 to 10 um       23764  0.575 (0.44 0.80)  0.467 (0.37 0.63)  1.297 (1.01 1.72)    1.121 (0.84 1.51)
    10 to 25 um      4779   0.673 (0.49 1.25)  0.501 (0.38 0.90)  1.077 (0.93 1.26)    0.927 (0.77 1.12)
    25 to 50 um      2976   0.868 (0.52 1.58)  0.624 (0.40 1.13)  1.045 (0.92 1.19)    0.919 (0.79 1.07)
    50 to 100 um     1865   0.869 (0.52 1.58)  0.618 (0.38 1.12)  1.037 (0.92 1.21)    0.957 (0.79 1.04)
    100 um and over  691    1.132 (0.71 1.68)  0.799 (0.51 1.18)  1.030 (0.92 1.16)    0.955 (0.82 1.03)
    M2               10145  0.552 (0.44 0.78)  0.447 (0.36 0.63)  1.249 (0.96 1.73)    1.032 (0.76 1.47)
    M3               14673  0.578 (0.45 0.77)  0.461 (0.37 0.59)  1.215 (0.97 1.68)    1.062 (0.84 1.50)
    M4               6336   0.757 (0.54 1.15)  0.569 (0.42 0.85)  1.184 (0.93 1.57)    1.022 (0.80 1.38)
    M5               1264   1.072 (0.65 1.49)  0.773 (0.47 1.06)  1.059 (0.97 1.18)    1.014 (0.90 1.11)
    M6               1578   1.468 (0.91 1.94)  1.042 (0.65 1.38)  1.055 (0.96 1.17)    1.015 (0.89 1.12)
    M7               79     1.285 (0.74 2.00)  0.914 (0.52 1.42)  1.040 (0.95 1.16)    1.018 (0.91 1.10)
    ===============  =====  =================  =================  ===================  ==================

    Signal nets, load slew
    ----------------------

    ===============  =====  =================  =================  ===================  ==================
    Bin              Nets   placement before   placement after    global route before  global route after
    ===============  =====  =================  =================  ===================  ==================
    All nets         34075  0.953 (0.83 1.01)  0.966 (0.84 1.03)  1.013 (0.91 1.09)    1.020 (0.92 1.10)
    1 to 10 um       23764  0.983 (0.92 1.02)  0.993 (0.94 1.03)  1.041 (0.98 1.10)    1.047 (0.99 1.11)
    10 to 25 um      4779   0.946 (0.87 1.01)  0.961 (0.89 1.02)  1.004 (0.93 1.10)    1.013 (0.94 1.10)
    25 to 50 um      2976   0.911 (0.83 0.99)  0.925 (0.84 1.01)  0.977 (0.89 1.08)    0.983 (0.91 1.08)
    50 to 100 um     1865   0.842 (0.70 0.97)  0.851 (0.70 0.99)  0.928 (0.83 1.04)    0.934 (0.84 1.05)
    100 um and over  691    0.764 (0.59 0.94)  0.743 (0.56 0.92)  0.860 (0.76 1.02)    0.884 (0.74 1.05)
    M2               10145  0.974 (0.88 1.01)  0.985 (0.90 1.02)  1.036 (0.96 1.09)    1.039 (0.96 1.10)
    M3               14673  0.955 (0.86 1.01)  0.969 (0.87 1.02)  1.014 (0.93 1.09)    1.018 (0.93 1.10)
    M4               6336   0.904 (0.77 1.01)  0.917 (0.77 1.02)  0.967 (0.85 1.10)    1.000 (0.89 1.11)
    M5               1264   0.875 (0.65 1.13)  0.897 (0.64 1.13)  0.945 (0.82 1.14)    0.953 (0.82 1.12)
    M6               1578   0.875 (0.70 1.13)  0.884 (0.69 1.07)  0.929 (0.80 1.07)    0.970 (0.86 1.11)
    M7               79     0.923 (0.75 1.14)  0.936 (0.77 1.10)  0.943 (0.87 1.03)    0.991 (0.91 1.10)
    ===============  =====  =================  =================  ===================  ==================

    Signal nets, wire delay
    -----------------------

    ===============  =====  =================  =================  ===================  ==================
    Bin              Nets   placement before   placement after    global route before  global route after
    ===============  =====  =================  =================  ===================  ==================
    All nets         34075  0.507 (0.27 0.85)  0.385 (0.21 0.64)  0.852 (0.64 1.18)    0.726 (0.53 1.01)
    1 to 10 um       23764  0.485 (0.30 0.70)  0.369 (0.24 0.53)  0.875 (0.61 1.24)    0.721 (0.49 1.05)
    10 to 25 um      4779   0.488 (0.26 0.75)  0.372 (0.21 0.57)  0.873 (0.62 1.23)    0.731 (0.51 1.03)
    25 to 50 um      2976   0.502 (0.26 0.85)  0.379 (0.20 0.64)  0.851 (0.64 1.17)    0.715 (0.52 1.00)
    50 to 100 um     1865   0.542 (0.28 1.01)  0.409 (0.21 0.77)  0.835 (0.66 1.10)    0.730 (0.56 1.00)
    100 um and over  691    0.638 (0.29 1.06)  0.489 (0.23 0.82)  0.790 (0.64 1.06)    0.760 (0.59 1.03)
    M2               10145  0.481 (0.30 0.66)  0.364 (0.23 0.50)  0.877 (0.64 1.16)    0.668 (0.49 0.91)
    M3               14673  0.477 (0.25 0.71)  0.362 (0.19 0.54)  0.856 (0.63 1.20)    0.716 (0.52 1.00)
    M4               6336   0.617 (0.33 0.96)  0.470 (0.25 0.72)  0.813 (0.63 1.13)    0.741 (0.57 1.00)
    M5               1264   0.744 (0.32 1.36)  0.567 (0.24 1.02)  0.864 (0.67 1.15)    0.823 (0.61 1.08)
    M6               1578   1.005 (0.47 1.64)  0.776 (0.38 1.24)  0.842 (0.65 1.11)    0.845 (0.66 1.11)
    M7               79     0.985 (0.41 1.81)  0.748 (0.30 1.34)  0.906 (0.73 1.10)    0.902 (0.70 1.11)
    ===============  =====  =================  =================  ===================  ==================

    Clock nets, wire capacitance
    ----------------------------

    ===============  ====  =================  =================  ===================  ==================
    Bin              Nets  placement before   placement after    global route before  global route after
    ===============  ====  =================  =================  ===================  ==================
    All nets         1161  0.957 (0.78 1.27)  1.002 (0.77 1.27)  1.194 (0.89 1.67)    1.248 (0.96 1.75)
    1 to 10 um       444   0.988 (0.78 1.40)  1.003 (0.76 1.42)  1.376 (0.98 2.10)    1.444 (1.02 2.17)
    10 to 25 um      486   0.963 (0.82 1.16)  1.034 (0.86 1.22)  1.180 (0.97 1.44)    1.234 (1.01 1.52)
    25 to 50 um      149   0.837 (0.74 1.15)  0.900 (0.71 1.23)  0.936 (0.83 1.31)    1.009 (0.90 1.36)
    50 to 100 um     72    0.826 (0.63 1.35)  0.872 (0.64 1.28)  0.936 (0.86 1.44)    1.015 (0.91 1.48)
    100 um and over  10    0.981 (0.55 1.30)  0.926 (0.52 1.23)  1.054 (0.93 1.26)    1.068 (0.99 1.34)
    M2               305   0.936 (0.82 1.15)  0.985 (0.85 1.21)  1.216 (0.99 1.79)    1.259 (1.04 1.85)
    M3               479   0.983 (0.81 1.17)  1.062 (0.87 1.26)  1.201 (0.91 1.56)    1.257 (0.98 1.62)
    M4               88    0.843 (0.73 1.29)  0.878 (0.71 1.23)  1.039 (0.87 1.96)    1.132 (0.95 2.14)
    M5               167   0.990 (0.75 1.43)  0.935 (0.70 1.35)  1.191 (0.88 1.80)    1.202 (0.91 1.85)
    M6               120   0.889 (0.69 1.34)  0.839 (0.66 1.27)  1.058 (0.83 1.64)    1.161 (0.89 1.75)
    M7               2     1.041 (0.78 1.30)  0.983 (0.74 1.23)  0.964 (0.76 1.17)    1.082 (0.82 1.34)
    ===============  ====  =================  =================  ===================  ==================

    Clock nets, wire resistance
    ---------------------------

    ===============  ====  =================  =================  ===================  ==================
    Bin              Nets  placement before   placement after    global route before  global route after
    ===============  ====  =================  =================  ===================  ==================
    All nets         1161  0.699 (0.53 1.13)  0.536 (0.43 1.12)  1.258 (1.12 1.70)    1.112 (0.98 1.61)
    1 to 10 um       444   0.914 (0.52 1.43)  0.918 (0.43 1.46)  1.386 (1.18 2.15)    1.281 (1.06 2.10)
    10 to 25 um      486   0.607 (0.53 0.95)  0.472 (0.42 0.95)  1.238 (1.13 1.36)    1.076 (0.98 1.20)
    25 to 50 um      149   0.807 (0.64 1.01)  0.599 (0.48 1.01)  1.170 (1.09 1.29)    1.041 (0.95 1.16)
    50 to 100 um     72    0.878 (0.72 1.00)  0.695 (0.56 1.00)  1.139 (1.09 1.25)    1.083 (0.98 1.13)
    100 um and over  10    0.991 (0.64 1.38)  0.981 (0.61 1.36)  1.085 (1.05 1.19)    1.057 (1.04 1.17)
    M2               305   0.616 (0.51 1.43)  0.481 (0.41 1.46)  1.317 (1.16 2.17)    1.102 (0.97 2.11)
    M3               479   0.612 (0.52 0.82)  0.479 (0.42 0.60)  1.246 (1.13 1.43)    1.079 (0.97 1.26)
    M4               88    0.922 (0.74 1.17)  0.749 (0.56 1.20)  1.282 (1.11 1.72)    1.140 (0.97 1.68)
    M5               167   0.947 (0.84 1.03)  0.954 (0.82 1.03)  1.206 (1.09 1.53)    1.179 (1.06 1.47)
    M6               120   0.978 (0.88 1.10)  0.987 (0.89 1.11)  1.221 (1.09 1.43)    1.197 (1.05 1.37)
    M7               2     1.180 (0.98 1.38)  1.174 (0.99 1.36)  1.119 (1.09 1.14)    1.107 (1.08 1.13)
    ===============  ====  =================  =================  ===================  ==================

    Clock nets, load slew
    ---------------------

    ===============  ====  =================  =================  ===================  ==================
    Bin              Nets  placement before   placement after    global route before  global route after
    ===============  ====  =================  =================  ===================  ==================
    All nets         1161  0.974 (0.89 1.01)  0.974 (0.89 1.01)  1.029 (0.98 1.08)    1.023 (0.98 1.07)
    1 to 10 um       444   0.995 (0.97 1.01)  0.996 (0.96 1.01)  1.024 (1.00 1.07)    1.021 (1.00 1.06)
    10 to 25 um      486   0.973 (0.93 1.00)  0.973 (0.92 1.00)  1.036 (1.00 1.08)    1.026 (0.99 1.06)
    25 to 50 um      149   0.930 (0.85 1.01)  0.933 (0.84 1.01)  1.007 (0.94 1.09)    1.005 (0.95 1.08)
    50 to 100 um     72    0.881 (0.72 1.08)  0.887 (0.71 1.06)  0.986 (0.92 1.14)    0.998 (0.92 1.15)
    100 um and over  10    0.805 (0.72 1.14)  0.792 (0.70 1.10)  1.024 (0.94 1.11)    1.038 (0.96 1.10)
    M2               305   0.969 (0.92 1.00)  0.971 (0.92 1.00)  1.029 (1.00 1.07)    1.022 (0.99 1.05)
    M3               479   0.977 (0.89 1.00)  0.977 (0.89 1.01)  1.032 (0.98 1.08)    1.025 (0.98 1.07)
    M4               88    0.924 (0.85 1.00)  0.917 (0.84 0.99)  1.004 (0.95 1.07)    1.009 (0.96 1.08)
    M5               167   0.999 (0.80 1.08)  0.993 (0.79 1.07)  1.027 (0.96 1.14)    1.029 (0.96 1.14)
    M6               120   0.980 (0.86 1.05)  0.971 (0.84 1.03)  1.013 (0.93 1.09)    1.019 (0.95 1.11)
    M7               2     1.258 (0.97 1.28)  1.216 (0.97 1.24)  1.137 (0.97 1.15)    1.191 (0.98 1.21)
    ===============  ====  =================  =================  ===================  ==================

    Clock nets, wire delay
    ----------------------

    ===============  ====  =================  =================  ===================  ==================
    Bin              Nets  placement before   placement after    global route before  global route after
    ===============  ====  =================  =================  ===================  ==================
    All nets         1161  0.613 (0.34 0.95)  0.474 (0.27 0.87)  1.128 (0.84 1.50)    0.983 (0.71 1.27)
    1 to 10 um       444   0.531 (0.27 0.97)  0.414 (0.21 0.83)  1.147 (0.77 1.68)    0.934 (0.63 1.39)
    10 to 25 um      486   0.588 (0.32 0.85)  0.453 (0.26 0.66)  1.166 (0.80 1.53)    0.971 (0.66 1.27)
    25 to 50 um      149   0.679 (0.38 0.98)  0.527 (0.31 0.93)  1.100 (0.90 1.42)    0.975 (0.78 1.22)
    50 to 100 um     72    0.740 (0.37 1.10)  0.620 (0.31 1.07)  1.084 (0.86 1.37)    1.023 (0.80 1.29)
    100 um and over  10    0.752 (0.44 1.28)  0.704 (0.39 1.23)  1.115 (0.96 1.23)    1.097 (0.90 1.23)
    M2               305   0.535 (0.32 0.77)  0.418 (0.26 0.59)  1.185 (0.80 1.54)    0.941 (0.66 1.23)
    M3               479   0.596 (0.31 0.83)  0.460 (0.25 0.63)  1.116 (0.82 1.51)    0.953 (0.69 1.25)
    M4               88    0.689 (0.40 1.05)  0.540 (0.33 0.84)  1.080 (0.89 1.36)    0.989 (0.80 1.25)
    M5               167   0.939 (0.55 1.18)  0.915 (0.46 1.15)  1.148 (0.88 1.38)    1.109 (0.88 1.32)
    M6               120   0.902 (0.65 1.13)  0.889 (0.63 1.11)  1.102 (0.88 1.42)    1.107 (0.89 1.32)
    M7               2     1.419 (1.39 1.44)  1.367 (1.34 1.39)  1.212 (1.19 1.23)    1.252 (1.23 1.28)
    ===============  ====  =================  =================  ===================  ==================

    Totals over nets of at least 25 um
    ----------------------------------

    Sum of the estimate over sum of the extraction.

    ======  ===================  ====  ======  ======
    Class   Estimate             Nets  Wire C  Wire R
    ======  ===================  ====  ======  ======
    signal  placement before     5532  0.773   0.874
    signal  placement after      5532  0.839   0.630
    signal  global route before  5532  0.938   1.046
    signal  global route after   5532  1.013   0.913
    clock   placement before     231   0.861   0.828
    clock   placement after      231   0.877   0.698
    clock   global route before  231   0.985   1.164
    clock   global route after   231   1.049   1.050
    ======  ===================  ====  ======  ======

    Signal load pins read furthest short by placement before
    --------------------------------------------------------

    Slew in ps, at the worst load pin of each net whose extracted slew is at least 200 ps.

    ==========================================  ========  =========  =========  ================  ===============  ===================  ==================
    Load pin                                    Net       Wire (um)  Extracted  placement before  placement after  global route before  global route after
    ==========================================  ========  =========  =========  ================  ===============  ===================  ==================
    _62536_/A1                                  net12351  126.4      280.1      119.8             122.3            183.7                179.0
    _57864_/A1                                  net12279  112.9      248.5      114.2             116.2            179.4                168.5
    _73197_/A1                                  net12444  120.8      267.1      122.8             122.3            204.9                196.7
    g_bank[2].u_slice.slice_data[40]$_DFF_P_/D  net20800  199.3      206.7      96.5              77.9             221.7                228.5
    _73244_/A1                                  net12440  147.0      266.3      124.7             118.8            191.1                174.0
    place12402/A                                net12402  135.1      224.9      106.1             106.2            203.2                192.5
    _59543_/B2                                  net12319  111.9      232.1      111.3             112.2            169.2                165.9
    _62429_/B                                   net10720  132.1      266.2      128.3             128.9            211.5                216.9
    _64132_/B2                                  net12372  114.9      223.7      108.0             109.1            165.3                162.3
    _63976_/C                                   net10678  145.0      246.5      120.1             121.0            203.2                211.5
    ==========================================  ========  =========  =========  ================  ===============  ===================  ==================

10 Repeating on a later layout
==============================

On a later build the same target runs on the build's own final layout.
The estimate before the fit is then that of the flow's layer file, which
holds rcfit1's values.

.. code-block:: text

   make rc-compare
   make rc-fit-faults

Other layouts are named by ``RC_FIT_FINAL`` (the final database, SPEF and
SDC without their suffix) and ``RC_FIT_GRT_ODB``. The new values are in
``build/rc_fit/layer_rc.tcl``, and are taken into the flow's layer file
by hand with the name of the run that produced them. The target fails
with a ``FAIL`` line when an input is missing or empty, when a net cannot
be parsed or has no parasitics, or when the fit is ill-conditioned.
