.. ============================================================================
.. closure23.rst
.. Clean build of e92f9a0 with the sign-off at the slow power corner
.. ============================================================================

==================================================
Run closure23: base signed off, IR drop at SS
==================================================

1 Setup
=======

closure23 is one uninterrupted ``make signoff NUM_CORES=12`` from a clean
clone of e92f9a0, started at 21:39. It builds the base with the twin at its
group's centre, as closure20 did, and signs off power and static IR drop at
the slow corner.

2 Base
======

::

    SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    2.2679 % (at most 3), 14.3 mV at clktap_14 (152.766, 101.25)
    2.609 % (at most 3), 16.4 mV at clktap_14 (152.766, 100.98)
    FAIL  clock_insertion: clock insertion delay with macro delay (ps) = {'clk_core/slow': 365.4, ...} (limit 350.0)

Setup +23.1 ps at SS, hold +14.0 ps at FF, skew 71.8 ps, clock-tree slew
74.5 ps, SLVT 19.58%, hold buffers 6.59%, power 40.79 mW at SS. The macro
what-if has no path below zero (worst +50.7 ps setup at SS). Every figure
read equals closure20's, so the move of the IR and power corner changed
only the power and IR figures.

3 ECO 2
=======

The held route's rounds repeated closure20's::

    [INFO FLW-0822] 24 violations at the changed nets, 62 elsewhere in the box.
    round 0: released 9, obstructions 15
    round 1: released 17, obstructions 18
    round 2: released 28, obstructions 23
    [INFO FLW-0822] 7 violations at the changed nets, 89 elsewhere in the box.
    round 3: released 31, obstructions 27

The fourth round passed the limit of 30 released nets, so no ECO database
was made, and ``csa_eco2`` failed with every check that reads it in error.
Its hand-off, own checks and what-if failed on the missing file. The causes
found this round are in runs/eco2.rst, section 5.
