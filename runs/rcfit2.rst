.. ============================================================================
.. rcfit2.rst
.. Layer RC fitted to the estimates' own wire
.. ============================================================================

==============================================================
Run rcfit2: layer RC of the estimates fitted to the extraction
==============================================================

1 Setup
=======

rcfit2 refits the layer RC of csa's estimates to closure16's routed layout
and extraction, the same inputs as Run rcfit1 (section 1). rcfit1 had
fitted the layers' physical values to the routed wire. The fit was exact
per net, but neither estimate sees the routed wire, and both read the wire
delay further from the extraction than with the platform's values. The
flow needs estimates that predict the extracted figures, so that a change
judged at placement or global route keeps its gain after routing.

The run was made in a clone with its own build folder, each OpenROAD
session on 4 threads and never more than two at once.

.. code-block:: text

   make rc-compare RC_FIT_FINAL=$C16/6_final RC_FIT_GRT_ODB=$C16/5_1_grt.odb \
        RC_FIT_BEFORE=build/layer_rc_rcfit1.tcl RC_FIT_BEFORE_CLOCK_LAYER=M5
   RC_FIT_TEST_FINAL=$C16/6_final make rc-fit-faults

Here ``$C16`` is closure16's results folder and
``build/layer_rc_rcfit1.tcl`` is the layer file of commit 840543d, written
by ``git show``. The whole target took 4 min 26 s. The fault tests took
19 s, and all 14 bad inputs failed as they must, among them a missing
global route and constraints file, collinear guide layers and too few
guide nets.

2 Method
========

Effective values were fitted, because the values are only ever read by
the estimates, and each estimate applies them to its own wire and not to
the routed one. The placement estimate multiplies ``set_wire_rc`` by the
Steiner length of a net. The global-route estimate multiplies
``set_layer_rc`` by the guide length on each layer and by its own count of
vias. A value that folds in the vias and detours that the estimate does not
see is the one that predicts the routed figure.

``scripts/rc_lengths.tcl`` measures the estimate's own wire. It sets unit
values (1 kohm and 1 fF per um or per cut) on one part and zero on every
other, runs the estimate and writes its SPEF, so that a net's totals in
that SPEF are its length or via count. The placement probe gives clock
nets twice the signal resistance, which reads the class that the estimate
gives each net: 652 nets are estimated as clock, out of the 1,386 that the
database marks as clock. The global-route probe runs once per layer.

The guides and the routed wire differ widely, as the following totals of
all nets show (um of wire, and vias of the cut above the layer).

=====  ======  ======  ===  =======  =======
Layer  Routed  Guides  Cut  Routed   Guides
=====  ======  ======  ===  =======  =======
M2     87574   172943  V1   176354   368322
M3     148012  144521  V2   344403   158060
M4     115695  93234   V3   108888   33846
M5     70852   68626   V4   34739    18013
M6     82040   78483   V5   20423    11886
M7     8241    7863    V6   3396     1759
=====  ======  ======  ===  =======  =======

The fit then runs in three steps:

1. Totals. Each net's extracted resistance and capacitance are regressed
   through the origin on the estimate's own wire of that net, each net
   weighted by the inverse of its length, so that a single value is the
   ratio of the totals. The global-route fit takes the signal nets of at
   least 1 um of guide wire (49,505 nets), per layer and per via. With the
   clock nets included, V5 fitted to a negative value. The placement fit
   takes the nets of at least 25 um of Steiner wire (5,260 signal and 94
   clock nets),
   because the resistance per um of short nets is mostly their vias (78
   ohm per um on nets under 10 um, 29 on nets of 100 um and more).
2. Global-route delay. The totals read the resistance right but the wire
   delay at 0.787 of the extraction on nets of 25 um and more. Every layer
   and via resistance is scaled by the inverse of that median (1.271). The
   scale is taken from the signal nets only, since ``set_layer_rc`` has no
   class.
3. Placement delay. The placement estimate is timed with the scaled via
   values, since it adds the mean of V2 to V6 at every pin (13.2 ohm with
   the platform's values, 14.3 now). Each class's resistance is scaled by
   the inverse of its median wire delay, in two passes, because the wire
   delay does not follow the resistance exactly (a signal factor of 1.469
   gave 0.966 of the extraction). Each value is scaled on the nets that
   the estimate gives it, so the clock value on the 652 nets above. The
   others of the tree, mostly the gated leaf nets, take the signal value.

Why the right totals leave the wire delay short was not established. The
most likely cause is where the resistance sits: a load sees only the
resistance on its own path, and the estimates' trees do not share their
branches as the routed wire does. A trial that held the route's vias at
their physical values and fitted only the layers read the global route's
signal wire delay at 0.67 to 0.77, so the vias' share alone does not
explain it.

3 Values
========

The values set in the flow's layer file are given in the following table,
against the platform's and rcfit1's. Resistance is in ohm per um (ohm per
cut), capacitance in fF per um.

=====  ===============  ===============  ===============
Layer  Platform         rcfit1           rcfit2
=====  ===============  ===============  ===============
M2     46.23, 0.1845    29.74, 0.1877    58.36, 0.1375
M3     36.33, 0.1540    31.30, 0.1649    52.40, 0.1616
M4     20.31, 0.1894    17.99, 0.2229    28.93, 0.2298
M5     19.30, 0.1716    18.98, 0.1620    23.71, 0.1588
M6     11.86, 0.1761    11.87, 0.2021    14.88, 0.2017
M7     12.53, 0.1470    12.51, 0.1699    14.94, 0.1631
V1     17.20            17.48            12.80
V2     17.20            17.72            4.30
V3     17.20            17.74            23.74
V4     11.80            12.35            17.92
V5     11.80            12.16            14.98
V6     8.20             8.54             10.42
=====  ===============  ===============  ===============

V6 carries 0.3% of the guides' vias and kept the platform's value before
the scale. The low V2 and high M2 values are not properties of the layers.
The guides hold twice the routed M2 length and half the routed V2 vias, so
the fit moves the vias' resistance onto the M2 wire.

The placement values are given in the following table.

==================  ===============  ===============  ===============
Setting             Platform         rcfit1           rcfit2
==================  ===============  ===============  ===============
``-signal``         32.32, 0.1733    22.68, 0.1880    58.46, 0.2214
``-clock``          51.40, 0.1445    24.07, 0.1821    29.39, 0.1901
Clock tree sizing   M5 layer         M5 layer         ``-clock``
==================  ===============  ===============  ===============

The totals alone gave 38.43 and 29.80 ohm per um. The delay scales of the
two passes were 1.469 and 1.036 for signal nets and 0.988 and 0.998 for
clock nets.

4 Clock wire of the tree
========================

The clock-tree hook no longer sets ``set_wire_rc -clock -layer M5``, so the
tree is sized with the layer file's ``-clock`` values. A trial with the
same layer values and a signal value 0.3% lower read the clock nets with
the M5 layer values as in the following table (medians of estimate over
extraction).

===============  ====  ==========  ============  ==========  ============
Bin              Nets  Slew, M5    Slew, clock   Delay, M5   Delay, clock
===============  ====  ==========  ============  ==========  ============
25 to 50 um      149   1.033       1.038         1.133       1.135
50 to 100 um     72    1.010       1.028         1.066       1.077
100 um and over  10    0.917       0.939         0.982       1.030
===============  ====  ==========  ============  ==========  ============

The two read the clock nets about alike, since the leaf nets take the
signal value either way. The plain values were chosen, because they are
fitted to the clock nets, while the M5 layer values are now the global
route's, scaled on the signal nets, and would move the tree's estimate
with every refit of the route.

5 Estimates against extraction
==============================

Each estimate was timed as in Run rcfit1 (section 5), on ``6_final.odb``
for placement and ``5_1_grt.odb`` for global route, at the slow corner,
against the extraction. The platform and rcfit1 sessions sized the clock
nets on the M5 layer values, as the flow did then. The following table
gives the medians over all nets.

===========================  ========  ======  ======  ========  ======  ======
Quantity                     Placement                 Global route
---------------------------  ------------------------  ------------------------
\                            Platform  rcfit1  rcfit2  Platform  rcfit1  rcfit2
===========================  ========  ======  ======  ========  ======  ======
Signal load slew             0.953     0.966   1.022   1.013     1.020   0.993
Signal wire delay            0.507     0.385   0.943   0.852     0.726   0.983
Signal wire R                0.608     0.483   0.975   1.194     1.037   1.270
Signal wire C                0.907     0.984   1.158   1.152     1.207   1.042
Clock load slew              0.974     0.974   1.021   1.029     1.023   1.026
Clock wire delay             0.613     0.474   1.055   1.128     0.983   1.278
Clock wire R                 0.699     0.536   0.923   1.258     1.112   1.311
Clock wire C                 0.957     1.002   1.179   1.194     1.248   1.082
===========================  ========  ======  ======  ========  ======  ======

The nets of 25 um and more, which decide timing, read as follows
(median, with the 10th and 90th percentiles).

=================  ===============  ==================  ==================  ==================
Estimate, class    Bin              Platform            rcfit1              rcfit2
=================  ===============  ==================  ==================  ==================
Placement, signal  Slew, 25-50      0.911 (0.83 0.99)   0.925 (0.84 1.01)   1.011 (0.95 1.13)
\                  Slew, 50-100     0.842 (0.70 0.97)   0.851 (0.70 0.99)   1.002 (0.87 1.30)
\                  Slew, 100+       0.764 (0.59 0.94)   0.743 (0.56 0.92)   1.053 (0.80 1.58)
\                  Delay, 25-50     0.502 (0.26 0.85)   0.379 (0.20 0.64)   0.933 (0.47 1.70)
\                  Delay, 50-100    0.542 (0.28 1.01)   0.409 (0.21 0.77)   1.040 (0.52 2.04)
\                  Delay, 100+      0.638 (0.29 1.06)   0.489 (0.23 0.82)   1.259 (0.58 2.18)
Placement, clock   Slew, 25-50      0.930 (0.85 1.01)   0.933 (0.84 1.01)   1.038 (0.95 1.13)
\                  Slew, 50-100     0.881 (0.72 1.08)   0.887 (0.71 1.06)   1.028 (0.86 1.19)
\                  Slew, 100+       0.805 (0.72 1.14)   0.792 (0.70 1.10)   0.939 (0.75 1.46)
\                  Delay, 25-50     0.679 (0.38 0.98)   0.527 (0.31 0.93)   1.135 (0.63 1.62)
\                  Delay, 50-100    0.740 (0.37 1.10)   0.620 (0.31 1.07)   1.077 (0.65 1.61)
\                  Delay, 100+      0.752 (0.44 1.28)   0.704 (0.39 1.23)   1.030 (0.40 1.86)
Route, signal      Slew, 25-50      0.977 (0.89 1.08)   0.983 (0.91 1.08)   0.960 (0.89 1.06)
\                  Slew, 50-100     0.928 (0.83 1.04)   0.934 (0.84 1.05)   0.935 (0.87 1.09)
\                  Slew, 100+       0.860 (0.76 1.02)   0.884 (0.74 1.05)   0.951 (0.86 1.16)
\                  Delay, 25-50     0.851 (0.64 1.17)   0.715 (0.52 1.00)   0.976 (0.72 1.32)
\                  Delay, 50-100    0.835 (0.66 1.10)   0.730 (0.56 1.00)   1.003 (0.78 1.31)
\                  Delay, 100+      0.790 (0.64 1.06)   0.760 (0.59 1.03)   1.018 (0.81 1.33)
Route, clock       Slew, 25-50      1.007 (0.94 1.09)   1.005 (0.95 1.08)   1.028 (0.97 1.12)
\                  Slew, 50-100     0.986 (0.92 1.14)   0.998 (0.92 1.15)   1.053 (0.96 1.21)
\                  Slew, 100+       1.024 (0.94 1.11)   1.038 (0.96 1.10)   1.076 (0.97 1.26)
\                  Delay, 25-50     1.100 (0.90 1.42)   0.975 (0.78 1.22)   1.284 (1.03 1.59)
\                  Delay, 50-100    1.084 (0.86 1.37)   1.023 (0.80 1.29)   1.297 (1.01 1.56)
\                  Delay, 100+      1.115 (0.96 1.23)   1.097 (0.90 1.23)   1.303 (1.07 1.43)
=================  ===============  ==================  ==================  ==================

The totals over the signal nets of 25 um and more read 0.987 of the
extracted capacitance and 1.546 of its resistance at placement, and 0.965
and 1.254 at global route. The resistance reads high by design, since it
carries the delay of the pin vias.

6 What does not fit
===================

* The global route's clock wire delay reads 1.28 to 1.30 of the
  extraction on nets of 25 um and more (platform 1.08 to 1.12, rcfit1
  0.98 to 1.10). The layer values are shared by both classes and scaled on
  the signal nets, whose delay needs 27% more resistance than their
  totals. The totals alone read the clock nets at 1.02 to 1.06 and the
  signal nets at 0.77 to 0.81. A scale between the two (near 1.1) would
  read both about 13% off. The signal nets were preferred, since they
  carry the paths that repair works on. The clock error is nearly the same
  in every bin, so it lengthens the estimated insertion delay and scales
  the skew, and it falls on launch and capture alike.
* The placement estimate's signal wire delay rises with length (0.93,
  1.04 and 1.26 in the three bins), since a single value per um cannot
  follow the share of the vias. Nets of 100 um and over read 26% high,
  closer to the extraction than the platform's 0.64 and on the
  pessimistic side. Their slew reads 1.053, against 0.764 before.
* The placement estimate's clock wire delay reads 1.03 to 1.14 on the
  database's clock nets of 25 um and more. On the nets that the estimate
  times with the clock value it reads 1.00 (566 load pins). The leaf nets
  of the tree, which it times with the signal value, read 1.17 (1,242
  load pins), and no clock setting reaches them.
* The 10th to 90th percentile spread of the placement wire delay is wide
  (0.47 to 1.72 on nets of 25 to 50 um), as it was before (0.26 to 0.85).
  The Steiner tree does not know the route's branches.
* Short nets read short. Signal nets under 10 um read 0.87 of the extracted
  wire delay at placement, and their resistance 0.88.

7 Not checked
=============

* No flow stage ran with these values, and the flow was not run. Placement,
  tree, repair and timing will move on the next build, as will the
  figures of the own clock checks and CI's early sign-off that read the
  layer file.
* The fit rests on one layout and the slow corner only. The calibration
  was made and judged on the same nets, so the medians at 25 um and more
  are near 1 by construction. Only a later build can show how they carry.
* The rule that the placement estimate adds the mean of V2 to V6 at every
  pin was read from its SPEF files on this OpenROAD build, and a new build
  of OpenROAD may change it.
* The flow's detailed placement step still sources the platform's layer
  file after the stage's own, as noted in Run rcfit1 (section 8).

8 Repeating on a later layout
=============================

On a later build ``make rc-compare`` runs on the build's own final layout
and global route, with the flow's layer file as the estimate before the
fit. The new values are in ``build/rc_fit/layer_rc.tcl``, the fit's report
in ``build/rc_fit/fit.rst``, the physical fit of Run rcfit1 in
``build/rc_fit/physical.rst``, and the comparison in
``build/rc_fit/compare.rst``. They are taken into the flow's layer file by
hand with the name of the run.

7 On release 1.3's layout
=========================

``make rc-compare`` was run again on candC's routed layout, which closure19
rebuilds (``RC_FIT_FINAL`` and ``RC_FIT_GRT_ODB`` at candC's results, and
``RC_FIT_BEFORE`` at this record's values). So "before" below is closure16's
fit applied to a layout that it was not fitted on, and "after" a fit made on
the new layout itself. The following table gives the medians of estimate
over extraction over all nets.

=================================  ========  ===================  ==========
Figure                             Platform  rcfit2 (closure16)   Refitted
=================================  ========  ===================  ==========
Placement, signal wire C           0.902     1.152                1.130
Placement, signal load slew        0.951     1.022                1.017
Placement, signal wire delay       0.515     0.960                0.940
Placement, clock load slew         0.980     1.022                1.018
Placement, clock wire delay        0.637     1.073                1.061
Global route, signal wire C        1.152     1.039                1.040
Global route, signal load slew     1.010     0.991                0.992
Global route, signal wire delay    0.842     0.978                0.981
Global route, clock load slew      1.031     1.027                1.027
Global route, clock wire delay     1.139     1.269                1.269
=================================  ========  ===================  ==========

closure16's fit predicts the new layout about as well as a fit made on it,
so the values carry from one layout to the next. The release flow does not
use them (design review, X4): with them, closure18's repairs left the
write-back queue's drain select at -44.7 ps (runs/loop1.rst, section 6).
The report is ``build/rc_fit_release13/compare.rst`` of that run; it was
not committed.
