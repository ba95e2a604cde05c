.. ============================================================================
.. closure15.rst
.. Release build of release 1.2: release 1.1's database and ECO 1
.. ============================================================================

=====================================================================
Run closure15: release 1.1's database and functional ECO 1
=====================================================================

1 Setup
=======

closure15 is a clean clone of commit cb3f192, whose sources of release 1.1
(``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``flow/`` and the stage
rules) equal those of 0f488c7. ``make place place-image gds route-image
NUM_CORES=12`` built release 1.1's database in 2 h 12 min, beside the ECO
trials of runs/eco1_route.rst on the same machine. The clone was then
brought to the ECO's commits by fast-forward pulls, and ``make signoff
NUM_CORES=12`` found the release stages up to date by their content stamps
and ran the rest. It was started seven times, the ECO stage being fixed
between the starts:

==========  =======================================================
Commit      Why the attempt was stopped
==========  =======================================================
728af83     eco1-r7, the same stage on closure14's database, read
            setup -7.3 ps at SS and hold +6.1 ps at FF
72a5f5c     the new cones' hold repair stopped with RSZ-3009
5b032e2     eco1-r7's sign-off record run showed two slew pins over
            320 ps
b7bbfc4     stopped twice: the first start overlapped the sign-off of
            the attempt before it, and the second stopped in
            ``repair_design`` with RSZ-3006
50a685b     ``repair_design`` stopped with RSZ-3006 again
d8a8153     finished; ``runs/signoff.csv`` of fff2089 was pulled in
            ahead of the ECO's sign-off
==========  =======================================================

The patched synthesis of the first attempt was reused by the later ones,
since its inputs did not change. The finished attempt's hand-off tabulated
the clock arrivals of release 1.1's database, because the table's step
took the own checks' default database. That step was fixed in 51d8020,
and ``make handoff`` on the ECO database was run again in the clone at
that commit (section 3). So closure15 is not one uninterrupted ``make
signoff`` of one commit from a clean clone. Every file that its steps read
equals its file at 51d8020, which is therefore release 1.2.

2 Release 1.1's database
========================

The base stages gave the same flow lines as closure14. The detailed
route's database differs from closure14's in its bytes (as the global
route's did in runs/repeat9.rst), and the sign-off read every figure equal
to closure14's: ``signoff run signoff/csa.toml`` ended in ``SIGNOFF PASS
csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with setup +11.0 ps at SS and hold +7.5 ps at FF, and its record
check passed with 21 of 21 figures.

3 ECO and sign-off
==================

The ECO stage and its figures are recorded in runs/eco1.rst. ``signoff run
signoff/csa_eco1.toml`` ended in ``SIGNOFF PASS csa_eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults``. The hand-off, the own
checks and the macro what-if then ran on the ECO database.
The finished ``make signoff`` took 60 min and exited with status 0. Its
hand-off tabulated release 1.1's clock arrivals (the views, the read-back
and the view check were the ECO database's). At 51d8020 ``make handoff``
with the ECO database ran again in 3 min 52 s: the view check passed at
every corner in both modes with no port beyond 1 ps, the constraints read
back within 0.049 ps of the ECO's sign-off, and the clock arrival table
equals the own check's on the ECO database.
``signoff run signoff/csa_eco1.toml --release`` then passed on the same
build (runs/eco1.rst, section 8).

4 Decision
==========

closure15's ECO database, at commit 51d8020, was taken as release 1.2
first. Since its ``make signoff`` was not one uninterrupted run, the
release build is closure16 (runs/closure16.rst), which rebuilt both
databases byte for byte from a clean clone of a5c6acc.
