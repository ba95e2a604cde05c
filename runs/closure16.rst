.. ============================================================================
.. closure16.rst
.. Release build of release 1.2 from a clean clone
.. ============================================================================

=====================================================================
Run closure16: release build of release 1.2
=====================================================================

1 Setup
=======

closure16 is a clean clone of commit a5c6acc with an empty build folder.
One ``make signoff NUM_CORES=12`` ran from 18:09:42 to 20:06:52 (1 h 57
min) and exited with status 0. No stage was resumed, and no other build
ran on the machine, apart from two CI dry runs and bench runs, each on 3
cores. The stages finished at the times given in the following table
(file times of the results).

=======================================  ========
Result                                   Time
=======================================  ========
Release 1.1's synthesis                  18:11:30
Placement                                18:18:29
Clock tree                               18:23:17
Detailed route                           19:16:34
Release 1.1's final database             19:16:56
Sign-off of release 1.1's database       19:27:49
Patched synthesis                        19:21:39
ECO route                                19:46:24
ECO final database                       19:47:59
Sign-off of the ECO database             19:57:49
Hand-off views of the ECO database       20:00:06
End, after own checks and what-if        20:06:52
=======================================  ========

2 Results
=========

The two sign-offs of ``make signoff`` ended as follows.

.. code-block:: text

   SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/csa_eco1.toml --release -j 12 --out
build/signoff_release_eco1`` then ran from 20:11:22 to 20:18:06 (6 min 44
s) and ended in ``SIGNOFF PASS csa_eco1: 30 passed``, with ``release``
true in its report, nothing left unrun, and the record check passing 21
of 21 figures against the record written on closure15.

Both final databases (release 1.1's and the ECO's) are byte for byte
those of closure15, and every figure of both sign-off reports equals
closure15's apart from the simulation time. The hand-off's Liberty views,
abstract, netlist and constraints equal closure15's, and its parasitics
and GDS differ only in their date stamps. The own checks and the macro
what-if printed the same figures. So every figure that the README, the
integration notes and the run records give for closure15 is also
closure16's. The main figures are listed below.

==============================  ===========  ===========  ===========
Figure                          Limit        Release 1.1  ECO
==============================  ===========  ===========  ===========
Setup, func SS                  0            +11.0 ps     +13.8 ps
Hold, func and shift, FF        0            +7.5 ps      +8.3 ps
Hold, func and shift, SS        0            +28.6 ps     +30.8 ps
Setup, shift SS                 0            +4,184.5 ps  +4,183.4 ps
clk_core insertion, slow        350 ps       n/a          342.6 ps
Clock-tree slew                 75 ps        n/a          69.4 ps
Cells placed                    n/a          58,161       58,194
Cell area                       n/a          7,737.9 um2  7,741.6 um2
Power                           n/a          41.29 mW     41.30 mW
IR drop, VSS                    3%           2.22%        2.22%
Router violations, DRC          0            0            0
==============================  ===========  ===========  ===========

The own checks were run on the ECO database only.

3 CI
====

A dry run of ``.ci/run`` with an empty HOME from a clean clone of a5c6acc,
on 3 cores beside the build, ended in ``ci: 7 passed, 0 failed`` after
about 17 min.

4 Decision
==========

closure16, the build of commit a5c6acc, is release 1.2.

5 Later commit 8232b29
======================

Later commits change records, the bench and model patches of ECO 1
(runs/eco1.rst, section 10) and the content stamp of the ECO stage. A copy
of closure16's build folder in a clone of 8232b29 (closure17) was brought
up to date by ``make signoff NUM_CORES=12`` from 20:47:07 to 21:37:00 (50
min, exit status 0). Only the ECO's stamp had changed, so the release 1.1
stages stayed as built and the patched synthesis, the ECO stage, both
sign-offs, the hand-off, the own checks and the what-if ran again. The ECO
route's database and the ECO's final database came out byte for byte
closure16's. Both sign-offs ended in ``SIGNOFF PASS`` (csa 29 passed,
csa_eco1 30 passed), the ECO configuration's bench passing 16 of 16 items
with the new cases (29,945 cycles in the ``indirect`` run), and every own
check passed with closure16's figures. A dry run of ``.ci/run`` with an
empty HOME from a clean clone of 8232b29 ended in ``ci: 7 passed, 0
failed`` after about 14 min on 12 cores, and one of d3b70a2, which added
the bench cases, passed with the same count after about 19 min on 3
cores.
